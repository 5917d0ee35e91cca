include = "signoff/txbf.limits.toml"
name = "txbf-eco2"
design = "eco/eco2/design.json"
related_clocks = [["core_clk", "axi_clk"]]

# Release 1.4 is laid out anew from ECO 2's patched copy, and its database is its own ECO stage's. With
# -D database=6_final a run judges the routed database before it.
[vars]
database = "release"

[files]
synth = "build/txbf_eco2/synth.v"
odb = "build/txbf_eco2/$database.odb"
gds = "build/txbf_eco2/$database.gds"

# Release 1.2 is the start, so that release 1.4 fits the place of releases 1.2 and 1.3 in the SoC. Placement, clock
# tree and cells are its own.
[frozen]
start = "build/txbf/release.odb"
keep = ["ports", "pins", "pin_order", "outline"]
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
