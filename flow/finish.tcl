# Fill, final files, parasitics and GDS

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# read both corners and the routed design
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
# The first pass reads the ECO stage's layout, and a second pass the layout that
# the fill's own repair steps left.
set source 8_eco
if {[info exists ::env(XPIC_FINISH_SOURCE)]} {
  set source $::env(XPIC_FINISH_SOURCE)
}
read_db $layout_dir/$source.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# fill the rows with plain fill cells
# Decap cells break the kit's rule M1.b, so only fill cells are used.
filler_placement $fill_cells
global_connect
check_placement

# write the final database, DEF and netlist
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $fill_cells $layout_dir/final.v

# take the parasitics of the routed wires
# Fill cells add no wire, so the extraction of the source layout stands.
file copy -force $layout_dir/$source.spef $layout_dir/final.spef
foreach corner {slow fast} {
  file copy -force $layout_dir/${source}_$corner.spef $layout_dir/final_$corner.spef
  read_spef -corner $corner $layout_dir/final_$corner.spef
}

# report timing, setup at the slow corner and hold at the fast one
foreach {side corner} {max slow min fast min slow} {
  puts [format "finish: %s at %s WNS %.3f ns TNS %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] $corner \
    [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout}
report_checks -path_delay min -scenes fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_design_area

# merge the cell and SRAM layouts into the GDS
# The platform's technology file reads LEF paths from the DEF's folder, so a copy
# with the LEF files and the layer map as full paths goes into the build folder.
set technology_file [open $platform/sg13g2.lyt]
set technology [read $technology_file]
close $technology_file
set lef_files "<lef-files>$tech_lef</lef-files><lef-files>$cell_lef</lef-files><lef-files>$sram_lef</lef-files>"
set technology [string map [list <lef-files></lef-files> $lef_files \
  <map-file>sg13g2.map</map-file> <map-file>$platform/sg13g2.map</map-file>] $technology]
set technology_file [open $layout_dir/xpic.lyt w]
puts -nonewline $technology_file $technology
close $technology_file
set ::env(GDS_ALLOW_EMPTY) $sram_empty_cells
exec klayout -zz -rd design_name=xpic -rd in_def=$layout_dir/final.def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$layout_dir/9_merged.gds \
  -rd tech_file=$layout_dir/xpic.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: done"
