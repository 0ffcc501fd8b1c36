# Power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/2_scan.odb
set block [ord::get_db_block]
set figures [open $layout_dir/floorplan.figures]
while {[gets $figures line] >= 0} {
  set [lindex $line 0] [lindex $line 1]
}
close $figures

# connect supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# place the TopMetal1 straps from an SRAM's own supply zones
# Turned on its side, the SRAM's Metal4 supply bars run east to west like the Metal5
# straps, so only upright TopMetal1 straps can reach them. Three pairs per column put a
# VDD strap over the VDD! zone beside the pin edge and another over VDDARRAY!, and the
# pattern repeats with the columns, so every SRAM sees the same straps.
set sram [lindex [get_cells -hierarchical -filter "ref_name == $sram_cell"] 0]
set sram_inst [$block findInst [get_full_name $sram]]
set dbu [$block getDefUnits]
# take the span that every bar of the pin covers, as a few bars run the full width
proc zone_of {inst pin} {
  global dbu
  set low {}
  set high {}
  foreach shape [[$inst findITerm $pin] getGeometries] {
    set box [lindex $shape 1]
    lappend low [$box xMin]
    lappend high [$box xMax]
  }
  return [list [expr {double([tcl::mathfunc::max {*}$low]) / $dbu}] \
    [expr {double([tcl::mathfunc::min {*}$high]) / $dbu}]]
}
set vdd_zone [zone_of $sram_inst VDD!]
set array_zone [zone_of $sram_inst VDDARRAY!]
set sram_pitch [expr {round($column_pitch / 3 / 0.01) * 0.01}]
set first_vdd [expr {round(([lindex $vdd_zone 0] + [lindex $vdd_zone 1]) / 2 / 0.01) * 0.01}]
set strap_offset [expr {round(fmod($first_vdd - $core_left, $sram_pitch) / 0.01) * 0.01}]
proc strap_in {zone first pitch net_offset} {
  global core_strap_width
  foreach k {0 1 2 3} {
    set x [expr {$first + $net_offset + $k * $pitch}]
    if {$x - $core_strap_width / 2 >= [lindex $zone 0] && $x + $core_strap_width / 2 <= [lindex $zone 1]} {
      return 1
    }
  }
  return 0
}
set sram_zone [list [lindex $vdd_zone 0] [expr {[lindex $vdd_zone 0] + $sram_width}]]
if {![strap_in $vdd_zone $first_vdd $sram_pitch 0] || ![strap_in $array_zone $first_vdd $sram_pitch 0] \
    || ![strap_in $sram_zone $first_vdd $sram_pitch [expr {$sram_pitch / 2}]]} {
  error "pdn: straps miss the SRAM's VDD! zone $vdd_zone, VDDARRAY! zone $array_zone or VSS! bars"
}
puts [format "pdn: TopMetal1 straps every %.2f um, first VDD at %.2f um in the VDD! zone %s" \
  $sram_pitch $first_vdd $vdd_zone]

# core grid: rails fed from the TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $core_strap_width -pitch $sram_pitch \
  -offset $strap_offset -starts_with POWER

# centre each Metal5 strap between two rails, clear of the rails' via stacks
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -offset [expr {$row_height / 2}] -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] \
  -starts_with POWER
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]
add_pdn_connect -grid core -layers [list Metal5 $supply_layer]

# join the SRAM bars to the straps that cross them
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary -halo 0
add_pdn_connect -grid sram -layers [list Metal4 $supply_layer]

pdngen

# check every supply net
set faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $layout_dir/grid_$net.rpt} message]} {
    puts "pdn: check_power_grid $net failed: $message"
    incr faults
  } else {
    puts "pdn: check_power_grid $net passed"
  }
}

write_db $layout_dir/3_pdn.odb
write_def $layout_dir/3_pdn.def
if {$faults > 0} {
  error "pdn: $faults supply nets failed the grid check"
}
puts "pdn: done"
