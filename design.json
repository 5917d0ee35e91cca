{
  "top": "txbf",
  "files": [
    "rtl/txbf_csd_table.sv",
    "rtl/txbf_decoder_table.sv",
    "rtl/txbf_clock_gate.sv",
    "rtl/txbf_reset_sync.sv",
    "rtl/txbf_sram.sv",
    "rtl/txbf_csa.sv",
    "rtl/txbf_axi.sv",
    "rtl/txbf_regs.sv",
    "rtl/txbf_ingest.sv",
    "rtl/txbf_decoder.sv",
    "rtl/txbf_seq.sv",
    "rtl/txbf_store.sv",
    "rtl/txbf_mapper.sv",
    "rtl/txbf_csd.sv",
    "rtl/txbf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "axi_clk", "period_ns": 1.882, "target_ns": 1.882}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "txbf_tb",
    "files": ["sim/fakeram_256x128.v", "tb/txbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": ["+test=workload", "+test=report_load", "+test=stalls +seed=1", "+test=codebooks",
                 "+test=ru_map", "+test=host_store", "+test=owner", "+test=bad_reports",
                 "+test=core_reset", "+test=axi_reset", "+test=axi"]
  },

  "spec": "doc/specification.rst",
  "model": "model/txbf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txbf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
