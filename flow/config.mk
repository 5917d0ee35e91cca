# DESIGN
export DESIGN_NAME = txbf
export DESIGN_NICKNAME = txbf
export PLATFORM = asap7

export VERILOG_FILES = $(TXBF_RTL)
export SDC_FILE = $(TXBF_SDC_FUNC)
# The flow times scan enable as a free input, so that shift paths get hold repair.
export TXBF_SCAN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# The units of the plan and the three wrappers keep their hierarchy, so that cells can be counted per unit
# and the macro instances keep their names. Helper modules such as the carry-save adders are flattened into
# their unit, because a constant at a kept boundary costs one tie cell per pin.
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(TXBF_ROOT)/flow/synth_keep.tcl
# No module is large enough to be kept for its size alone.
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = $(TXBF_CORE_PERIOD)
# The sine tables of the decoder and the CSD rotators are constant arrays of up to 6,656 bits, which map to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# Fixed at RTL freeze for 56% utilization of the routed block (cells, taps and macros over the core), from
# the cell area after the clock tree and timing repair. The die is 1.6:1, the core is 596 rows high and
# inset by eight rows on every side.
export DIE_AREA = 0 0 264.384 165.24
export CORE_AREA = 2.16 2.16 262.224 163.08
# Width of the channel between the pin edges of a macro pair, in um
export TXBF_CHANNEL = 15.0

export PRE_IO_PLACEMENT_TCL = $(TXBF_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(TXBF_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TXBF_ROOT)/flow/macros.tcl
# Beside the pin edges the rows stop 2.16 um short, which leaves room for the escapes of 270 pins per macro.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TXBF_ROOT)/flow/pdn.tcl

export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(TXBF_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TXBF_ROOT)/flow/detail_place.tcl
export PRE_RESIZE_TCL = $(TXBF_ROOT)/flow/resize.tcl
# Repair takes slew to 20% under the limit, because estimates read some nets well under what extraction finds: in r10
# the net into the enables of the three u_store host clock gates read 304 ps on placement estimates and 371 ps in
# sign-off, against 320 ps.
export SLEW_MARGIN = 20

# CLOCK TREE
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TXBF_ROOT)/flow/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TXBF_ROOT)/flow/clock.tcl
export HOLD_SLACK_MARGIN = 15
# Register clock pin slew at SS on placement estimates, in ps, above which a leaf's far registers get a buffer of
# their own, or its driver a larger twin. The specification's limit is 60 ps at TT on extracted parasitics. In r11
# (threshold 85) the 14 pins over the limit, 60.1 to 74.9 ps at TT in sign-off, sat on three leaves that the tree
# step read at 68.7 to 81.2 ps on its estimates; the routed TT slew came to 0.72 of the estimate at the median and
# to 1.18 at the most, so 55 ps keeps every unsplit leaf near 55 ps at TT (r11's leaves under 55 read 54.0 at most).
export TXBF_CLOCK_SLEW = 55
# Window of the core_clk leaf balance, in ps at SS on placement estimates: a leaf whose registers arrive on average
# more than this ahead of the tree's late end (99.9% of registers) gets one more buffer stage, for up to four rounds.
# The specification aims at 60 ps of skew at SS. r12's tree spread by 96.6 ps on these estimates, and r10's and r11's
# routed trees by 100.4 and 92.9 ps in sign-off, as much as their estimates or less; one BUFx8 stage adds about 20 ps,
# so a window of 40 leaves the estimate near 56 ps.
export TXBF_CLOCK_WINDOW = 40
# Lead of the macro clock pins over the flip-flops' late end, in ps at SS on placement estimates.
export TXBF_MACRO_LEAD = 15

# TIMING REPAIR
# Setup is repaired to 40 ps over the constraint after the tree and again after global routing: r09's worst path
# lost 17.7 ps between global routing and sign-off's extraction, and r10's (repaired to 30 ps) lost 28.6 ps.
export SETUP_SLACK_MARGIN = 40

# FINISH
export PRE_FINAL_REPORT_TCL = $(TXBF_ROOT)/flow/final.tcl
