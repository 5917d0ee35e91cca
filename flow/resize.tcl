# FANOUT BOUND
# Repair after placement buffers every net over 32 loads. In r09 one buffer of the CSD phase registers drove
# 102 loads of the sine tables, and the block's worst setup path at SS ran through it.
set_max_fanout 32 [current_design]

# PORT CELLS
source $::env(TXBF_ROOT)/flow/port_cells.tcl

# SCAN ENABLE
source $::env(TXBF_ROOT)/flow/scan_enable.tcl
