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
  # the chip's own cells and wires out of it. Each obstruction is cut back to the
  # notched outline, and an OVERLAP polygon gives the outline itself.
  read_figures $layout_dir/floorplan.figures
  set notch_x [format %.3f $notch_width]
  set notch_y [format %.3f $notch_height]
  set outline [format "POLYGON %s 0 %.3f 0 %.3f %.3f 0 %.3f 0 %s %s %s ;" $notch_x $die_width \
    $die_width $die_height $die_height $notch_y $notch_x $notch_y]
  write_abstract_lef $layout_dir/abstract.lef
  set lef_in [open $layout_dir/abstract.lef]
  set lef [split [read $lef_in] \n]
  close $lef_in
  set lines {}
  set in_obstructions 0
  set cut 0
  foreach line $lef {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
      lappend lines $line "    LAYER OVERLAP ;" "     $outline"
      continue
    }
    if {!$in_obstructions} {
      lappend lines $line
      continue
    }
    if {[regexp {^\s*POLYGON} $line]} {
      error "views: the abstract has an obstruction polygon, which is not cut to the outline: $line"
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      lappend lines $line
      continue
    }
    if {$x1 >= $notch_x || $y1 >= $notch_y} {
      lappend lines $line
      continue
    }
    # keep the parts above the notch and east of it
    incr cut
    if {$y2 > $notch_y} {
      lappend lines "${indent}RECT  $x1 $notch_y $x2 $y2 ;"
    }
    if {$x2 > $notch_x} {
      lappend lines "${indent}RECT  $notch_x $y1 $x2 [expr {min($y2, $notch_y)}] ;"
    }
  }

  # drop layers left without shapes
  set kept {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*LAYER \S+ ;$} $line] && ![regexp {^\s*(RECT|POLYGON)} [lindex $lines [expr {$i + 1}]]]} {
      continue
    }
    lappend kept $line
  }
  set lef_out [open $views_dir/xpic.lef w]
  puts -nonewline $lef_out [join $kept \n]
  close $lef_out
  puts "views: abstract written, $cut obstructions cut back to the notched outline"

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
    read_spef -corner $corner $layout_dir/final_$corner.spef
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

} elseif {$view in {slow fast}} {
  # read the corner's libraries alone
  # With both corners loaded, the fast model would take the slow clock-to-output.
  foreach lib [set ${view}_libs] {
    read_liberty $lib
  }
  read_db $layout_dir/final.odb

  # read the functional constraints without the input drivers
  # A driving cell on the clock port would be counted into every arc of the model.
  set sdc_in [open $views_dir/xpic_func.sdc]
  set views_sdc $layout_dir/views_$view.sdc
  set sdc_out [open $views_sdc w]
  while {[gets $sdc_in line] >= 0} {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $sdc_out $line
    }
  }
  close $sdc_in
  close $sdc_out
  read_sdc $views_sdc
  read_spef $layout_dir/final_$view.spef

  # write the timing model and the parasitics
  write_timing_model -library_name xpic_$view -cell_name xpic $views_dir/xpic_$view.lib
  file copy -force $layout_dir/final_$view.spef $views_dir/xpic_$view.spef
  puts [format "views: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $view \
    [worst_slack -max] [worst_slack -min]]

} else {
  error "views: unknown view '$view'"
}
puts "views: $view done"
