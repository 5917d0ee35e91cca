source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(TXBF_ROOT)/flow/setup.tcl

# SIGN-OFF VIEW
set ::clock_tree_built 1
read_sdc $::env(TXBF_ROOT)/constraints/txbf_func.sdc
read_spef -corner slow $::env(TXBF_SPEF_SLOW)
read_spef -corner fast $::env(TXBF_SPEF_FAST)

# REPAIR ROUND
remove_fillers
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 0
detailed_placement
global_route -end_incremental
detailed_route
global_connect
write_db $::env(RESULTS_DIR)/7_eco.odb
