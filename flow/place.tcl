# Placement and scan stitching

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] slice_map.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/4_slices.odb
read_figures $layout_dir/floorplan.figures
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# keep room in each strip for the SRAM input hold cells
set strip_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  set box [$inst getBBox]
  set strip_right [expr {double([$box xMin]) / $dbu - $sram_halo}]
  set strip_left [expr {double([$box xMax]) / $dbu - $column_pitch}]
  lappend strip_blockages [create_blockage -region [list $strip_left [expr {double([$box yMin]) / $dbu}] \
    $strip_right [expr {double([$box yMax]) / $dbu}]] -max_density $strip_max_density]
}

# thin the cells at the notch's inner corner
# The converter inputs pass the corner going east and the clock and test nets
# from the notch face going north, and with the memory test's cells the corner
# overflowed at global route. A cap on cell density there keeps tracks free.
lappend strip_blockages [create_blockage -region [list [expr {$core_notch_x - 100}] [expr {$core_notch_y - 160}] \
  [expr {$core_notch_x + 260}] [expr {$core_notch_y + 220}]] -max_density $notch_corner_max_density]

# place the memory test's BIST port registers and sequencer by name
# Each wrapper's BIST registers drive the SRAM's BIST pins, which sit with its
# control pins in the gap of the weight register's column, so they stand in rows
# against the pin edge at the height of those pins, as the functional port's
# registers do. The sequencer stands in rows under the north edge east of the
# SRAM row, beside the register block. The command stages, the compare pipelines
# and the results are left to the placer, which put them between their columns
# and the register block with less overflow at global route than when they were
# fixed in the strips.
proc place_rows {insts left right top} {
  global dbu row_height core_bottom site_width
  set left [expr {ceil($left / $site_width) * $site_width}]
  set x $left
  set row [expr {int(floor(($top - $core_bottom) / $row_height)) - 1}]
  foreach inst $insts {
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    if {$x + $width > $right} {
      set x $left
      incr row -1
    }
    $inst setOrient [expr {$row % 2 == 0 ? "R0" : "MX"}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_bottom + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + ceil($width / $site_width) * $site_width}]
  }
  return [expr {$top - ($core_bottom + $row * $row_height)}]
}
proc by_name {insts} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}
set test_flops {}
foreach inst [$block getInsts] {
  set name [register_name [$inst getName]]
  if {[regexp {^gen_channel\[(\d+)\]\.u_weight_ram\.(select_q|bist_\w+_q)(\[|$)} $name -> channel]} {
    dict lappend test_flops $channel $inst
  } elseif {[regexp {^u_mbist\.} $name]} {
    dict lappend test_flops sequencer $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_cell} {
    continue
  }
  regexp {gen_channel\[(\d+)\]} [register_name [$inst getName]] -> channel
  if {![dict exists $test_flops $channel]} {
    error "place: no BIST register of the memory test in channel $channel"
  }
  set heights {}
  foreach pin {A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR[0] A_BIST_ADDR[7]} {
    set box [[$inst findITerm $pin] getBBox]
    lappend heights [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  }
  set flops [by_name [dict get $test_flops $channel]]
  set right [expr {double([[$inst getBBox] xMin]) / $dbu - $sram_halo}]
  set width [expr {double([[[lindex $flops 0] getMaster] getWidth]) / $dbu}]
  set top [expr {([tcl::mathfunc::max {*}$heights] + [tcl::mathfunc::min {*}$heights]) / 2 \
    + [llength $flops] / 4.0 * $row_height}]
  place_rows $flops [expr {$right - 2 * $width - $site_width}] $right $top
  puts [format "place: channel %d's %d BIST port registers at the SRAM's BIST pins, %.1f to %.1f um" \
    $channel [llength $flops] [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights]]
}
set flops [by_name [dict get $test_flops sequencer]]
set left [expr {$sram_row_right + $sram_halo}]
set depth [place_rows $flops $left [expr {$left + $test_sequencer_width}] $core_top]
puts [format "place: the memory test's sequencer, %d flops, in %.1f um under the north edge" [llength $flops] $depth]

# place around the fixed slices
layout_hook placement
global_placement -density $place_density -timing_driven -routability_driven
puts "place: first global placement done"

# drop the strip limits, which legalization would read as blockages over the weight registers
foreach blockage $strip_blockages {
  odb::dbBlockage_destroy $blockage
}

# trace each flop's clock back to its port through buffers and clock gates
proc clock_port_of {net} {
  global clock_root
  if {[dict exists $clock_root [$net getName]]} {
    return [dict get $clock_root [$net getName]]
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port_of [$input getNet]]
          break
        }
      }
    }
  }
  dict set clock_root [$net getName] $port
  return $port
}
set clock_root {}

# sort the scan flops by domain
set domain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_smp clk_cfg}} {
    error "place: [$inst getName] is clocked from '$port'"
  }
  dict lappend domain_flops $port $inst
}

# find synchronizer first stages: flops fed straight from the other domain
proc first_stage {inst domain} {
  global clock_root sync_first_stage_pattern
  if {[regexp $sync_first_stage_pattern [register_name [$inst getName]]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set source_clock [[[$iterm getInst] findITerm CLK] getNet]
      if {$source_clock ne "NULL" && [clock_port_of $source_clock] ne $domain} {
        return 1
      }
    }
  }
  return 0
}

# order a group of flops up its west half and back down its east half
proc location_order {flops} {
  set placed {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set up [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# split each domain into chains by location, west to east
set chains {}
set smp_flops [dict get $domain_flops clk_smp]
set chain_count [llength [get_ports {scan_in[*]}]]
set smp_chains [expr {$chain_count - 1}]
set by_x {}
foreach inst $smp_flops {
  lappend by_x [list $inst [[$inst getBBox] xMin]]
}
set by_x [lsort -integer -index 1 $by_x]
set total [llength $by_x]
for {set chain 0} {$chain < $smp_chains} {incr chain} {
  set first [expr {$chain * $total / $smp_chains}]
  set last [expr {($chain + 1) * $total / $smp_chains - 1}]
  set group {}
  foreach entry [lrange $by_x $first $last] {
    lappend group [lindex $entry 0]
  }
  dict set chains $chain [list clk_smp [location_order $group]]
}
dict set chains $cfg_chain [list clk_cfg [location_order [dict get $domain_flops clk_cfg]]]

# stitch: scan_in to SCD, Q to the next SCD, the last Q to scan_out through a buffer and the test_mode gate
proc net_of_output {inst} {
  global block
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "[register_name [$inst getName]]_scan"]
  }
  return [$output getNet]
}
set scan_out_gate sg13g2_and2_2
set test_mode_net [[$block findBTerm test_mode] getNet]
set chain_list [open $layout_dir/5_place.chains w]
puts $chain_list "# chain position instance, positions counted from scan_in"
dict for {chain entry} $chains {
  lassign $entry domain flops

  # move a synchronizer's first stage away from the end of the chain
  set turns 0
  while {[first_stage [lindex $flops end] $domain]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    if {[incr turns] >= [llength $flops]} {
      error "place: chain $chain holds only synchronizer first stages"
    }
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [net_of_output $inst]
  }

  # take scan_out off the tie cell that the netlist gives it
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  # drive scan_out through its own buffer, so the long wire to the pin loads no functional path
  set last [lindex $flops end]
  set output_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$output_net eq "NULL"} {
    error "place: scan_out\[$chain\] shares its net with other loads"
  }
  $scan_out connect $output_net
  set buffered_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $buffered_net
  set origin [$last getLocation]
  $buffer setLocation [lindex $origin 0] [lindex $origin 1]
  $buffer setPlacementStatus PLACED

  # gate scan_out with test_mode at the pin, so it stays low in functional mode
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $buffered_net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $output_net
  set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set gate_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set gate_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts "place: chain $chain ($domain) [llength $flops] flops, ends at [$last getName]"

  # list the chain for the shift test
  set position 0
  foreach inst $flops {
    puts $chain_list "$chain [incr position] [string map {\\ {}} [$inst getName]]"
  }
}
close $chain_list

# add the spare cells, after the chains so that no spare flop joins one
source [file join [file dirname [info script]] spares.tcl]

# put a buffer at every signal port but the clocks, so that no port meets logic
# or a flip-flop directly; the chip then sees one known cell at each pin
set port_master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set inner [odb::dbNet_create $block "port_net_$port_count"]
  set buffer [odb::dbInst_create $block $port_master "port_buffer_$port_count"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_count
}
puts "place: $port_count port buffers"

# buffer scan_en, held by case analysis in the functional constraints, and the long nets
repair_design -case_ports
detailed_placement
improve_placement
check_placement

# report placed timing at the slow corner, derates and uncertainty from the constraints
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}

write_db $layout_dir/5_place.odb
write_def $layout_dir/5_place.def
write_verilog $layout_dir/5_place.v
puts "place: done"
