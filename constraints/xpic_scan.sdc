# XPIC scan test modes

# Test clocks
# Both clocks come from the tester at 25 MHz in shift and capture.
set test_period 40.0
create_clock -name clk_smp -period $test_period [get_ports clk_smp]
create_clock -name clk_cfg -period $test_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select shift or capture
# test_mode opens the reset bypasses and hands the clock gates to scan_en.
# scan_en then picks the chains (shift) or the functional data (capture).
set_case_analysis 1 [get_ports test_mode]
set_case_analysis $scan_shift [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester_budget [expr {0.25 * $test_period}]

# Sample clock ports, chains 0 to 6
set sample_edge [at_mean_arrival clk_smp]
set sample_inputs [get_ports {adc_data[*] adc_valid pilot_data[*] pilot_valid}]
set sample_outputs [get_ports {dem_data[*] dem_valid dem_early_valid}]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend sample_inputs [get_ports "scan_in\[$chain\]"]
    lappend sample_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sample_edge -max $tester_budget $sample_inputs
set_input_delay {*}$sample_edge -min 0.0 $sample_inputs
set_output_delay {*}$sample_edge -max $tester_budget $sample_outputs
set_output_delay {*}$sample_edge -min 0.0 $sample_outputs

# Configuration clock ports, chain 7
set config_edge [at_mean_arrival clk_cfg]
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_input_delay {*}$config_edge -max $tester_budget $config_inputs
set_input_delay {*}$config_edge -min 0.0 $config_inputs
set_output_delay {*}$config_edge -max $tester_budget $config_outputs
set_output_delay {*}$config_edge -min 0.0 $config_outputs

# Test controls
# They reach the flops and clock gates of both clocks.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$sample_edge -max $tester_budget $test_controls
set_input_delay {*}$sample_edge -min 0.0 $test_controls
set_input_delay {*}$config_edge -max $tester_budget -add_delay $test_controls
set_input_delay {*}$config_edge -min 0.0 -add_delay $test_controls

# Clock crossings
# The domains stay apart in test as well. No chain mixes them, and capture
# crosses only through the synchronizers and held words of the register port.
# Hold is dropped and setup is bounded by one sample period, as in function.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]

# Resets
# The reset pins stay asynchronous in test. They reach the clear pins of their
# own domain through the bypasses and those of the far domain's ready-flag chain
# directly, so they get the crossing bound and no hold check.
set reset_inputs [get_ports {rst_smp_n rst_cfg_n}]
set_max_delay 6.25 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
