# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] slice_map.tcl]
set_thread_count $threads
set view $::env(XPIC_VIEW)
set views_dir $::env(XPIC_VIEWS)
file mkdir $views_dir

if {$view eq "abstract"} {
  read_db $layout_dir/final.odb

  # write the netlist without fill
  write_verilog -remove_cells $fill_cells $views_dir/xpic.v

  # write the abstract in the notched outline
  # The writer covers the notch with obstructions on every layer, which would keep
  # the chip's own cells and wires out of it, and leaves gaps over the block that
  # the chip's router could pass through. Every obstruction is cut back to the
  # notched outline, each signal routing layer is blocked whole beyond a clearance
  # round its own pins, where the writer's shapes keep the way in open, and an
  # OVERLAP polygon gives the outline itself.
  read_figures $layout_dir/floorplan.figures
  set block [ord::get_db_block]
  set scale [expr {1000.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set lef_units 1000
  set pin_clearance 5.0
  set width [expr {round($die_width * $lef_units)}]
  set height [expr {round($die_height * $lef_units)}]
  set notch_x [expr {round($notch_width * $lef_units)}]
  set notch_y [expr {round($notch_height * $lef_units)}]
  set outline_set [odb::orSet [odb::newSetFromRect $notch_x 0 $width $notch_y] \
    [odb::newSetFromRect 0 $notch_y $width $height]]
  set outline [format "POLYGON %.3f 0 %.3f 0 %.3f %.3f 0 %.3f 0 %.3f %.3f %.3f ;" \
    $notch_width $die_width $die_width $die_height $die_height $notch_height $notch_width $notch_height]

  # gather the signal pins' clearances by layer
  set clearances {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set bloat [expr {round($pin_clearance * $lef_units)}]
        dict lappend clearances [[$box getTechLayer] getName] [odb::newSetFromRect \
          [expr {round([$box xMin] * $scale) - $bloat}] [expr {round([$box yMin] * $scale) - $bloat}] \
          [expr {round([$box xMax] * $scale) + $bloat}] [expr {round([$box yMax] * $scale) + $bloat}]]
      }
    }
  }

  # read the writer's obstructions by layer
  write_abstract_lef $layout_dir/abstract.lef
  set lef_in [open $layout_dir/abstract.lef]
  set lef [split [read $lef_in] \n]
  close $lef_in
  set head {}
  set tail {}
  set layers {}
  set shapes {}
  set part head
  foreach line $lef {
    if {$part eq "head"} {
      lappend head $line
      if {[string trim $line] eq "OBS"} {
        set part obstructions
      }
    } elseif {$part eq "obstructions"} {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        lappend layers $layer
      } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend shapes $layer [odb::newSetFromRect [expr {round($x1 * $lef_units)}] [expr {round($y1 * $lef_units)}] \
          [expr {round($x2 * $lef_units)}] [expr {round($y2 * $lef_units)}]]
      } elseif {[string trim $line] eq "END"} {
        lappend tail $line
        set part tail
      } else {
        error "views: the abstract has an obstruction that is not a rectangle: $line"
      }
    } else {
      lappend tail $line
    }
  }

  # block each layer that the block uses within the outline
  # Metal1 keeps the writer's shapes, which stop at the core, so that the chip's
  # cells may abut the outline.
  lassign [split $signal_layers -] lowest highest
  set lowest_signal [[[[ord::get_db] getTech] findLayer $lowest] getRoutingLevel]
  set highest_signal [[[[ord::get_db] getTech] findLayer $highest] getRoutingLevel]
  set lines [concat $head [list "    LAYER OVERLAP ;" "     $outline"]]
  set count 0
  foreach layer [lsort -unique $layers] {
    set obstruction [odb::andSet [odb::orSets [dict get $shapes $layer]] $outline_set]
    if {![llength [odb::getRectangles $obstruction]]} {
      continue
    }
    set level [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel]
    if {$level >= $lowest_signal && $level <= $highest_signal} {
      set open_area $outline_set
      if {[dict exists $clearances $layer]} {
        set open_area [odb::subtractSet $outline_set [odb::orSets [dict get $clearances $layer]]]
      }
      set obstruction [odb::orSet $obstruction $open_area]
    }
    lappend lines "    LAYER $layer ;"
    foreach rect [odb::getRectangles $obstruction] {
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$rect xMin] / double($lef_units)}] \
        [expr {[$rect yMin] / double($lef_units)}] [expr {[$rect xMax] / double($lef_units)}] [expr {[$rect yMax] / double($lef_units)}]]
      incr count
    }
  }
  set lef_out [open $views_dir/xpic.lef w]
  puts -nonewline $lef_out [join [concat $lines $tail] \n]
  close $lef_out
  puts "views: abstract written, $count obstruction rectangles in the notched outline, $signal_layers blocked beyond $pin_clearance um of their pins"

} elseif {$view in {func shift capture}} {
  # read both corners
  # The port delays count from the register nearest the mean clock arrival, and
  # with both corners loaded that register is chosen for both at once.
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $layout_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $layout_dir/final_filled_$corner.spef
  }

  # resolve the mode's constraints on the routed block
  # The source constraints call a helper of the sign-off installation and source
  # each other. The written file holds the result alone, so it reads without them.
  set ::clock_tree_built 1
  read_sdc $repo/constraints/xpic_$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 6 $layout_dir/views_$view.sdc

  # leave the driving cell's library to the corner
  # The writer names the first library loaded, which would put the slow driver
  # into the fast corner's timing.
  set sdc_in [open $layout_dir/views_$view.sdc]
  set sdc [read $sdc_in]
  close $sdc_in
  regsub -all -line {^(set_driving_cell) -library \S+} $sdc {\1} sdc
  set sdc_out [open $views_dir/xpic_$view.sdc w]
  puts -nonewline $sdc_out $sdc
  close $sdc_out
  foreach corner {slow fast} {
    puts [format "views: %s mode, %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $view $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }

} elseif {[regexp {^(?:(shift|capture)_)?(slow|fast)$} $view -> mode corner]} {
  # read the corner's libraries alone
  # With both corners loaded, the fast model would take the slow clock-to-output.
  if {$mode eq ""} {
    set mode func
    set model_name xpic_$corner
  } else {
    set model_name xpic_${mode}_$corner
  }
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $layout_dir/final.odb

  # read the mode's constraints without the input drivers
  # A driving cell on the clock port would be counted into every arc of the model.
  # In the test modes scan_en and test_mode lose their case analysis as well,
  # because a constant gets no arc in the model and the chip must time both pins,
  # scan_en above all, which changes between shift and capture. They keep the input
  # delays of the test constraints against both clocks. XPIC_CONTROLS=held keeps
  # the case analysis, for the comparison of the modes' own timing.
  set time_controls [expr {$mode ne "func" && !([info exists ::env(XPIC_CONTROLS)] && $::env(XPIC_CONTROLS) eq "held")}]
  set model_dir $views_dir
  if {[info exists ::env(XPIC_MODEL_DIR)] && $::env(XPIC_MODEL_DIR) ne ""} {
    set model_dir $::env(XPIC_MODEL_DIR)
    file mkdir $model_dir
  }
  set sdc_in [open $views_dir/xpic_$mode.sdc]
  set views_sdc $layout_dir/views_$view.sdc
  if {$mode ne "func" && !$time_controls} {
    set views_sdc $layout_dir/views_${view}_held.sdc
  }
  set sdc_out [open $views_sdc w]
  while {[gets $sdc_in line] >= 0} {
    if {[string match "set_driving_cell *" [string trim $line]]} {
      continue
    }
    if {$time_controls && [regexp {^set_case_analysis \S+ \[get_ports \{(scan_en|test_mode)\}\]} $line]} {
      continue
    }
    puts $sdc_out $line
  }

  # cut the controls' paths from one clock's input delay to the other's registers
  # The test constraints time each control against both clocks, so every path
  # from it also starts at the other clock. That copy is no crossing, and the
  # crossing bound of one sample period would otherwise apply to it.
  if {$time_controls} {
    foreach {launch capture} {clk_smp clk_cfg clk_cfg clk_smp} {
      puts $sdc_out "set_false_path -from \[get_clocks {$launch}\] -through \[get_ports {scan_en test_mode}\] -to \[get_clocks {$capture}\]"
    }
  }
  close $sdc_in
  close $sdc_out
  read_sdc $views_sdc
  read_spef $layout_dir/final_filled_$corner.spef

  # write the timing model, and the parasitics with the functional one
  # Both carry the metal fill, as the finish stage extracts it.
  write_timing_model -library_name $model_name -cell_name xpic $model_dir/$model_name.lib
  if {$mode eq "func"} {
    file copy -force $layout_dir/final_filled_$corner.spef $views_dir/xpic_$corner.spef
    puts [format "views: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
      [worst_slack -max] [worst_slack -min]]
  } else {
    puts [format "views: %s mode, %s corner, controls %s, setup WNS %.3f ns, hold WNS %.3f ns" $mode $corner \
      [expr {$time_controls ? "timed" : "held"}] [worst_slack -max] [worst_slack -min]]
  }

} else {
  error "views: unknown view '$view'"
}
puts "views: $view done"
