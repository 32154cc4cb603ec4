# FUNCTIONAL ECO OF THE DERIVATIVE
# The Makefile no longer includes this file, since the release is laid out from synthesis (eco/release_2_1.mk).
# It runs as it stands at commit 3a1b3b7.
# Release 2.1 changes the routed database of release 2.0 by the patch in eco/reset_overlap.patch, in which a
# flush loads the port side's pointers in one step. The patch is applied to a copy of rtl/, deep/rtl/ and
# deep/tb/, so that release 2.0's own sources, and every stage that reads them, stay as they are.
DEEP_ECO := fault_injector_deep_eco1
DEEP_EB := build/$(DEEP_ECO)
DEEP_ECO_PATCH := eco/reset_overlap.patch
DEEP_ECO_DESIGN := eco/deep_design.json
DEEP_ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_ECO_DESIGN)"))["files"]))')
DEEP_ECO_SIGNOFF := signoff/$(DEEP_ECO).toml

.PHONY: deep-eco1-src deep-eco1-synth

$(DEEP_EB)/src/applied: $(DEEP_ECO_PATCH) $(wildcard rtl/*.sv deep/rtl/*.sv deep/tb/*.sv)
	rm -rf $(DEEP_EB)/src && mkdir -p $(DEEP_EB)/src/deep
	cp -r rtl $(DEEP_EB)/src/
	cp -r deep/rtl deep/tb $(DEEP_EB)/src/deep/
	cd $(DEEP_EB)/src && patch -p1 --no-backup-if-mismatch -s < $(abspath $(DEEP_ECO_PATCH))
	touch $@
deep-eco1-src: $(DEEP_EB)/src/applied
$(DEEP_ECO_SOURCES) $(DEEP_EB)/src/deep/tb/fault_injector_tb.sv: $(DEEP_EB)/src/applied ;

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the release. Its netlist is the source of the patch's cone.
DEEP_ECO_RUN_LAYOUT = mkdir -p $(DEEP_EB)/logs && BUILD=$(DEEP_EB) SDC_FILE=constraints/func.sdc TOP=$(TOP) \
	$(LAYOUT) $(1) > $(DEEP_EB)/logs/$(2).log 2>&1 || { tail -20 $(DEEP_EB)/logs/$(2).log; exit 1; }
$(eval $(call stamp,deep_eco1_synth,$(DEEP_ECO_DESIGN) $(DEEP_ECO_SOURCES) $(SYNTHESIS_SCRIPT) constraints/func.sdc \
	constraints/block.sdc,$(TOP)))
$(DEEP_EB)/synth.v: $(B)/stamps/deep_eco1_synth
	@mkdir -p $(DEEP_EB)/logs
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(DEEP_EB)/synthesis $(TOP) constraints/func.sdc $(DEEP_ECO_SOURCES) \
		> $(DEEP_EB)/logs/synth.log 2>&1 || { tail -20 $(DEEP_EB)/logs/synth.log; exit 1; }
	cp $(DEEP_EB)/synthesis/synth.v $@
deep-eco1-synth: $(DEEP_EB)/synth.v

# PATCH
# The patch adds no register, so the registers whose next state it changes are named in eco/reset_overlap.changes,
# with the lines of the patch that change them.
DEEP_ECO_CHANGES := eco/reset_overlap.changes
$(eval $(call stamp,deep_eco1_patch,scripts/eco_patch.py $(DEEP_ECO_CHANGES) $(DEEP_EB)/synth.v $(B)/final.v \
	$(B)/final/$(TOP).def))
$(DEEP_EB)/patch/patch.tcl: $(B)/stamps/deep_eco1_patch
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --patched $(DEEP_EB)/synth.v --layout $(B)/final.v --def $(B)/final/$(TOP).def \
		--changes $(DEEP_ECO_CHANGES) --register-clocks --prefix deep_eco1_ --tcl $@ --summary $(DEEP_EB)/patch/summary.json

# ECO LAYOUT
# The patch on release 2.0's routed database, with the derivative's own settings: the cone's cells are placed
# with every other cell locked, and only the nets that they touch are routed again. The cone's gates as copied
# miss setup by 27 ps, so the cone alone is sized and buffered on the release's extraction before it is placed
# (flow/eco_repair.tcl).
$(eval $(call stamp,deep_eco1_layout,$(FLOW_COMMON) flow/rules.tcl flow/eco_place.tcl flow/eco1.tcl flow/eco_repair.tcl \
	$(B)/final.odb $(B)/eco/final.spef $(B)/scan_chains_cts.txt $(DEEP_EB)/patch/patch.tcl))
$(DEEP_EB)/final.odb: export ECO_INPUT = $(B)/final.odb
$(DEEP_EB)/final.odb: export ECO_SPEF = $(B)/eco/final.spef
$(DEEP_EB)/final.odb: export ECO_REPAIR = flow/eco_repair.tcl
$(DEEP_EB)/final.odb: export ECO_PATCH_TCL = $(DEEP_EB)/patch/patch.tcl
$(DEEP_EB)/final.odb: export ECO_CHAINS_IN = $(B)/scan_chains_cts.txt
$(DEEP_EB)/final.odb: export ECO_CHAINS = $(DEEP_EB)/scan_chains_cts.txt
$(DEEP_EB)/final.odb: export ECO_OUTPUT = $(DEEP_EB)/final.odb
$(DEEP_EB)/final.odb: export ECO_DEF = $(DEEP_EB)/final/$(TOP).def
$(DEEP_EB)/final.odb: export ECO_NETLIST = $(DEEP_EB)/final.v
$(DEEP_EB)/final.odb: export ECO_REPORTS = $(DEEP_EB)/eco
$(DEEP_EB)/final.odb: $(B)/stamps/deep_eco1_layout
	$(call DEEP_ECO_RUN_LAYOUT,flow/eco1.tcl,eco1)

# The ECO's slack, slew and load on its own extraction, judged as the release's are.
$(eval $(call stamp,deep_eco1_extract,flow/setup.tcl $(OUTLINE) $(LAYOUT_SETTINGS) flow/extract.tcl $(DEEP_EB)/final.odb))
$(DEEP_EB)/eco/final.spef: export EXTRACT_DB = $(DEEP_EB)/final.odb
$(DEEP_EB)/eco/final.spef: export EXTRACT_SPEF = $(DEEP_EB)/eco/final.spef
$(DEEP_EB)/eco/final.spef: $(B)/stamps/deep_eco1_extract
	$(call DEEP_ECO_RUN_LAYOUT,flow/extract.tcl,extract_final)
$(eval $(call final_timing_report,deep_eco1_timing,$(DEEP_EB),DEEP_ECO_RUN_LAYOUT))

.PHONY: deep-eco1-patch deep-eco1-layout deep-eco1-final deep-eco1-equivalence
deep-eco1-patch: $(DEEP_EB)/patch/patch.tcl
deep-eco1-layout: $(DEEP_EB)/final.odb
deep-eco1-final: deep-eco1-layout $(DEEP_EB)/eco/final_timing.rpt

# EQUIVALENCE
# The ECO's final netlist against the patched RTL. It is what shows the named changes complete: a register whose
# next state the patch changes and that the list leaves out keeps its old cone, and the proof fails on it.
$(eval $(call equivalence_reference,deep_eco1_reference,$(DEEP_EB)/reference,$(DEEP_ECO_SOURCES)))
$(eval $(call stamp,deep_eco1_equivalence,$(DEEP_ECO_DESIGN) $(DEEP_ECO_SOURCES) tools/equivalence.yaml tools/equivalence.mk \
	scripts/drop_ports.py $(DEEP_EB)/final.odb))
DEEP_ECO_STAGES := $(DEEP_EB)/synthesis/stages
$(eval $(call equivalence_proof,deep_eco1_equivalence,$(DEEP_EB)/final.v,$(DEEP_EB)/equivalence,$(DEEP_EB)/reference,$(DEEP_ECO_STAGES)))
deep-eco1-equivalence: $(DEEP_EB)/equivalence/passed

# GDS AND HAND-OFF VIEWS
# Made and checked from the ECO's final database as the release's are, into the ECO's own final folder.
DEEP_ECO_VIEWS = FINAL_ODB=$(DEEP_EB)/final.odb FINAL_DEF=$(DEEP_EB)/final/$(TOP).def FINAL_NETLIST=$(DEEP_EB)/final.v \
	VIEWS_DIR=$(DEEP_EB)/final
.PHONY: deep-eco1-gds deep-eco1-views
deep-eco1-gds: $(DEEP_EB)/final.odb
	$(MAKE) --no-print-directory $(DEEP_ECO_VIEWS) gds
deep-eco1-views: $(DEEP_EB)/final.odb
	$(MAKE) --no-print-directory $(DEEP_ECO_VIEWS) views

# OWN CHECKS
# The derivative's own checks on the ECO's final database: the rule report, skew, the scan shift through all 16
# chains of the ECO's netlist, the reset run on the patched RTL, the equivalence proof, the final timing and the
# DRC of the windows that the ECO touches. The bad cases of the rule, skew, scan and reset checks do not depend on
# the level and run with the releases'.
DEEP_ECO_CHECK_VARS = FINAL_DEF=$(DEEP_EB)/final/$(TOP).def LAYOUT_NETLIST=$(DEEP_EB)/synth.v \
	LAYOUT_CHECKS_OUT=$(DEEP_EB)/layout_checks
DEEP_ECO_OWN_CHECKS := deep-eco1-layout-checks deep-eco1-skew deep-eco1-scan-sim deep-eco1-reset-sim deep-eco1-equivalence \
	deep-eco1-final deep-eco1-drc deep-eco1-drc-bad
.PHONY: deep-eco1-layout-checks deep-eco1-skew deep-eco1-scan-sim deep-eco1-reset-sim deep-eco1-checks
deep-eco1-layout-checks: $(DEEP_EB)/final.odb $(DEEP_EB)/synth.v
	$(MAKE) --no-print-directory $(DEEP_ECO_CHECK_VARS) layout-checks
deep-eco1-skew: $(DEEP_EB)/final.odb
	$(MAKE) --no-print-directory $(DEEP_ECO_CHECK_VARS) skew
deep-eco1-scan-sim: $(DEEP_EB)/final.odb
	$(MAKE) --no-print-directory SCAN_FINAL_ODB=$(DEEP_EB)/final.odb SCAN_FINAL_NETLIST=$(DEEP_EB)/final.v \
		SCAN_FINAL_CHAINS=$(DEEP_EB)/scan_chains_cts.txt SCAN_FINAL_OUT=$(DEEP_EB)/scan_sim_final scan-sim-final
deep-eco1-reset-sim: $(DEEP_EB)/src/applied
	$(MAKE) --no-print-directory RESET_SOURCES="$(DEEP_ECO_SOURCES)" SIM_OUT=$(DEEP_EB)/sim reset-sim
deep-eco1-checks: $(DEEP_ECO_OWN_CHECKS)

# DRC OF THE ECO'S WINDOWS
# Every window that the ECO touches, before and after it, by the flow's deck, as for release 1.1. The bad case
# plants a 10 nm wide M4 wire in one window, which the check must refuse.
DEEP_ECO_DRC = python3 scripts/eco_drc.py --start-def $(B)/final/$(TOP).def --final-def $(DEEP_EB)/final/$(TOP).def \
	--start-gds $(B)/final/$(TOP).gds --final-gds $(DEEP_EB)/final/$(TOP).gds --lef $(KIT_LEFS) --jobs $(ECO_DRC_JOBS)
ECO_DRC_JOBS ?= 4
.PHONY: deep-eco1-drc deep-eco1-drc-bad deep-eco1-windows
deep-eco1-drc:
	$(DEEP_ECO_DRC) --out $(DEEP_EB)/eco_drc > $(DEEP_EB)/eco_drc.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)' $(DEEP_EB)/eco_drc.log | tail -60; exit $$status
deep-eco1-drc-bad:
	@$(DEEP_ECO_DRC) --plant --out $(DEEP_EB)/eco_drc_bad > $(DEEP_EB)/eco_drc_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(DEEP_EB)/eco_drc_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL  window.*M4" $(DEEP_EB)/eco_drc_bad.log; then \
		echo "the ECO's DRC passed the planted wire"; exit 1; fi; \
	echo "the ECO's DRC refused the planted wire, as it must"

# The windows that the ECO touches, and which of sign-off's DRC runs judged them: ECO_DRC_RUNS names their folders.
deep-eco1-windows:
	python3 scripts/eco_windows.py --start $(B)/final/$(TOP).def --final $(DEEP_EB)/final/$(TOP).def --lef $(KIT_LEFS) \
		$(if $(ECO_DRC_RUNS),--drc $(ECO_DRC_RUNS))

# SIGN-OFF OF THE ECO
# The ECO's layout, GDS and views are built first, each as its own goal, then its own checks, the bad case of its
# bench and the errata's run on release 2.0's RTL, then the sign-off command on the ECO's configuration. The release's GDS is built before the DRC windows, which compare against it.
# Every check runs even where one fails.
.PHONY: deep-eco1-signoff
deep-eco1-signoff:
	$(MAKE) --no-print-directory deep-eco1-final
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory deep-eco1-gds
	$(MAKE) --no-print-directory deep-eco1-views
	@status=0; $(MAKE) --no-print-directory -k $(DEEP_ECO_OWN_CHECKS) deep-eco1-sim-bad deep-eco1-sim-erratum \
		|| { status=1; echo "an own check of the ECO failed"; }; \
	signoff run $(DEEP_ECO_SIGNOFF) -j $(SIGNOFF_CORES) --record --out build/signoff/$(DEEP_ECO) || status=1; exit $$status

# The patched bench, its mutants and its coverage, judged by the sign-off command on the patched sources.
.PHONY: deep-eco1-bench deep-eco1-early
deep-eco1-bench: $(DEEP_EB)/src/applied
	signoff run $(DEEP_ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_deep_eco1_bench

# The ECO is placed only on top of release 2.0's final database, so CI holds its constraints to its limits on its
# synthesized netlist.
deep-eco1-early: $(DEEP_EB)/synth.v
	signoff run $(DEEP_ECO_SIGNOFF) --early $(DEEP_EB)/synth.v --out build/signoff/ci_deep_eco1_early

# BENCH OF RELEASE 2.1
# The patched bench in both simulators, as make sim runs it, on the patched sources.
DEEP_ECO_SIM_OUT := $(DEEP_EB)/sim
DEEP_ECO_RELEASED_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("deep/design.json"))["files"]))')
DEEP_ECO_BAD_LOG = $(DEEP_ECO_SIM_OUT)/bad/test=$(1),vectors=eco_deep.log
DEEP_ECO_ERRATUM_DESIGN = $(DEEP_ECO_SIM_OUT)/erratum.json
.PHONY: deep-eco1-sim deep-eco1-sim-bad deep-eco1-sim-erratum
deep-eco1-sim: $(DEEP_EB)/src/applied
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(DEEP_ECO_DESIGN) SIM_OUT=$(DEEP_ECO_SIM_OUT)

# Both reset runs on release 2.0's RTL, which must fail: the generator reset run on review case RS-1, which
# reopens after 529 port cycles, and the port reset run on the stale frames that short port resets leave. Their
# first ten failures are printed, so review finding R21-1's stuck cases, which come later in the port reset run,
# are judged on their own run below.
deep-eco1-sim-bad: $(DEEP_EB)/src/applied
	@mkdir -p $(DEEP_ECO_SIM_OUT)
	$(MAKE) --no-print-directory sim-bad SIM_DESIGN=$(DEEP_ECO_DESIGN) SIM_OUT=$(DEEP_ECO_SIM_OUT) \
		SIM_BAD_FILES="$(DEEP_ECO_RELEASED_FILES)" RUN="_reset +vectors=eco/deep"
	@grep -q "BENCH FAIL .*test=gen_reset: overlap 1 (item [0-9]*): rx_ready still low 300 idle port cycles after the later release" \
		'$(call DEEP_ECO_BAD_LOG,gen_reset)' || { echo "RS-1's reopening did not fail on release 2.0's RTL"; exit 1; }
	@grep -q "BENCH FAIL .*test=port_reset: frame out [0-9]* differs from expected frame" '$(call DEEP_ECO_BAD_LOG,port_reset)' \
		|| { echo "the stale frames did not fail on release 2.0's RTL"; exit 1; }
	@$(DEEP_EB)/sim/bad/obj/Vfault_injector_tb +test=port_reset +vectors=eco/deep +period_ns=1.000 +max_errors=100000 \
		> $(DEEP_ECO_SIM_OUT)/bad_stuck.log 2>&1; \
	grep -qE "BENCH FAIL [0-9]+ ps test=port_reset: overlap [0-9]+ \(item [0-9]+\): rx_ready still low 300 idle port cycles after the later release" \
		$(DEEP_ECO_SIM_OUT)/bad_stuck.log || { echo "R21-1's stuck flush did not fail on release 2.0's RTL"; exit 1; }
	@echo "RS-1's reopening, the stale frames and R21-1's stuck flush failed on release 2.0's RTL, as they must"

# The errata's integration rules on release 2.0's RTL, which must pass: resets apart by one gen_clk cycle, held
# together for 8, and every reset held for 8 during a flush. The run is not one of the design file's 12, so it
# runs from a copy of the design file with release 2.0's sources and this run alone.
deep-eco1-sim-erratum: $(DEEP_EB)/src/applied
	@mkdir -p $(DEEP_ECO_SIM_OUT)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = json.load(open(sys.argv[2]))["files"]; \
		design["bench"]["plusargs"] = ["+test=erratum +vectors=eco/deep"]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
		$(DEEP_ECO_DESIGN) deep/design.json $(DEEP_ECO_ERRATUM_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(DEEP_ECO_ERRATUM_DESIGN) SIM_OUT=$(DEEP_ECO_SIM_OUT)/erratum

# Two checks of the bench that its own runs never trip, each on a bad input that must trip it in the generator
# reset run. The link gate of eco/bad/link_gate_reopens.patch gives way as soon as its synchronizer asserts, one
# gen_clk edge before the logic's reset clears the rx_ready flop, so rx_ready rises again while gen_rst_n is low.
# A gen_clk period of 941 ps, the port clock's own, holds the phase between the clocks still, so an overlap that
# asks for another phase finds no anchor edge. A run that could not be built does not count as a refusal.
DEEP_ECO_CHECKS_OUT := $(DEEP_ECO_SIM_OUT)/checks_bad
DEEP_ECO_GATE_PATCH := eco/bad/link_gate_reopens.patch
DEEP_ECO_GATE_FILES = $(patsubst $(DEEP_EB)/src/%,$(DEEP_ECO_CHECKS_OUT)/src/%,$(DEEP_ECO_SOURCES))
DEEP_ECO_PHASE_DESIGN = $(DEEP_ECO_CHECKS_OUT)/phase.json
DEEP_ECO_CHECK_BENCH = python3 tools/bench.py verilator --jobs $(SIM_JOBS) --models $(SIM_MODELS) --only '+test=gen_reset'
.PHONY: deep-eco1-sim-checks-bad
deep-eco1-sim-checks-bad: $(DEEP_EB)/src/applied
	@rm -rf $(DEEP_ECO_CHECKS_OUT) && mkdir -p $(DEEP_ECO_CHECKS_OUT)
	@cp -r $(DEEP_EB)/src $(DEEP_ECO_CHECKS_OUT)/src
	@cd $(DEEP_ECO_CHECKS_OUT)/src && patch -p1 --no-backup-if-mismatch -s < $(abspath $(DEEP_ECO_GATE_PATCH))

	@$(DEEP_ECO_CHECK_BENCH) --design $(DEEP_ECO_DESIGN) --files $(DEEP_ECO_GATE_FILES) --out $(DEEP_ECO_CHECKS_OUT)/gate \
		> $(DEEP_ECO_CHECKS_OUT)/gate.log 2>&1; status=$$?; \
	grep -E ' (PASS|FAIL) ' $(DEEP_ECO_CHECKS_OUT)/gate.log; \
	if [ $$status -ne 1 ] || grep -q "build failed" $(DEEP_ECO_CHECKS_OUT)/gate.log || ! grep -qE \
		"^BENCH FAIL [0-9]+ ps test=gen_reset: rx_ready rose while gen_rst_n is low$$" \
		'$(DEEP_ECO_CHECKS_OUT)/gate/test=gen_reset,vectors=eco_deep.log'; then \
		echo "the link gate that reopens in reset did not trip the check of rx_ready rising"; exit 1; fi

	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["clocks"][0]["period_ns"] = 0.941; \
		design["bench"]["plusargs"] = ["+test=gen_reset +vectors=eco/deep"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
		$(DEEP_ECO_DESIGN) $(DEEP_ECO_PHASE_DESIGN)
	@$(DEEP_ECO_CHECK_BENCH) --design $(DEEP_ECO_PHASE_DESIGN) --out $(DEEP_ECO_CHECKS_OUT)/phase \
		> $(DEEP_ECO_CHECKS_OUT)/phase.log 2>&1; status=$$?; \
	grep -E ' (PASS|FAIL) ' $(DEEP_ECO_CHECKS_OUT)/phase.log; \
	if [ $$status -ne 1 ] || grep -q "build failed" $(DEEP_ECO_CHECKS_OUT)/phase.log || ! grep -qE \
		"^BENCH FAIL [0-9]+ ps test=gen_reset: item [0-9]+: no gen_clk edge with port phase [0-9]+ ps$$" \
		'$(DEEP_ECO_CHECKS_OUT)/phase/test=gen_reset,vectors=eco_deep.log'; then \
		echo "a gen_clk period of 941 ps did not trip the check of the anchor's phase"; exit 1; fi
	@echo "the reopening link gate and the fixed phase tripped their own checks, as they must"

# The ECO's layout over the cells' placement density, with the cells and nets of the patch marked.
.PHONY: deep-eco1-picture
deep-eco1-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(DEEP_EB)/final/$(TOP).def IMAGE=$(DEEP_EB)/final.png LAYERS="" DENSITY=5 WIDTH=560 \
		HIGHLIGHT="deep_eco1_*" $(OPEN_LAYOUT) flow/picture.tcl > $(DEEP_EB)/logs/picture.log 2>&1
