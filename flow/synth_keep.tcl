# UNIT HIERARCHY
# The front end names each instance's module after its parent, as in txbf_csd$txbf.u_csd, so units are matched by prefix.
foreach unit {txbf_axi txbf_regs txbf_ingest txbf_decoder txbf_seq txbf_store txbf_mapper txbf_csd txbf_sram txbf_clock_gate txbf_reset_sync} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# REGISTER NAMES
# Every register leaves synthesis under its RTL name, so that proofs against the RTL pair them. Arrays of registers
# are mapped to flip-flops here, ahead of the coarse passes, which would widen their words (twelve words of 13 bits
# became three of 52) and rename them. The sine tables are indexed shifts, which the coarse passes turn into ROMs
# that absorb their address registers (the CSD phase and the decoder's angle); they become multiplexers here.
# State machines keep the RTL's encoding.
memory_collect
memory_map
opt_expr
opt_clean
wreduce
peepopt
bmuxmap
setattr -set fsm_encoding {"none"} w:*
