# ECO on the routed layout

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# pick the step and its corner
# Each session holds one corner, because the port budgets count from the mean
# clock arrival at the registers, and with two corners loaded one register is
# chosen as the reference for both. The steps repair hold at the fast corner,
# then setup, slew and capacitance at the slow corner, first with the fill
# allowance and then on the wires as drawn, then hold again, and the last two
# steps only time the result at each corner. The finish stage runs two more
# steps, fill_slow_5 and fill_fast_6, on the stage's layout once the fill has
# been drawn on it: setup against the extraction with the fill, then hold.
set step $::env(XPIC_ECO_STEP)
if {![regexp {^(repair|judge|fill)_(slow|fast)(?:_(\d))?$} $step -> kind corner number]} {
  error "eco: unknown step $step"
}
set source 8_eco
if {$kind eq "repair"} {
  set source 7_route
  if {$number > 1} {
    set source 8_eco_[expr {$number - 1}]
  }
  set target 8_eco_$number
}
if {$kind eq "fill"} {
  if {$number > 5} {
    set source 8_eco_[expr {$number - 1}]
  }
  set target 8_eco_$number
}
puts "eco: step $step reads $source"

# read the libraries of the corner and the layout
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $layout_dir/$source.odb
source $platform/setRC.tcl

# estimate the rerouted nets with the technology's vias
# The repair judges the nets that it changes on estimates, and with the
# platform's 2 Ohm vias a repair that reached -0.001 ns timed at -0.034 ns once
# extracted. set_layer_rc takes kOhm.
dict for {layer ohms} [technology_cut_resistances] {
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use
set block [ord::get_db_block]

# read the corner's parasitics
# For the first setup repair the slow corner's wires are read heavier by the
# fill allowance, so that it leaves room for the metal fill, which is drawn
# after this stage. Where that repair stops short, the next step repairs the
# wires as drawn, which the route check and the sign-off judge. The figures are
# of the layout as extracted.
proc corner_spef {name corner allowance} {
  global layout_dir capacitance_scale fill_allowance
  set spef_file [open $layout_dir/$name.spef]
  set nominal [read $spef_file]
  close $spef_file
  set scale [dict get $capacitance_scale $corner]
  if {$allowance && $corner eq "slow"} {
    set scale [expr {$scale * $fill_allowance}]
  }
  set path $layout_dir/${name}_eco_$corner.spef
  set scaled [open $path w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $scaled
  return $path
}
set parasitics $source
if {$step eq "fill_slow_5"} {
  set parasitics final_filled
}
read_spef -name $corner [corner_spef $parasitics $corner [expr {$step eq "repair_slow_2"}]]

# time every mode at the corner
set ::clock_tree_built 1
set scenes {}
foreach {mode sdc} $mode_constraints {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef $corner
  lappend scenes ${mode}_$corner
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
set_mode func

# report setup and hold in every scene, and return the worst of each side
proc report_scenes {label} {
  global scenes
  set worst {setup 1e9 hold 1e9}
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "%s: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $label $scene \
      $setup [total_negative_slack -max -scene $scene] $hold [total_negative_slack -min -scene $scene]]
    dict set worst setup [expr {min([dict get $worst setup], $setup)}]
    dict set worst hold [expr {min([dict get $worst hold], $hold)}]
  }
  return $worst
}

# lift the functional mode's case analysis while a script runs
# The timer gives a net held by case analysis no transition, so a slow scan_en
# or test_mode branch shows no slew miss in any mode, while sign-off judges slew
# with both pins switching. The electrical count and repair therefore run with
# the functional constraints' case analysis lifted, and it is set again after.
set control_cases {}
set func_sdc [open [dict get $mode_constraints func]]
foreach line [split [read $func_sdc] \n] {
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s\}\]]+)\}?\]\s*$} [string trim $line] -> value port]} {
    lappend control_cases $value $port
  }
}
close $func_sdc
if {[llength $control_cases] == 0} {
  error "eco: no case analysis of a port found in [dict get $mode_constraints func]"
}
proc with_controls_switching {script} {
  global control_cases
  set_mode func
  foreach {value port} $control_cases {
    unset_case_analysis [get_ports $port]
  }
  set status [catch {uplevel 1 $script} result]
  set_mode func
  foreach {value port} $control_cases {
    set_case_analysis $value [get_ports $port]
  }
  if {$status} {
    error $result
  }
  return $result
}

# count slew, capacitance and fanout misses, with the controls switching
proc electrical_misses {} {
  with_controls_switching {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
      + [sta::max_fanout_violation_count]}
  }
}

# read the router's figures of a layout
proc route_figures {name} {
  global layout_dir
  set routed [open $layout_dir/$name.route]
  set figures [string trim [read $routed]]
  close $routed
  return $figures
}

if {$kind eq "judge"} {
  # report every mode at the corner
  report_scenes "eco: $corner corner"
  foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format end
  }
  if {$corner eq "slow"} {
    report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end
  }
  with_controls_switching {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set electrical [electrical_misses]
  puts "eco: $electrical slew, capacitance and fanout misses at the $corner corner"

  # write the corner's figures
  set figures [open $layout_dir/8_eco_$corner.figures w]
  set slacks {max {} min {}}
  foreach scene $scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    dict lappend slacks max $setup
    dict lappend slacks min $hold
    puts $figures [format "%s_setup_wns %.3f" $scene $setup]
    puts $figures [format "%s_hold_wns %.3f" $scene $hold]
  }
  if {$corner eq "slow"} {
    puts $figures [format "setup_wns_slow %.3f" [tcl::mathfunc::min {*}[dict get $slacks max]]]
  }
  puts $figures [format "hold_wns_%s %.3f" $corner [tcl::mathfunc::min {*}[dict get $slacks min]]]
  puts $figures "electrical_misses_$corner $electrical"
  close $figures

  # join both corners into the figures that CI holds to the open items
  # The corner figures are the worst over the modes, and each scene follows.
  if {$corner eq "fast"} {
    set joined {}
    foreach name {slow fast} {
      set part [open $layout_dir/8_eco_$name.figures]
      foreach line [split [string trim [read $part]] \n] {
        dict set joined [lindex $line 0] [lindex $line 1]
      }
      close $part
    }
    set figures [open $layout_dir/8_eco.figures w]
    puts $figures [route_figures 8_eco]
    foreach name {setup_wns_slow hold_wns_fast hold_wns_slow} {
      puts $figures "$name [dict get $joined $name]"
    }
    foreach {mode sdc} $mode_constraints {
      foreach name {slow fast} {
        foreach side {setup hold} {
          set key ${mode}_${name}_${side}_wns
          puts $figures "$key [dict get $joined $key]"
        }
      }
    }
    close $figures
  }
  puts "eco: step $step done"
  exit
}

# judge the layout at this corner
set worst [report_scenes "eco: $step before"]
set electrical [electrical_misses]
puts "eco: $electrical slew, capacitance and fanout misses"
set hold_short [expr {[dict get $worst hold] < $eco_hold_margin}]
set setup_margin [expr {$kind eq "fill" ? $fill_setup_margin : $eco_setup_margin}]
set setup_short [expr {$corner eq "slow" && [dict get $worst setup] < $setup_margin}]

# pass the layout through where it meets every margin
# The last repair step also writes the stage's layout.
set outputs [list $target]
if {$number == 4} {
  lappend outputs 8_eco
}
if {$number == 6} {
  lappend outputs 9_fill
}
proc write_outputs {from} {
  global layout_dir outputs
  foreach name $outputs {
    if {$name eq $from} {
      continue
    }
    foreach suffix {.odb .def .v .spef _slow.spef _fast.spef .route} {
      file copy -force $layout_dir/$from$suffix $layout_dir/$name$suffix
    }
  }
}
if {$source eq "7_route"} {
  # give the routed layout its router figures under the ECO's naming
  set routed [open $layout_dir/7_route.figures]
  set lines {}
  foreach line [split [string trim [read $routed]] \n] {
    if {[lindex $line 0] in {router_violations unrouted_nets antenna_violations}} {
      lappend lines $line
    }
  }
  close $routed
  set route_file [open $layout_dir/7_route.route w]
  puts $route_file [join $lines \n]
  close $route_file
}
if {!$hold_short && !$setup_short && $electrical == 0} {
  write_outputs $source
  puts "eco: step $step finds every margin met at the $corner corner, so the layout passes through unchanged"
  exit
}

# note each cell and its master ahead of the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair hold, then slew and capacitance, then setup
global_route -start_incremental
if {$hold_short} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
if {[electrical_misses] > 0} {
  with_controls_switching {
    repair_design
  }
}
if {$corner eq "slow"} {
  set setup_slacks [lmap scene $scenes {worst_slack -max -scene $scene}]
  if {[tcl::mathfunc::min {*}$setup_slacks] < $setup_margin} {
    layout_hook eco_setup
    # keep buffers, so the port buffers stay at the pins
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  }
}

# name the next drive of a cell's function, or nothing at the largest
proc stronger_cell {cell} {
  global dont_use
  set master [get_property $cell ref_name]
  if {![regexp {^(sg13g2_\w+)_(\d+)$} $master -> function drive]} {
    return ""
  }
  set best ""
  foreach lib_cell [get_lib_cells -quiet ${function}_*] {
    set name [get_property $lib_cell name]
    if {$name in $dont_use || ![regexp "^${function}_(\\d+)\$" $name -> other]} {
      continue
    }
    if {$other > $drive && ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

# worst setup slack of each scene, and the total negative slack of all
proc setup_figures {} {
  global scenes
  set figures {tns 0.0}
  foreach scene $scenes {
    dict set figures $scene [worst_slack -max -scene $scene]
    dict set figures tns [expr {[dict get $figures tns] + [total_negative_slack -max -scene $scene]}]
  }
  return $figures
}

# upsize the slowest stage of each path that still fails
# The repair weighs area against the whole period and can refuse a path that
# one stronger cell would mend, such as the test-mode reset path into the re-read
# flags, which ends on a single-drive gate with a slow edge. A round takes the
# worst path to each failing endpoint in every scene and tries the next drive of
# the stage with the largest delay. A cell keeps it only if no scene's worst
# slack drops and the total negative slack shrinks, because a stronger input
# loads the stage before it. A round that keeps nothing ends the step.
set upsized 0
set upsized_cells {}
for {set round 1} {$round <= $eco_upsize_rounds} {incr round} {
  if {[tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]] >= $setup_margin} {
    break
  }
  set chosen {}
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay max -scene $scene -group_path_count $eco_upsize_paths \
        -endpoint_path_count 1 -slack_max $setup_margin] {
      set slowest ""
      set longest 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set cell [get_cells -of_objects $pin]
          set delay [expr {$arrival - $previous}]
          if {$delay > $longest && [stronger_cell $cell] ne ""} {
            set slowest $cell
            set longest $delay
          }
        }
        set previous $arrival
      }
      if {$slowest ne ""} {
        dict set chosen [get_full_name $slowest] $slowest
      }
    }
  }
  set kept 0
  dict for {name cell} $chosen {
    set before [setup_figures]
    set master [get_property $cell ref_name]
    replace_cell $cell [stronger_cell $cell]
    set after [setup_figures]
    set keep [expr {[dict get $after tns] > [dict get $before tns] + 1e-4}]
    foreach scene $scenes {
      if {[dict get $after $scene] < [dict get $before $scene] - 1e-4} {
        set keep 0
      }
    }
    if {$keep} {
      set inst [sta::sta_to_db_inst $cell]
      dict set upsized_cells [$inst getName] [list $cell $master {*}[$inst getLocation]]
      incr kept
    } else {
      replace_cell $cell $master
    }
  }
  puts [format "eco: upsizing round %d, %d of %d cells kept, setup WNS %.3f ns" $round $kept [dict size $chosen] \
    [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]]
  incr upsized $kept
  if {!$kept} {
    break
  }
}
puts "eco: $upsized cells upsized on failing paths"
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

# place the new and resized cells, and let their neighbours make room
# A stronger cell seldom fits the gap of the one it replaces, and with every
# other cell locked the legalizer moved such cells 25 to 76 um away. Plain
# logic cells within eco_neighbour_reach of a new or resized cell may shift
# too. Every other placed cell is locked for the legalizer and freed after it,
# so registers, the clock tree, SRAMs and the slices keep their places.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set reach [expr {round($eco_neighbour_reach * $dbu)}]
set near {}
dict for {name inst} $touched {
  lassign [$inst getLocation] x y
  dict set near [expr {$x / $reach}],[expr {$y / $reach}] 1
}
proc free_neighbour {inst} {
  global near reach
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
        return 1
      }
    }
  }
  return 0
}
set locked {}
set neighbours {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $touched [$inst getName]]} {
    continue
  }
  if {[free_neighbour $inst]} {
    dict set neighbours [$inst getName] [list $inst {*}[$inst getLocation]]
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [dict size $neighbours] neighbouring logic cells free to move"
detailed_placement

# take back an upsized cell that found no room near its place
# The legalizer moves a stronger cell that does not fit as far as the next free
# sites, and the longer wires then cost more than the drive gains.
set taken_back 0
dict for {name entry} $upsized_cells {
  lassign $entry cell master x y
  set inst [$block findInst $name]
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {hypot($placed_x - $x, $placed_y - $y) / $dbu}]
  if {$moved > $eco_upsize_move} {
    replace_cell $cell $master
    $inst setLocation $x $y
    dict unset touched $name
    puts [format "eco: %s taken back, it moved %.1f um" $name $moved]
    incr taken_back
  }
}
if {$taken_back} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# route the neighbours that moved with the touched cells
set shifted 0
dict for {name entry} $neighbours {
  lassign $entry inst x y
  if {[$inst getLocation] ne [list $x $y]} {
    dict set touched $name $inst
    incr shifted
  }
}
puts "eco: $shifted neighbouring cells moved"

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
detailed_route -output_drc $layout_dir/${target}_drc.rpt -droute_end_iter $route_iterations -verbose 1

# count router markers, antennas and unrouted nets
set violations 0
if {[file exists $layout_dir/${target}_drc.rpt]} {
  set drc [open $layout_dir/${target}_drc.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc
}
set antennas [check_antennas -report_file $layout_dir/${target}_antenna.rpt]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set route_file [open $layout_dir/$target.route w]
puts $route_file "router_violations $violations\nunrouted_nets $unrouted\nantenna_violations $antennas"
close $route_file
puts "eco: $violations router violations, $antennas antenna violations, $unrouted unrouted nets"

write_db $layout_dir/$target.odb
write_def $layout_dir/$target.def
write_verilog $layout_dir/$target.v

# extract again and scale the capacitance for each corner
# Extraction drops the router's patches from the database, so it follows the
# write.
set_cut_resistances
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/$target.spef
set spef_file [open $layout_dir/$target.spef]
set nominal [read $spef_file]
close $spef_file
foreach {name scale} $capacitance_scale {
  set scaled [open $layout_dir/${target}_$name.spef w]
  puts -nonewline $scaled [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
  close $scaled
}
unset nominal

# keep the result only where setup is no worse than before it
# Rerouting the touched nets and taking back upsized cells that moved can cost
# more than the repair gained, so a setup step times its routed result on the
# same parasitics basis and passes its source through where setup got worse and
# no slew, capacitance or fanout miss was mended. The repair against the fill
# compares its routed result on the drawn wires, which the fill can only slow,
# with its source as filled, and its electrical misses do not count, since the
# two are of different wires.
if {$corner eq "slow" && $kind in {repair fill}} {
  read_spef -name $corner [corner_spef $target $corner [expr {$step eq "repair_slow_2"}]]
  set after [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]
  set electrical_after [electrical_misses]
  puts [format "eco: step %s routed result setup WNS %.3f ns, %.3f ns before it, %d electrical misses, %d before" \
    $step $after [dict get $worst setup] $electrical_after $electrical]
  if {$after < [dict get $worst setup] - 0.001 && ($kind eq "fill" || $electrical_after >= $electrical)} {
    write_outputs $source
    puts "eco: step $step made setup worse, so its source passes through"
    exit
  }
}
write_outputs $target
puts "eco: step $step done, layout changed"
