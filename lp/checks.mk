# OWN CHECKS OF RELEASE 2.2
.PHONY: lp-sim-bad lp-gate-check lp-gate-check-bad
include mend/link_gate.mk

# BAD CASE OF THE ENTRY READ GATE
# Review finding LP-1: the read gate of the entry store opened only when the fetch address moves. The store is
# drained on the workload, so the macros read each entry before it is written and the bench must refuse the
# first frame. In the four-state reset run the power-up word's unknown wrap bits hold the pop, so no frame may
# leave after the power-up reset.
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
	@grep -qE "^ERROR [0-9]+ ps: no frame left on tx after the power-up reset" \
		$(LP_BAD_GATE)/sim/reset/descriptor_store/sim.log \
		|| { echo "the four-state reset run sent a frame after the power-up reset on LP-1's gate"; exit 1; }
	@echo "the bench and the four-state reset run refused LP-1's entry read gate, as they must"

include mend/flush_gap.mk
include mend/lengths.mk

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
# The views include the rule script's own run, and its bad case joins the own checks.
LEVEL_OWN_CHECKS := lp-sim-bad link-gate-sim link-gate-bad flush-gap-sim length-rules length-rules-bad length-wrap-pad \
	length-wrap-pad-bad length-wrap-beats length-wrap-latency length-wrap-latency-bad lp-gate-check lp-gate-check-bad rule-view-check-bad
FROZEN_BASE := fault_injector_deep_eco1

# The final layout over the cells' placement density, with the gated macro clock trees marked.
.PHONY: lp-picture
lp-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(B)/final/$(TOP).def IMAGE=$(B)/final.png LAYERS="" DENSITY=5 WIDTH=560 \
		HIGHLIGHT="macro_clock*" $(OPEN_LAYOUT) flow/picture.tcl > $(B)/logs/picture.log 2>&1
