# Timing with the metal fill counted

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads
set work $::env(XPIC_FILL_TIMING)
set step $::env(XPIC_STEP)
file mkdir $work

# sum the wire capacitance of every net in a parasitics file
proc total_capacitance {path} {
  set file [open $path]
  set total 0.0
  while {[gets $file line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set total [expr {$total + [lindex $line 2]}]
    }
  }
  close $file
  return $total
}

if {$step eq "extract"} {
  read_db $layout_dir/final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # draw the fill as wires of one grounded net
  # The extractor counts coupling to a supply net's wires as capacitance to
  # ground, which is the larger of the two loads that floating fill can put on
  # a wire. The shapes are drawn as stripes, the shape type of the supply grid
  # that the extractor already reads.
  set fill_net [odb::dbNet_create $block FILL]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  set listing [open $layout_dir/fill_shapes.txt]
  set count 0
  while {[gets $listing line] >= 0} {
    lassign $line name x0 y0 x1 y1
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
    }
    odb::dbSBox_create $fill_wire $layers($name) $x0 $y0 $x1 $y1 STRIPE
    incr count
  }
  close $listing
  if {$count == 0} {
    error "fill_timing: the fill listing is empty"
  }
  puts "fill_timing: $count fill shapes drawn as wires of net FILL"

  # extract and scale for each corner as the ECO stage does
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $work/filled.spef
  set spef_file [open $work/filled.spef]
  set nominal [read $spef_file]
  close $spef_file
  foreach {corner scale} $capacitance_scale {
    set scaled [open $work/filled_$corner.spef w]
    puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $scaled
  }
  set drawn [total_capacitance $layout_dir/8_eco.spef]
  set filled [total_capacitance $work/filled.spef]
  puts [format "fill_timing: wire capacitance of all nets %.1f pF drawn, %.1f pF with the fill (%+.2f%%)" \
    $drawn $filled [expr {100.0 * ($filled - $drawn) / $drawn}]]
  if {$filled <= $drawn} {
    error "fill_timing: the extraction did not see the fill"
  }

} elseif {$step eq "time"} {
  # time every mode at both corners on one set of parasitics
  # XPIC_PARASITICS is drawn (the final layout's own) or filled. The scenes are
  # set up as the ECO stage sets them, so that the port budgets find the mean
  # clock arrival of their own scene.
  set parasitics $::env(XPIC_PARASITICS)
  foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
  }
  read_db $layout_dir/final.odb
  foreach corner {slow fast} {
    if {$parasitics eq "filled"} {
      read_spef -name $corner $work/filled_$corner.spef
    } else {
      read_spef -name $corner $layout_dir/final_$corner.spef
    }
  }
  set ::clock_tree_built 1
  set constraints $mode_constraints
  if {[info exists ::env(XPIC_FILL_SDC)] && $::env(XPIC_FILL_SDC) ne ""} {
    dict set constraints func $::env(XPIC_FILL_SDC)
  }
  set scenes {}
  foreach {mode sdc} $constraints {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
      lappend scenes ${mode}_$corner
    }
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }

  # write the worst slack and the worst endpoints of each scene
  set report [open $work/$parasitics.txt w]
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
  foreach scene {func_slow func_fast} {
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
  if {$parasitics eq "filled"} {
    foreach mode {func shift capture} {
      report_checks -path_delay max -scenes ${mode}_slow -fields {capacitance slew}
    }
  }
} else {
  error "fill_timing: unknown step '$step'"
}
puts "fill_timing: $step done"
