{
  "top": "txbf",
  "files": [
    "build/txbf_eco2/rtl/txbf_csd_table.sv",
    "build/txbf_eco2/rtl/txbf_decoder_table.sv",
    "build/txbf_eco2/rtl/txbf_clock_gate.sv",
    "build/txbf_eco2/rtl/txbf_reset_sync.sv",
    "build/txbf_eco2/rtl/txbf_sram.sv",
    "build/txbf_eco2/rtl/txbf_csa.sv",
    "build/txbf_eco2/rtl/txbf_axi.sv",
    "build/txbf_eco2/rtl/txbf_regs.sv",
    "build/txbf_eco2/rtl/txbf_ingest.sv",
    "build/txbf_eco2/rtl/txbf_decoder.sv",
    "build/txbf_eco2/rtl/txbf_seq.sv",
    "build/txbf_eco2/rtl/txbf_store.sv",
    "build/txbf_eco2/rtl/txbf_mapper.sv",
    "build/txbf_eco2/rtl/txbf_csd.sv",
    "build/txbf_eco2/rtl/txbf.sv"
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
    "files": ["sim/fakeram_256x128.v", "build/txbf_eco2/tb/txbf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=report_load", "+test=stalls +seed=1", "+test=codebooks",
                 "+test=ru_map", "+test=host_store", "+test=owner", "+test=bad_reports",
                 "+test=core_reset", "+test=axi_reset", "+test=axi +then=report_grid", "+test=fb_saturate"]
  },

  "spec": "doc/specification.rst",
  "model": "model/txbf_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/txbf_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
