# Spare reach trial

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
source $flow/slice_map.tcl
set_thread_count $threads

set trial_dir $::env(XPIC_TRIAL)
file mkdir $trial_dir
set source_db $::env(TRIAL_DB)
set trial_db $trial_dir/trial.odb
if {[file normalize $trial_db] eq [file normalize $source_db]} {
  error "spare_trial: the trial would write over $source_db"
}

# Each edit puts a spare between a register's output and the nearest of its
# loads. The register is the one nearest the spare among those that the pattern
# names, and the extra input, where there is one, takes the Q net of the nearest
# register of its pattern, or the driver register's own pin.
set edits {
  column spare_column3_band_inv_1 {^gen_channel\[3\]\.u_channel\.(co|cross)_(h|v)_(i|q)\[} {}
  tree   spare_tree_nand2_1       {^u_tree\.g_part\[\d+\]\.sum_q\[}                       {B {^u_tree\.valid_q\[}}
  regs   spare_regs_flop_cfg_1    {^u_regs\.u_handshake\.cfg_rdata\[}                     {RESET_B driver}
}
if {[info exists ::env(TRIAL_SPARES)] && $::env(TRIAL_SPARES) ne ""} {
  set names $::env(TRIAL_SPARES)
  set index 0
  foreach {region spare pattern extra} $edits {
    lset edits [expr {4 * $index + 1}] [lindex $names $index]
    incr index
  }
}

# read the layout as the ECO stage does
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $source_db
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "spare_trial: $source_db, scratch copy $trial_db"

# note every cell's master, place and pins before the trial
proc snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $pins]
  }
  return $state
}
set before [snapshot $block]

# hold every cell in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "spare_trial: [llength $held] placed cells locked, the rest already fixed"

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc nearest_register {block pattern point} {
  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![regexp $pattern [register_name [$inst getName]]]} {
      continue
    }
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "spare_trial: no register matches $pattern"
  }
  return $best
}
proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $iterm
    }
  }
  error "spare_trial: [$inst getName] has no $direction pin"
}
proc count_markers {report} {
  set markers 0
  if {[file exists $report]} {
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr markers
      }
    }
    close $file
  }
  return $markers
}

set results {}
set planned_pins {}
set failures 0
foreach {region spare_name pattern extra} $edits {
  puts "spare_trial: $region, $spare_name"
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || ![string match spare_* $spare_name]} {
    puts "spare_trial: FAIL $region: no spare named $spare_name"
    lappend results [list $region $spare_name "no such spare" - - -]
    incr failures
    continue
  }
  set start [clock milliseconds]

  # pick the driver register and the load nearest the spare, scan inputs aside
  set where [centre $spare]
  set driver [nearest_register $block $pattern $where]
  set driver_net [[$driver findITerm Q] getNet]
  set load ""
  set load_distance 1e9
  foreach iterm [$driver_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set d [distance [centre [$iterm getInst]] $where]
    if {$d < $load_distance} {
      set load $iterm
      set load_distance $d
    }
  }
  if {$load eq ""} {
    error "spare_trial: [$driver getName] has no functional load"
  }
  set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
  puts [format "spare_trial: %s drives %s, %.0f um from the spare" [$driver getName] $load_name $load_distance]

  global_route -start_incremental

  # rewire: driver to the spare's first input, the spare's output to the load
  $spare setDoNotTouch 0
  set touched [list $driver_net]
  set input [$spare findITerm [expr {[$spare findITerm D] ne "NULL" ? "D" : "A"}]]
  lappend touched [$input getNet]
  $input disconnect
  $input connect $driver_net
  set output [signal_pin $spare OUTPUT]
  set output_net [odb::dbNet_create $block "${spare_name}_out"]
  $output connect $output_net
  $load disconnect
  $load connect $output_net
  lappend touched $output_net
  dict set planned_pins $spare_name 1
  dict set planned_pins [[$load getInst] getName] 1

  # connect the extra input, if any
  foreach {pin source} $extra {
    if {$source eq "driver"} {
      set net [[$driver findITerm $pin] getNet]
    } else {
      set net [[[nearest_register $block $source $where] findITerm Q] getNet]
    }
    set iterm [$spare findITerm $pin]
    lappend touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
    puts "spare_trial: $spare_name/$pin on [$net getName]"
  }

  # route the touched nets again
  set nets {}
  foreach net $touched {
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $trial_dir/${region}_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter $route_iterations -verbose 0
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  # judge: every touched net with two or more pins has wires, and the router left no marker
  set unrouted {}
  dict for {name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  set markers [count_markers $report]
  set reached [expr {[llength $unrouted] == 0 && $markers == 0}]
  if {!$reached} {
    incr failures
  }
  puts [format "spare_trial: %s %s, %d nets routed again, %d unrouted, %d router markers, %.1f s" $region \
    [expr {$reached ? "reached" : "NOT reached"}] [dict size $nets] [llength $unrouted] $markers $seconds]
  lappend results [list $region $spare_name [expr {$reached ? "reached" : "not reached"}] [dict size $nets] $markers $seconds]
}

# free the held cells, then compare every cell with its state before the trial
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# move one cell by a site when TRIAL_MOVE names it
# This plants the change that the comparison below must catch.
if {[info exists ::env(TRIAL_MOVE)] && $::env(TRIAL_MOVE) ne ""} {
  set moved [$block findInst $::env(TRIAL_MOVE)]
  if {$moved eq "NULL"} {
    error "spare_trial: no cell named $::env(TRIAL_MOVE) to move"
  }
  lassign [$moved getLocation] x y
  $moved setLocation [expr {$x + round(0.48 * $dbu)}] $y
  puts "spare_trial: $::env(TRIAL_MOVE) moved by one site, as TRIAL_MOVE asks"
}
set after [snapshot $block]
set changes 0
set reconnected 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    puts "spare_trial: FAIL $name was removed"
    incr changes
    continue
  }
  lassign $state master location orient status pins
  lassign [dict get $after $name] new_master new_location new_orient new_status new_pins
  if {$master ne $new_master || $location ne $new_location || $orient ne $new_orient || $status ne $new_status} {
    puts "spare_trial: FAIL $name changed from $master at $location $orient $status to $new_master at $new_location $new_orient $new_status"
    incr changes
  }
  if {$pins ne $new_pins} {
    if {[dict exists $planned_pins $name]} {
      incr reconnected
    } else {
      puts "spare_trial: FAIL pins of $name changed outside the edits"
      incr changes
    }
  }
}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    puts "spare_trial: FAIL $name was added"
    incr changes
  }
}
puts "spare_trial: [dict size $before] cells compared, $reconnected with pins reconnected, $changes other changes"
if {$changes > 0} {
  incr failures
}
set antennas [check_antennas]
puts "spare_trial: $antennas antenna violations"

write_db $trial_db
puts "spare_trial: wrote $trial_db"

# summary
foreach result $results {
  puts [format "SPARE %-7s %-24s %-12s nets %s markers %s seconds %s" {*}$result]
}
if {$failures > 0} {
  puts "SPARE TRIAL FAIL"
  exit 1
}
puts "SPARE TRIAL PASS"
exit 0
