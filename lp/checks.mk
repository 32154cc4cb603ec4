# OWN CHECKS OF RELEASE 2.2
# The four-state reset run on the gated sources, then resets of exactly two cycles at the link gates, whose fall
# lands in the first stages' sampling window.
.PHONY: lp-reset-sim lp-sim-bad lp-link-gate-bad lp-link-gate-2-1 lp-gate-check lp-gate-check-bad
LINK_GATE_BENCH := tests/reset/link_gate_tb.sv

lp-reset-sim: $(B)/src/applied
	$(MAKE) --no-print-directory RESET_SOURCES="$(LP_SOURCES)" SIM_OUT=$(SIM_OUT) reset-sim
	$(MAKE) --no-print-directory RESET_SOURCES="$(LP_SOURCES)" RESET_BENCH=$(LINK_GATE_BENCH) SIM_OUT=$(SIM_OUT)/link_gate \
		reset-sim

# Release 2.1's link gates with resets of three cycles, erratum E-4's integration rule, must pass.
.PHONY: lp-link-gate-2-1
lp-link-gate-2-1:
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep deep-eco1-src
	$(MAKE) --no-print-directory RESET_SOURCES="$(call design_files,eco/deep_design.json) $(LINK_GATE_BENCH)" \
		RESET_BENCH=tests/reset/link_gate_3_tb.sv SIM_OUT=$(SIM_OUT)/link_gate_2_1 reset-sim

# BAD CASE OF THE LINK GATES
# Release 2.2's flush control without lp/link_gate.patch, whose gates follow the pin and its synchronized copy
# alone. A first stage that takes the fall late must let a beat through on rx and the cut frame through on tx.
# Then the port gate alone without its sample, which is sign-off's mutant of the sample stuck at 1.
LP_BAD_LINK := $(B)/bad_link_gate
LP_BAD_LINK_PATCHES := $(filter-out lp/link_gate.patch,$(LP_PATCHES))

$(LP_BAD_LINK)/applied: $(LP_BAD_LINK_PATCHES) $(wildcard rtl/*.sv deep/rtl/*.sv deep/tb/*.sv)
	rm -rf $(LP_BAD_LINK)
	$(call patched_copy,$(LP_BAD_LINK)/src,$(LP_BAD_LINK_PATCHES))
	touch $@

lp-link-gate-bad: $(B)/src/applied $(LP_BAD_LINK)/applied
	$(MAKE) --no-print-directory RESET_SOURCES="$(LP_SOURCES)" RESET_BENCH=$(LINK_GATE_BENCH) \
		RESET_BAD_CASE=$(LP_BAD_LINK)/src/rtl/flush_control.sv SIM_OUT=$(LP_BAD_LINK)/sim reset-sim-bad
	@grep -qE "^ERROR [0-9]+ ps: generator reset, link stage late: rx_ready high before the generator logic was reset, frame [0-9]+ taken" \
		$(LP_BAD_LINK)/sim/reset/flush_control/sim.log || { echo "no beat was taken on rx before the reset acted"; exit 1; }
	@grep -qE "^ERROR [0-9]+ ps: port reset, link stage late: frame [0-9]+, cut by the port reset, taken on tx" \
		$(LP_BAD_LINK)/sim/reset/flush_control/sim.log || { echo "the cut frame was not taken on tx"; exit 1; }
	@echo "the link gate run refused release 2.2's gates without lp/link_gate.patch, as it must"
	@mkdir -p $(LP_BAD_LINK)/port_sample
	sed 's/assign port_link_enable = port_reset_pin & port_link_sampled & port_link_open;/assign port_link_enable = port_reset_pin \& port_link_open;/' \
		$(B)/src/rtl/flush_control.sv > $(LP_BAD_LINK)/port_sample/flush_control.sv
	@! cmp -s $(B)/src/rtl/flush_control.sv $(LP_BAD_LINK)/port_sample/flush_control.sv \
		|| { echo "the port sample mutant was not written"; exit 1; }
	$(MAKE) --no-print-directory RESET_SOURCES="$(LP_SOURCES)" RESET_BENCH=$(LINK_GATE_BENCH) \
		RESET_BAD_CASE=$(LP_BAD_LINK)/port_sample/flush_control.sv SIM_OUT=$(LP_BAD_LINK)/port_sample/sim reset-sim-bad
	@grep -qE "^ERROR [0-9]+ ps: port reset, link stage late: frame [0-9]+, cut by the port reset, taken on tx" \
		$(LP_BAD_LINK)/port_sample/sim/reset/flush_control/sim.log || { echo "the port sample mutant was not refused"; exit 1; }
	@echo "the link gate run refused the port gate without its sample (sign-off's surviving mutant), as it must"

# BAD CASE OF THE ENTRY READ GATE
# Review finding LP-1: the read gate of the entry store opened only when the fetch address moves. The store is
# drained on the workload, so the macros read each entry before it is written and the bench must refuse the
# first frame. The four-state reset run must see the power-up word leave as unknown keep bits.
LP_BAD_GATE := $(B)/bad_first_entry_gate
LP_BAD_GATE_PATCH := lp/bad/first_entry_gate.patch
LP_BAD_GATE_SOURCES = $(subst $(B)/src/,$(LP_BAD_GATE)/src/,$(LP_SOURCES))
LP_BAD_GATE_STORE := $(LP_BAD_GATE)/src/deep/rtl/descriptor_store.sv

$(LP_BAD_GATE)/applied: $(B)/src/applied $(LP_BAD_GATE_PATCH)
	rm -rf $(LP_BAD_GATE) && mkdir -p $(LP_BAD_GATE)
	cp -r $(B)/src $(LP_BAD_GATE)/
	cd $(LP_BAD_GATE)/src && patch -p1 --no-backup-if-mismatch -s < $(abspath $(LP_BAD_GATE_PATCH))
	touch $@

lp-sim-bad: $(LP_BAD_GATE)/applied
	@mkdir -p $(LP_BAD_GATE)/sim
	$(MAKE) --no-print-directory sim-bad SIM_OUT=$(LP_BAD_GATE)/sim SIM_BAD_FILES="$(LP_BAD_GATE_SOURCES)" RUN="+test=workload"
	@grep -qE "^BENCH FAIL [0-9]+ ps test=workload: frame out 0 differs from expected frame 0 " \
		'$(LP_BAD_GATE)/sim/bad/test=workload.log' || { echo "the workload's first frame did not fail on LP-1's gate"; exit 1; }
	$(MAKE) --no-print-directory RESET_SOURCES="$(LP_SOURCES)" RESET_BAD_CASE=$(LP_BAD_GATE_STORE) \
		SIM_OUT=$(LP_BAD_GATE)/sim reset-sim-bad
	@grep -qE "^ERROR [0-9]+ ps: tx_keep is x+ " $(LP_BAD_GATE)/sim/reset/descriptor_store/sim.log \
		|| { echo "the four-state reset run saw no unknown tx_keep on LP-1's gate"; exit 1; }
	@echo "the bench and the four-state reset run refused LP-1's entry read gate, as they must"

# PORT RESET FOLLOWED CLOSELY BY A GENERATOR RESET
# port_rst_n low 19.6 ns, then gen_rst_n low 8.3 ns from 1.0 to 2.0 ns after its release, with frames flowing
# before and after: 480 runs of five gaps, six MAC stalls before the port reset and sixteen phases. Every frame
# sent must be one taken whole, in order. Releases 2.2, 2.1 and 2.0 must pass. Each run's line and first errors
# are in the run's sim.log.
LP_FLUSH_GAP_OUT := $(SIM_OUT)/flush_gap
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

.PHONY: lp-flush-gap-sim lp-flush-gap-sim-bad
lp-flush-gap-sim: $(B)/src/applied
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep deep-eco1-src
	@status=0; \
	echo "release 2.2"; $(call flush_gap_run,$(LP_SOURCES),$(LP_FLUSH_GAP_OUT)/release_2_2) || status=1; \
	echo "release 2.1"; $(call flush_gap_run,$(call design_files,eco/deep_design.json),$(LP_FLUSH_GAP_OUT)/release_2_1) \
		|| status=1; \
	echo "release 2.0"; $(call flush_gap_run,$(call design_files,deep/design.json),$(LP_FLUSH_GAP_OUT)/release_2_0) \
		|| status=1; \
	exit $$status

# Releases 1.1 and 1.0 answer a flush request which the generator reset has already withdrawn, and each must fail
# with a frame sent that was not offered. Release 2.0 answers it too, but its egress reader leaves the discard
# state only once no entry is pending, so that flush still waits for the generator reset's request and drops the
# stale entries; it runs with the releases that must pass.
define lp_flush_gap_refused
	@echo "release $(1)"; \
	$(call flush_gap_run,$(call design_files,$(2)),$(LP_FLUSH_GAP_OUT)/release_$(subst .,_,$(1)),--expect-fail) \
		&& grep -qE "^ERROR [0-9]+ ps: a frame of [0-9]+ bytes left that was not offered" \
			$(LP_FLUSH_GAP_OUT)/release_$(subst .,_,$(1))/rtl/sim.log \
		|| { echo "release $(1): no frame sent that was not offered"; echo $(1) >> $(LP_FLUSH_GAP_OUT)/not_refused; }
endef

lp-flush-gap-sim-bad:
	$(MAKE) --no-print-directory LEVEL=fault_injector eco-src
	@mkdir -p $(LP_FLUSH_GAP_OUT) && rm -f $(LP_FLUSH_GAP_OUT)/not_refused
	$(call lp_flush_gap_refused,1.1,eco/design.json)
	$(call lp_flush_gap_refused,1.0,design.json)
	@if [ -s $(LP_FLUSH_GAP_OUT)/not_refused ]; then \
		echo "the bench did not refuse release $$(paste -sd, $(LP_FLUSH_GAP_OUT)/not_refused)"; exit 1; fi; \
	echo "the bench refused releases 1.1 and 1.0, as it must"

# SPAN LENGTH RUNS
# Directed frames for the span lengths and the L4 coverage in correct mode, which the model's generator writes into
# lp/vectors, run in the simulator on the level's sources.
LP_SPAN_RUN := +test=length_rules +vectors=lp
LP_SPAN_OUT := $(B)/sim/length_rules
.PHONY: lp-length-rules lp-length-rules-bad lp-length-wrap-pad

lp-length-rules: $(B)/src/applied
	@mkdir -p $(LP_SPAN_OUT)
	$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(DESIGN) SIM_OUT=$(LP_SPAN_OUT) SIM_RUN='$(LP_SPAN_RUN)'

# BAD CASE OF THE SPAN LENGTHS
# The same run on the level's sources without lp/span_lengths.patch must fail, and on one frame of each rule at
# least: frame 0 (an insert at the IPv6 payload's first byte), 25 (a pad from it), 33 (TCP over IPv6 with the
# header's first byte deleted) and 50 (a UDP length that an insert wraps). A run that could not be built prints no
# error count and does not count as a refusal.
LP_SPAN_BAD := $(B)/bad_span_lengths
LP_SPAN_BAD_PATCHES := $(filter-out lp/span_lengths.patch,$(LP_PATCHES))
LP_SPAN_BAD_SOURCES = $(subst $(B)/src/,$(LP_SPAN_BAD)/src/,$(LP_SOURCES))
LP_SPAN_BAD_FRAMES := 0 25 33 50
LP_SPAN_BAD_LOG = $(LP_SPAN_BAD)/sim/test=length_rules,vectors=lp,max_errors=100.log

$(LP_SPAN_BAD)/applied: $(LP_SPAN_BAD_PATCHES) $(wildcard rtl/*.sv deep/rtl/*.sv deep/tb/*.sv)
	rm -rf $(LP_SPAN_BAD)
	$(call patched_copy,$(LP_SPAN_BAD)/src,$(LP_SPAN_BAD_PATCHES))
	touch $@

lp-length-rules-bad: $(LP_SPAN_BAD)/applied $(B)/src/applied
	@mkdir -p $(LP_SPAN_BAD)/sim
	@$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(DESIGN) SIM_OUT=$(LP_SPAN_BAD)/sim \
		SIM_RUN='$(LP_SPAN_RUN) +max_errors=100' SIM_FILES="$(LP_SPAN_BAD_SOURCES)" > $(LP_SPAN_BAD)/sim.log 2>&1; \
	status=$$?; grep -E 'PASS|FAIL' $(LP_SPAN_BAD)/sim.log | head -3; \
	if [ $$status -eq 0 ] || ! grep -qE '^BENCH FAIL [0-9]+ errors' '$(LP_SPAN_BAD_LOG)'; then \
		echo "the bench did not refuse the span lengths without lp/span_lengths.patch"; exit 1; fi; \
	for frame in $(LP_SPAN_BAD_FRAMES); do \
		grep -qE "^BENCH FAIL [0-9]+ ps test=length_rules: frame out $$frame differs from expected frame $$frame " \
			'$(LP_SPAN_BAD_LOG)' || { echo "frame $$frame did not fail without lp/span_lengths.patch"; exit 1; }; \
	done; \
	echo "the bench refused the span lengths without lp/span_lengths.patch, as it must"

# A PAD THAT WRAPS A LENGTH
# This run fails on release 2.2 and stands in signoff/pending. A pad that carries a corrected length past 0xFFFF,
# with the wrapped end inside the received frame, needs the frame length before the bytes in front of that end are
# summed, and the ingress pipeline has it only at the last beat. The coverage then takes every received byte.
LP_WRAP_PAD_RUN := +test=length_wrap_pad +vectors=lp
lp-length-wrap-pad: $(B)/src/applied
	@mkdir -p $(B)/sim/length_wrap_pad
	$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(DESIGN) SIM_OUT=$(B)/sim/length_wrap_pad SIM_RUN='$(LP_WRAP_PAD_RUN)'

# How far after the port reset's release the generator reset still shows the fault on release 1.1: gaps of 2.5,
# 4, 6, 8 and 40 ns. It reports counts and is not a check.
.PHONY: lp-flush-gap-sweep
lp-flush-gap-sweep: FLUSH_GAP_BENCH = tests/reset/flush_gap_sweep_tb.sv
lp-flush-gap-sweep:
	$(MAKE) --no-print-directory LEVEL=fault_injector eco-src
	-@$(call flush_gap_run,$(call design_files,eco/design.json) tests/reset/flush_gap_tb.sv,$(LP_FLUSH_GAP_OUT)/sweep_1_1)

# MACRO CLOCK GATES IN THE LAYOUT
# Every macro clock pin must trace back through repeaters to its group's gate, and the gate's clock to the right
# port. Before the clock tree stage the pins hang directly on the gate outputs, so only the final layout shows the
# inserted drivers.
LP_GATE_DEF ?= $(B)/final/$(TOP).def
LP_GATE_OUT := $(B)/gate_check
LP_GATE_CHECK = python3 scripts/check_macro_gates.py --lef $(KIT_LEFS)

lp-gate-check:
	@mkdir -p $(LP_GATE_OUT)
	@$(LP_GATE_CHECK) --def $(LP_GATE_DEF) > $(LP_GATE_OUT)/gates.log 2>&1; status=$$?; \
		grep -E '^(FAIL|ERROR)|passed,|could not' $(LP_GATE_OUT)/gates.log; exit $$status

# Two bad layouts. Release 2.1's final layout has no gates, so all 51 pins must fail. The level's own layout with
# one entry read pin moved onto the ungated port_clk net must fail that pin alone.
LP_GATE_RELEASED_DEF ?= build/fault_injector_deep_eco1/final/$(TOP).def
LP_GATE_REWIRED_PIN := u_descriptor_store.g_store_bank[1].g_store_column[2].u_sram.u_macro rclk

lp-gate-check-bad:
	@mkdir -p $(LP_GATE_OUT)
	@$(LP_GATE_CHECK) --def $(LP_GATE_RELEASED_DEF) > $(LP_GATE_OUT)/released.log 2>&1; status=$$?; \
	grep -E '^ERROR|passed,|could not' $(LP_GATE_OUT)/released.log; \
	if [ $$status -ne 1 ] || grep -q '^ERROR' $(LP_GATE_OUT)/released.log \
		|| ! grep -qx '0 passed, 51 failed' $(LP_GATE_OUT)/released.log; then \
		echo "the gate check did not refuse every macro clock pin of release 2.1"; exit 1; fi; \
	echo "the gate check refused every macro clock pin of release 2.1, as it must"
	@$(LP_GATE_CHECK) --def $(LP_GATE_DEF) --rewire '$(LP_GATE_REWIRED_PIN)' --write $(LP_GATE_OUT)/rewired.def \
		|| { echo "the rewired layout could not be written"; exit 1; }
	@$(LP_GATE_CHECK) --def $(LP_GATE_OUT)/rewired.def > $(LP_GATE_OUT)/rewired.log 2>&1; status=$$?; \
	grep -E '^(FAIL|ERROR)|passed,|could not' $(LP_GATE_OUT)/rewired.log; \
	if [ $$status -ne 1 ] || grep -q '^ERROR' $(LP_GATE_OUT)/rewired.log \
		|| ! grep -qF 'FAIL  $(LP_GATE_REWIRED_PIN): reaches port port_clk through' $(LP_GATE_OUT)/rewired.log \
		|| ! grep -qx '50 passed, 1 failed' $(LP_GATE_OUT)/rewired.log; then \
		echo "the gate check did not refuse the rewired pin alone"; exit 1; fi; \
	echo "the gate check refused the rewired pin, as it must"

# The placed layout, where each macro clock pin hangs on its gate's output, for CI, which builds no final layout.
.PHONY: lp-gate-check-placed
lp-gate-check-placed: $(B)/placed.odb
	$(MAKE) --no-print-directory LP_GATE_DEF=$(B)/placed.def lp-gate-check

# SIGN-OFF
# Release 2.1's final DEF is the frozen table's start, so releases 2.0 and 2.1 are built first, in their own
# level, and must keep their released hashes. The layout is then built as its own goal, as for the other levels.
# The views include the rule script's own run, and its bad case joins the own checks. lp-reset-sim runs the
# four-state reset run that reset-sim would, and the link gate cases after it.
LP_OWN_CHECKS = $(filter-out reset-sim,$(OWN_CHECKS)) lp-reset-sim lp-sim-bad lp-link-gate-bad lp-link-gate-2-1 lp-flush-gap-sim lp-flush-gap-sim-bad \
	lp-length-rules lp-length-rules-bad lp-length-wrap-pad lp-gate-check lp-gate-check-bad rule-view-check-bad
.PHONY: lp-signoff
lp-signoff:
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep deep-eco1-final
	grep " build/fault_injector_deep" $(RELEASED_DEFS) | sha256sum -c -
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory gds views
	@status=0; $(MAKE) --no-print-directory -k $(LP_OWN_CHECKS) || { status=1; echo "an own check failed"; }; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --record --out build/signoff/$(LEVEL) || status=1; exit $$status

# The final layout over the cells' placement density, with the gated macro clock trees marked.
.PHONY: lp-picture
lp-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(B)/final/$(TOP).def IMAGE=$(B)/final.png LAYERS="" DENSITY=5 WIDTH=560 \
		HIGHLIGHT="macro_clock*" $(OPEN_LAYOUT) flow/picture.tcl > $(B)/logs/picture.log 2>&1
