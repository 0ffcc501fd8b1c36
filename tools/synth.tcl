# XPIC synthesis

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out
puts "synth: [llength $sources] sources into $out"

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set_thread_count 4

# Read the slow corner, the SRAM last
# The cells come from the platform's copy, which sign-off reads, and the SRAM
# from the kit, whose file gives A_DOUT's capacitance limit in the right unit.
set cell_library $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_library $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_liberty $cell_library
read_liberty $sram_library

# Read the wires of the process
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Bar cells that logic must not take
# Scan flops come with scan insertion after the floorplan, and delay cells with
# hold repair. The layout platform bars sg13g2_dfrbp_2 too.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp_2
}

# Free the clock gate that the RTL places
# The library marks it dont_use. Synthesis infers no gates of its own, so only
# the instances of the RTL use it.
unset_dont_use sg13g2_slgcp_1

# Keep registers as written
# Equivalence and the RTL check of sign-off pair registers by name and polarity.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
# XPIC_CHANNELS overrides CHANNELS for a trial size.
set parameters {}
if {[info exists ::env(XPIC_CHANNELS)] && $::env(XPIC_CHANNELS) ne ""} {
    lappend parameters -parameter CHANNELS=$::env(XPIC_CHANNELS)
    puts "synth: CHANNELS = $::env(XPIC_CHANNELS)"
}
read_rtl -top xpic {*}$parameters {*}$sources
set_reset_inputs {rst_smp_n rst_cfg_n}

# Read the functional constraints
set constraints constraints/xpic_func.sdc
read_sdc -read_dir /opt/signoff $constraints

# Keep the clock gates
# A gate whose enable is constant in some instance would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# Keep the reset bypass muxes
# Logic built across a bypass can read the reset pin in a redundant term that no
# case analysis of test_mode removes.
set bypass_muxes [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]
puts "synth: [llength $bypass_muxes] reset bypass muxes kept"
if {[llength $bypass_muxes]} { set_dont_touch $bypass_muxes }

# Synthesize, with stages for equivalence
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt

# Report the worst path into each clock
foreach {clock outputs} {clk_smp {dem_*} clk_cfg {cfg_ack cfg_rdata*}} {
    set ends [concat [all_registers -clock $clock -data_pins] [get_ports $outputs]]
    report_checks -path_count 5 -to $ends > $out/paths_$clock.txt
    set file [open $out/paths_$clock.txt]
    puts "synth: $clock: [gets $file]"
    close $file
}

# Count cells, all and without buffers and ties
set all 0
set logic 0
set file [open $out/cells.txt]
foreach line [split [read $file] "\n"] {
    if {[scan $line " %d %f %s" count area cell] != 3 || ![string match sg13g2_* $cell]} continue
    incr all $count
    if {![regexp {^sg13g2_(buf_|tie)} $cell]} { incr logic $count }
}
close $file
set macros [llength [get_cells -hierarchical -filter "ref_name == $sram"]]
set summary "cells [expr {$all + $macros}] logic_cells [expr {$logic + $macros}] sram $macros"
puts "synth: $summary"
set file [open $out/counts.txt w]
puts $file $summary
close $file

# Write the netlist, the constraints for layout and the equivalence reference
write_netlist $out/xpic.v
file copy -force $constraints $out/xpic.sdc
write_reference -findings $out/reference.findings $out/reference.v
puts "synth: wrote $out/xpic.v"

# Write the equivalence job
# eqcheck runs in the folder above this one and reads its inputs from here. An x
# that the reference holds may take any value in the netlist.
set golden_x free
set file [open $out/reference.findings]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $file
set here [file tail $out]
set file [open $out/equiv.yaml w]
puts $file "input_paths:"
puts $file "  - \['$here/reference.v', '$here/reference.v.boxes'\]"
puts $file "  - \['$here/xpic.v', '$here/reference.v.boxes'\]"
puts $file "verilog_design1_top: 'xpic'"
puts $file "verilog_design2_top: 'xpic'"
puts $file "liberty_files: \['$cell_library', '$sram_library'\]"
puts $file "mode: replace"
puts $file "golden_x: $golden_x"
puts $file "coarse_cells: true"
puts $file "clock: \[clk_smp, clk_cfg\]"
puts $file "control_rule: off"
puts $file "hints: \['$here/stages'\]"
puts $file "threads: 4"
puts $file "budget_wall_s: 3600"
puts $file "report_json: '$here/equiv.json'"
close $file
