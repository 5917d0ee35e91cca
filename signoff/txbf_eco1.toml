include = "signoff/txbf.limits.toml"
name = "txbf-eco1"
design = "eco/eco1/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# The design, its synthesis and its database are the ECO's copies under build/eco1, which make eco1-sources,
# eco1-synth and the ECO round write. Sign-off writes the final netlist from the database itself.
[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/eco1.odb"
gds = "build/eco1/eco1.gds"

# Release 1.2 is the start. The round adds the ten cells of the edit, removes no logic cell and adds no flip-flop, and
# frozen placement does not count the fill cells that it takes out and puts back, so nothing is excepted.
[frozen]
start = "build/txbf/release.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []

[[mode]]
name = "func"
sdc = ["constraints/txbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txbf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words at byte addresses, and address bits [1:0] are ignored (interface, section Registers)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL leaves scan_in unread and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and enters its own domain through a two-stage synchronizer"
