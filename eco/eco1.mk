# ECO 1: SATURATING FEEDBACK COUNTS
# The patches apply to a copy of rtl/ and tb/ under build/eco1, which eco/eco1/design.json and
# signoff/txbf_eco1.toml name, so that the frozen files keep rebuilding release 1.2.
ECO1 = build/eco1
ECO1_JSON = eco/eco1/design.json
ECO1_PATCHES = eco/eco1/txbf_regs.patch eco/eco1/txbf_tb.patch
ECO1_RTL := $(shell jq -r '.files[]' $(ECO1_JSON) 2>/dev/null)
ECO1_RESULTS = $(ECO1)/results/asap7/txbf/base
ECO1_REPORTS = $(ECO1)/reports/asap7/txbf/base
ECO1_CORES = 4
ECO1_FN_OUT = build/ci/eco1_signoff_fn
ECO1_REGS_OUT = build/eco1/mutants_regs
ECO1_SEEDS = 1 2 3 4 5 6 7

.PHONY: eco1-sources eco1-synth eco1-signoff-fn eco1-mutants-regs eco1-vectors

# PATCHED COPY
# A patch that no longer applies exactly stops the target, because fuzz is not allowed. Lanes that run side by side
# may ask for the same copy, so it is patched aside under a lock and replaces the copy only when its content differs.
# ECO1_COPY names another folder for a copy of its own, as the 1.125 GHz grade's build takes.
ECO1_COPY = $(ECO1)

eco1-sources:
	@test -n "$(ECO1_RTL)" || { echo "FAIL eco1: no RTL files in $(ECO1_JSON)"; exit 1; }
	mkdir -p $(ECO1_COPY)
	flock $(ECO1_COPY)/sources.lock bash -c '\
	  rm -rf $(ECO1_COPY)/sources.new && mkdir -p $(ECO1_COPY)/sources.new && \
	  cp -r rtl tb $(ECO1_COPY)/sources.new/ && \
	  for patch in $(ECO1_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_COPY)/sources.new < $$patch || exit 1; \
	  done && \
	  if diff -r $(ECO1_COPY)/sources.new/rtl $(ECO1_COPY)/rtl > /dev/null 2>&1 && \
	     diff -r $(ECO1_COPY)/sources.new/tb $(ECO1_COPY)/tb > /dev/null 2>&1; then \
	    echo "eco1-sources: $(ECO1_COPY) holds the patched copy"; \
	  else \
	    rm -rf $(ECO1_COPY)/rtl $(ECO1_COPY)/tb && mv $(ECO1_COPY)/sources.new/rtl $(ECO1_COPY)/sources.new/tb $(ECO1_COPY)/; \
	  fi && \
	  rm -rf $(ECO1_COPY)/sources.new'

# SYNTHESIS OF THE PATCHED RTL
# The frozen design's synthesis and settings, run on the copy.
eco1-synth: $(ECO1)/stamps/yosys.sha

$(ECO1)/synth_settings.mk: FORCE
	@mkdir -p $(ECO1)
	@sed '/^# FLOORPLAN/,$$d' flow/config.mk > $@

$(ECO1)/stamps/yosys.sha: eco1-sources $(ECO1)/synth_settings.mk FORCE
	$(STAGE) $@ $(ECO1)/synth.v $(ECO1_RTL) $(ECO1)/synth_settings.mk flow/synth_keep.tcl -- bash -c '\
	  $(ORFS) WORK_HOME=$(CURDIR)/$(ECO1) TXBF_RTL="$(abspath $(ECO1_RTL))" NUM_CORES=$(ECO1_CORES) \
	    DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys && \
	  cp $(ECO1_RESULTS)/1_2_yosys.v $(ECO1)/synth.v'
	python3 flow/cell_counts.py $(ECO1_REPORTS)/synth_stat.txt | tee $(ECO1)/cell_counts.txt

# FUNCTION SIGN-OFF
eco1-signoff-fn: eco1-sources
	signoff run signoff/txbf_eco1.toml -j $(CHECK_CORES) --only lock,design,bench,mutants,coverage --out $(ECO1_FN_OUT)

# MUTANTS IN THE CHANGED MODULE
# The sign-off draw spreads over every module, so few of its mutants land on the changed lines. These draws are
# confined to txbf_regs and the top, with the default seed and with each of ECO1_SEEDS. Their bars also count the
# survivors in unchanged register logic, so a draw can fail them. The rows that touch the counts or the version,
# printed at the end, are what the target is for.
eco1-mutants-regs: eco1-sources
	status=0; \
	for seed in default $(ECO1_SEEDS); do \
	  signoff run eco/eco1/mutants_regs.toml -j $(CHECK_CORES) --only mutants \
	    $$(test $$seed = default || echo --seed $$seed) --out $(ECO1_REGS_OUT)/$$seed || status=1; \
	done; \
	grep -H -E 'decoded_count|dropped_count|VERSION' $(ECO1_REGS_OUT)/*/mutants/mutants.csv; \
	exit $$status

# TEST VECTORS
eco1-vectors:
	python3 tests/cases/gen_eco1_vectors.py

# LAYOUT ROUND
# The netlist edit of the plan on the release database, as flow variant eco1 under build/eco1, then the flow's finish
# and GDS steps on its result. A round in which held nets join the edit ends with a restart file, and the next
# session (log 5_eco1_N) starts again from the release database with what that file holds. The round reads the
# release's own extraction from the final report of flow variant eco. It is a stage like the flow's: it runs again
# only when the content of its inputs changes.
ECO1_START = $(BUILD)/release.odb
ECO1_START_RESULTS = $(ECO_RESULTS)
ECO1_LAYOUT = $(ECO1)/results/asap7/txbf/eco1
ECO1_LAYOUT_CORES = 4
ECO1_LAYOUT_RUN = $(ORFS) WORK_HOME=$(abspath $(ECO1)) NUM_CORES=$(ECO1_LAYOUT_CORES) FLOW_VARIANT=eco1
ECO1_LAYOUT_INPUTS = $(ECO1_START) $(ECO1_START_RESULTS)/6_final.sdc $(ECO1_START_RESULTS)/6_final.spef \
  eco/eco1/eco1.tcl flow/setup.tcl flow/config.mk

.PHONY: eco1-layout eco1-checks eco1-layout-bad

eco1-layout: $(ECO1)/stamps/layout.sha

$(ECO1)/stamps/layout.sha: FORCE
	@for file in $(ECO1_LAYOUT_INPUTS); do \
	  test -f $$file || { echo "FAIL eco1-layout: no $$file, run make eco"; exit 1; }; \
	done
	$(STAGE) $@ $(ECO1)/eco1.gds $(ECO1_LAYOUT_INPUTS) -- bash -c '\
	  rm -rf $(ECO1_LAYOUT) $(ECO1)/eco1.odb $(ECO1)/eco1.v && \
	  mkdir -p $(ECO1_LAYOUT) && \
	  cp $(ECO1_START) $(ECO1_LAYOUT)/release.odb && \
	  cp $(ECO1_START_RESULTS)/6_final.sdc $(ECO1_LAYOUT)/release.sdc && \
	  for session in 1 2 3 4 5 6 7 8 9; do \
	    $(ECO1_LAYOUT_RUN) run RUN_SCRIPT=$(CURDIR)/eco/eco1/eco1.tcl RUN_LOG_NAME_STEM=5_eco1_$$session \
	      TXBF_RELEASE_SPEF=$(abspath $(ECO1_START_RESULTS))/6_final.spef && break; \
	    test -f $(ECO1_LAYOUT)/5_eco1_restart.tcl || exit 1; \
	  done && \
	  test ! -f $(ECO1_LAYOUT)/5_eco1_restart.tcl && \
	  $(ECO1_LAYOUT_RUN) do-finish do-gds && \
	  cp $(ECO1_LAYOUT)/6_final.odb $(ECO1)/eco1.odb && \
	  cp $(ECO1_LAYOUT)/6_final.v $(ECO1)/eco1.v && \
	  cp $(ECO1_LAYOUT)/6_final.gds $(ECO1)/eco1.gds'

# OWN CHECKS OF THE ECO DATABASE
# The project's checks of what sign-off does not measure, on the ECO's database with the SPEF of its sign-off run
# and the reset check on the patched RTL, each in folders of its own.
ECO1_SIGNOFF = build/signoff/txbf-eco1
ECO1_CHECKS = build/checks_eco1

eco1-checks:
	$(MAKE) --no-print-directory -k checks check-final-floorplan check-fanout report-ports \
	  CHECKS_OUT=$(ECO1_CHECKS) CHECK_LOG_DIR=$(ECO1_CHECKS)/logs XRESET_DESIGN=$(ECO1_JSON) \
	  BENCH_LOGS=$(ECO1_SIGNOFF) BENCH_CSV=$(ECO1_CHECKS)/bench_figures.csv BENCH_DESIGN=$(ECO1_JSON) BENCH_GATESIM=1 \
	  CLOCK_TREE_PARASITICS=$(ECO1_SIGNOFF)/parasitics CLOCK_TREE_DB=$(ECO1)/eco1.odb \
	  VT_DESIGN=$(ECO1)/eco1.odb SCAN_DESIGN=$(ECO1)/eco1.v FINAL_DB=$(ECO1)/eco1.odb \
	  DB=$(ECO1)/eco1.odb SPEF=$(ECO1_SIGNOFF)/parasitics/SS.spef OUT=$(ECO1_CHECKS)/ports.tsv

# A start database with one chain pin of the decoded count on the other count's pulse, on which the round must stop
# before it edits anything
ECO1_BAD = $(ECO1)/bad

eco1-layout-bad:
	@test -f $(ECO1_START) || { echo "FAIL eco1-layout-bad: no $(ECO1_START), run make eco"; exit 1; }
	rm -rf $(ECO1_BAD) && mkdir -p $(ECO1_BAD)/results/asap7/txbf/eco1
	TXBF_START=$(ECO1_START) TXBF_OUT=$(ECO1_BAD)/results/asap7/txbf/eco1/release.odb \
	  openroad -exit -no_splash -threads 1 tests/cases/eco1_bad_start.tcl
	cp $(ECO1_START_RESULTS)/6_final.sdc $(ECO1_BAD)/results/asap7/txbf/eco1/release.sdc
	$(EXPECT_FAIL) tests/cases/eco1_bad_start.expect -- \
	  $(ORFS) WORK_HOME=$(abspath $(ECO1_BAD)) NUM_CORES=$(ECO1_LAYOUT_CORES) FLOW_VARIANT=eco1 run \
	    RUN_SCRIPT=$(CURDIR)/eco/eco1/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 \
	    TXBF_RELEASE_SPEF=$(abspath $(ECO1_START_RESULTS))/6_final.spef
