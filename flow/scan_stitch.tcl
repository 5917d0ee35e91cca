source $::env(TXBF_ROOT)/flow/setup.tcl
source $::env(TXBF_ROOT)/flow/scan_chains.tcl

# CHAINS
# Seven chains of core_clk registers and one of axi_clk registers, in serpentine order over bands of 40 rows.
# They are stitched again in clock leaf order once the tree is built.
set domains [txbf_scan_domains]
txbf_scan_port_buffers 8
set core [txbf_split [txbf_snake [txbf_located [dict get $domains core_clk]] 10.8] 7]
txbf_stitch [concat $core [list [txbf_snake [txbf_located [dict get $domains axi_clk]] 10.8]]]

# Timing-driven placement added buffers with open supply pins.
global_connect
