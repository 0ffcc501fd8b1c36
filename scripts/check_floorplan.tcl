# Floorplan and scan check

set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/settings.tcl
source $flow/slice_map.tcl

set database $layout_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
read_figures $layout_dir/floorplan.figures
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "check_floorplan: $database"

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# outline: the notched rectangle
set points [[$block getDieAreaPolygon] getPoints]
set xs {}
set ys {}
foreach point $points {
  lappend xs [um [lindex $point 0]]
  lappend ys [um [lindex $point 1]]
}
set width [tcl::mathfunc::max {*}$xs]
set height [tcl::mathfunc::max {*}$ys]
set notch_x [lindex [lsort -real -unique $xs] 1]
set notch_y [lindex [lsort -real -unique $ys] 1]
if {[llength $points] != 6 || [lsearch -exact $points {0 0}] >= 0} {
  fail "die is not a rectangle notched at the southwest corner: $points"
}
if {![near [expr {$width / $height}] $aspect_ratio 0.03]} {
  fail [format "aspect %.3f, planned %.2f" [expr {$width / $height}] $aspect_ratio]
}
if {![near [expr {$notch_x / $width}] $notch_width_share 0.01] || ![near [expr {$notch_y / $height}] $notch_height_share 0.01]} {
  fail [format "notch %.1f x %.1f um of a %.1f x %.1f um die" $notch_x $notch_y $width $height]
}
puts [format "check_floorplan: die %.2f x %.2f um, notch %.2f x %.2f um" $width $height $notch_x $notch_y]

# utilization over the notched core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - ($notch_x) * ($notch_y)}]
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $sram_area) / $core_area}]
puts [format "check_floorplan: utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100 * $used}] $cell_area $sram_area $core_area]
# compare with the floorplan's start
# The start counts the synthesized cells at their scan size in the fixed outline.
set start $start_utilization
puts [format "check_floorplan: start %.1f%% with this netlist" [expr {100 * $start}]]
set growth $::env(CHECK_GROWTH)
if {$start < $utilization - 0.02 || $used < $start - 0.02 || $used > $start + $growth} {
  fail [format "utilization %.1f%% against a start of %.1f%% and a growth of %.0f points" \
    [expr {100 * $used}] [expr {100 * $start}] [expr {100 * $growth}]]
}

# SRAMs: one per column, at its east side, pins facing west, under the core top
set channel_names {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_channel\[(\d+)\]\.u_channel\.} [register_name [$inst getName]] -> channel]} {
    dict set channel_names $channel 1
  }
}
if {[llength $srams] != [dict size $channel_names] || [llength $srams] != $channels} {
  fail "[llength $srams] SRAMs for [dict size $channel_names] channels, $channels columns"
}
set keepouts {}
foreach inst $srams {
  regexp {gen_channel\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> channel
  set box [$inst getBBox]
  set column_right [expr {$core_left + ($channel + 1) * $column_pitch}]
  if {[um [$box xMax]] > $column_right || [um [$box xMax]] < $column_right - $site_width - 0.01} {
    fail "[$inst getName] east edge at [um [$box xMax]] um, column ends at $column_right um"
  }
  if {[um [$box yMax]] > $core_top || [um [$box yMax]] < $core_top - $row_height - $sram_halo} {
    fail "[$inst getName] top at [um [$box yMax]] um, core top at $core_top um"
  }
  if {[um [$box dy]] < [um [$box dx]]} {
    fail "[$inst getName] lies with its long side horizontal ([$inst getOrient])"
  }
  set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
  if {[um [$pin xMin]] - [um [$box xMin]] > $sram_pin_west_limit} {
    fail "[$inst getName] pins do not face west ([$inst getOrient])"
  }
  lappend keepouts [list [expr {[$box xMin] - round($sram_halo * $dbu)}] [expr {[$box yMin] - round($sram_halo * $dbu)}] \
    [expr {[$box xMax] + round($sram_halo * $dbu)}] [expr {[$box yMax] + round($sram_halo * $dbu)}] [$inst getName]]
}
puts "check_floorplan: [llength $srams] SRAMs checked"

# keep-outs: no cell in an SRAM halo, in the notch or outside the core
set misplaced 0
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set notch_corner [list [expr {round(($notch_x + $core_left) * $dbu)}] [expr {round(($notch_y + $core_bottom) * $dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set where ""
  if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1] \
      || [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
    set where "outside the core"
  } elseif {[$box xMin] < [lindex $notch_corner 0] && [$box yMin] < [lindex $notch_corner 1]} {
    set where "in the notch"
  } else {
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1 name
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set where "in the halo of $name"
      }
    }
  }
  if {$where ne ""} {
    if {$misplaced < 10} {
      fail "[$inst getName] $where"
    }
    incr misplaced
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances unplaced"
}
puts "check_floorplan: keep-outs checked, $misplaced cells misplaced"

# room in each strip for two hold delay cells on every driven SRAM input
set delay_master [[ord::get_db] findMaster $hold_delay_cell]
set delay_area [expr {[um [$delay_master getWidth]] * [um [$delay_master getHeight]]}]
foreach inst $srams {
  set box [$inst getBBox]
  set left [expr {[$box xMax] - round($column_pitch * $dbu)}]
  set right [expr {[$box xMin] - round($sram_halo * $dbu)}]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
      continue
    }
    set overlap [expr {min([$row_box xMax], $right) - max([$row_box xMin], $left)}]
    if {$overlap > 0} {
      set row_area [expr {$row_area + [um $overlap] * [um [$row_box dy]]}]
    }
  }
  # count fill and the delay cells already placed as room, so the check also holds after hold repair
  set used_area 0.0
  foreach cell [$block getInsts] {
    if {[regexp {_fill_|_dlygate} [[$cell getMaster] getName]]} {
      continue
    }
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x > $left && $x < $right && $y > [$box yMin] && $y < [$box yMax] && ![[$cell getMaster] isBlock]} {
      set used_area [expr {$used_area + [um [$cell_box dx]] * [um [$cell_box dy]]}]
    }
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match *_tie* [[[$driver getInst] getMaster] getName]]} {
        incr inputs
      }
    }
  }
  set needed [expr {2 * $inputs * $delay_area}]
  set free [expr {$row_area - $used_area}]
  puts [format "check_floorplan: strip of %s: %.0f um2 free of %.0f, %.0f needed for %d inputs" \
    [$inst getName] $free $row_area $needed $inputs]
  if {$free < $needed} {
    fail "strip of [$inst getName] lacks room for the SRAM input hold cells"
  }
}

# pins on their sides
set sram_row_top [expr {$sram_bottom + $sram_height}]
proc pin_at {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set sides {
  {adc_*} west
  {clk_smp rst_smp_n} notch
  {dem_* pilot_*} east
  {cfg_* clk_cfg rst_cfg_n} north
  {scan_* test_mode} south
}

# demand each pin's outer edge on its side, the notch pins' on the notch's north face
set die_right [expr {round($width * $dbu)}]
set die_top [expr {round($height * $dbu)}]
set notch_face [expr {round($notch_y * $dbu)}]
set notch_end [expr {round($notch_x * $dbu)}]
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  lassign [pin_at $name] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  switch $side {
    west {
      set ok [expr {[$box xMin] == 0 && $y > $notch_y}]
      if {[regexp {^adc_data\[(\d+)\]$} $name -> bit]} {
        if {$bit < 32} {
          set ok [expr {$ok && $y > $sram_bottom - $sram_halo && $y < $sram_row_top}]
        } else {
          set ok [expr {$ok && $y < $sram_bottom}]
        }
      }
    }
    notch {
      set ok [expr {[$box yMin] == $notch_face && [$box xMin] > 0 && [$box xMax] < $notch_end}]
    }
    east {
      set ok [expr {[$box xMax] == $die_right}]
    }
    north {
      set ok [expr {[$box yMax] == $die_top && $x > $sram_row_right}]
    }
    south {
      set ok [expr {[$box yMin] == 0 && $x > $notch_x}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    fail [format "pin %s from (%.3f, %.3f) to (%.3f, %.3f) is not on its side (%s)" $name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $side]
  }
  incr placed_pins
}

# converter pins in bit order from north to south
set previous_y 1e9
for {set bit 0} {[$block findBTerm "adc_data\[$bit\]"] ne "NULL"} {incr bit} {
  set y [lindex [pin_at "adc_data\[$bit\]"] 1]
  if {$y >= $previous_y} {
    fail "adc_data\[$bit\] is out of bit order"
  }
  set previous_y $y
}
puts "check_floorplan: $placed_pins pins checked, adc_data in bit order over $bit bits"

# routing layers: signals from Metal1 to Metal5, the grid on Metal5 and TopMetal1 over the rails
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
  set high [[$tech findLayer [lindex [split $range -] 1]] getRoutingLevel]
  if {$high > $top_level} {
    fail "flow routes up to [lindex [split $range -] 1]"
  }
}
set top_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "database routes signals up to $top_signal"
}
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne $supply_layer} {
    fail "[$net getName] has pins on [lsort -unique $pin_layers]"
  }
}
if {[lsort [dict keys $grid_layers]] ne [lsort [list Metal1 Metal5 $supply_layer]]} {
  fail "grid on [lsort [dict keys $grid_layers]]"
}
puts "check_floorplan: layers checked, signals up to $top_signal"

# scan chains: each from its scan_in to its scan_out, one domain, all flops once
proc clock_port_of {net} {
  global clock_root
  if {[dict exists $clock_root [$net getName]]} {
    return [dict get $clock_root [$net getName]]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set port [clock_port_of [$input getNet]]
            break
          }
        }
      }
    }
  }
  dict set clock_root [$net getName] $port
  return $port
}
set clock_root {}

# whether a port drives a net through buffers only
proc from_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match *_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# loads of a net behind buffers, inverters and test_mode gates, each with its count of inversions
proc loads_behind {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *_antenna* $master]} {
        continue
      }
      if {[string match *_buf_* $master] || [string match *_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet] $inversions
      } elseif {[string match *_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
      } elseif {[string match *_and2_* $master]
                && [from_port [[$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]] getNet] test_mode]} {
        lappend pending [[$inst findITerm X] getNet] $inversions
      } else {
        lappend loads [list $iterm $inversions]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list $bterm $inversions]
      }
    }
  }
  return $loads
}
# Spare flops are plain flops with their output open, added after stitching.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCE] eq "NULL"} {
    set output [$inst findITerm Q]
    if {[string match spare_* [$inst getName]] && $output ne "NULL" && [$output getNet] eq "NULL"} {
      incr spare_flops
    } else {
      fail "[$inst getName] ([$master getName]) is not a scan flop"
    }
  }
}
set scan_inputs [llength [get_ports -quiet {scan_in[*]}]]
if {$scan_inputs != $scan_chains} {
  fail "$scan_inputs scan inputs for $scan_chains chains"
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set domain [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_smp"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ends 0
  while {1} {
    set next ""
    foreach load [loads_behind $net] {
      set term [lindex $load 0]
      if {[string match *dbBTerm* $term]} {
        if {[$term getName] eq "scan_out\[$chain\]"} {
          set ends 1
        }
      } elseif {[[$term getMTerm] getName] eq "SCD"} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    if {[string match spare_* [$next getName]]} {
      fail "chain $chain holds the spare [$next getName]"
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "chain $chain loops at [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    set clock [clock_port_of [[$next findITerm CLK] getNet]]
    if {$clock ne $domain} {
      fail "chain $chain ($domain) holds [$next getName] of $clock"
    }
    incr length
    set last $next
    set net [[$next findITerm Q] getNet]
  }
  if {!$ends} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp $sync_first_stage_pattern [register_name [$last getName]]]} {
    fail "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "check_floorplan: chain $chain ($domain) $length flops"
}
set loose 0
dict for {name stitched} $scan_flops {
  if {!$stitched} {
    incr loose
  }
}
if {$loose > 0} {
  fail "$loose scan flops on no chain"
}
puts "check_floorplan: $spare_flops spare flops, plain and open"

# scan enable reaches every scan flop and clock gate through buffers only
set enable_loads 0
foreach load [loads_behind [[$block findBTerm scan_en] getNet]] {
  lassign $load iterm inversions
  set pin [[$iterm getMTerm] getName]
  if {$pin ni {SCE} || $inversions % 2 != 0} {
    fail "scan_en reaches [[$iterm getInst] getName]/$pin with $inversions inversions"
  } else {
    incr enable_loads
  }
}
puts "check_floorplan: scan_en reaches $enable_loads scan enables"
if {$enable_loads < [dict size $scan_flops]} {
  fail "scan_en reaches $enable_loads of [dict size $scan_flops] scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
exit 0
