# ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# read the libraries and the routed design
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $layout_dir/7_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use
set block [ord::get_db_block]

# read the route stage's parasitics, one set a corner
# The slow corner's wires are read heavier by the fill allowance, so that setup
# repair leaves room for the metal fill, which is drawn after this stage.
set spef_file [open $layout_dir/7_route.spef]
set nominal [read $spef_file]
close $spef_file
set scale [expr {[dict get $capacitance_scale slow] * $fill_allowance}]
set allowance_spef [open $layout_dir/8_eco_allowance_slow.spef w]
puts -nonewline $allowance_spef [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
close $allowance_spef
unset nominal
read_spef -name slow $layout_dir/8_eco_allowance_slow.spef
read_spef -name fast $layout_dir/7_route_fast.spef

# time every mode at both corners
# Each mode gets a scene a corner before its constraints are read, so that the
# port budgets find the mean clock arrival in every scene.
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $mode_constraints {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# report setup and hold in every scene, and return the worst of each side
proc report_scenes {stage} {
  global scenes
  set worst {setup 1e9 hold 1e9}
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $scene \
      $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
    dict set worst setup [expr {min([dict get $worst setup], $setup)}]
    dict set worst hold [expr {min([dict get $worst hold], $hold)}]
  }
  return $worst
}

# count slew, capacitance and fanout misses
proc electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}
}

# judge the routed layout
set worst [report_scenes "eco: routed"]
set electrical [electrical_misses]
puts "eco: $electrical slew, capacitance and fanout misses"
set hold_short [expr {[dict get $worst hold] < $eco_hold_margin}]
set setup_short [expr {[dict get $worst setup] < $eco_setup_margin}]

if {!$hold_short && !$setup_short && $electrical == 0} {
  # write the routed layout through unchanged
  foreach suffix {.odb .def .v .spef _slow.spef _fast.spef} {
    file copy -force $layout_dir/7_route$suffix $layout_dir/8_eco$suffix
  }
  set routed [open $layout_dir/7_route.figures]
  set route_figures [read $routed]
  close $routed
  set changed 0
  puts "eco: every mode meets its margins, so the routed layout is written through unchanged"
} else {
  # note each cell and its master ahead of the repair
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # repair hold first, then slew and capacitance, then setup
  global_route -start_incremental
  if {$hold_short} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  if {[electrical_misses] > 0} {
    repair_design
  }
  set setup_slacks [lmap scene $scenes {worst_slack -max -scene $scene}]
  if {[tcl::mathfunc::min {*}$setup_slacks] < $eco_setup_margin} {
    # keep buffers, so the port buffers stay at the pins
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  }
  global_connect

  # find the new and resized cells
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set touched $name $inst
    }
  }
  puts "eco: [dict size $touched] new or resized cells"

  # place only the new and resized cells
  # Every other placed cell is locked for the legalizer and freed after it, so
  # slice registers, SRAMs and routed neighbours keep their places.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # drop the wires of every net on a touched cell and route them again
  set nets {}
  dict for {name inst} $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $layout_dir/8_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1

  # count router markers, antennas and unrouted nets
  set violations 0
  if {[file exists $layout_dir/8_eco_drc.rpt]} {
    set drc [open $layout_dir/8_eco_drc.rpt]
    while {[gets $drc line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr violations
      }
    }
    close $drc
  }
  set antennas [check_antennas -report_file $layout_dir/8_eco_antenna.rpt]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set route_figures "router_violations $violations\nunrouted_nets $unrouted\nantenna_violations $antennas\n"
  puts "eco: $violations router violations, $antennas antenna violations, $unrouted unrouted nets"

  write_db $layout_dir/8_eco.odb
  write_def $layout_dir/8_eco.def
  write_verilog $layout_dir/8_eco.v

  # extract again and scale the capacitance for each corner
  # Extraction drops the router's patches from the database, so it follows the
  # write.
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $layout_dir/8_eco.spef
  set spef_file [open $layout_dir/8_eco.spef]
  set nominal [read $spef_file]
  close $spef_file
  foreach {corner scale} $capacitance_scale {
    set scaled [open $layout_dir/8_eco_$corner.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $scaled
    read_spef -name ${corner}_eco $layout_dir/8_eco_$corner.spef
  }
  unset nominal

  # time every scene on the new parasitics
  # A second read under a name already read leaves the timing as it was, so each
  # scene is defined again on parasitics of a new name.
  foreach {mode sdc} $mode_constraints {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef ${corner}_eco
    }
  }
  set changed 1
}

# report every mode at both corners
report_scenes "eco: final"
foreach scene $scenes {
  report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
}
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# write the figures that CI holds to the open items
# The corner figures are the worst over the modes, and each scene follows.
set figures [open $layout_dir/8_eco.figures w]
foreach line [split [string trim $route_figures] \n] {
  if {[lindex $line 0] in {router_violations unrouted_nets antenna_violations}} {
    puts $figures $line
  }
}
foreach {name side corner} {setup_wns_slow max slow hold_wns_fast min fast hold_wns_slow min slow} {
  set slacks {}
  foreach {mode sdc} $mode_constraints {
    lappend slacks [worst_slack -$side -scene ${mode}_$corner]
  }
  puts $figures [format "%s %.3f" $name [tcl::mathfunc::min {*}$slacks]]
}
foreach scene $scenes {
  puts $figures [format "%s_setup_wns %.3f" $scene [worst_slack -max -scene $scene]]
  puts $figures [format "%s_hold_wns %.3f" $scene [worst_slack -min -scene $scene]]
}
close $figures
puts "eco: done, layout [expr {$changed ? {changed} : {unchanged}}]"
