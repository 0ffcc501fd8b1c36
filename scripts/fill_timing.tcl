# Timing with the metal fill counted

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads
set work $::env(XPIC_FILL_TIMING)
file mkdir $work

# read one set of parasitics at one corner
# XPIC_PARASITICS is drawn (the final layout's own) or filled. The port delays
# count from the register nearest the mean clock arrival, and a session with
# both corners picks that register at one corner for both, which moved the slow
# corner's port figures by up to 0.08 ns. Each corner therefore runs alone.
set parasitics $::env(XPIC_PARASITICS)
set corner $::env(XPIC_CORNER)
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
if {$parasitics eq "filled"} {
  read_spef -name $corner $layout_dir/final_filled_$corner.spef
} else {
  read_spef -name $corner $layout_dir/final_$corner.spef
}
set ::clock_tree_built 1
set constraints $mode_constraints
if {[info exists ::env(XPIC_FILL_SDC)] && $::env(XPIC_FILL_SDC) ne ""} {
  dict set constraints func $::env(XPIC_FILL_SDC)
}
set scenes {}
foreach {mode sdc} $constraints {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
  lappend scenes ${mode}_$corner
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}

# write the worst slack and the worst endpoints of each scene
set report [open $work/${parasitics}_$corner.txt w]
foreach scene $scenes {
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side -scene $scene]
    puts $report [format "worst %s %s %.4f" $scene $check $worst]
    puts [format "fill_timing: %s %s %s worst %.3f ns" $parasitics $scene $check $worst]
    set paths [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
      -sort_by_slack -scenes $scene]
    foreach path $paths {
      puts $report [format "endpoint %s %s %s %.4f" $scene $check \
        [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
  }
}

# write the worst path of each port budget in the functional scenes
# A budget whose ports start or end no path is written as missing.
foreach scene func_$corner {
  foreach {budget direction ports} {
    converter_inputs from {adc_data[*] adc_valid}
    pilot_inputs from {pilot_data[*] pilot_valid}
    demodulator_outputs to {dem_data[*] dem_valid dem_early_valid}
    register_inputs from {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    register_outputs to {cfg_ack cfg_rdata[*]}
  } {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $side -$direction [get_ports $ports] \
        -group_path_count 1 -sort_by_slack -scenes $scene]
      if {[llength $paths] == 0} {
        puts $report "budget $scene $budget $check missing"
        continue
      }
      puts $report [format "budget %s %s %s %.4f" $scene $budget $check \
        [get_property [lindex $paths 0] slack]]
    }
  }
}
close $report

# show the worst setup path of each mode with the fill
if {$parasitics eq "filled" && $corner eq "slow"} {
  foreach mode {func shift capture} {
    report_checks -path_delay max -scenes ${mode}_slow -fields {capacitance slew}
  }
}
puts "fill_timing: $parasitics $corner done"
