# Slice placement check

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
source $flow/slice_map.tcl

set database $layout_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
read_figures $layout_dir/floorplan.figures
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "check_slices: $database"

# compare every slice register with its place in the map
set checked {}
set moved 0
foreach entry [slice_map $block] {
  lassign $entry inst stage channel slice x y
  set location [$inst getLocation]
  set dx [expr {abs(double([lindex $location 0]) / $dbu - $x)}]
  set dy [expr {abs(double([lindex $location 1]) / $dbu - $y)}]
  if {$dx > $slice_tolerance || $dy > $slice_tolerance} {
    if {$moved < 20} {
      puts [format "check_slices: FAIL %s (%s, channel %s, slice %s) is %.2f um across and %.2f um along from its place" \
        [$inst getName] $stage $channel $slice $dx $dy]
    }
    incr moved
  }
  dict incr checked $stage
}

# every channel stage must be found in every channel
dict for {stage count} $checked {
  puts "check_slices: $stage $count registers"
}
foreach {stage pattern where column_x slice_expr row_expr rows} $slice_stages {
  if {[dict get $checked $stage] % $channels != 0} {
    puts "check_slices: FAIL $stage has [dict get $checked $stage] registers, not a multiple of $channels channels"
    incr moved
  }
}

if {$moved > 0} {
  puts "check_slices: $moved registers out of their slices"
  exit 1
}
puts "check_slices: pass"
exit 0
