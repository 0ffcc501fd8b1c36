# Clock tree and timing repair

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# read both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $layout_dir/5_place.odb
# name the functional mode before its constraints, so that the test modes
# join it later instead of replacing it
set_mode func
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement

layout_hook clock_tree

# build one tree per clock
# IHP's fanout limit of 8 binds the clock nets too, so no leaf drives more. The
# tree builder balances the registers and clocks the SRAMs early where the read
# path from A_DOUT needs it.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance
report_cts

# put each SRAM's BIST clock on the net of its functional clock
# The Liberty times A_DOUT from A_CLK alone, so a BIST clock on another leaf would
# shift the memory test's reads away from the timed ones. The tree builder may
# cluster the two pins apart.
set moved 0
foreach sram [[ord::get_db_block] getInsts] {
  if {[[$sram getMaster] getName] ne $sram_cell} {
    continue
  }
  set clock_net [[$sram findITerm A_CLK] getNet]
  set bist_clock [$sram findITerm A_BIST_CLK]
  if {[$bist_clock getNet] ne $clock_net} {
    $bist_clock disconnect
    $bist_clock connect $clock_net
    incr moved
  }
}
puts "cts: $moved BIST clock pins moved to the net of their SRAM's A_CLK"

# take the port budgets from the built tree
# The constraints place port delays at the registers' mean clock arrival, which
# exists only once the tree does, so they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# read a clock pin's arrival, midway between early and late, at one corner
proc clock_arrival {pin corner {clock clk_smp}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# report how early each SRAM is clocked against the registers' mean
proc report_sram_clocks {stage} {
  global sram_cell
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_smp $corner]
    set offsets {}
    foreach sram [get_cells -hierarchical -filter "ref_name == $sram_cell"] {
      foreach pin {A_CLK A_BIST_CLK} {
        lappend offsets [expr {$mean - [clock_arrival [get_pins [get_full_name $sram]/$pin] $corner]}]
      }
    }
    puts [format "%s: SRAM clocks lead the registers' mean (%.3f ns) by %.3f to %.3f ns at the %s corner" \
      $stage $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $corner]
  }
}
report_sram_clocks cts

# pad the SRAM inputs with delay cells
# The SRAM's hold time exceeds a register's launch at both corners, so each input
# that misses the margin gets one more delay cell in front of it, round by round.
set sram_inputs {}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_cell"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    foreach pattern $sram_input_pins {
      if {[string match $pattern $name]} {
        lappend sram_inputs $pin
      }
    }
  }
}
set hold_cells 0
for {set round 1} {$round <= $sram_hold_rounds} {incr round} {
  set short {}
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $sram_hold_margin} {
      lappend short $pin
    }
  }
  puts "cts: round $round, [llength $short] of [llength $sram_inputs] SRAM inputs under the hold margin"
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    set cell [insert_buffer -buffer_cell $hold_delay_cell -load_pins $pin \
      -buffer_name sram_hold -net_name sram_hold]
    set_dont_touch $cell
    incr hold_cells
  }
  estimate_parasitics -placement
}
puts "cts: $hold_cells delay cells on the SRAM inputs"
detailed_placement

# repair setup at the slow corner
estimate_parasitics -placement
# keep buffers, so the port buffers of placement stay at the pins
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# add the test modes at both corners
# Shift and capture join after setup repair, which then spends its margin on the
# functional paths alone. Hold repair covers the scan inputs and the chains
# under test_mode, which the functional constraints leave out.
foreach {mode sdc} [dict remove $mode_constraints func] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# repair hold at both corners in every mode
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# report timing, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
report_design_area
foreach {side corner} {max slow min fast min slow} {
  puts [format "cts: %s at %s WNS %.3f ns TNS %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
    [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
}
foreach {mode sdc} [dict remove $mode_constraints func] {
  foreach corner {slow fast} {
    puts [format "cts: %s hold at %s WNS %.3f ns TNS %.3f ns" $mode $corner \
      [worst_slack -min -scene ${mode}_$corner] [total_negative_slack -min -scene ${mode}_$corner]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay min -scenes {shift_fast capture_fast} -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
report_clock_latency
report_clock_skew
report_sram_clocks cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

# report the spread of register clock arrivals, gates and SRAMs aside
foreach clock {clk_smp clk_cfg} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni [list sg13g2_slgcp_1 $sram_cell]} {
      lappend pins $pin
    }
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [clock_arrival $pin $corner $clock]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "cts: %s at %s, %d registers, arrival %.3f to %.3f ns, mean %.3f ns" $clock $corner \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
}

write_db $layout_dir/6_cts.odb
write_def $layout_dir/6_cts.def
puts "cts: done"
