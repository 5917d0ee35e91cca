# CLOCKS
# Periods are in ps. A speed grade sets TXBF_CORE_PERIOD and TXBF_AXI_PERIOD, and release 1.3's are the defaults.
set core_period [expr {[info exists ::env(TXBF_CORE_PERIOD)] ? $::env(TXBF_CORE_PERIOD) : 941}]
set axi_period [expr {[info exists ::env(TXBF_AXI_PERIOD)] ? $::env(TXBF_AXI_PERIOD) : 1882}]

create_clock -name core_clk -period $core_period [get_ports core_clk]
# axi_clk is core_clk's source divided by two, with rising edges on every other core_clk rising edge. Both start at 0, so paths between them get one core_clk cycle.
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 56 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes 10% for the missing corners on top of the 5% for variation.
set_timing_derate -early -cell_delay 0.855 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.155 [get_lib_cells */fakeram_256x128]

# CASE ANALYSIS
# The reset synchronizers stay in circuit outside test.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode. The implementation flow sets TXBF_SCAN_FREE to leave it free, so that shift paths get hold repair with the functional ones.
if {![info exists ::env(TXBF_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan enable changes only while the clocks are stopped or shifting at 100 MHz, so its setup at the
  # functional period is no requirement. Its hold paths stay, and the shift mode times the rest.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# The block's timing views leave the driver out, because the level above times its own.
if {![info exists ::env(TXBF_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# TONE STREAM
set tone_in [get_ports -filter "direction == input" tone_*]
set tone_out [get_ports -filter "direction == output" tone_*]
set_input_delay {*}$core_outside -max 376 $tone_in
set_input_delay {*}$core_outside -min 0 $tone_in
set_output_delay {*}$core_outside -max 376 $tone_out
set_output_delay {*}$core_outside -min 0 $tone_out

# FEEDBACK STREAM
set fb_in [get_ports -filter "direction == input" fb_*]
set fb_out [get_ports -filter "direction == output" fb_*]
set_input_delay {*}$core_outside -max 470 $fb_in
set_input_delay {*}$core_outside -min 0 $fb_in
set_output_delay {*}$core_outside -max 470 $fb_out
set_output_delay {*}$core_outside -min 0 $fb_out

# CHAIN OUTPUT
set chain_in [get_ports -filter "direction == input" chain_*]
set chain_out [get_ports -filter "direction == output" chain_*]
set_input_delay {*}$core_outside -max 423 $chain_in
set_input_delay {*}$core_outside -min 0 $chain_in
set_output_delay {*}$core_outside -max 423 $chain_out
set_output_delay {*}$core_outside -min 0 $chain_out

# AXI4-LITE
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_outside -max 1035 $axi_in
set_input_delay {*}$axi_outside -min 0 $axi_in
set_output_delay {*}$axi_outside -max 1035 $axi_out
set_output_delay {*}$axi_outside -min 0 $axi_out

# SCAN
# Chains 0 to 6 shift on core_clk and chain 7 on axi_clk.
set scan_core_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$axi_outside -max [expr {0.4 * $axi_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_outside -max [expr {0.4 * $axi_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[7]}]

# RESETS
# core_rst_n is asserted asynchronously and reaches only the first stage of its synchronizer. The path is bounded to one core_clk period instead of being timed against a clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# No hold requirement applies to an asynchronous input, since the synchronizer absorbs it.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asserted asynchronously and reaches only the first stage of its synchronizer. The path is bounded to one axi_clk period instead of being timed against a clock.
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
# No hold requirement applies to an asynchronous input, since the synchronizer absorbs it.
set_false_path -hold -from [get_ports axi_rst_n]
