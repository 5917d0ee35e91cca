# UNIT HIERARCHY
# The front end names each instance's module after its parent, as in txbf_csd$txbf.u_csd, so units are matched by prefix.
foreach unit {txbf_axi txbf_regs txbf_ingest txbf_decoder txbf_seq txbf_store txbf_mapper txbf_csd txbf_sram txbf_clock_gate txbf_reset_sync} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}

# REGISTER ARRAYS
# Arrays of registers are mapped to flip-flops here, ahead of the coarse passes. Those would otherwise widen their
# words (twelve words of 13 bits became three of 52) and rename the registers, so that no proof could pair them
# with the RTL's.
memory_collect
memory_map
