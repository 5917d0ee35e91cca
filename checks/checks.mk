CHECKS_OUT = build/checks$(GRADE_SUFFIX)
EXPECT_FAIL = flow/expect_fail.sh

# Latest layout that has a clock tree, and latest netlist with scan chains.
CLOCK_TREE_DB ?= $(firstword $(wildcard $(BUILD)/release.odb $(RESULTS)/6_final.odb $(RESULTS)/5_route.odb $(RESULTS)/4_cts.odb))
SCAN_DESIGN ?= $(firstword $(wildcard $(BUILD)/results/asap7/txbf/eco/6_final.v $(RESULTS)/6_final.v $(BUILD)/6_final.odb $(RESULTS)/4_cts.odb $(BUILD)/placed.odb))
VT_DESIGN ?= $(firstword $(wildcard $(BUILD)/release.odb $(RESULTS)/6_final.odb $(RESULTS)/4_cts.odb $(BUILD)/placed.odb $(RESULTS)/1_synth.odb))
BENCH_LOGS ?=
BENCH_CSV ?= runs/bench_figures$(GRADE_SUFFIX).csv
# The design file whose bench runs and period, and the limits whose goals, the figures are judged by
BENCH_DESIGN ?= $(DESIGN_JSON)
BENCH_LIMITS ?= $(LIMITS)
# The design description whose RTL the four-state reset check simulates
XRESET_DESIGN ?= $(DESIGN_JSON)
# The routed database is read with its extracted parasitics, earlier ones with placement estimates. With
# CLOCK_TREE_PARASITICS set to a sign-off run's parasitics folder, each corner reads its own SPEF (SS.spef, FF.spef).
CLOCK_TREE_PARASITICS ?=
CLOCK_TREE_SPEF ?= $(if $(findstring release,$(CLOCK_TREE_DB)),$(BUILD)/results/asap7/txbf/eco/6_final.spef)

.PHONY: checks checks-bad check-xreset check-xreset-bad check-scan-shift check-scan-shift-bad \
        check-clock-tree check-clock-tree-bad check-vt-share check-vt-share-bad \
        check-bench-figures check-bench-figures-bad

checks: check-xreset check-scan-shift check-clock-tree check-vt-share check-bench-figures

checks-bad: check-xreset-bad check-scan-shift-bad check-clock-tree-bad check-vt-share-bad check-bench-figures-bad views-model-bad views-lef-pins-bad

# FOUR-STATE RESET
check-xreset: $(GRADE_SOURCES)
	FLOW_HOME=$(FLOW_HOME) python3 checks/xreset.py --design $(XRESET_DESIGN) --out $(CHECKS_OUT)/xreset

check-xreset-bad:
	$(EXPECT_FAIL) tests/cases/xreset_reset_ignored.expect -- \
	  env FLOW_HOME=$(FLOW_HOME) python3 checks/xreset.py --out $(CHECKS_OUT)/xreset_bad --replace tests/cases/xreset_reset_ignored.sv

# SCAN SHIFT
check-scan-shift:
	@test -n "$(SCAN_DESIGN)" || { echo "FAIL scan_shift: no stitched netlist or database, run make place"; exit 1; }
	FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py $(SCAN_DESIGN) --out $(CHECKS_OUT)/scan_shift

check-scan-shift-bad:
	$(EXPECT_FAIL) tests/cases/scan_shift_enable_low.expect -- \
	  env FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py tests/cases/scan_shift_enable_low.v --out $(CHECKS_OUT)/scan_shift_bad

# CLOCK TREES
# One openroad session per corner, run through the flow so that it reads the flow's Liberty lists.
check-clock-tree:
	@test -n "$(CLOCK_TREE_DB)" || { echo "FAIL clock_tree: no database with a clock tree, run make cts"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/clock_tree
	status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) rc=SS;; fast) rc=FF;; esac; \
	  spef="$(if $(CLOCK_TREE_PARASITICS),$(abspath $(CLOCK_TREE_PARASITICS))/$$rc.spef,$(if $(CLOCK_TREE_SPEF),$(abspath $(CLOCK_TREE_SPEF))))"; \
	  if [ -n "$$spef" ] && [ ! -f "$$spef" ]; then echo "FAIL clock_tree $$corner: no parasitics $$spef"; status=1; continue; fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_tree.tcl LOG_DIR=$(CURDIR)/$(CHECKS_OUT)/clock_tree \
	    RUN_LOG_NAME_STEM=$$corner CHECK_DB=$(abspath $(CLOCK_TREE_DB)) CHECK_CORNER=$$corner \
	    CHECK_SPEF=$$spef || status=1; \
	done; \
	exit $$status

check-clock-tree-bad:
	@mkdir -p $(CHECKS_OUT)/clock_tree_bad
	$(EXPECT_FAIL) tests/cases/clock_tree_no_tree.expect -- \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/checks/clock_tree.tcl LOG_DIR=$(CURDIR)/$(CHECKS_OUT)/clock_tree_bad \
	    RUN_LOG_NAME_STEM=slow CHECK_DB=$(CURDIR)/tests/cases/clock_tree_no_tree.v \
	    CHECK_SDC=$(CURDIR)/tests/cases/clock_tree_no_tree.sdc CHECK_CORNER=slow

# THRESHOLD VOLTAGE MIX
check-vt-share:
	@test -n "$(VT_DESIGN)" || { echo "FAIL vt_share: no database, run make synth"; exit 1; }
	python3 checks/vt_share.py $(VT_DESIGN) --out $(CHECKS_OUT)/vt_share

check-vt-share-bad:
	$(EXPECT_FAIL) tests/cases/vt_share_slvt_heavy.expect -- \
	  python3 checks/vt_share.py tests/cases/vt_share_slvt_heavy.v --out $(CHECKS_OUT)/vt_share_bad

# BENCH FIGURES
# With BENCH_LOGS set to a signoff output folder, its logs are read instead of running the bench, and with
# BENCH_GATESIM set as well, the gate simulation logs of that folder must print the RTL bench's figures. The bad
# inputs are a short run, release 1.3's figures at 941 ps judged against the 1.125 GHz grade's goals, and a gate
# simulation whose latency differs from the RTL's.
check-bench-figures:
	python3 checks/bench_figures.py --design $(BENCH_DESIGN) --limits $(BENCH_LIMITS) --out $(CHECKS_OUT)/bench_figures \
	  --csv $(BENCH_CSV) $(if $(BENCH_LOGS),--from $(BENCH_LOGS)) $(if $(BENCH_GATESIM),--gatesim)

check-bench-figures-bad:
	$(EXPECT_FAIL) tests/cases/bench_figures_short.expect -- \
	  python3 checks/bench_figures.py --from tests/cases/bench_figures_short \
	    --out $(CHECKS_OUT)/bench_figures_bad --csv $(CHECKS_OUT)/bench_figures_bad.csv
	$(EXPECT_FAIL) tests/cases/bench_figures_release_period.expect -- \
	  python3 checks/bench_figures.py --from tests/cases/bench_figures_release_period \
	    --design grade/1125mhz/design.json --limits signoff/txbf_1125mhz.limits.toml \
	    --out $(CHECKS_OUT)/bench_figures_bad_period --csv $(CHECKS_OUT)/bench_figures_bad_period.csv
	$(EXPECT_FAIL) tests/cases/bench_figures_gate_differs.expect -- \
	  python3 checks/bench_figures.py --from tests/cases/bench_figures_gate_differs --gatesim \
	    --out $(CHECKS_OUT)/bench_figures_bad_gate --csv $(CHECKS_OUT)/bench_figures_bad_gate.csv
