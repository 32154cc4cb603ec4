# LINK GATES
# Resets of exactly two cycles at the link gates, whose fall lands in the first stages' sampling window, on the
# level's sources. A level includes this when its patches hold lp/link_gate.patch.
.PHONY: link-gate-sim link-gate-bad
LINK_GATE_BENCH := tests/reset/link_gate_tb.sv

link-gate-sim: $(B)/src/applied
	$(MAKE) --no-print-directory RESET_SOURCES="$(SOURCES)" RESET_BENCH=$(LINK_GATE_BENCH) SIM_OUT=$(SIM_OUT)/link_gate \
		reset-sim

# BAD CASE OF THE LINK GATES
# The level's flush control without lp/link_gate.patch, whose gates follow the pin and its synchronized copy
# alone. A first stage that takes the fall late must let a beat through on rx and the cut frame through on tx.
# Then the port gate alone without its sample, which is sign-off's mutant of the sample stuck at 1.
LINK_BAD := $(B)/bad_link_gate
LINK_BAD_PATCHES := $(filter-out lp/link_gate.patch,$(LEVEL_PATCHES))

$(eval $(call bad_copy,$(LINK_BAD),$(LINK_BAD_PATCHES)))

link-gate-bad: $(B)/src/applied $(LINK_BAD)/applied
	$(MAKE) --no-print-directory RESET_SOURCES="$(SOURCES)" RESET_BENCH=$(LINK_GATE_BENCH) \
		RESET_BAD_CASE=$(LINK_BAD)/src/rtl/flush_control.sv SIM_OUT=$(LINK_BAD)/sim reset-sim-bad
	@grep -qE "^ERROR [0-9]+ ps: generator reset, link stage late: rx_ready high before the generator logic was reset, frame [0-9]+ taken" \
		$(LINK_BAD)/sim/reset/flush_control/sim.log || { echo "no beat was taken on rx before the reset acted"; exit 1; }
	@grep -qE "^ERROR [0-9]+ ps: port reset, link stage late: frame [0-9]+, cut by the port reset, taken on tx" \
		$(LINK_BAD)/sim/reset/flush_control/sim.log || { echo "the cut frame was not taken on tx"; exit 1; }
	@echo "the link gate run refused the gates without lp/link_gate.patch, as it must"
	@mkdir -p $(LINK_BAD)/port_sample
	sed 's/assign port_link_enable = port_reset_pin & port_link_sampled & port_link_open;/assign port_link_enable = port_reset_pin \& port_link_open;/' \
		$(B)/src/rtl/flush_control.sv > $(LINK_BAD)/port_sample/flush_control.sv
	@! cmp -s $(B)/src/rtl/flush_control.sv $(LINK_BAD)/port_sample/flush_control.sv \
		|| { echo "the port sample mutant was not written"; exit 1; }
	$(MAKE) --no-print-directory RESET_SOURCES="$(SOURCES)" RESET_BENCH=$(LINK_GATE_BENCH) \
		RESET_BAD_CASE=$(LINK_BAD)/port_sample/flush_control.sv SIM_OUT=$(LINK_BAD)/port_sample/sim reset-sim-bad
	@grep -qE "^ERROR [0-9]+ ps: port reset, link stage late: frame [0-9]+, cut by the port reset, taken on tx" \
		$(LINK_BAD)/port_sample/sim/reset/flush_control/sim.log || { echo "the port sample mutant was not refused"; exit 1; }
	@echo "the link gate run refused the port gate without its sample (sign-off's surviving mutant), as it must"
