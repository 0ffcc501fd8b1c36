# XPIC functional mode

# Sample period of the speed grade
# XPIC_SAMPLE_PERIOD selects the grade, 6.25 ns for 160 MHz unless set. The
# crossing, reset and scan-input bounds below follow it.
if {[info exists ::env(XPIC_SAMPLE_PERIOD)] && $::env(XPIC_SAMPLE_PERIOD) ne ""} {
  set sample_period $::env(XPIC_SAMPLE_PERIOD)
} else {
  set sample_period 6.25
}

# Sample and configuration clocks
create_clock -name clk_smp -period $sample_period [get_ports clk_smp]
create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test controls low, so that scan muxes, clock gate test enables and
# reset bypasses take their functional input. Shift and capture are timed in
# their own modes.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Converters
set sample_edge [at_mean_arrival clk_smp]
set converter_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$sample_edge -max 2.2 $converter_inputs
set_input_delay {*}$sample_edge -min 0.0 $converter_inputs

# Pilot reference
set pilot_inputs [get_ports {pilot_data[*] pilot_valid}]
set_input_delay {*}$sample_edge -max 2.8 $pilot_inputs
set_input_delay {*}$sample_edge -min 0.0 $pilot_inputs

# Demodulator
set demodulator_outputs [get_ports {dem_data[*] dem_valid dem_early_valid}]
set_output_delay {*}$sample_edge -max 3.1 $demodulator_outputs
set_output_delay {*}$sample_edge -min 0.0 $demodulator_outputs

# Register port
set config_edge [at_mean_arrival clk_cfg]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$config_edge -max 8.0 $register_inputs
set_input_delay {*}$config_edge -min 0.0 $register_inputs
set_output_delay {*}$config_edge -max 8.0 $register_outputs
set_output_delay {*}$config_edge -min 0.0 $register_outputs

# Scan ports
# scan_en is held low here, so the flops never select scan_in, yet the timer
# still checks setup and hold at their scan inputs. scan_in is therefore taken as
# asynchronous, with the crossing bound and no hold check. scan_out needs no
# delay, because test_mode gates it low.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay $sample_period -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# Clock crossings
# The two clocks are asynchronous. Every path between them enters a two-flop
# synchronizer or a word that is held stable while it crosses, so hold is
# dropped and setup is bounded by one sample period instead.
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_max_delay $sample_period -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]

# Resets
# Both reset pins are asynchronous and reach only reset synchronizers and the
# ready-flag chains, so they get the crossing bound and no hold check.
set reset_inputs [get_ports {rst_smp_n rst_cfg_n}]
set_max_delay $sample_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
