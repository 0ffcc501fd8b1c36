# Port budget slack

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set_thread_count $threads
set corner $::env(XPIC_CORNER)
if {[info exists ::env(XPIC_PORT_SDC)] && $::env(XPIC_PORT_SDC) ne ""} {
  set port_sdc $::env(XPIC_PORT_SDC)
} else {
  set port_sdc $repo/constraints/xpic_func.sdc
}

# read one corner of the final layout
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout_dir/final.odb
read_spef $layout_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc $port_sdc
set_propagated_clock [all_clocks]

# report the worst path of each budget on both sides
# A budget whose ports start or end no path fails, as does negative slack.
set failed 0
foreach {budget direction ports} {
  converter_inputs from {adc_data[*] adc_valid}
  pilot_inputs from {pilot_data[*] pilot_valid}
  demodulator_outputs to {dem_data[*] dem_valid dem_early_valid}
  register_inputs from {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  register_outputs to {cfg_ack cfg_rdata[*]}
} {
  set line [format "port_slack: %-20s %s corner" $budget $corner]
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -$direction [get_ports $ports] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      append line " $check no path"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set pin [get_full_name [get_property $path [expr {$direction eq "from" ? "startpoint" : "endpoint"}]]]
    append line [format " %s %.3f ns (%s)" $check $slack $pin]
    if {$slack < 0} {
      set failed 1
    }
  }
  puts $line
}
if {$failed} {
  puts "port_slack: FAIL"
  exit 1
}
puts "port_slack: PASS"
