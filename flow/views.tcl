# Hand-off views of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set corner $::env(XPIC_CORNER)
set views_dir $::env(XPIC_VIEWS)
file mkdir $views_dir

# read the corner's libraries alone
# With both corners loaded, the fast model would take the slow clock-to-output.
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  error "views: unknown corner '$corner'"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $layout_dir/final.odb

# read the constraints without the input drivers
# A driving cell on the clock port would be counted into every arc of the model.
set sdc_in [open $sdc_file]
set views_sdc $layout_dir/views_$corner.sdc
set sdc_out [open $views_sdc w]
while {[gets $sdc_in line] >= 0} {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/final_$corner.spef

# write the timing model and the parasitics
write_timing_model -library_name xpic_$corner -cell_name xpic $views_dir/xpic_$corner.lib
file copy -force $layout_dir/final_$corner.spef $views_dir/xpic_$corner.spef
puts [format "views: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [worst_slack -max] [worst_slack -min]]

# write the netlist without fill
write_verilog -remove_cells $fill_cells $views_dir/xpic.v

# write the abstract in the notched outline
# The writer blocks the notch on every layer, which would keep the chip's own
# cells and wires out of it. Those rectangles are dropped, and an OVERLAP
# polygon gives the outline instead.
set figures [open $layout_dir/floorplan.figures]
while {[gets $figures line] >= 0} {
  set [lindex $line 0] [lindex $line 1]
}
close $figures
write_abstract_lef $layout_dir/abstract.lef
set lef_in [open $layout_dir/abstract.lef]
set lef [read $lef_in]
close $lef_in
set notch [format "RECT  0 0 %s %s ;" [expr {round($notch_width * 100) / 100.0}] \
  [expr {round($notch_height * 100) / 100.0}]]
set outline [format "POLYGON %.2f 0 %.2f 0 %.2f %.2f 0 %.2f 0 %.2f %.2f %.2f ;" \
  $notch_width $die_width $die_width $die_height $die_height $notch_height $notch_width $notch_height]
set lines {}
set dropped 0
foreach line [split $lef \n] {
  if {[string trim $line] eq $notch} {
    incr dropped
    continue
  }
  if {[string trim $line] eq "OBS"} {
    lappend lines $line "    LAYER OVERLAP ;" "     $outline"
    continue
  }
  lappend lines $line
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
puts "views: abstract written, $dropped notch blockages replaced by the outline"
puts "views: done"
