# RELEASE 2.1
# Release 2.0 with the flush of eco/reset_overlap.patch, in which a flush loads the port side's pointers in one
# step, and the mends of releases 2.1 and 2.2, laid out from synthesis on release 2.0's outline, macro placement,
# pins and grid.
DESIGN := eco/deep_design.json
OUTLINE := flow/outline_deep.tcl
LEVEL_PATCHES := $(RELEASE_2_1_PATCHES)
SIGNOFF_OUT := build/signoff/$(LEVEL)_ci
PIN_LIST := mend/pins_release_2_0.txt
export LAYOUT_OUTLINE := $(OUTLINE)
export LAYOUT_SETTINGS := flow/settings_deep.tcl

# The clock tree stage brings the registers behind each clock gate within this many ps of their domain's mean
# (flow/cts.tcl, gate latency). Without it the gated port_clk registers came up to 43 ps before the domain's
# mean at the tree stage, and in a trial layout of run r43 they set the early end of 82.7 ps of port_clk skew.
CLOCK_GATE_TOLERANCE := 20

FLOORPLAN_OPTIONS := --entry-macros 8
FLOORPLAN_BAD_CASES := entry_turned entry_in_crossing entry_below_band entry_in_notch entry_facing_cells \
	entry_columns_swapped entry_banks_swapped entry_column_split
SIM_DESIGN := $(DESIGN)
SIM_OUT := $(B)/sim
LEVEL_OWN_CHECKS := reset-runs-bad reset-runs-erratum bench-checks-bad link-gate-sim link-gate-bad length-rules length-rules-bad \
	length-wrap-pad length-wrap-pad-bad length-wrap-beats length-wrap-latency length-wrap-latency-bad flush-gap-sim
FROZEN_BASE := fault_injector_deep

# BAD CASES OF THE RESET RUNS
# Both reset runs on release 2.0's RTL, which must fail: the generator reset run on review case RS-1, which
# reopens after 529 port cycles, and the port reset run on the stale frames that short port resets leave. Their
# first ten failures are printed, so review finding R21-1's stuck cases, which come later in the port reset run,
# are judged on their own run below.
RESET_BAD_LOG = $(SIM_OUT)/bad/test=$(1),vectors=eco_deep.log
.PHONY: reset-runs-bad reset-runs-erratum bench-checks-bad
reset-runs-bad: $(B)/src/applied
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep src
	@mkdir -p $(SIM_OUT)
	$(MAKE) --no-print-directory sim-bad SIM_DESIGN=$(DESIGN) SIM_OUT=$(SIM_OUT) \
		SIM_BAD_FILES="$(call design_files,deep/design.json)" RUN="_reset +vectors=eco/deep"
	@grep -q "BENCH FAIL .*test=gen_reset: overlap 1 (item [0-9]*): rx_ready still low 300 idle port cycles after the later release" \
		'$(call RESET_BAD_LOG,gen_reset)' || { echo "RS-1's reopening did not fail on release 2.0's RTL"; exit 1; }
	@grep -q "BENCH FAIL .*test=port_reset: frame out [0-9]* differs from expected frame" '$(call RESET_BAD_LOG,port_reset)' \
		|| { echo "the stale frames did not fail on release 2.0's RTL"; exit 1; }
	@$(SIM_OUT)/bad/obj/Vfault_injector_tb +test=port_reset +vectors=eco/deep +period_ns=1.000 +max_errors=100000 \
		> $(SIM_OUT)/bad_stuck.log 2>&1; \
	grep -qE "BENCH FAIL [0-9]+ ps test=port_reset: overlap [0-9]+ \(item [0-9]+\): rx_ready still low 300 idle port cycles after the later release" \
		$(SIM_OUT)/bad_stuck.log || { echo "R21-1's stuck flush did not fail on release 2.0's RTL"; exit 1; }
	@echo "RS-1's reopening, the stale frames and R21-1's stuck flush failed on release 2.0's RTL, as they must"

# The errata's integration rules on release 2.0's RTL, which must pass: resets apart by one gen_clk cycle, held
# together for 8, and every reset held for 8 during a flush. The run is not one of the design file's 12, so it
# runs from a copy of the design file with release 2.0's sources and this run alone.
ERRATUM_DESIGN = $(SIM_OUT)/erratum.json
reset-runs-erratum: $(B)/src/applied
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep src
	@mkdir -p $(SIM_OUT)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = json.load(open(sys.argv[2]))["files"]; \
		design["bench"]["plusargs"] = ["+test=erratum +vectors=eco/deep"]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
		$(DESIGN) deep/design.json $(ERRATUM_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(ERRATUM_DESIGN) SIM_OUT=$(SIM_OUT)/erratum

# Two checks of the bench that its own runs never trip, each on a bad input that must trip it in the generator
# reset run. The link gate of eco/bad/link_gate_reopens.patch gives way as soon as its synchronizer asserts, one
# gen_clk edge before the logic's reset clears the rx_ready flop, so rx_ready rises again while gen_rst_n is low.
# A gen_clk period of 941 ps, the port clock's own, holds the phase between the clocks still, so an overlap that
# asks for another phase finds no anchor edge. A run that could not be built does not count as a refusal.
CHECKS_OUT := $(SIM_OUT)/checks_bad
GATE_REOPENS_PATCHES := $(filter-out lp/link_gate.patch,$(LEVEL_PATCHES)) eco/bad/link_gate_reopens.patch
# The copy leaves out lp/link_gate.patch, whose sample flop module it then lacks.
GATE_REOPENS_FILES = $(filter-out %/reset_sample.sv,$(patsubst $(B)/src/%,$(CHECKS_OUT)/src/%,$(SOURCES)))
PHASE_DESIGN = $(CHECKS_OUT)/phase.json
CHECK_BENCH = python3 tools/bench.py verilator --jobs $(SIM_JOBS) --models $(SIM_MODELS) --only '+test=gen_reset'
bench-checks-bad: $(B)/src/applied
	@rm -rf $(CHECKS_OUT) && mkdir -p $(CHECKS_OUT)
	@$(call patched_copy,$(CHECKS_OUT)/src,$(GATE_REOPENS_PATCHES))

	@$(CHECK_BENCH) --design $(DESIGN) --files $(GATE_REOPENS_FILES) --out $(CHECKS_OUT)/gate \
		> $(CHECKS_OUT)/gate.log 2>&1; status=$$?; \
	grep -E ' (PASS|FAIL) ' $(CHECKS_OUT)/gate.log; \
	if [ $$status -ne 1 ] || grep -q "build failed" $(CHECKS_OUT)/gate.log || ! grep -qE \
		"^BENCH FAIL [0-9]+ ps test=gen_reset: rx_ready rose while gen_rst_n is low$$" \
		'$(CHECKS_OUT)/gate/test=gen_reset,vectors=eco_deep.log'; then \
		echo "the link gate that reopens in reset did not trip the check of rx_ready rising"; exit 1; fi

	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["clocks"][0]["period_ns"] = 0.941; \
		design["bench"]["plusargs"] = ["+test=gen_reset +vectors=eco/deep"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
		$(DESIGN) $(PHASE_DESIGN)
	@$(CHECK_BENCH) --design $(PHASE_DESIGN) --out $(CHECKS_OUT)/phase \
		> $(CHECKS_OUT)/phase.log 2>&1; status=$$?; \
	grep -E ' (PASS|FAIL) ' $(CHECKS_OUT)/phase.log; \
	if [ $$status -ne 1 ] || grep -q "build failed" $(CHECKS_OUT)/phase.log || ! grep -qE \
		"^BENCH FAIL [0-9]+ ps test=gen_reset: item [0-9]+: no gen_clk edge with port phase [0-9]+ ps$$" \
		'$(CHECKS_OUT)/phase/test=gen_reset,vectors=eco_deep.log'; then \
		echo "a gen_clk period of 941 ps did not trip the check of the anchor's phase"; exit 1; fi
	@echo "the reopening link gate and the fixed phase tripped their own checks, as they must"

include mend/link_gate.mk
include mend/lengths.mk
include mend/flush_gap.mk
