include = "signoff/txbf.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

# The release database is the ECO stage's. With -D database=6_final a run judges the routed database before it.
[vars]
database = "release"

[files]
synth = "build/txbf/synth.v"
odb = "build/txbf/$database.odb"
gds = "build/txbf/$database.gds"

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

# In shift mode scan_mode bypasses the synchronizers, so the tester drives the resets straight into the reset logic.
# The crossings check searches only the functional mode (shift only shifts the chains), so that bypass has no entry:
# one for mode shift matched nothing in the run of the routed netlist (r09) and failed.
