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
  # time one corner with and without the fill
  # Each corner runs in a session of its own, with a scene for each extraction.
  set corner $::env(XPIC_CORNER)
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $layout_dir/final.odb
  read_spef -name drawn $layout_dir/final_$corner.spef
  read_spef -name filled $work/filled_$corner.spef
  set_mode func
  foreach parasitics {drawn filled} {
    define_scene $parasitics -mode func -liberty [set ${corner}_libs] -spef $parasitics
  }
  set ::clock_tree_built 1
  if {[info exists ::env(XPIC_FILL_SDC)] && $::env(XPIC_FILL_SDC) ne ""} {
    read_sdc -mode func $::env(XPIC_FILL_SDC)
  } else {
    read_sdc -mode func $repo/constraints/xpic_func.sdc
  }
  set_propagated_clock [all_clocks]

  # compare the worst slack and the worst endpoints
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set report [open $work/$corner.txt w]
  foreach parasitics {drawn filled} {
    set slack($parasitics) [worst_slack -$side -scene $parasitics]
    puts $report [format "%s %s worst %.4f" $check $parasitics $slack($parasitics)]
  }
  set paths [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -scenes drawn]
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set drawn_slack [get_property $path slack]
    set filled_path [find_timing_paths -path_delay $side -to [get_property $path endpoint] -scenes filled]
    set filled_slack [get_property [lindex $filled_path 0] slack]
    puts $report [format "%s endpoint %s %.4f %.4f %+.4f" $check $endpoint $drawn_slack $filled_slack \
      [expr {$filled_slack - $drawn_slack}]]
  }
  close $report
  puts [format "fill_timing: %s at the %s corner, WNS %.3f ns drawn, %.3f ns with the fill (%+.3f ns)" \
    $check $corner $slack(drawn) $slack(filled) [expr {$slack(filled) - $slack(drawn)}]]
  report_checks -path_delay $side -scenes filled -fields {capacitance slew}
  if {$slack(filled) < 0} {
    puts "fill_timing: FAIL, $check slack is negative with the fill"
    exit 1
  }
} else {
  error "fill_timing: unknown step '$step'"
}
puts "fill_timing: $step done"
