include tools/flow.mk
include tools/sim.mk

# LEVELS
# Release 1.0.1 by default. LEVEL names the release: fault_injector_eco1 (1.1.1), fault_injector_deep (2.0.1),
# fault_injector_deep_eco1 (2.1.1) and fault_injector_low_power (2.2.1), each with the same targets, in its own
# build folder and from its own sources and outline.
LEVEL ?= fault_injector
TOP := fault_injector
B := build/$(LEVEL)
DESIGN := design.json
SIGNOFF := signoff/$(LEVEL).toml
OUTLINE := flow/outline.tcl
SIGNOFF_OUT := build/signoff

# MENDS
# Every level is laid out from a copy of rtl/, tb/, deep/rtl/ and deep/tb/ with its patches applied in turn, so
# that a bad case can build the same copy with one patch left out. Releases 1.0.1 and 1.1.1 share their mends, as
# do releases 2.1.1 and 2.2.1.
MENDS_1 := lp/span_lengths.patch mend/span_lengths_1.patch mend/flush_1.patch mend/pad_wrap_1.patch
MENDS_2_0 := lp/span_lengths.patch mend/pad_wrap_2_0.patch
RELEASE_2_1_PATCHES := eco/reset_overlap.patch lp/span_lengths.patch lp/link_gate.patch mend/pad_wrap.patch
LEVEL_PATCHES := $(MENDS_1)

# A bad case's copy in the folder $(1), built from the patches $(2) with patched_copy below.
define bad_copy
$(1)/applied: $(2) $(wildcard rtl/*.sv tb/*.sv deep/rtl/*.sv deep/tb/*.sv)
	rm -rf $(1)
	$$(call patched_copy,$(1)/src,$(2))
	touch $$@
endef

# Releases 1.0.1 and 1.1.1 keep the pins of release 1.0's first layout, and take layout settings of their own.
PIN_LIST := mend/pins_release_1_0.txt
export LAYOUT_SETTINGS := flow/settings_release_1.tcl

ifeq ($(LEVEL),fault_injector_eco1)
include eco/release_1_1.mk
else ifeq ($(LEVEL),fault_injector_deep)
include deep/deep.mk
else ifeq ($(LEVEL),fault_injector_deep_eco1)
include eco/release_2_1.mk
else ifeq ($(LEVEL),fault_injector_low_power)
include lp/lp.mk
else ifeq ($(LEVEL),fault_injector)
LEVEL_OWN_CHECKS := flush-gap-sim flush-gap-sim-bad edits-bad length-rules length-rules-bad length-wrap-pad length-wrap-pad-bad \
	length-wrap-beats length-wrap-latency length-wrap-latency-bad
LENGTH_DESIGN := eco/design.json
LENGTH_BENCH := build/fault_injector_eco1/src/applied
$(LENGTH_BENCH): FORCE
	$(MAKE) --no-print-directory LEVEL=fault_injector_eco1 src
bench level-signoff: $(LENGTH_BENCH)
include mend/flush_gap.mk
include mend/edits.mk
include mend/lengths.mk
else
$(error unknown level $(LEVEL))
endif
SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(1) is the folder, $(2) the patches.
patched_copy = rm -rf $(1) && mkdir -p $(1)/deep && cp -r rtl tb $(1)/ && cp -r deep/rtl deep/tb $(1)/deep/ \
	&& cd $(1) && for patch in $(2); do patch -p1 --no-backup-if-mismatch -s < $(abspath .)/$$patch || exit 1; done
$(B)/src/applied: $(LEVEL_PATCHES) $(wildcard rtl/*.sv tb/*.sv deep/rtl/*.sv deep/tb/*.sv)
	$(call patched_copy,$(B)/src,$(LEVEL_PATCHES))
	touch $@
src: $(B)/src/applied
$(SOURCES) $(B)/src/tb/fault_injector_tb.sv $(B)/src/deep/tb/fault_injector_tb.sv: $(B)/src/applied ;

.PHONY: all src synth floorplan macros pins power scan global stitch place cts groute route eco final checks equivalence early \
        check-floorplan check-floorplan-bad final-timing-bad bench ci outline picture picture-final picture-cells clean equivalence-final \
        congestion-map ci-steps early-synth FORCE
.DELETE_ON_ERROR:

all: final checks equivalence equivalence-final check-floorplan

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates: each stage depends on a stamp that
# holds the hash of its inputs and is rewritten only when that hash changes.
define stamp
$(B)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS) $(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/setup.tcl $(OUTLINE) $(LAYOUT_SETTINGS) $(CLOCK_ROUTING_HOOK) constraints/func.sdc constraints/block.sdc tools/flow.mk
RUN_LAYOUT = mkdir -p $(B)/logs && BUILD=$(B) SDC_FILE=constraints/func.sdc NETLIST=$(B)/synth.v TOP=$(TOP) \
	$(LAYOUT) $(1) > $(B)/logs/$(2).log 2>&1 || { tail -20 $(B)/logs/$(2).log; exit 1; }

# SYNTHESIS
$(eval $(call stamp,synth,$(DESIGN) $(SOURCES) $(SYNTHESIS_SCRIPT) constraints/func.sdc constraints/block.sdc,$(TOP)))
$(B)/synth.v: $(B)/stamps/synth
	@mkdir -p $(B)/logs
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(B)/synthesis $(TOP) constraints/func.sdc $(SOURCES) > $(B)/logs/synth.log 2>&1 \
		|| { tail -20 $(B)/logs/synth.log; exit 1; }
	cp $(B)/synthesis/synth.v $@
synth: $(B)/synth.v

# The outline follows the synthesized area; it is rewritten on request and committed.
outline: $(B)/synth.v
	python3 flow/outline.py $< $(KIT_LEFS) -o $(OUTLINE)
KIT_LEFS = $(addprefix /opt/orfs/flow/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF for the open tools.
$(eval $(call stamp,floorplan,$(FLOW_COMMON) flow/floorplan.tcl $(B)/synth.v))
$(B)/floorplan.odb: $(B)/stamps/floorplan
	$(call RUN_LAYOUT,flow/floorplan.tcl,floorplan)

$(eval $(call stamp,macros,$(FLOW_COMMON) flow/grid_settings.tcl flow/macros.tcl $(B)/floorplan.odb))
$(B)/macros.odb: $(B)/stamps/macros
	$(call RUN_LAYOUT,flow/macros.tcl,macros)

$(eval $(call stamp,pins,$(FLOW_COMMON) flow/pins.tcl $(PIN_LIST) $(B)/macros.odb))
$(B)/pins.odb: export PIN_LIST := $(PIN_LIST)
$(B)/pins.odb: $(B)/stamps/pins
	$(call RUN_LAYOUT,flow/pins.tcl,pins)

$(eval $(call stamp,power,$(FLOW_COMMON) flow/rules.tcl flow/grid_settings.tcl flow/power.tcl $(B)/pins.odb))
$(B)/power.odb: $(B)/stamps/power
	$(call RUN_LAYOUT,flow/power.tcl,power)

$(eval $(call stamp,scan,$(FLOW_COMMON) flow/rules.tcl flow/scan_swap.tcl $(B)/power.odb))
$(B)/scan.odb: $(B)/stamps/scan
	$(call RUN_LAYOUT,flow/scan_swap.tcl,scan_swap)

$(eval $(call stamp,global,$(FLOW_COMMON) flow/rules.tcl flow/global_place.tcl $(B)/scan.odb))
$(B)/global.odb: $(B)/stamps/global
	$(call RUN_LAYOUT,flow/global_place.tcl,global_place)

$(eval $(call stamp,stitch,$(FLOW_COMMON) flow/rules.tcl flow/scan_settings.tcl flow/stitch.tcl $(B)/global.odb))
$(B)/stitched.odb: $(B)/stamps/stitch
	$(call RUN_LAYOUT,flow/stitch.tcl,stitch)

$(eval $(call stamp,place,$(FLOW_COMMON) flow/rules.tcl flow/detail_place.tcl $(B)/stitched.odb))
$(B)/placed.odb: $(B)/stamps/place
	$(call RUN_LAYOUT,flow/detail_place.tcl,detail_place)

$(eval $(call stamp,cts,$(FLOW_COMMON) flow/rules.tcl flow/cts.tcl flow/macro_clocks.tcl flow/scan_settings.tcl flow/scan_order.tcl $(B)/placed.odb,$(CLOCK_GATE_TOLERANCE)))
$(B)/cts.odb: export CLOCK_GATE_TOLERANCE := $(CLOCK_GATE_TOLERANCE)
$(B)/cts.odb: $(B)/stamps/cts
	$(call RUN_LAYOUT,flow/cts.tcl,cts)

$(eval $(call stamp,groute,$(FLOW_COMMON) flow/rules.tcl flow/global_route.tcl $(B)/cts.odb))
$(B)/grouted.odb: $(B)/stamps/groute
	$(call RUN_LAYOUT,flow/global_route.tcl,global_route)

$(eval $(call stamp,route,$(FLOW_COMMON) flow/rules.tcl flow/detail_route.tcl $(B)/grouted.odb))
$(B)/routed.odb: $(B)/stamps/route
	$(call RUN_LAYOUT,flow/detail_route.tcl,detail_route)

# ECO
# Three rounds of incremental repair on the routed database, each on the extraction of the database before it,
# with incremental global and detailed route. A round's new wires are repaired on estimates, so the next round
# repairs slew and hold again on the round's own extraction: in one run the second round's route left a delay cell
# driving 0.376 ns against the 0.32 ns limit. The slew round below follows the third.
define extraction
$(eval $(call stamp,extract_$(1),flow/setup.tcl $(OUTLINE) flow/extract.tcl $(2)))
$(B)/eco/$(1).spef: export EXTRACT_DB = $(2)
$(B)/eco/$(1).spef: export EXTRACT_SPEF = $(B)/eco/$(1).spef
$(B)/eco/$(1).spef: $(B)/stamps/extract_$(1)
	$$(call RUN_LAYOUT,flow/extract.tcl,extract_$(1))
endef
define eco_round
$(eval $(call stamp,$(1),$(FLOW_COMMON) flow/rules.tcl flow/eco_place.tcl $(7) $(2) $(3)))
$(4): export ECO_INPUT = $(2)
$(4): export ECO_SPEF = $(3)
$(4): export ECO_OUTPUT = $(4)
$(4): export ECO_DEF = $(5)
$(4): export ECO_NETLIST = $(6)
$(4): export ECO_REPORTS = $(B)/eco/$(1)
$(4): $(B)/stamps/$(1)
	@mkdir -p $(B)/eco
	$$(call RUN_LAYOUT,$(7),$(1))
endef
$(eval $(call extraction,routed,$(B)/routed.odb))
$(eval $(call eco_round,eco,$(B)/routed.odb,$(B)/eco/routed.spef,$(B)/eco/round1.odb,$(B)/eco/round1.def,$(B)/eco/round1.v,flow/eco.tcl))
$(eval $(call extraction,round1,$(B)/eco/round1.odb))
$(eval $(call eco_round,eco2,$(B)/eco/round1.odb,$(B)/eco/round1.spef,$(B)/eco/round2.odb,$(B)/eco/round2.def,$(B)/eco/round2.v,flow/eco.tcl))
$(eval $(call extraction,round2,$(B)/eco/round2.odb))
$(eval $(call eco_round,eco3,$(B)/eco/round2.odb,$(B)/eco/round2.spef,$(B)/eco/round3.odb,$(B)/eco/round3.def,$(B)/eco/round3.v,flow/eco.tcl))
$(eval $(call extraction,round3,$(B)/eco/round3.odb))

# SLEW ROUND
# On the third round's extraction, each driver over the slew limit is resized and only its nets are routed
# again; it adds no cell (flow/slew.tcl). This round writes the final database and the DEF that sign-off reads.
$(eval $(call eco_round,slew,$(B)/eco/round3.odb,$(B)/eco/round3.spef,$(B)/final.odb,$(B)/final/$(TOP).def,$(B)/final.v,flow/slew.tcl))

# The final layout's slack, slew and load on its own extraction. The stage fails on a negative worst slack or
# on any slew, capacitance or fanout violation.
$(eval $(call extraction,final,$(B)/final.odb))
# $(1) names the stamp, $(2) is the level's build folder, $(3) the macro that runs the layout tool there.
define final_timing_report
$(eval $(call stamp,$(1),$(FLOW_COMMON) flow/timing_report.tcl $(2)/final.odb $(2)/eco/final.spef))
$(2)/eco/final_timing.rpt: export REPORT_ODB = $(2)/final.odb
$(2)/eco/final_timing.rpt: export REPORT_SPEF = $(2)/eco/final.spef
$(2)/eco/final_timing.rpt: $(B)/stamps/$(1)
	$$(call $(3),flow/timing_report.tcl,final_timing)
	grep -E '^worst slack|^tns|^max slew|^max cap|^max fanout' $(2)/logs/final_timing.log > $$@.new || true
	grep -A1000 -E '^max slew|^max cap|^max fanout' $(2)/logs/final_timing.log | grep VIOLATED >> $$@.new || true
	cat $$@.new
	python3 scripts/check_final_timing.py $$@.new
	mv $$@.new $$@
endef
$(eval $(call final_timing_report,final_timing,$(B),RUN_LAYOUT))

floorplan: $(B)/floorplan.odb
macros: $(B)/macros.odb
pins: $(B)/pins.odb
power: $(B)/power.odb
scan: $(B)/scan.odb
global: $(B)/global.odb
stitch: $(B)/stitched.odb
place: $(B)/placed.odb
cts: $(B)/cts.odb
groute: $(B)/grouted.odb
route: $(B)/routed.odb
eco: $(B)/final.odb
final: eco $(B)/eco/final_timing.rpt

# CHECKS
# Endpoints that no mode times, SDC names that match nothing, illegal macros and open supplies stop the flow.
$(eval $(call stamp,checks,$(FLOW_COMMON) constraints/shift.sdc flow/checks.tcl $(B)/placed.odb))
$(B)/checks/passed: $(B)/stamps/checks
	@mkdir -p $(B)/logs $(B)/checks
	for mode in func shift; do \
		BUILD=$(B) SDC_FILE=constraints/$$mode.sdc SIGNOFF_MODE=$$mode CHECK_MODE=$$mode \
			$(LAYOUT) flow/checks.tcl > $(B)/logs/checks_$$mode.log 2>&1 || { tail -20 $(B)/logs/checks_$$mode.log; exit 1; }; \
		if grep -E '$(UNMATCHED)' $(B)/logs/checks_$$mode.log; then echo "$$mode: SDC names that match nothing"; exit 1; fi; \
	done
	sort $(B)/checks/unconstrained_func.txt > $(B)/checks/func.sorted
	sort $(B)/checks/unconstrained_shift.txt > $(B)/checks/shift.sorted
	comm -12 $(B)/checks/func.sorted $(B)/checks/shift.sorted > $(B)/checks/unconstrained.txt
	@if [ -s $(B)/checks/unconstrained.txt ]; then \
		echo "endpoints timed in no mode:"; head $(B)/checks/unconstrained.txt; exit 1; fi
	touch $@
checks: $(B)/checks/passed

# EQUIVALENCE
# The placed and the final netlist against the RTL, with scan held off and the scan outputs, which the RTL ties
# low, left out. The final proof also covers what the clock tree stage does to the scan chains.
include tools/equivalence.mk
EQUIVALENCE_INPUTS := $(DESIGN) $(SOURCES) tools/equivalence.yaml tools/equivalence.mk scripts/drop_ports.py
$(eval $(call stamp,equivalence,$(EQUIVALENCE_INPUTS) $(B)/placed.odb))
$(eval $(call equivalence_proof,equivalence,$(B)/placed.v))
$(eval $(call stamp,equivalence_final,$(EQUIVALENCE_INPUTS) $(B)/final.odb))
$(eval $(call equivalence_proof,equivalence_final,$(B)/final.v))
include tools/dft.mk
include flow/handoff.mk
equivalence: $(B)/equivalence/passed
equivalence-final: $(B)/equivalence_final/passed

# SIGN-OFF
bench: $(B)/src/applied
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_bench

model-test:
	python3 -m pytest -q tests/test_model.py

early: $(B)/placed.odb
	signoff run $(SIGNOFF) --early $(B)/placed.def --out $(SIGNOFF_OUT)/ci_early

# The constraints against the limits on the synthesized netlist, for a level whose layout CI does not build.
early-synth: $(B)/synth.v
	signoff run $(SIGNOFF) --early $(B)/synth.v --out $(SIGNOFF_OUT)/ci_early_synth

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(B)/placed.odb
	$(OPEN_PYTHON) scripts/check_floorplan.py --def $(B)/placed.def --netlist $(B)/synth.v --outline $(OUTLINE) $(FLOORPLAN_OPTIONS)

# The same check for CI, where a failure counts as a listed miss only if every failing item stands in
# signoff/pending under its name and the level's release (utilization_release_2_2_1, say); the check's own lines,
# the misses and their rows are printed. Any other failure, or a check that stops before its summary, fails.
RELEASE_TAG_fault_injector := 1_0_1
RELEASE_TAG_fault_injector_eco1 := 1_1_1
RELEASE_TAG_fault_injector_deep := 2_0_1
RELEASE_TAG_fault_injector_deep_eco1 := 2_1_1
RELEASE_TAG_fault_injector_low_power := 2_2_1
.PHONY: check-floorplan-listed
check-floorplan-listed: $(B)/placed.odb
	@$(MAKE) --no-print-directory check-floorplan > $(B)/logs/check_floorplan_listed.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)|passed, [0-9]+ failed' $(B)/logs/check_floorplan_listed.log; \
	if [ $$status -eq 0 ]; then exit 0; fi; \
	grep -qE '^[0-9]+ passed, [0-9]+ failed' $(B)/logs/check_floorplan_listed.log \
		|| { echo "the floorplan check stopped before its summary"; exit 1; }; \
	for item in $$(sed -n 's/^FAIL  \([a-z_]*\):.*/\1/p' $(B)/logs/check_floorplan_listed.log); do \
		row=$$(grep "^$${item}_release_$(RELEASE_TAG_$(LEVEL)) " signoff/pending) \
			|| { echo "$$item fails and signoff/pending has no row $${item}_release_$(RELEASE_TAG_$(LEVEL))"; exit 1; }; \
		echo "LISTED MISS $$item: $$(echo "$$row" | cut -c1-160)"; \
	done

# The same check on outline settings that miss the targets, which it must refuse. A level that lists
# FLOORPLAN_BAD_CASES also has copies of its placed DEF written by scripts/bad_floorplans.py, each breaking one
# placement rule, and the check must refuse each copy with the fault that the case names. A run that stops before
# its summary line does not count as a refusal.
BAD_FLOORPLANS := $(B)/bad_floorplans
check-floorplan-bad: $(B)/placed.odb
	@if $(OPEN_PYTHON) scripts/check_floorplan.py --def $(B)/placed.def --netlist $(B)/synth.v \
		--outline tests/cases/outline_square.tcl $(FLOORPLAN_OPTIONS); then echo "the check passed a bad outline"; exit 1; \
	else echo "the check refused the bad outline, as it must"; fi
ifneq ($(FLOORPLAN_BAD_CASES),)
	python3 scripts/bad_floorplans.py --def $(B)/placed.def --out $(BAD_FLOORPLANS) $(FLOORPLAN_BAD_CASES)
	@for case in $(FLOORPLAN_BAD_CASES); do \
		{ $(OPEN_PYTHON) scripts/check_floorplan.py --def $(BAD_FLOORPLANS)/$$case.def --netlist $(B)/synth.v \
			--outline $(OUTLINE) $(FLOORPLAN_OPTIONS) > $(BAD_FLOORPLANS)/$$case.log 2>&1; \
			echo $$? > $(BAD_FLOORPLANS)/$$case.status; } & \
	done; wait
	@for case in $(FLOORPLAN_BAD_CASES); do \
		status=$$(cat $(BAD_FLOORPLANS)/$$case.status); \
		grep -E '^(PASS|FAIL)' $(BAD_FLOORPLANS)/$$case.log; \
		if [ $$status -ne 1 ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(BAD_FLOORPLANS)/$$case.log \
			|| ! grep -qE "^FAIL  $$(cat $(BAD_FLOORPLANS)/$$case.fault)" $(BAD_FLOORPLANS)/$$case.log; then \
			echo "the check did not refuse $$case with the fault $$(cat $(BAD_FLOORPLANS)/$$case.fault)"; exit 1; fi; \
		echo "the check refused $$case, as it must"; \
	done
endif

# The final timing check on a report with the slew violation of run r12, which it must refuse.
final-timing-bad:
	@if python3 scripts/check_final_timing.py tests/cases/final_timing_slew.rpt; then \
		echo "the check passed a report with a slew violation"; exit 1; \
	else echo "the check refused the report with a slew violation, as it must"; fi

# CONTINUOUS INTEGRATION
# Release 2.2.1 through placement, with its bench, mutants and coverage, its own reset, link gate, flush gap, span
# length and rule script runs with their bad cases, equivalence, early sign-off and floorplan checks. Releases 1.0.1
# to 2.1.1 run their benches, mutants, coverage, mends' runs and bad cases, and early sign-off on their synthesized
# netlists; their layouts are built and judged by make signoff, outside CI.
CI_1_0 := model-test bench synth early-synth reset-sim reset-sim-bad final-timing-bad skew-bad layout-checks-bad flush-gap-sim \
	flush-gap-sim-bad edits-bad length-rules length-rules-bad length-wrap-pad length-wrap-pad-bad length-wrap-beats length-wrap-latency \
	length-wrap-latency-bad
CI_1_1 := bench release-1-0-sim-bad synth early-synth flush-gap-sim flush-gap-sim-bad edits-bad length-rules length-wrap-pad \
	length-wrap-beats length-wrap-latency
CI_2_0 := bench deep-sim-bad synth early-synth length-rules length-rules-bad length-wrap-pad length-wrap-pad-bad \
	length-wrap-beats length-wrap-latency length-wrap-latency-bad
CI_2_1 := bench reset-runs-bad bench-checks-bad synth early-synth link-gate-sim link-gate-bad length-rules length-wrap-pad \
	length-wrap-beats length-wrap-latency
CI_2_2 := bench lp-sim-bad reset-sim link-gate-sim link-gate-bad flush-gap-sim length-rules length-rules-bad length-wrap-pad \
	length-wrap-pad-bad rule-view-check rule-view-check-bad synth place checks equivalence early check-floorplan-listed \
	check-floorplan-bad lp-gate-check-placed length-wrap-beats length-wrap-latency length-wrap-latency-bad
ci:
	$(MAKE) --no-print-directory LEVEL=fault_injector $(CI_1_0)
	$(MAKE) --no-print-directory LEVEL=fault_injector_eco1 $(CI_1_1)
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep $(CI_2_0)
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep_eco1 $(CI_2_1)
	$(MAKE) --no-print-directory LEVEL=fault_injector_low_power $(CI_2_2)
# .ci/run reads one line for each level from here: the level, then its steps.
ci-steps:
	@echo "fault_injector $(CI_1_0)"
	@echo "fault_injector_eco1 $(CI_1_1)"
	@echo "fault_injector_deep $(CI_2_0)"
	@echo "fault_injector_deep_eco1 $(CI_2_1)"
	@echo "fault_injector_low_power $(CI_2_2)"

picture: $(B)/placed.odb
	QT_QPA_PLATFORM=offscreen DEF=$(B)/placed.def IMAGE=$(B)/placed.png $(OPEN_LAYOUT) flow/picture.tcl > $(B)/logs/picture.log 2>&1

# The global route's usage over capacity in every gcell, summed over the signal layers, to judge a placement.
$(B)/congestion.png: export CONGESTION_MAP = $(B)/congestion.map
$(B)/congestion.png: $(B)/grouted.odb flow/congestion_map.tcl scripts/congestion_picture.py
	$(call RUN_LAYOUT,flow/congestion_map.tcl,congestion_map)
	python3 scripts/congestion_picture.py $(B)/congestion.map $@
congestion-map: $(B)/congestion.png

# The final layout with its upper signal layers, where the clock trunks run, and the grid.
picture-final:
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$(B)/final.png LAYERS="M6 M7 M8 M9" WIDTH=640 $(OPEN_LAYOUT) flow/picture.tcl \
		> $(B)/logs/picture_final.log 2>&1

# The final layout's macros and the cells' placement density, with no metal drawn over them.
picture-cells:
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DEF) IMAGE=$(B)/final_cells.png LAYERS="" DENSITY=5 WIDTH=560 $(OPEN_LAYOUT) flow/picture.tcl \
		> $(B)/logs/picture_cells.log 2>&1

clean:
	rm -rf $(B)

FORCE:

include checks.mk
-include deep/bench.mk
