# Abstract trial at the chip level

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
set_thread_count $threads

set views_dir $::env(XPIC_VIEWS)
set trial_dir $::env(XPIC_TRIAL)
set block_lef $views_dir/xpic.lef
if {[info exists ::env(TRIAL_LEF)] && $::env(TRIAL_LEF) ne ""} {
  set block_lef $::env(TRIAL_LEF)
}
set block_lib $views_dir/xpic_slow.lib
file mkdir $trial_dir
puts "abstract_trial: abstract $block_lef"

set failures 0
proc fail {message} {
  global failures
  puts "abstract_trial: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "abstract_trial: pass $message"
}

# outline from the abstract's OVERLAP polygon
set lef_in [open $block_lef]
set lef_text [read $lef_in]
close $lef_in
if {![regexp {MACRO\s+(\S+)} $lef_text -> macro_name]} {
  error "abstract_trial: no MACRO in $block_lef"
}
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> block_width block_height
set outline {}
if {[regexp {LAYER OVERLAP ;\s*POLYGON([^;]*);} $lef_text -> coordinates]} {
  foreach {x y} $coordinates {
    lappend outline [list $x $y]
  }
}
if {[llength $outline] < 4} {
  fail "no OVERLAP polygon, so the abstract gives a plain rectangle"
  set outline [list {0 0} [list $block_width 0] [list $block_width $block_height] [list 0 $block_height]]
}

# orient the outline counter-clockwise, so that the outside of every edge lies to its right
set area 0.0
set count [llength $outline]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
  set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
}
if {$area < 0} {
  set outline [lreverse $outline]
}
set edges {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $outline $i] x1 y1
  lassign [lindex $outline [expr {($i + 1) % $count}]] x2 y2
  lappend edges [list $x1 $y1 $x2 $y2]
}
puts "abstract_trial: outline [llength $edges] edges, [format %.2f [expr {abs($area) / 2e6}]] mm2"

# find the notch by its inner corner
set notch_corner {}
foreach point $outline {
  lassign $point x y
  if {$x > 0 && $x < $block_width && $y > 0 && $y < $block_height} {
    set notch_corner $point
  }
}

proc inside_outline {x y} {
  global edges
  set crossings 0
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# read the kit and the block as the chip does
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty [lindex $slow_libs 0]
read_liberty $block_lib
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster $macro_name]

# check every signal pin against the outline
# A pin must have a shape with one side on an edge of the outline and the rest
# inside, so that the chip's wire reaches it from outside.
set tolerance 0.001
set pins {}
set off_outline {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x1 [expr {double([$box xMin]) / $dbu}]
      set y1 [expr {double([$box yMin]) / $dbu}]
      set x2 [expr {double([$box xMax]) / $dbu}]
      set y2 [expr {double([$box yMax]) / $dbu}]
      if {![inside_outline [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]} {
        continue
      }
      foreach edge $edges {
        lassign $edge ex1 ey1 ex2 ey2
        set normal [list [expr {$ey2 > $ey1 ? 1 : ($ey2 < $ey1 ? -1 : 0)}] [expr {$ex2 > $ex1 ? -1 : ($ex2 < $ex1 ? 1 : 0)}]]
        if {$ex1 == $ex2} {
          set gap [expr {min(abs($x1 - $ex1), abs($x2 - $ex1))}]
          set along [expr {$y1 >= min($ey1, $ey2) - $tolerance && $y2 <= max($ey1, $ey2) + $tolerance}]
        } else {
          set gap [expr {min(abs($y1 - $ey1), abs($y2 - $ey1))}]
          set along [expr {$x1 >= min($ex1, $ex2) - $tolerance && $x2 <= max($ex1, $ex2) + $tolerance}]
        }
        if {$along && ($found eq "" || $gap < [lindex $found end])} {
          set notch_face [expr {[list $ex1 $ey1] eq $notch_corner || [list $ex2 $ey2] eq $notch_corner}]
          set found [list $name [$mterm getIoType] $layer $x1 $y1 $x2 $y2 $normal $notch_face $gap]
        }
      }
    }
  }
  # keep a pin off the outline in the trial, at its nearest edge, to see whether it routes
  if {$found eq ""} {
    lappend off_outline "$name (no edge)"
    continue
  }
  if {[lindex $found end] >= $tolerance} {
    lappend off_outline [format "%s (%.3f um inside)" $name [lindex $found end]]
  }
  lappend pins $found
}
if {[llength $off_outline]} {
  fail "[llength $off_outline] signal pins have no shape on the outline: [join [lrange $off_outline 0 9] {, }]"
} else {
  pass "[llength $pins] signal pins lie on the outline"
}

# check that no obstruction reaches into the notch or past the outline
set intruding {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {[$layer getType] eq "OVERLAP"} {
    continue
  }
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  foreach {x y} [list $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
    set inset_x [expr {$x == $x1 ? $x + $tolerance : $x - $tolerance}]
    set inset_y [expr {$y == $y1 ? $y + $tolerance : $y - $tolerance}]
    if {![inside_outline $inset_x $inset_y]} {
      lappend intruding "[$layer getName] ($x1 $y1 $x2 $y2)"
      break
    }
  }
}
if {[llength $intruding]} {
  fail "[llength $intruding] obstructions reach outside the outline, first [lindex $intruding 0]"
} else {
  pass "every obstruction lies inside the outline"
}

# check that the block's signal layers leave the chip no way across it
# Every part of the outline farther than the clearance from a pin of a layer
# must be blocked on each signal routing layer, and the layers above the supply
# stripes must be free.
set clearance 6.0
set outline_set ""
set ys [lsort -real -unique [lmap point $outline {lindex $point 1}]]
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
  set middle [expr {($low + $high) / 2}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x1 y1 x2 y2
    if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} {
      lappend crossings $x1
    }
  }
  foreach {left right} [lsort -real $crossings] {
    set slab [odb::newSetFromRect [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($high * $dbu)}]]
    set outline_set [expr {$outline_set eq "" ? $slab : [odb::orSet $outline_set $slab]}]
  }
}
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clearances {}
foreach pin $pins {
  lassign $pin name direction layer x1 y1 x2 y2
  dict lappend clearances $layer [odb::newSetFromRect [expr {round(($x1 - $clearance) * $dbu)}] \
    [expr {round(($y1 - $clearance) * $dbu)}] [expr {round(($x2 + $clearance) * $dbu)}] [expr {round(($y2 + $clearance) * $dbu)}]]
}
set supply_level [[[$db getTech] findLayer $supply_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
set lowest_signal [[[$db getTech] findLayer $lowest] getRoutingLevel]
set highest_signal [[[$db getTech] findLayer $highest] getRoutingLevel]
foreach layer [[$db getTech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set level [$layer getRoutingLevel]
  if {$level > $supply_level} {
    if {[dict exists $obstructions $name]} {
      fail "$name is obstructed, which keeps the chip's own layer off the block"
    } else {
      pass "$name is free over the block"
    }
    continue
  }
  if {$level < $lowest_signal || $level > $highest_signal} {
    continue
  }
  set must_block $outline_set
  if {[dict exists $clearances $name]} {
    set must_block [odb::subtractSet $outline_set [odb::orSets [dict get $clearances $name]]]
  }
  if {[dict exists $obstructions $name]} {
    set must_block [odb::subtractSet $must_block [odb::orSets [dict get $obstructions $name]]]
  }
  set open_area 0.0
  foreach rect [odb::getRectangles $must_block] {
    set open_area [expr {$open_area + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
  }
  if {$open_area > 0.01} {
    fail [format "%s leaves %.0f um2 open over the block, farther than %.0f um from its pins" $name $open_area $clearance]
  } else {
    pass "$name is blocked over the block beyond $clearance um of its pins"
  }
}

# write a chip netlist: the block and one cell outside it for every signal pin
set buses {}
foreach pin $pins {
  set name [lindex $pin 0]
  if {[regexp {^(\S+)\[(\d+)\]$} $name -> base index]} {
    dict set buses $base [expr {max($index, [dict exists $buses $base] ? [dict get $buses $base] : 0)}]
  } else {
    dict set buses $name -1
  }
}
set netlist [open $trial_dir/chip.v w]
puts $netlist "module chip ();"
dict for {base top} $buses {
  if {$top >= 0} {
    puts $netlist "  wire \[$top:0\] $base;"
  } else {
    puts $netlist "  wire $base;"
  }
}
set connections {}
dict for {base top} $buses {
  lappend connections "    .$base\($base\)"
}
puts $netlist "  $macro_name u_block (\n[join $connections ,\n]\n  );"
set cell sg13g2_buf_1
set index 0
foreach pin $pins {
  lassign $pin name direction
  set net [regsub {^(\S+)\[(\d+)\]$} $name {\1[\2]}]
  if {$direction eq "INPUT"} {
    puts $netlist "  $cell u_pin_$index (.X($net));"
  } else {
    puts $netlist "  $cell u_pin_$index (.A($net));"
  }
  incr index
}
puts $netlist "  $cell u_probe_notch ();"
puts $netlist "  $cell u_probe_inside ();"
puts $netlist "endmodule"
close $netlist
read_verilog $trial_dir/chip.v
link_design chip
set block [ord::get_db_block]

# floorplan a die with rows around the block
set margin 80.0
set die_width [expr {ceil(($block_width + 2 * $margin) / $site_width) * $site_width}]
set die_height [expr {ceil(($block_height + 2 * $margin) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $platform/make_tracks.tcl
set block_x [expr {round($margin / $site_width) * $site_width}]
set block_y [expr {round($margin / $row_height) * $row_height}]
place_inst -name u_block -location [list $block_x $block_y] -status FIRM
puts [format "abstract_trial: die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $block_x $block_y]

# place each pin's cell a little outside its edge, on the side the wire comes from
set cell_master [$db findMaster $cell]
set cell_width [expr {double([$cell_master getWidth]) / $dbu}]
set reach 6.0
set index 0
foreach pin $pins {
  lassign $pin name direction layer x1 y1 x2 y2 normal
  lassign $normal nx ny
  set x [expr {$block_x + ($x1 + $x2) / 2 + $nx * $reach - ($nx < 0 ? $cell_width : 0) - ($nx == 0 ? $cell_width / 2 : 0)}]
  set y [expr {$block_y + ($y1 + $y2) / 2 + $ny * $reach - ($ny < 0 ? $row_height : 0) - ($ny == 0 ? $row_height / 2 : 0)}]
  place_inst -name u_pin_$index -location [list $x $y]
  incr index
}
detailed_placement
set displaced 0
set index 0
foreach pin $pins {
  lassign [[$block findInst u_pin_$index] getLocation] x y
  set x [expr {double($x) / $dbu - $block_x}]
  set y [expr {double($y) / $dbu - $block_y}]
  if {[inside_outline [expr {$x + $cell_width / 2}] [expr {$y + $row_height / 2}]]} {
    incr displaced
  }
  incr index
}
if {[catch {check_placement} message]} {
  fail "the placement of the pin cells around the block is illegal: $message"
} elseif {$displaced} {
  fail "$displaced pin cells were legalized into the outline"
} else {
  pass "[llength $pins] pin cells placed legally outside the outline"
}

# probe the notch and the inside of the outline with one cell each
# A cell in the notch must be legal where it stands. A cell inside the outline
# must be refused by the placement check, and the legalizer must move it out.
if {$notch_corner eq ""} {
  fail "the outline has no inner corner, so there is no notch to probe"
} else {
  lassign $notch_corner corner_x corner_y
  set probe_x [expr {$block_x + round(($corner_x < $block_width / 2 ? $corner_x / 2 : ($corner_x + $block_width) / 2) / $site_width) * $site_width}]
  set probe_y [expr {$block_y + round(($corner_y < $block_height / 2 ? $corner_y / 2 : ($corner_y + $block_height) / 2) / $row_height) * $row_height}]
  place_inst -name u_probe_notch -location [list $probe_x $probe_y]
  if {[catch {check_placement -verbose} message]} {
    fail "a cell at ($probe_x, $probe_y) in the notch is refused: $message"
  } else {
    pass "a cell at ($probe_x, $probe_y) in the notch is legal"
  }
}
set inside_x [expr {$block_x + round(0.75 * $block_width / $site_width) * $site_width}]
set inside_y [expr {$block_y + round(0.75 * $block_height / $row_height) * $row_height}]
place_inst -name u_probe_inside -location [list $inside_x $inside_y]
if {[catch {check_placement -verbose} message]} {
  pass "a cell at ($inside_x, $inside_y) inside the outline is refused: [string trim $message]"
} else {
  fail "a cell at ($inside_x, $inside_y) inside the outline passes the placement check"
}
detailed_placement
lassign [[$block findInst u_probe_inside] getLocation] x y
set x [expr {double($x) / $dbu}]
set y [expr {double($y) / $dbu}]
if {[inside_outline [expr {$x - $block_x + $cell_width / 2}] [expr {$y - $block_y + $row_height / 2}]]} {
  fail "the legalizer leaves the probe inside the outline at ($x, $y)"
} else {
  pass "the legalizer moves the probe out of the outline to ($x, $y)"
}
if {[catch {check_placement} message]} {
  fail "the placement is illegal after legalizing: $message"
}

# route from the cells to every pin
set_routing_layers -signal $signal_layers
set guide_file $trial_dir/chip.guide
global_route -guide_file $guide_file -verbose
set guides {}
set guide_in [open $guide_file]
set net ""
while {[gets $guide_in line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" || $line eq ""} {
    continue
  } elseif {$line eq ")"} {
    set net ""
  } elseif {$net eq ""} {
    set net $line
  } else {
    dict lappend guides $net [lrange [split $line] 0 4]
  }
}
close $guide_in

# every pin must be met by its net's guides from outside the outline, a notch
# face's pin from inside the notch
set unreached {}
set notch_routes 0
foreach pin $pins {
  lassign $pin name direction layer x1 y1 x2 y2 normal notch_face
  if {![dict exists $guides $name]} {
    lappend unreached "$name (no route)"
    continue
  }
  set pin_x [expr {round(($block_x + ($x1 + $x2) / 2) * $dbu)}]
  set pin_y [expr {round(($block_y + ($y1 + $y2) / 2) * $dbu)}]
  set at_pin 0
  set outside 0
  foreach guide [dict get $guides $name] {
    lassign $guide gx1 gy1 gx2 gy2
    if {$pin_x >= $gx1 && $pin_x <= $gx2 && $pin_y >= $gy1 && $pin_y <= $gy2} {
      set at_pin 1
    }
    set centre_x [expr {($gx1 + $gx2) / 2.0 / $dbu - $block_x}]
    set centre_y [expr {($gy1 + $gy2) / 2.0 / $dbu - $block_y}]
    set in_notch [expr {$centre_x > 0 && $centre_x < $block_width && $centre_y > 0 && $centre_y < $block_height}]
    if {![inside_outline $centre_x $centre_y] && (!$notch_face || $in_notch)} {
      set outside 1
    }
  }
  if {!$at_pin || !$outside} {
    lappend unreached $name
  } elseif {$notch_face} {
    incr notch_routes
  }
}
if {[llength $unreached]} {
  fail "[llength $unreached] pins are not reached from outside: [lrange $unreached 0 9]"
} else {
  pass "the global route reaches all [llength $pins] pins from outside, $notch_routes of them from inside the notch"
}

# route in detail, so that each pin is entered on the tracks
set drc_file $trial_dir/chip_drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter 8 -no_timing -verbose 0
set markers 0
if {[file exists $drc_file]} {
  set drc_in [open $drc_file]
  foreach line [split [read $drc_in] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc_in
}
set opens [check_wiring]
if {$markers || $opens} {
  fail "the detailed route leaves $markers violations and $opens wiring faults ($drc_file)"
} else {
  pass "the detailed route enters every pin with no violation"
}

# check the whole chip, cells against the block's obstructions too
# The router leaves out faults between cells and blockages, such as a cell rail
# that touches the block.
set check_file $trial_dir/chip_check.rpt
drt::check_drc -output_file $check_file
set faults 0
set check_in [open $check_file]
foreach line [split [read $check_in] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr faults
  }
}
close $check_in
if {$faults} {
  fail "the rule check of the chip finds $faults violations ($check_file)"
} else {
  pass "the rule check of the chip finds no violation"
}
write_def $trial_dir/chip.def

if {$failures} {
  puts "ABSTRACT TRIAL FAIL: $failures checks failed on the outline, placement and route"
  exit 1
}
puts "ABSTRACT TRIAL PASS: outline, placement and route"
