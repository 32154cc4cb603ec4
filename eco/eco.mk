# FUNCTIONAL ECO 1
# The Makefile no longer includes this file, since the release is laid out from synthesis (eco/release_1_1.mk).
# It runs as it stands at commit 3a1b3b7.
# The released layout (release 1.0) is changed by the patch in eco/suspend.patch, which adds the suspend and
# resume opcode. The patch is applied to a copy of rtl/ and tb/, so that the release's own sources, and every
# stage that reads them, stay as they are.
ECO := fault_injector_eco1
EB := build/$(ECO)
ECO_PATCH := eco/suspend.patch
ECO_DESIGN := eco/design.json
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SIGNOFF := signoff/$(ECO).toml

.PHONY: eco-src eco-synth eco-sim

$(EB)/src/applied: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(EB)/src && mkdir -p $(EB)/src
	cp -r rtl tb $(EB)/src/
	cd $(EB)/src && patch -p1 --no-backup-if-mismatch -s < $(abspath $(ECO_PATCH))
	touch $@
eco-src: $(EB)/src/applied
$(ECO_SOURCES) $(EB)/src/tb/fault_injector_tb.sv: $(EB)/src/applied ;

# The patched bench in the simulator, with the release 1.1 vectors where they differ.
eco-sim: $(EB)/src/applied
	$(MAKE) --no-print-directory sim-verilator SIM_DESIGN=$(ECO_DESIGN) SIM_OUT=$(EB)/sim

# SYNTHESIS OF THE PATCHED RTL
# The same script and constraints as the release. Its netlist is only the source of the patch's cone.
ECO_RUN_LAYOUT = mkdir -p $(EB)/logs && BUILD=$(EB) SDC_FILE=constraints/func.sdc TOP=$(TOP) \
	$(LAYOUT) $(1) > $(EB)/logs/$(2).log 2>&1 || { tail -20 $(EB)/logs/$(2).log; exit 1; }
$(eval $(call stamp,eco1_synth,$(ECO_DESIGN) $(ECO_SOURCES) $(SYNTHESIS_SCRIPT) constraints/func.sdc constraints/block.sdc,$(TOP)))
$(EB)/synth.v: $(B)/stamps/eco1_synth
	@mkdir -p $(EB)/logs
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(EB)/synthesis $(TOP) constraints/func.sdc $(ECO_SOURCES) > $(EB)/logs/synth.log 2>&1 \
		|| { tail -20 $(EB)/logs/synth.log; exit 1; }
	cp $(EB)/synthesis/synth.v $@
eco-synth: $(EB)/synth.v

# PATCH
# The changed registers' cones, matched against the released layout's netlist.
$(eval $(call stamp,eco1_patch,scripts/eco_patch.py $(EB)/synth.v $(B)/final.v $(B)/final/$(TOP).def))
$(EB)/patch/patch.tcl: $(B)/stamps/eco1_patch
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --patched $(EB)/synth.v --layout $(B)/final.v --def $(B)/final/$(TOP).def \
		--tcl $@ --summary $(EB)/patch/summary.json

# ECO LAYOUT
# The patch on the released routed database: the cone's cells are placed with every other cell locked, and
# only the nets that they touch are routed again.
$(eval $(call stamp,eco1_layout,$(FLOW_COMMON) flow/rules.tcl flow/eco_place.tcl flow/eco1.tcl $(B)/final.odb \
	$(B)/scan_chains_cts.txt $(EB)/patch/patch.tcl))
$(EB)/final.odb: export ECO_INPUT = $(B)/final.odb
$(EB)/final.odb: export ECO_PATCH_TCL = $(EB)/patch/patch.tcl
$(EB)/final.odb: export ECO_CHAINS_IN = $(B)/scan_chains_cts.txt
$(EB)/final.odb: export ECO_CHAINS = $(EB)/scan_chains_cts.txt
$(EB)/final.odb: export ECO_OUTPUT = $(EB)/final.odb
$(EB)/final.odb: export ECO_DEF = $(EB)/final/$(TOP).def
$(EB)/final.odb: export ECO_NETLIST = $(EB)/final.v
$(EB)/final.odb: export ECO_REPORTS = $(EB)/eco
$(EB)/final.odb: $(B)/stamps/eco1_layout
	$(call ECO_RUN_LAYOUT,flow/eco1.tcl,eco1)

# The ECO's slack, slew and load on its own extraction, judged as the release's are.
$(eval $(call stamp,eco1_extract,flow/setup.tcl flow/outline.tcl flow/extract.tcl $(EB)/final.odb))
$(EB)/eco/final.spef: export EXTRACT_DB = $(EB)/final.odb
$(EB)/eco/final.spef: export EXTRACT_SPEF = $(EB)/eco/final.spef
$(EB)/eco/final.spef: $(B)/stamps/eco1_extract
	$(call ECO_RUN_LAYOUT,flow/extract.tcl,extract_final)
$(eval $(call final_timing_report,eco1_timing,$(EB),ECO_RUN_LAYOUT))

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as the release's final netlist is proved against its own.
$(eval $(call equivalence_reference,eco1_reference,$(EB)/reference,$(ECO_SOURCES)))
$(eval $(call stamp,eco1_equivalence,$(ECO_DESIGN) $(ECO_SOURCES) tools/equivalence.yaml tools/equivalence.mk \
	scripts/drop_ports.py $(EB)/final.odb))
$(eval $(call equivalence_proof,eco1_equivalence,$(EB)/final.v,$(EB)/equivalence,$(EB)/reference,$(EB)/synthesis/stages))
eco1-equivalence: $(EB)/equivalence/passed

.PHONY: eco1 eco1-final eco1-equivalence eco1-early
eco1: $(EB)/final.odb
eco1-final: eco1 $(EB)/eco/final_timing.rpt

# GDS AND HAND-OFF VIEWS
# Made and checked from the ECO's final database as the release's are, into the ECO's own final folder.
ECO_VIEWS = FINAL_ODB=$(EB)/final.odb FINAL_DEF=$(EB)/final/$(TOP).def FINAL_NETLIST=$(EB)/final.v VIEWS_DIR=$(EB)/final
.PHONY: eco1-gds eco1-views
eco1-gds: $(EB)/final.odb
	$(MAKE) --no-print-directory $(ECO_VIEWS) gds
eco1-views: $(EB)/final.odb
	$(MAKE) --no-print-directory $(ECO_VIEWS) views

# OWN CHECKS
# The release's own checks on the ECO's final database: the rule report, skew, the scan shift through all 16
# chains of the ECO's netlist, the reset run on the patched RTL and the final timing. The bad cases of each check
# do not depend on the level and run with the release's.
ECO_CHECK_VARS = FINAL_DEF=$(EB)/final/$(TOP).def LAYOUT_NETLIST=$(EB)/synth.v LAYOUT_CHECKS_OUT=$(EB)/layout_checks
ECO_OWN_CHECKS := eco1-layout-checks eco1-skew eco1-scan-sim eco1-reset-sim eco1-equivalence eco1-final eco1-drc eco1-drc-bad
.PHONY: eco1-layout-checks eco1-skew eco1-scan-sim eco1-reset-sim eco1-checks
eco1-layout-checks: $(EB)/final.odb $(EB)/synth.v
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) layout-checks
eco1-skew: $(EB)/final.odb
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) skew
eco1-scan-sim: $(EB)/final.odb
	$(MAKE) --no-print-directory SCAN_FINAL_ODB=$(EB)/final.odb SCAN_FINAL_NETLIST=$(EB)/final.v \
		SCAN_FINAL_CHAINS=$(EB)/scan_chains_cts.txt SCAN_FINAL_OUT=$(EB)/scan_sim_final scan-sim-final
eco1-reset-sim: $(EB)/src/applied
	$(MAKE) --no-print-directory RESET_SOURCES="$(ECO_SOURCES)" SIM_OUT=$(EB)/sim reset-sim
eco1-checks: $(ECO_OWN_CHECKS)

# The release 1.1 bench on the release 1.0 RTL, which has no opcode 0x03: the config run must fail.
.PHONY: eco-sim-bad
eco-sim-bad: $(EB)/src/applied
	@mkdir -p $(EB)/sim
	$(MAKE) --no-print-directory sim-bad SIM_DESIGN=$(ECO_DESIGN) SIM_OUT=$(EB)/sim SIM_BAD_FILES="$(SOURCES)" \
		RUN="+test=config +vectors=eco"

# SIGN-OFF OF THE ECO
# The ECO's layout, GDS and views are built first, each as its own goal, then its own checks and the bad case of
# its bench, then the sign-off command on the ECO's configuration. Every check runs even where one fails.
.PHONY: eco1-signoff
eco1-signoff:
	$(MAKE) --no-print-directory eco1-final
	$(MAKE) --no-print-directory eco1-gds
	$(MAKE) --no-print-directory eco1-views
	@status=0; $(MAKE) --no-print-directory -k $(ECO_OWN_CHECKS) eco-sim-bad || { status=1; echo "an own check of the ECO failed"; }; \
	signoff run $(ECO_SIGNOFF) -j $(SIGNOFF_CORES) --record --out build/signoff/$(ECO) || status=1; exit $$status

# The patched bench, its mutants and its coverage, judged by the sign-off command on the patched sources.
.PHONY: eco-bench
eco-bench: $(EB)/src/applied
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco_bench

# The ECO is placed only on top of release 1.0's final database, so CI holds its constraints to its limits on its
# synthesized netlist.
eco1-early: $(EB)/synth.v
	signoff run $(ECO_SIGNOFF) --early $(EB)/synth.v --out build/signoff/ci_eco_early

# DRC OF THE ECO'S WINDOWS
# Every window that the ECO touches, before and after it, by the flow's deck (scripts/eco_drc.py); sign-off's own
# DRC judges only a sample of the windows. The bad case plants a 10 nm wide M4 wire in one window, which the check
# must refuse.
ECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)
ECO_DRC = python3 scripts/eco_drc.py --start-def $(B)/final/$(TOP).def --final-def $(EB)/final/$(TOP).def \
	--start-gds $(B)/final/$(TOP).gds --final-gds $(EB)/final/$(TOP).gds --lef $(ECO_LEFS) --jobs $(ECO_DRC_JOBS)
ECO_DRC_JOBS ?= 8
.PHONY: eco1-drc eco1-drc-bad eco1-windows
eco1-drc:
	$(ECO_DRC) --out $(EB)/eco_drc > $(EB)/eco_drc.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(EB)/eco_drc.log | tail -60; exit $$status
eco1-drc-bad:
	@$(ECO_DRC) --plant --out $(EB)/eco_drc_bad > $(EB)/eco_drc_bad.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(EB)/eco_drc_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL  window.*M4" $(EB)/eco_drc_bad.log; then echo "the ECO's DRC passed the planted wire"; exit 1; fi; \
	echo "the ECO's DRC refused the planted wire, as it must"

# The windows that the ECO touches, and which of sign-off's DRC runs judged them: ECO_DRC_RUNS names their folders.
eco1-windows:
	python3 scripts/eco_windows.py --start $(B)/final/$(TOP).def --final $(EB)/final/$(TOP).def --lef $(ECO_LEFS) \
		$(if $(ECO_DRC_RUNS),--drc $(ECO_DRC_RUNS))

# The west end of the ECO's layout, with the cells and nets of the patch marked.
.PHONY: eco1-picture
eco1-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(EB)/final/$(TOP).def IMAGE=$(EB)/final.png LAYERS="M9" WIDTH=420 \
		HIGHLIGHT="eco1_*" AREA="0 0 60 160" $(OPEN_LAYOUT) flow/picture.tcl > $(EB)/logs/picture.log 2>&1
