FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8

# SPEED GRADE
# GRADE sets the clock periods in ps, the design file, the build folder and the sign-off configuration, which every
# stage and check below takes from here. The default builds release 1.2 from the frozen RTL, whose database gives the
# pins, pin order and outline that later builds keep. GRADE=eco2 builds release 1.4 from ECO 2's patched copy of the
# RTL, laid out anew with release 1.2's pins. GRADE=1125mhz is the 1.125 GHz grade of the same patched copy.
GRADE ?= release
ifeq ($(GRADE),release)
CORE_PERIOD = 941
AXI_PERIOD = 1882
DESIGN_JSON = design.json
BUILD = build/txbf
SIGNOFF_CONFIG = signoff/txbf.toml
SIGNOFF_NAME = txbf
LIMITS = signoff/txbf.limits.toml
GRADE_SUFFIX =
GRADE_SOURCES =
PIN_TABLE =
GRADE_FLOW =
CTS_FLOW =
else ifeq ($(GRADE),eco2)
CORE_PERIOD = 941
AXI_PERIOD = 1882
DESIGN_JSON = eco/eco2/design.json
BUILD = build/txbf_eco2
SIGNOFF_CONFIG = signoff/txbf_eco2.toml
SIGNOFF_NAME = txbf-eco2
LIMITS = signoff/txbf.limits.toml
GRADE_SUFFIX = _eco2
GRADE_SOURCES = grade-sources
PIN_TABLE = constraints/pins_release_1_2.tsv
GRADE_FLOW = TXBF_PIN_TABLE=$(CURDIR)/$(PIN_TABLE) IO_CONSTRAINTS=$(CURDIR)/flow/pin_table_place.tcl \
  PRE_IO_PLACEMENT_TCL=
CTS_FLOW = TXBF_LEAF_STAGE_AT=loads
else ifeq ($(GRADE),1125mhz)
CORE_PERIOD = 888.9
AXI_PERIOD = 1777.8
DESIGN_JSON = grade/1125mhz/design.json
BUILD = build/txbf_1125mhz
SIGNOFF_CONFIG = signoff/txbf_1125mhz.toml
SIGNOFF_NAME = txbf-1125mhz
LIMITS = signoff/txbf_1125mhz.limits.toml
GRADE_SUFFIX = _1125mhz
GRADE_SOURCES = grade-sources
# Every pin is placed from release 1.2's table at the floorplan, fixed, before the first global placement. The pin
# placer then runs without flow/pins.tcl, because its edge constraints on fixed pins crash it.
PIN_TABLE = constraints/pins_release_1_2.tsv
GRADE_FLOW = TXBF_PIN_TABLE=$(CURDIR)/$(PIN_TABLE) IO_CONSTRAINTS=$(CURDIR)/flow/pin_table_place.tcl \
  PRE_IO_PLACEMENT_TCL=
CTS_FLOW = TXBF_LEAF_STAGE_AT=loads
else
$(error GRADE is release or 1125mhz, not $(GRADE))
endif
SDC_FUNC = constraints/txbf_func.sdc
SDC_SHIFT = constraints/txbf_shift.sdc
export TXBF_CORE_PERIOD = $(CORE_PERIOD)
export TXBF_AXI_PERIOD = $(AXI_PERIOD)
export TXBF_SDC_FUNC = $(CURDIR)/$(SDC_FUNC)
export TXBF_SDC_SHIFT = $(CURDIR)/$(SDC_SHIFT)
# Runs of the CI function lane share the machine with the flow lane.
CHECK_CORES = 4
PYTHON_EXE ?= /opt/eda/bin/python3

RTL := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null | grep -v '^sim/')
RESULTS = $(BUILD)/results/asap7/txbf/base
REPORTS = $(BUILD)/reports/asap7/txbf/base
STAMPS = $(BUILD)/stamps
STAGE = flow/stage.sh

# The platform sets its own DONT_USE_CELLS, so the list is given on the command line.
# DFFHQx4 is left out because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT and RVT only. Timing repair may then move critical cells to SLVT, which keeps
# SLVT inside the specification's 25% of cells.
DONT_USE_SYNTH = $(DONT_USE) *_ASAP7_75t_SL

# The flow's steps depend on each other, so its make always runs one job at a time.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) \
  TXBF_ROOT=$(CURDIR) \
  TXBF_RTL="$(abspath $(RTL))" \
  NUM_CORES=$(NUM_CORES) \
  TXBF_CORE_PERIOD=$(CORE_PERIOD) TXBF_AXI_PERIOD=$(AXI_PERIOD) \
  $(GRADE_FLOW) DONT_USE_CELLS="$(DONT_USE)"

FLOOR_SCRIPTS = flow/setup.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl \
  $(if $(PIN_TABLE),flow/pin_table_place.tcl $(PIN_TABLE))
PLACE_SCRIPTS = flow/setup.tcl flow/scan_chains.tcl flow/scan_stitch.tcl
CTS_SCRIPTS = flow/setup.tcl flow/resize.tcl flow/port_cells.tcl flow/scan_enable.tcl flow/detail_place.tcl flow/clock_prepare.tcl flow/clock_network.tcl flow/scan_chains.tcl flow/clock.tcl
SDC = $(SDC_FUNC) $(SDC_SHIFT)


.PHONY: all synth floorplan place cts groute route final eco eco-trial views signoff signoff-6-final release ci ci-summary ci-function ci-bench ci-flow ci-placed check-floorplan check-placed \
        check-floorplan-bad check-floorplan-pins-bad pin-table signoff-fn signoff-early bench-every-l outline eco clean

all: place

# SYNTHESIS
synth: $(STAMPS)/synth.sha

# Yosys sees only the settings above the floorplan section, so that later edits keep its netlist.
$(BUILD)/synth_settings.mk: FORCE
	@mkdir -p $(BUILD)
	@sed '/^# FLOORPLAN/,$$d' flow/config.mk > $@

$(STAMPS)/yosys.sha: $(GRADE_SOURCES) $(BUILD)/synth_settings.mk FORCE
	@test -n "$(RTL)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(STAGE) $@ $(BUILD)/synth.v $(RTL) $(BUILD)/synth_settings.mk flow/synth_keep.tcl -- bash -c '\
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys && \
	  cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v'
	python3 flow/cell_counts.py $(REPORTS)/synth_stat.txt | tee $(BUILD)/cell_counts.txt

$(STAMPS)/synth.sha: $(STAMPS)/yosys.sha FORCE
	$(STAGE) $@ $(RESULTS)/1_synth.odb $< $(SDC) -- bash -c '\
	  cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth'

# PATCHED COPY
# Release 1.4 and the 1.125 GHz grade are built from a copy of rtl/ and tb/ in their build folders, with the patches
# of ECO 1 and then those of ECO 2 applied, so that the frozen files keep rebuilding release 1.2. A patch that no
# longer applies exactly stops the target, because fuzz is not allowed. Lanes that run side by side may ask for the
# same copy, so it is patched aside under a lock and replaces the copy only when its content differs.
ECO1_PATCHES = eco/eco1/txbf_regs.patch eco/eco1/txbf_tb.patch
ECO2_PATCHES = eco/eco2/txbf_seq.patch eco/eco2/txbf_regs.patch eco/eco2/txbf_tb.patch
SOURCES_COPY = $(BUILD)

grade-sources:
	mkdir -p $(SOURCES_COPY)
	flock $(SOURCES_COPY)/sources.lock bash -c '\
	  rm -rf $(SOURCES_COPY)/sources.new && mkdir -p $(SOURCES_COPY)/sources.new && \
	  cp -r rtl tb $(SOURCES_COPY)/sources.new/ && \
	  for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(SOURCES_COPY)/sources.new < $$patch || exit 1; \
	  done && \
	  if diff -r $(SOURCES_COPY)/sources.new/rtl $(SOURCES_COPY)/rtl > /dev/null 2>&1 && \
	     diff -r $(SOURCES_COPY)/sources.new/tb $(SOURCES_COPY)/tb > /dev/null 2>&1; then \
	    echo "grade-sources: $(SOURCES_COPY) holds the patched copy"; \
	  else \
	    rm -rf $(SOURCES_COPY)/rtl $(SOURCES_COPY)/tb && \
	    mv $(SOURCES_COPY)/sources.new/rtl $(SOURCES_COPY)/sources.new/tb $(SOURCES_COPY)/; \
	  fi && \
	  rm -rf $(SOURCES_COPY)/sources.new'

outline: synth
	TXBF_ROOT=$(CURDIR) TXBF_DB=$(RESULTS)/1_synth.odb openroad -exit -no_splash -threads $(NUM_CORES) flow/outline.tcl

# FLOORPLAN, MACROS, TAPS, POWER GRID
floorplan: $(STAMPS)/floorplan.sha

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	$(STAGE) $@ $(BUILD)/floorplan.odb $< flow/config.mk $(FLOOR_SCRIPTS) $(SDC) -- bash -c '\
	  $(ORFS) do-floorplan && \
	  cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb'

# GLOBAL PLACEMENT AND SCAN STITCHING
place: $(STAMPS)/place.sha

$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	$(STAGE) $@ $(BUILD)/placed.odb $< flow/config.mk $(PLACE_SCRIPTS) -- bash -c '\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  cp $(RESULTS)/3_3_place_gp.odb $(BUILD)/placed.odb'

# LATER STAGES
cts: $(STAMPS)/cts.sha

$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	$(STAGE) $@ $(RESULTS)/4_cts.odb $< flow/config.mk $(CTS_SCRIPTS) $(SDC) -- \
	  $(ORFS) $(CTS_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-cts

# Global routing with its repair alone, to judge a change before detailed routing. The route stage runs it again.
groute: $(STAMPS)/cts.sha
	$(ORFS) do-5_1_grt

route: $(STAMPS)/route.sha

$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	$(STAGE) $@ $(RESULTS)/5_route.odb $< flow/config.mk -- \
	  $(ORFS) do-route

final: $(STAMPS)/final.sha

$(STAMPS)/final.sha: $(STAMPS)/route.sha FORCE
	$(STAGE) $@ $(BUILD)/6_final.odb $< flow/config.mk flow/final.tcl -- bash -c '\
	  $(ORFS) do-finish do-gds && \
	  cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(BUILD)/'

# ECO
# One repair round on the routed database with sign-off's own extracted parasitics, as flow variant eco, which
# then runs the flow's finish and GDS steps again. Sign-off judges its result.
ECO_RESULTS = $(BUILD)/results/asap7/txbf/eco
ECO_PARASITICS = build/signoff_parasitics$(GRADE_SUFFIX)
# Its timer read the same worst setup slack as sign-off on r09's routed block (-18.2 ps), so the margins cover only
# the nets that the round reroutes.
ECO_SETUP_MARGIN = 5
ECO_HOLD_MARGIN = 3

eco: $(STAMPS)/eco.sha

$(STAMPS)/eco.sha: $(STAMPS)/final.sha FORCE
	$(STAGE) $@ $(BUILD)/release.gds $< flow/eco.tcl flow/clock_network.tcl $(SDC) -- bash -c '\
	  signoff run $(SIGNOFF_CONFIG) -D database=6_final -j $(NUM_CORES) --only parasitics --out $(ECO_PARASITICS); \
	  test -f $(ECO_PARASITICS)/parasitics/SS.spef -a -f $(ECO_PARASITICS)/parasitics/FF.spef && \
	  mkdir -p $(ECO_RESULTS) && \
	  cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_RESULTS)/ && \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	    TXBF_SPEF_SLOW=$(CURDIR)/$(ECO_PARASITICS)/parasitics/SS.spef TXBF_SPEF_FAST=$(CURDIR)/$(ECO_PARASITICS)/parasitics/FF.spef \
	    TXBF_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) TXBF_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) && \
	  $(ORFS) FLOW_VARIANT=eco do-finish do-gds && \
	  cp $(ECO_RESULTS)/6_final.odb $(BUILD)/release.odb && \
	  cp $(ECO_RESULTS)/6_final.gds $(BUILD)/release.gds'

# A trial of the ECO round on a database where it must change cells: the setup margin is raised, so the round
# repairs endpoints, rebuilds every signal wire and routes the block again, and sign-off judges its result in folders
# of its own. It runs on the flow's routed database in $(BUILD) and touches neither the release nor its stamps.
ECO_TRIAL_SETUP_MARGIN = 30
ECO_TRIAL_RESULTS = $(BUILD)/results/asap7/txbf/eco_trial
ECO_TRIAL_PARASITICS = build/signoff_parasitics$(GRADE_SUFFIX)_trial

eco-trial:
	@test -f $(RESULTS)/6_final.odb || { echo "FAIL eco-trial: no $(RESULTS)/6_final.odb, run make final"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -D database=6_final -j $(NUM_CORES) --only parasitics --out $(ECO_TRIAL_PARASITICS)
	test -f $(ECO_TRIAL_PARASITICS)/parasitics/SS.spef -a -f $(ECO_TRIAL_PARASITICS)/parasitics/FF.spef
	rm -rf $(ECO_TRIAL_RESULTS) && mkdir -p $(ECO_TRIAL_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(ECO_TRIAL_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco_trial run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  TXBF_SPEF_SLOW=$(CURDIR)/$(ECO_TRIAL_PARASITICS)/parasitics/SS.spef \
	  TXBF_SPEF_FAST=$(CURDIR)/$(ECO_TRIAL_PARASITICS)/parasitics/FF.spef \
	  TXBF_ECO_SETUP_MARGIN=$(ECO_TRIAL_SETUP_MARGIN) TXBF_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ORFS) FLOW_VARIANT=eco_trial do-finish do-gds
	cp $(ECO_TRIAL_RESULTS)/6_final.odb $(BUILD)/eco_trial.odb
	cp $(ECO_TRIAL_RESULTS)/6_final.gds $(BUILD)/eco_trial.gds
	signoff run $(SIGNOFF_CONFIG) -D database=eco_trial -j $(NUM_CORES) --out build/signoff$(GRADE_SUFFIX)_eco_trial

# HAND-OFF VIEWS
# GDS, abstract, netlist with its scan chains, SPEF, constraints with resolved port budgets, and Liberty at SS, TT
# and FF, each read back before the target passes. Sign-off extracts the parasitics into a folder of their own,
# which a later sign-off run does not empty. The inputs can be set on the command line to build the views of
# another routed database.
VIEWS = build/views$(GRADE_SUFFIX)
VIEWS_WORK = build/views$(GRADE_SUFFIX)_work
VIEWS_DATABASE = release
VIEWS_DB = $(BUILD)/$(VIEWS_DATABASE).odb
VIEWS_GDS = $(BUILD)/$(VIEWS_DATABASE).gds
VIEWS_NETLIST = $(ECO_RESULTS)/6_final.v
VIEWS_PARASITICS = build/views$(GRADE_SUFFIX)_parasitics
VIEWS_CONFIG = $(SIGNOFF_CONFIG)
VIEWS_VARS = -D database=$(VIEWS_DATABASE)
VIEWS_CORES = 4
VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_CORES) WORK_HOME=$(abspath $(VIEWS_WORK)) run \
  VIEW_DIR=$(abspath $(VIEWS)) VIEW_WORK=$(abspath $(VIEWS_WORK)) VIEW_DB=$(abspath $(VIEWS_DB))
VIEWS_LIBERTY = $(foreach corner,ss tt ff,$(VIEWS)/txbf_$(corner).lib $(VIEWS)/txbf_$(corner)_early.lib)
VIEWS_SDC = $(VIEWS)/txbf_func.sdc $(VIEWS)/txbf_shift.sdc

.PHONY: views-release views-parasitics views-files views-bad views-model-bad views-final views-lef-pins-bad \
  views-1125mhz

# make views builds the hand-off views of release 1.4 after those of release 1.2, whose abstract gives the pins that
# release 1.4 must keep.
views:
	$(MAKE) --no-print-directory GRADE=release views-release
	$(MAKE) --no-print-directory GRADE=eco2 views-release
	$(PYTHON_EXE) flow/views_lef_pins.py build/views/txbf.lef build/views_eco2/txbf.lef

views-release: eco
	$(MAKE) --no-print-directory views-parasitics
	$(MAKE) --no-print-directory views-files

# The views of the flow's routed database (6_final), from which release 1.0 was built while the ECO round is open.
views-final: final
	$(MAKE) --no-print-directory views-parasitics VIEWS_DATABASE=6_final
	$(MAKE) --no-print-directory views-files VIEWS_DATABASE=6_final VIEWS_NETLIST=$(RESULTS)/6_final.v

# The 1.125 GHz grade's views in folders of their own, whose abstract must give release 1.2's pins, which make
# views-release builds
views-1125mhz:
	@test -f build/views/txbf.lef || { echo "FAIL views-1125mhz: no release abstract build/views/txbf.lef, run make views-release"; exit 1; }
	$(MAKE) --no-print-directory GRADE=1125mhz views-release
	$(PYTHON_EXE) flow/views_lef_pins.py build/views/txbf.lef build/views_1125mhz/txbf.lef

# Two small abstracts whose pins differ
views-lef-pins-bad:
	$(EXPECT_FAIL) tests/cases/views_lef_pins_bad.expect -- \
	  $(PYTHON_EXE) flow/views_lef_pins.py tests/cases/views_lef_pins_release.lef tests/cases/views_lef_pins_bad.lef

# Sign-off writes SS, TT and FF. ASAP7 has one set of extraction rules, so the three hold the same parasitics.
views-parasitics:
	signoff run $(VIEWS_CONFIG) $(VIEWS_VARS) -j 2 --only parasitics --out $(VIEWS_PARASITICS)
	@for corner in SS TT FF; do test -f $(VIEWS_PARASITICS)/parasitics/$$corner.spef || \
	  { echo "FAIL views: no $(VIEWS_PARASITICS)/parasitics/$$corner.spef"; exit 1; }; done

# sta reads the constraints through the flow's make as well, which gives it the platform's Liberty lists.
views-files:
	rm -rf $(VIEWS) $(VIEWS_WORK) && mkdir -p $(VIEWS) $(VIEWS_WORK)
	cp $(VIEWS_GDS) $(VIEWS)/txbf.gds
	cp $(VIEWS_NETLIST) $(VIEWS)/txbf.v
	for corner in ss tt ff; do \
	  cp $(VIEWS_PARASITICS)/parasitics/$$(echo $$corner | tr a-z A-Z).spef $(VIEWS)/txbf_$$corner.spef; done
	$(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout
	$(PYTHON_EXE) flow/views_scan.py $(VIEWS)/txbf.v --out $(VIEWS)
	for mode in func shift; do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_MODE=$$mode \
	    VIEW_PARASITICS=$(abspath $(VIEWS_PARASITICS))/parasitics || exit 1; \
	  $(VIEWS_RUN) OPENROAD_EXE=$$(command -v sta) RUN_SCRIPT=$(CURDIR)/flow/views_sdc_check.tcl \
	    RUN_LOG_NAME_STEM=views_sdc_check_$$mode VIEW_MODE=$$mode || exit 1; \
	done
	for corner in ss tt ff; do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	    VIEW_SPEF=$(abspath $(VIEWS))/txbf_$$corner.spef || exit 1; \
	done
	$(PYTHON_EXE) flow/views_model_check.py --views $(VIEWS) --work $(VIEWS_WORK) --database $(VIEWS_DB) \
	  --out $(VIEWS)/txbf_model_check.rst
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/views_check.py --pins $(VIEWS)/txbf_pins.tsv --lef $(VIEWS)/txbf.lef \
	  --gds $(VIEWS)/txbf.gds --netlist $(VIEWS)/txbf.v --liberty $(VIEWS_LIBERTY) --sdc $(VIEWS_SDC) \
	  --pin-map $(VIEWS)/txbf_pins.rst --work $(VIEWS_WORK)
	ls -l $(VIEWS)

# A small model whose clock-to-output arc at chain_valid is 10 ps short of flat timing
views-model-bad:
	rm -rf $(VIEWS_WORK)/model_bad && mkdir -p $(VIEWS_WORK)/model_bad
	$(EXPECT_FAIL) tests/cases/views_model_bad.expect -- \
	  $(PYTHON_EXE) flow/views_model_check.py --views tests/cases/views_model_bad --work tests/cases/views_model_bad \
	    --database tests/cases/views_model_bad --corners ss --out $(VIEWS_WORK)/model_bad/txbf_model_check.rst

# A small abstract and GDS whose pins disagree with their database
views-bad:
	rm -rf $(VIEWS_WORK)/bad && mkdir -p $(VIEWS_WORK)/bad
	$(PYTHON_EXE) tests/cases/views_bad_gds.py $(VIEWS_WORK)/bad/txbf.gds
	$(EXPECT_FAIL) tests/cases/views_bad.expect -- \
	  env FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/views_check.py --pins tests/cases/views_bad_pins.tsv \
	    --lef tests/cases/views_bad.lef --gds $(VIEWS_WORK)/bad/txbf.gds --work $(VIEWS_WORK)/bad

# The sign-off run, then the project's own checks of what it does not measure.
# make signoff builds release 1.2's database through its ECO stage, since release 1.4's frozen pins and outline are
# judged against it, then builds release 1.4 through its own ECO stage, judges its release database and runs the own
# checks on it with that run's SPEF. make signoff-6-final judges the flow's routed database before the ECO stage.
# Each whole run adds its figures to runs/signoff.csv.
SIGNOFF_RECORD = --record
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)

signoff:
	$(MAKE) --no-print-directory GRADE=release eco
	$(MAKE) --no-print-directory GRADE=eco2 signoff-grade

# The own checks of the ECO stage's database, with the SPEF of its sign-off run
signoff-checks:
	$(MAKE) --no-print-directory -k checks check-final-floorplan check-fanout report-ports BENCH_LOGS=$(SIGNOFF_OUT) \
	  BENCH_GATESIM=1 CLOCK_TREE_PARASITICS=$(SIGNOFF_OUT)/parasitics CLOCK_TREE_DB=$(BUILD)/release.odb \
	  VT_DESIGN=$(BUILD)/release.odb SCAN_DESIGN=$(ECO_RESULTS)/6_final.v FINAL_DB=$(BUILD)/release.odb \
	  DB=$(BUILD)/release.odb SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef OUT=build/ports$(GRADE_SUFFIX).tsv

# The 1.125 GHz grade. Release 1.2's database is built first, because the grade's frozen pins and outline are
# judged against it. Then the grade is built through its own ECO stage, signed off and given the own checks.
signoff-1125mhz:
	$(MAKE) --no-print-directory GRADE=release eco
	$(MAKE) --no-print-directory GRADE=1125mhz signoff-grade

signoff-grade: eco
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# The same sign-off run against the release bars, then the hand-off views
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--release
	$(MAKE) --no-print-directory views

signoff-6-final: final
	signoff run $(SIGNOFF_CONFIG) -D database=6_final -j $(NUM_CORES) $(SIGNOFF_RECORD); status=$$?; \
	$(MAKE) --no-print-directory -k checks check-final-floorplan BENCH_LOGS=$(SIGNOFF_OUT) \
	  CLOCK_TREE_PARASITICS=$(SIGNOFF_OUT)/parasitics CLOCK_TREE_DB=$(BUILD)/6_final.odb \
	  VT_DESIGN=$(BUILD)/6_final.odb SCAN_DESIGN=$(RESULTS)/6_final.v FINAL_DB=$(BUILD)/6_final.odb || status=1; \
	exit $$status

# CHECKS
signoff-fn: $(GRADE_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_CORES) --only lock,design,bench,mutants,coverage --out build/ci/signoff_fn$(GRADE_SUFFIX)

# The grade's bench at its own period. Mutants and coverage do not depend on the period and stay in ECO 1's lane.
signoff-bench: $(GRADE_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_CORES) --only lock,design,bench --out build/ci/signoff_bench$(GRADE_SUFFIX)

bench-every-l: $(GRADE_SOURCES)
	@if [ -x tests/run_every_l.sh ]; then tests/run_every_l.sh $(DESIGN_JSON) build/tb/every_l$(GRADE_SUFFIX); \
	elif [ -f tests/run_every_l.py ]; then python3 tests/run_every_l.py; \
	else echo "FAIL: no bench script for every L"; exit 1; fi

check-placed: check-placed-func check-placed-shift

check-placed-%:
	@test -f $(BUILD)/placed.odb || { echo "FAIL: no placed database, run make place"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$* \
	  TXBF_DB=$(CURDIR)/$(BUILD)/placed.odb TXBF_MODE=$*

signoff-early:
	@test -f $(BUILD)/placed.odb || { echo "FAIL: no placed database, run make place"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_CORES) --early $(BUILD)/placed.odb --out build/ci/signoff_early$(GRADE_SUFFIX)

check-floorplan:
	@test -f $(BUILD)/placed.odb || { echo "FAIL: no placed database, run make place"; exit 1; }
	TXBF_DB=$(BUILD)/placed.odb $(if $(PIN_TABLE),TXBF_PIN_TABLE=$(PIN_TABLE)) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl

# The same targets on the final database, whose cells include the tree, repair buffers and antenna diodes
FINAL_DB ?= $(BUILD)/release.odb
check-final-floorplan:
	@test -f $(FINAL_DB) || { echo "FAIL: no final database $(FINAL_DB), run make final or make eco"; exit 1; }
	TXBF_DB=$(FINAL_DB) TXBF_FINAL=1 $(if $(PIN_TABLE),TXBF_PIN_TABLE=$(PIN_TABLE)) FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/check_floorplan.tcl

# Release 1.2's pin table with tone_valid one pin pitch north, against the placed database
check-floorplan-pins-bad:
	@test -f $(BUILD)/placed.odb || { echo "FAIL: no placed database, run make place"; exit 1; }
	flow/expect_fail.sh tests/cases/pin_table_moved.expect -- \
	  env TXBF_DB=$(BUILD)/placed.odb TXBF_PIN_TABLE=tests/cases/pin_table_moved.tsv FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads $(CHECK_CORES) flow/check_floorplan.tcl

# Release 1.2's pin table, written from its database
pin-table:
	@test -f $(BUILD)/release.odb || { echo "FAIL: no $(BUILD)/release.odb, run make eco"; exit 1; }
	TXBF_SOURCE="release 1.2's database" TXBF_DB=$(BUILD)/release.odb TXBF_OUT=constraints/pins_release_1_2.tsv \
	  openroad -exit -no_splash -threads 1 flow/pin_table.tcl

check-floorplan-bad:
	flow/expect_fail.sh tests/cases/floorplan_bad.expect -- \
	  env TXBF_DEF=tests/cases/floorplan_bad.def TXBF_CONFIG=tests/cases/floorplan_bad.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash -threads 1 flow/check_floorplan.tcl

# CONTINUOUS INTEGRATION
# The function lanes and the flow lane run side by side, and the checks of the placed database run together.
CI_STEP = flow/ci_step.sh

# Every CI_STEP line below counts, the placed-database checks of ci-placed and ci-grade-placed included.
CI_STEP_COUNT = 22

ci:
	@rm -rf build/ci/steps
	@$(MAKE) --no-print-directory -j 6 ci-function ci-bench ci-flow ci-grade-function ci-grade-flow
	@$(MAKE) --no-print-directory ci-summary

ci-summary:
	@passed=$$(grep -l '^passed' build/ci/steps/*.result | wc -l); \
	failed=$$(grep -l '^FAILED' build/ci/steps/*.result | wc -l); \
	echo "$$passed passed, $$failed failed, $(CI_STEP_COUNT) expected"; \
	test $$failed -eq 0 -a $$passed -eq $(CI_STEP_COUNT)

# Release 1.4's function, bench at every L, reset check and flow through global placement with release 1.2's pins
ci-function:
	@$(CI_STEP) signoff-fn $(MAKE) --no-print-directory GRADE=eco2 signoff-fn

ci-bench:
	@$(CI_STEP) bench-every-l $(MAKE) --no-print-directory GRADE=eco2 bench-every-l
	@$(CI_STEP) check-xreset $(MAKE) --no-print-directory GRADE=eco2 check-xreset
	@$(CI_STEP) checks-bad $(MAKE) --no-print-directory -k checks-bad

ci-flow:
	@$(CI_STEP) check-floorplan-bad $(MAKE) --no-print-directory check-floorplan-bad
	@$(CI_STEP) synth $(MAKE) --no-print-directory GRADE=eco2 synth
	@$(CI_STEP) floorplan --after synth $(MAKE) --no-print-directory GRADE=eco2 floorplan
	@$(CI_STEP) place --after floorplan $(MAKE) --no-print-directory GRADE=eco2 place
	@$(MAKE) --no-print-directory GRADE=eco2 -j 4 ci-placed

ci-placed: ci-check-placed-func ci-check-placed-shift ci-signoff-early ci-check-floorplan ci-check-vt-share

ci-%:
	@$(CI_STEP) $* --after place $(MAKE) --no-print-directory $*

# The 1.125 GHz grade's bench, and its flow through global placement with release 1.2's pins
ci-grade-function:
	@$(CI_STEP) grade-signoff-bench $(MAKE) --no-print-directory GRADE=1125mhz signoff-bench

ci-grade-flow:
	@$(CI_STEP) grade-synth $(MAKE) --no-print-directory GRADE=1125mhz synth
	@$(CI_STEP) grade-floorplan --after grade-synth $(MAKE) --no-print-directory GRADE=1125mhz floorplan
	@$(CI_STEP) grade-place --after grade-floorplan $(MAKE) --no-print-directory GRADE=1125mhz place
	@$(MAKE) --no-print-directory -j 4 ci-grade-placed

.PHONY: ci-grade-function ci-grade-flow ci-grade-placed grade-sources signoff-bench signoff-checks signoff-1125mhz signoff-grade

ci-grade-placed: ci-grade-check-placed-func ci-grade-check-placed-shift ci-grade-signoff-early ci-grade-check-floorplan \
  ci-grade-check-floorplan-pins-bad

ci-grade-%:
	@$(CI_STEP) grade-$* --after grade-place $(MAKE) --no-print-directory GRADE=1125mhz $*

include checks/checks.mk

clean:
	rm -rf $(BUILD)

FORCE:

# Negative setup endpoints of a database, grouped by unit and register. SPEF names extracted parasitics, TREE=1 times
# a database with a clock tree with propagated clocks, ESTIMATE=global_routing takes a globally routed database's
# routes for its estimates, and SLACK_MAX, in ps, widens the list.
report-slack:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(or $(SCRIPT),flow/report_slack.tcl) RUN_LOG_NAME_STEM=$(or $(LOG_STEM),report_slack) \
	  $(if $(CHECK_LOG_DIR),LOG_DIR=$(abspath $(CHECK_LOG_DIR))) TXBF_DB=$(abspath $(or $(DB),$(BUILD)/placed.odb)) \
	  $(if $(SPEF),TXBF_SPEF=$(abspath $(SPEF))) $(if $(SLACK_MAX),TXBF_SLACK_MAX=$(SLACK_MAX)) $(if $(MODE),TXBF_MODE=$(MODE)) \
	  TXBF_TREE=$(if $(or $(SPEF),$(TREE)),1,0) $(if $(ESTIMATE),TXBF_ESTIMATE=$(ESTIMATE))

# Boundary cell, port register and boundary wire of every port, with sign-off's SPEF where SPEF names one
report-ports:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_ports.tcl RUN_LOG_NAME_STEM=report_ports \
	  $(if $(CHECK_LOG_DIR),LOG_DIR=$(abspath $(CHECK_LOG_DIR))) \
	  TXBF_DB=$(abspath $(or $(DB),$(BUILD)/release.odb)) TXBF_SPEF=$(if $(SPEF),$(abspath $(SPEF))) \
	  TXBF_OUT=$(abspath $(or $(OUT),build/ports.tsv))

# Buffers in series on every net of over 1,000 pins, and the arrival spread of scan_en at SS where SPEF names
# sign-off's parasitics. The scan enable tree is built four buffers deep and repair adds repeaters on the root's long
# wires, so a depth over 8 means that the net was rebuilt as a chain (57 deep after r14's tree step).
FANOUT_DEPTH = 8
check-fanout:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_fanout.tcl RUN_LOG_NAME_STEM=check_fanout \
	  $(if $(CHECK_LOG_DIR),LOG_DIR=$(abspath $(CHECK_LOG_DIR))) \
	  TXBF_DB=$(abspath $(or $(DB),$(BUILD)/release.odb)) TXBF_SPEF=$(if $(SPEF),$(abspath $(SPEF))) \
	  TXBF_FANOUT_DEPTH=$(FANOUT_DEPTH)

# Hold buffers of a database by capture pin, launch and clock leaf
report-hold:
	TXBF_DB=$(or $(DB),$(RESULTS)/4_cts.odb) openroad -exit -no_splash -threads 1 flow/report_hold.tcl

# Layout picture for the README, with the macros and the cells of each unit in its own colour
picture:
	$(PYTHON_EXE) flow/picture.py $(or $(DB),$(BUILD)/6_final.odb) $(or $(PNG),runs/images/layout.png) \
	  --work $(or $(WORK),build/picture)

# REFERENCE MODEL
# The generator writes next to itself, so it runs from a link in a scratch tree, and what it writes there is
# compared with the vectors that the bench reads. The RTL trig tables are compared the same way.
MODEL_OUT ?= build/model
MODEL_VECTORS ?= tests/cases
MODEL_TREE = $(MODEL_OUT)/tree
# The release vectors, then those of ECO 1's and ECO 2's bench cases
VECTOR_GENERATORS = gen_vectors.py gen_eco1_vectors.py gen_eco2_vectors.py

.PHONY: picture model model-bad

model:
	python3 model/test_model.py
	python3 model/txbf_model.py float-check
	rm -rf $(MODEL_TREE) && mkdir -p $(MODEL_TREE)/tests/cases
	ln -s $(CURDIR)/model $(MODEL_TREE)/model
	for generator in $(VECTOR_GENERATORS); do \
	  ln -s $(CURDIR)/tests/cases/$$generator $(MODEL_TREE)/tests/cases/$$generator && \
	  python3 $(MODEL_TREE)/tests/cases/$$generator || exit 1; \
	done
	python3 model/gen_csd_table.py $(MODEL_OUT)/txbf_csd_table.sv
	python3 model/gen_decoder_table.py $(MODEL_OUT)/txbf_decoder_table.sv
	@status=0; count=0; \
	for generated in $(MODEL_TREE)/tests/cases/*.hex; do \
	  name=$$(basename $$generated); count=$$((count + 1)); \
	  if [ ! -f $(MODEL_VECTORS)/$$name ]; then echo "FAIL model: $$name is missing from $(MODEL_VECTORS)"; status=1; \
	  elif ! cmp -s $$generated $(MODEL_VECTORS)/$$name; then \
	    echo "FAIL model: $$name differs from the model's vectors ($$(cmp $$generated $(MODEL_VECTORS)/$$name | sed 's/.*differ: //'))"; \
	    status=1; fi; \
	done; \
	for vector in $(MODEL_VECTORS)/*.hex; do \
	  name=$$(basename $$vector); \
	  if head -1 $$vector | grep -q '^// Generated by tests/cases/gen_' && [ ! -f $(MODEL_TREE)/tests/cases/$$name ]; then \
	    echo "FAIL model: $$name is no longer generated"; status=1; fi; \
	done; \
	for table in txbf_csd_table txbf_decoder_table; do \
	  cmp -s $(MODEL_OUT)/$$table.sv rtl/$$table.sv || { echo "FAIL model: rtl/$$table.sv differs from its generator"; status=1; }; \
	done; \
	test $$status -eq 0 && echo "PASS model: self-tests, float check, $$count vector files and 2 RTL tables match the model"; \
	exit $$status

# One chain sample of the stalls run with its lowest bit flipped
model-bad:
	rm -rf $(MODEL_OUT)/bad_vectors && mkdir -p $(MODEL_OUT)/bad_vectors
	cp tests/cases/*.hex $(MODEL_OUT)/bad_vectors/
	cp tests/cases/model_corrupt/*.hex $(MODEL_OUT)/bad_vectors/
	$(EXPECT_FAIL) tests/cases/model_corrupt.expect -- \
	  $(MAKE) --no-print-directory model MODEL_OUT=$(MODEL_OUT) MODEL_VECTORS=$(MODEL_OUT)/bad_vectors
