include = ["signoff/txbf_eco1.toml"]

# Every module that the ECO leaves as it is runs without mutants, so that the draw falls in txbf_regs, which holds
# the two counts and the CONFIG read, and in the top, which the tool cannot keep.
[[mutants.keep]]
module = "txbf_axi"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_csd"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_decoder"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_ingest"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_mapper"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_reset_sync"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_seq"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_sram"
reason = "the ECO leaves this module unchanged"

[[mutants.keep]]
module = "txbf_store"
reason = "the ECO leaves this module unchanged"
