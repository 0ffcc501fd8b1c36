# Power breakdown on the final layout

set signoff_dir $env(POWER_SIGNOFF)
set out_dir $env(POWER_OUT)
set tag $env(POWER_TAG)
file mkdir $out_dir

# Read the typical corner and the final layout
foreach lib $env(POWER_LIBS) {
  read_liberty $lib
}
read_db $env(POWER_DB)
read_spef $signoff_dir/parasitics/typ_1p20V_25C.spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc

# Read the workload's activity
# The annotation file keeps one entry per pin and port, keyed by the name with
# dots for slashes, in transitions per second and duty. Only its entries are
# taken, since the commands that it ends with belong to another timer.
namespace eval ::so {}
set annotation [open $signoff_dir/activity/activity.tcl]
while {[gets $annotation line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $annotation
puts "power_breakdown: [array size ::so::activity] activity entries read"

# Match the entries to pins and ports
set pin_entries [dict create]
set port_entries [dict create]
set unmatched 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    dict set pin_entries $pin $::so::activity($key)
  } else {
    incr unmatched
  }
}
foreach port [get_ports *] {
  set key [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($key)]} {
    dict set port_entries $port $::so::activity($key)
  }
}
puts "power_breakdown: [dict size $pin_entries] pins and [dict size $port_entries] ports annotated, $unmatched pins without an entry"
if {$unmatched > 0} {
  puts "power_breakdown: FAIL $unmatched pins have no activity, so the layout is not the one that the sign-off run annotated"
  exit 1
}

# Apply activities, one command per value
# -density counts per time unit, which is ns here, and the file counts per second.
proc apply_activity {pin_entries port_entries} {
  set pins_by_value [dict create]
  dict for {pin value} $pin_entries {
    dict lappend pins_by_value $value $pin
  }
  dict for {value pins} $pins_by_value {
    lassign $value density duty
    set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
  }
  set ports_by_value [dict create]
  dict for {port value} $port_entries {
    dict lappend ports_by_value $value $port
  }
  dict for {value ports} $ports_by_value {
    lassign $value density duty
    set_power_activity -input_ports $ports -density [expr {$density * 1e-9}] -duty $duty
  }
}

# Write every instance's power
proc write_instances {file_name} {
  set table [open $file_name w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
  set totals {0.0 0.0 0.0}
  foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
      continue
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      $internal $switching $leakage] \t]
    set totals [list [expr {[lindex $totals 0] + $internal}] [expr {[lindex $totals 1] + $switching}] \
      [expr {[lindex $totals 2] + $leakage}]]
  }
  close $table
  return $totals
}

apply_activity $pin_entries $port_entries
set totals [write_instances $out_dir/instances_$tag.tsv]
lassign $totals internal switching leakage
set total_mw [expr {($internal + $switching + $leakage) * 1e3}]
puts [format "power_breakdown: %s pass, internal %.3f mW, switching %.3f mW, leakage %.4f mW, total %.3f mW" \
  $tag [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $total_mw]

# Compare with the sign-off's figure
set report [open $signoff_dir/report.json]
set report_text [read $report]
close $report
if {[regexp {"power_mw":\s*([-0-9.eE+]+)} $report_text -> signoff_mw]} {
  puts [format "power_breakdown: sign-off power_mw %.3f mW, this pass %+.3f mW (%+.3f%%)" \
    $signoff_mw [expr {$total_mw - $signoff_mw}] [expr {100.0 * ($total_mw - $signoff_mw) / $signoff_mw}]]
} else {
  puts "power_breakdown: FAIL no power_mw in $signoff_dir/report.json"
  exit 1
}

# Write every net with its driver, load and activity
set table [open $out_dir/nets_$tag.tsv w]
puts $table "net\tdriver\tdriver_cell\tfanout\tcapacitance_pf\twire_pf\tpin_pf\tdensity_per_s\tduty"
foreach net [get_nets *] {
  set driver ""
  set driver_cell ""
  set activity {0 0}
  set fanout 0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver [string map {\\ {}} [get_full_name $pin]]
      set driver_cell [get_property [get_cells -of_objects $pin] ref_name]
      set activity [get_property $pin activity]
    } else {
      incr fanout
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set driver [get_full_name $port]
      set driver_cell port
      set activity [get_property $port activity]
    } else {
      incr fanout
    }
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $net]] $driver $driver_cell $fanout \
    [get_property $net capacitance] [get_property $net wire_capacitance] [get_property $net pin_capacitance] \
    [lindex $activity 0] [lindex $activity 1]] \t]
}
close $table
puts "power_breakdown: nets written"

# Trace each clock from its port
# Buffers, inverters and clock gates pass the clock on, and every other pin
# that a clock net reaches is a leaf.
set clock_pins [dict create]
set table [open $out_dir/clock_network_$tag.tsv w]
puts $table "net\tclock\tlevel\tdriver\tdriver_cell\tsinks"
foreach clock {clk_smp clk_cfg} {
  set frontier [list [list [get_nets -of_objects [get_ports $clock]] 0 $clock port]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net level driver driver_cell
      set sinks 0
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        dict set clock_pins $pin 1
        set inst [get_cells -of_objects $pin]
        set passes [expr {[get_property $inst is_buffer] || [get_property $inst is_inverter]}]
        if {[get_property $inst is_clock_gate] && [get_property $pin name] eq "CLK"} {
          set passes 1
        }
        if {!$passes} {
          incr sinks
          continue
        }
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
          dict set clock_pins $out 1
          lappend next [list [get_nets -of_objects $out] [expr {$level + 1}] \
            [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]]
        }
      }
      puts $table [join [list [string map {\\ {}} [get_full_name $net]] $clock $level $driver $driver_cell $sinks] \t]
    }
    set frontier $next
  }
}
close $table
puts "power_breakdown: [dict size $clock_pins] clock network pins traced"

# Keep the clocks' activity alone
# Every other pin and input port keeps its duty, so that state-dependent
# tables read the same states, and toggles no more.
set data_pins [dict create]
dict for {pin value} $pin_entries {
  if {[dict exists $clock_pins $pin]} {
    dict set data_pins $pin $value
  } else {
    dict set data_pins $pin [list 0 [lindex $value 1]]
  }
}
set data_ports [dict create]
dict for {port value} $port_entries {
  if {[get_full_name $port] in {clk_smp clk_cfg}} {
    dict set data_ports $port $value
  } else {
    dict set data_ports $port [list 0 [lindex $value 1]]
  }
}
apply_activity $data_pins $data_ports
lassign [write_instances $out_dir/instances_${tag}_clock.tsv] internal switching leakage
puts [format "power_breakdown: %s clock pass, internal %.3f mW, switching %.3f mW, leakage %.4f mW" \
  $tag [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts "power_breakdown: done"
