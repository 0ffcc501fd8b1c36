# Slice placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] slice_map.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/3_pdn.odb
read_figures $layout_dir/floorplan.figures
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# place and fix every slice register
set taken {}
set count {}
foreach entry [slice_map $block] {
  lassign $entry inst stage channel slice x y
  set row [expr {round(($y - $core_bottom) / $row_height)}]
  set first_site [expr {round($x / $site_width)}]
  set sites [expr {[[$inst getMaster] getWidth] / round($site_width * $dbu)}]
  for {set k 0} {$k < $sites} {incr k} {
    if {[dict exists $taken $row,[expr {$first_site + $k}]]} {
      error "slices: [$inst getName] overlaps [dict get $taken $row,[expr {$first_site + $k}]]"
    }
    dict set taken $row,[expr {$first_site + $k}] [$inst getName]
  }
  $inst setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict incr count $stage
}
dict for {stage number} $count {
  puts "slices: $stage $number registers placed"
}

# check that every slice register stands inside a row
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax]]
}
set outside 0
foreach entry [slice_map $block] {
  set box [[lindex $entry 0] getBBox]
  set inside 0
  if {[dict exists $rows_at [$box yMin]]} {
    foreach span [dict get $rows_at [$box yMin]] {
      if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    puts "slices: [[lindex $entry 0] getName] lies outside the rows"
    incr outside
  }
}
if {$outside > 0} {
  error "slices: $outside registers outside the rows"
}

write_db $layout_dir/4_slices.odb
write_def $layout_dir/4_slices.def
puts "slices: done"
