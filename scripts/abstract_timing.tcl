# Abstract trial, Liberty view against the layout's timing

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
set_thread_count $threads

set corner $::env(XPIC_CORNER)
set views_dir $::env(XPIC_VIEWS)
set trial_dir $::env(XPIC_TRIAL)
set mode func
if {[info exists ::env(XPIC_MODE)] && $::env(XPIC_MODE) ne ""} {
  set mode $::env(XPIC_MODE)
}

# take the view that serves the mode
# Capture is timed with the shift view. The two test modes differ only in scan_en,
# which that view times as an input.
set model $views_dir/xpic_$corner.lib
if {$mode ne "func"} {
  set model $views_dir/xpic_shift_$corner.lib
}
if {[info exists ::env(TRIAL_LIB)] && $::env(TRIAL_LIB) ne ""} {
  set model $::env(TRIAL_LIB)
}
file mkdir $trial_dir
set tolerance 0.010
puts "abstract_timing: $mode mode, $corner corner, model $model"

set failures 0
proc fail {message} {
  global failures
  puts "abstract_timing: FAIL $message"
  incr failures
}

# read the model's tables
# Each table is kept with its template's variables and indices, under the pin,
# the related pin, the timing type, early or late, and the table's name. The
# model's writer puts the early delays in the groups that carry an sdf_cond.
set templates {}
set tables {}
set pin_capacitance {}
set model_in [open $model]
set template ""
set pin ""
set values ""
while {[gets $model_in line] >= 0} {
  if {[regexp {lu_table_template\((\S+)\)} $line -> template]} {
    dict set templates $template {}
  } elseif {$template ne "" && [regexp {variable_(\d) : (\S+);} $line -> number variable]} {
    dict set templates $template variable_$number $variable
  } elseif {$template ne "" && [regexp {index_(\d)\("([^"]*)"\)} $line -> number index]} {
    dict set templates $template index_$number [split $index ,]
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set template ""
  } elseif {[regexp {^\s*(bus|bundle|cell)\(} $line]} {
    # A bus's own capacitance, written after the last pin of the bus before it,
    # belongs to no pin.
    set pin ""
    set template ""
  } elseif {$pin ne "" && [regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
    dict set pin_capacitance $pin $capacitance
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
    set side late
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {sdf_cond :} $line]} {
    set side early
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\S+)\)} $line -> table table_template]} {
    set values " "
  } elseif {$values ne ""} {
    append values $line
    if {[string match "*);*" $line]} {
      regsub -all {[^-0-9.eE,]+} [regsub {^.*values\(} $values {}] , numbers
      set numbers [lsearch -all -inline -not [split $numbers ,] {}]
      dict lappend tables $pin [list $related $type $side $table $table_template $numbers]
      set values ""
    }
  }
}
close $model_in
puts "abstract_timing: model has [dict size $tables] pins with timing"

# look a table up at a clock and data slew of zero and a given load
# The model is written without drivers on the ports, so zero slew is where it
# meets the layout's timing exactly. An output's load is the port load of the
# constraints plus the pin's own capacitance, as a timer adds it at the chip.
set port_load 0.020
proc lookup {template_name numbers {load 0.0}} {
  global templates
  if {$template_name eq "scalar"} {
    return [lindex $numbers 0]
  }
  set template [dict get $templates $template_name]
  set position {}
  foreach number {1 2} {
    if {![dict exists $template variable_$number]} {
      lappend position {0 0 0.0}
      continue
    }
    set variable [dict get $template variable_$number]
    set point [expr {$variable eq "total_output_net_capacitance" ? $load : 0.0}]
    set index [dict get $template index_$number]
    set low 0
    while {$low < [llength $index] - 2 && [lindex $index [expr {$low + 1}]] < $point} {
      incr low
    }
    set high [expr {min($low + 1, [llength $index] - 1)}]
    set span [expr {[lindex $index $high] - [lindex $index $low]}]
    set share [expr {$span > 0 ? ($point - [lindex $index $low]) / $span : 0.0}]
    lappend position [list $low $high $share]
  }
  lassign $position first second
  set columns [expr {[dict exists $template index_2] ? [llength [dict get $template index_2]] : 1}]
  set value 0.0
  foreach row [list [lindex $first 0] [lindex $first 1]] row_weight [list [expr {1 - [lindex $first 2]}] [lindex $first 2]] {
    foreach column [list [lindex $second 0] [lindex $second 1]] column_weight [list [expr {1 - [lindex $second 2]}] [lindex $second 2]] {
      set value [expr {$value + $row_weight * $column_weight * [lindex $numbers [expr {$row * $columns + $column}]]}]
    }
  }
  return $value
}

# time the hand-off netlist with the corner's parasitics
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_verilog $views_dir/xpic.v
link_design xpic
read_spef $views_dir/xpic_$corner.spef

# read a test mode's constraints back as they are handed over
if {$mode ne "func" && [info exists ::env(XPIC_READ_BACK)] && $::env(XPIC_READ_BACK) eq "1"} {
  read_sdc $views_dir/xpic_$mode.sdc
  puts [format "abstract_timing: %s mode, %s corner, setup WNS %.3f ns, hold WNS %.3f ns, %d clocks" $mode $corner \
    [worst_slack -max] [worst_slack -min] [llength [all_clocks]]]
  puts "ABSTRACT TIMING PASS: $mode constraints read back at the $corner corner"
  exit 0
}

# read the mode's constraints as the model was written from them
# The input drivers are left out. In the test modes scan_en and test_mode are
# timed as inputs instead of held, each against both clocks, and the copy of
# their paths from one clock's input delay to the other clock's registers is cut.
set sdc_in [open $views_dir/xpic_$mode.sdc]
set sdc [read $sdc_in]
close $sdc_in
set sdc_out [open $trial_dir/${mode}_$corner.sdc w]
foreach line [split $sdc \n] {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {$mode ne "func" && [regexp {^set_case_analysis \S+ \[get_ports \{(scan_en|test_mode)\}\]} $line]} {
    continue
  }
  puts $sdc_out $line
}
if {$mode ne "func"} {
  foreach {launch capture} {clk_smp clk_cfg clk_cfg clk_smp} {
    puts $sdc_out "set_false_path -from \[get_clocks {$launch}\] -through \[get_ports {scan_en test_mode}\] -to \[get_clocks {$capture}\]"
  }
}
close $sdc_out
read_sdc $trial_dir/${mode}_$corner.sdc
set clock_names [lmap clock [all_clocks] {get_name $clock}]

# take the derates of the constraints
# The model's setup and hold arcs carry them already, its delay arcs do not: the
# chip derates those as it derates its own cells.
set derate [dict create early 1.0 late 1.0]
foreach side {early late} {
  if {[regexp -line "^set_timing_derate -$side (\\S+)\\s*\$" $sdc -> factor]} {
    dict set derate $side $factor
  }
}
puts "abstract_timing: delay arcs derated by [dict get $derate early] early and [dict get $derate late] late"

# work out each arc of the model from the timed paths
# An input's setup is its data delay less the capture clock's delay plus the
# register's setup time, its hold the clock delay plus the hold time less the
# data delay. An output's delay is its arrival from the launching clock edge at
# a register, and a path from an input port to an output port gives its delay
# from port to port. Paths bounded by a maximum delay stand for no arc and are
# passed over, and so are an input's paths to an output's delay check, which the
# model gives as delays of their own. An input's search keeps 16 paths a group,
# so that its paths to the eight scan outputs, which can have the least slack,
# leave room for the worst register paths.
proc port_figure {port type side transition related} {
  set ns 1e9
  set from_port [expr {$type in {setup_rising hold_rising}}]
  set delay [expr {$type eq "hold_rising" || $side eq "early" ? "min" : "max"}]
  set edge [expr {$transition in {rise_constraint cell_rise} ? "rise" : "fall"}]
  if {$from_port} {
    set path_ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $related] \
      -path_delay $delay -group_path_count 16]
  } elseif {$type eq "combinational"} {
    set path_ends [find_timing_paths -from [get_ports $related] -${edge}_to [get_ports $port] \
      -path_delay $delay -group_path_count 4]
  } else {
    set path_ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay \
      -group_path_count 8 -endpoint_path_count 8 -unique_paths_to_endpoint]
  }
  set figure ""
  set bounded 0
  foreach path_end $path_ends {
    set points [$path_end points]
    set start [get_property [lindex $points 0] arrival]
    set data [expr {[$path_end data_arrival_time] * $ns - $start}]
    if {$type eq "combinational"} {
      set value $data
    } elseif {$from_port} {
      if {[$path_end is_output_delay]} {
        continue
      }
      if {[$path_end is_path_delay]} {
        set bounded 1
        continue
      }
      set clock_delay [expr {[$path_end target_clk_delay] * $ns}]
      set margin [expr {[$path_end margin] * $ns}]
      if {$type eq "setup_rising"} {
        set value [expr {$data - $clock_delay + $margin}]
      } else {
        set value [expr {$clock_delay + $margin - $data}]
      }
    } else {
      set clock [$path_end source_clk]
      if {$clock eq "NULL" || [get_name $clock] ne $related || [[$path_end startpoint] is_top_level_port]} {
        continue
      }
      if {[$path_end is_path_delay]} {
        set bounded 1
        continue
      }
      set value [expr {[$path_end data_arrival_time] * $ns}]
    }
    if {$figure eq "" || ($side eq "early" ? $value < $figure : $value > $figure)} {
      set figure $value
    }
  }
  if {$figure eq "" && $bounded} {
    return bounded
  }
  return $figure
}

# compare every port arc
set compared 0
set worst_difference 0.0
set worst_arc ""
set missing {}
set bounded {}
set summary {}
set group_difference {}
dict for {port groups} $tables {
  if {$port in $clock_names} {
    continue
  }
  foreach group $groups {
    lassign $group related type side transition table_template numbers
    if {$type ni {setup_rising hold_rising rising_edge combinational}} {
      continue
    }
    set load [expr {$port_load + ([dict exists $pin_capacitance $port] ? [dict get $pin_capacitance $port] : 0.0)}]
    set expected [lookup $table_template $numbers $load]
    if {$type in {rising_edge combinational}} {
      set expected [expr {$expected * [dict get $derate $side]}]
    }
    set measured [port_figure $port $type $side $transition $related]
    set arc "$port $type $side $transition [expr {$type eq "combinational" ? "from" : "to"}] $related"
    if {$measured eq ""} {
      lappend missing $arc
      continue
    }
    if {$measured eq "bounded"} {
      lappend bounded $port
      continue
    }
    incr compared
    set difference [expr {$measured - $expected}]
    if {abs($difference) > abs($worst_difference)} {
      set worst_difference $difference
      set worst_arc $arc
    }
    if {abs($difference) > $tolerance} {
      fail [format "%s: model %.4f ns, layout %.4f ns" $arc $expected $measured]
    }
    regsub {\[\d+\]$} $port {} bus
    set key [dict get {setup_rising setup hold_rising hold rising_edge clock-to-output combinational delay} $type]
    set key [expr {$type in {setup_rising hold_rising} ? "$bus $key to $related" : "$bus $key $side from $related"}]
    if {![dict exists $summary $key] || ($side eq "early" ? $expected < [dict get $summary $key] : $expected > [dict get $summary $key])} {
      dict set summary $key $expected
    }
    if {![dict exists $group_difference $key] || abs($difference) > abs([dict get $group_difference $key])} {
      dict set group_difference $key $difference
    }
  }
}
puts [format "abstract_timing: %d port arcs compared, worst difference %.4f ns (%s)" $compared $worst_difference $worst_arc]
if {!$compared} {
  fail "no port arc of the model was compared"
}
if {[llength $missing]} {
  fail "[llength $missing] arcs of the model have no path in the layout, first: [lindex $missing 0]"
}
# find the ports that the layout times and the model leaves without an arc
# A port held constant by the mode, such as scan_en in the functional mode, has
# no path and needs no arc.
set uncovered {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_names || [dict exists $tables $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set path_ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
  }
  if {[llength $path_ends]} {
    lappend uncovered $name
  }
}
if {[llength $uncovered]} {
  fail "[llength $uncovered] ports have timed paths in the layout and no arc in the model: [lrange $uncovered 0 9]"
}

# The reset inputs, and in the functional mode the scan inputs, are bounded by a
# maximum delay without clock latency, which the model writes as a setup arc
# against the clock.
if {[llength $bounded]} {
  puts "abstract_timing: not compared, bounded by a maximum delay in the constraints: [lsort -unique $bounded]"
}

# list the worst arc of each port group, the shortest for early delays, and the
# group's largest difference between layout and model
puts "abstract_timing: worst model figure of each port group (ns), largest difference of the layout (ps), $corner corner"
foreach key [lsort [dict keys $summary]] {
  puts [format "abstract_timing:   %-44s %8.3f %+7.1f" $key [dict get $summary $key] [expr {1000 * [dict get $group_difference $key]}]]
}

# measure the clock insertion delay at the registers and the SRAMs
# Each clock pin's arrival is taken midway between early and late, as the port
# budgets do.
foreach clock $clock_names {
  set registers {}
  set srams {}
  set early_min ""
  set late_max ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set middle [expr {($early + $late) / 2}]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} {
      lappend srams $middle
    } else {
      lappend registers $middle
    }
    if {$early_min eq "" || $early < $early_min} {
      set early_min $early
    }
    if {$late_max eq "" || $late > $late_max} {
      set late_max $late
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts [format "abstract_timing: %s insertion at %d registers, mean %.3f ns, from %.3f to %.3f ns" $clock \
    [llength $registers] $mean [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  if {[llength $srams]} {
    puts [format "abstract_timing: %s at %d SRAMs from %.3f to %.3f ns, %.3f to %.3f ns ahead of the mean" $clock \
      [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] \
      [expr {$mean - [tcl::mathfunc::max {*}$srams]}] [expr {$mean - [tcl::mathfunc::min {*}$srams]}]]
  }
  set pattern {-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  if {[regexp -- [string map [list CLOCK $clock] $pattern] $sdc -> reference]} {
    set reference_pin [get_pins $reference]
    set at [expr {([get_property $reference_pin arrival_min_rise] + [get_property $reference_pin arrival_max_rise]) / 2}]
    puts [format "abstract_timing: %s port delays count from %s at %.3f ns, %+.3f ns from the mean" $clock $reference $at [expr {$at - $mean}]]
  }

  # compare the model's clock tree delays
  foreach {type measured} [list min_clock_tree_path $early_min max_clock_tree_path $late_max] {
    set expected ""
    foreach group [dict get $tables $clock] {
      lassign $group related group_type side transition table_template numbers
      if {$group_type eq $type && $transition eq "cell_rise"} {
        set expected [expr {[lookup $table_template $numbers] * [dict get $derate [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]]}]
      }
    }
    if {$expected eq ""} {
      fail "$clock has no $type in the model"
    } elseif {abs($measured - $expected) > $tolerance} {
      fail [format "%s %s: model %.4f ns, layout %.4f ns" $clock $type $expected $measured]
    } else {
      puts [format "abstract_timing: %s %s %.3f ns in the model, %.3f ns in the layout" $clock $type $expected $measured]
    }
  }
}

if {$failures} {
  puts "ABSTRACT TIMING FAIL: $mode mode, $corner corner, $failures disagreements between the model and the layout"
  exit 1
}
puts "ABSTRACT TIMING PASS: $mode mode, $corner corner, $compared port arcs within [format %.0f [expr {$tolerance * 1000}]] ps of the layout"
