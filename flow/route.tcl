# Global and detailed routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# read both corners and the built tree
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $layout_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use
set block [ord::get_db_block]

# sum the overflow that a congestion report lists
# The report counts it against the capacity left after the layer adjustments.
# The second sum counts only what also exceeds the tracks that exist, taking each
# edge's capacity back by the largest adjustment.
proc overflow_in {report_file {physical 0}} {
  global route_layer_adjustment
  set kept [tcl::mathfunc::max {*}[dict values $route_layer_adjustment]]
  set total 0
  if {![file exists $report_file]} {
    return 0
  }
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage excess]} {
      if {$physical} {
        set excess [expr {max(0, $usage - int(floor($capacity / (1.0 - $kept))))}]
      }
      incr total $excess
    }
  }
  close $report
  return $total
}

# report setup at the slow corner and hold at the fast one
proc report_corners {stage} {
  foreach {side corner} {max slow min fast min slow} {
    puts [format "%s: %s at %s WNS %.3f ns TNS %.3f ns" $stage [expr {$side eq "max" ? "setup" : "hold"}] \
      $corner [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
  }
}

# put a diode on each input port
# A chip wire that ends on an input pin is held to the gates behind it. A diode
# beside each pin gives the abstract a diffusion area, so such a wire needs no
# diode of its own.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set name [$bterm getName]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[string map {[ _ ] {}} $name]"]
  [$diode findITerm A] connect [$bterm getNet]
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
check_placement
puts "route: $diodes input diodes"

# route globally
set congestion_report $layout_dir/7_groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion \
  -congestion_iterations $route_congestion_iterations -verbose
set overflow [overflow_in $congestion_report]
puts "route: global route overflow $overflow"

# repair timing on the global routes where it misses
# Each repair needs the nets routed again, and near the notch the second route
# did not always clear its last tracks, so a route that meets timing is kept.
estimate_parasitics -global_routing
report_corners "route: global route"
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  # keep buffers, so the port buffers of placement stay at the pins
  repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -allow_congestion \
    -congestion_iterations $route_congestion_iterations
  set overflow [overflow_in $congestion_report]
  estimate_parasitics -global_routing
  report_corners "route: repaired global route"
  puts "route: global route overflow $overflow after repair"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

# cure antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
write_db $layout_dir/7_groute.odb

# judge the global route before the detailed route
set setup_slack [worst_slack -max -scene slow]
set short_of_tracks [overflow_in $congestion_report 1]
puts "route: $short_of_tracks tracks of overflow beyond the tracks that exist"
if {$short_of_tracks > 0 || $setup_slack < $route_setup_floor} {
  error [format "route: overflow %d (%d beyond the tracks) and setup WNS %.3f ns at global route; detailed routing not started" \
    $overflow $short_of_tracks $setup_slack]
}

# route in detail
detailed_route -output_drc $layout_dir/7_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations 0
if {[file exists $layout_dir/7_route_drc.rpt]} {
  set drc [open $layout_dir/7_route_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts "route: $violations router violations"
set antennas [check_antennas -report_file $layout_dir/7_route_antenna.rpt]
puts "route: $antennas antenna violations"

# count signal nets with pins but no wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route: $unrouted unrouted nets"

write_db $layout_dir/7_route.odb
write_def $layout_dir/7_route.def
write_verilog $layout_dir/7_route.v

# extract with the platform's rules and scale the capacitance for each corner
# Extraction drops the router's patches from the database, so it follows the
# write. The rules are nominal only. As in the sign-off timing, the slow corner
# takes the capacitance 12% up and the fast corner 12% down.
set_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/7_route.spef
set spef_file [open $layout_dir/7_route.spef]
set nominal [read $spef_file]
close $spef_file
foreach {corner scale} $capacitance_scale {
  set scaled [open $layout_dir/7_route_$corner.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $scaled
  read_spef -corner $corner $layout_dir/7_route_$corner.spef
}
unset nominal
report_corners "route"
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_design_area

# write the figures that CI holds to the open items
set figures [open $layout_dir/7_route.figures w]
puts $figures "router_violations $violations"
puts $figures "unrouted_nets $unrouted"
puts $figures "antenna_violations $antennas"
puts $figures [format "setup_wns_slow %.3f" [worst_slack -max -scene slow]]
puts $figures [format "hold_wns_fast %.3f" [worst_slack -min -scene fast]]
puts $figures [format "hold_wns_slow %.3f" [worst_slack -min -scene slow]]
close $figures
puts "route: done"
