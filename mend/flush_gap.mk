# PORT RESET FOLLOWED CLOSELY BY A GENERATOR RESET
# port_rst_n low 19.6 ns, then gen_rst_n low 8.3 ns from 1.0 to 2.0 ns after its release, with frames flowing
# before and after: 480 runs of five gaps, six MAC stalls before the port reset and sixteen phases. Every frame
# sent must be one taken whole, in order. Each run's line and first errors are in the run's sim.log.
FLUSH_GAP_OUT := $(SIM_OUT)/flush_gap
.PHONY: flush-gap-sim
flush-gap-sim: $(B)/src/applied
	$(call flush_gap_run,$(SOURCES),$(FLUSH_GAP_OUT))

# BAD CASE
# Releases 1.0 and 1.1 without mend/flush_1.patch answer a flush request that the generator reset has already
# withdrawn, and must fail with a frame sent that was not offered. A run that could not be built prints no such
# error and does not count as a refusal.
FLUSH_BAD := $(B)/bad_flush
FLUSH_BAD_PATCHES := $(filter-out mend/flush_1.patch mend/pad_wrap%,$(LEVEL_PATCHES))
.PHONY: flush-gap-sim-bad flush-gap-sweep

$(eval $(call bad_copy,$(FLUSH_BAD),$(FLUSH_BAD_PATCHES)))

flush-gap-sim-bad: $(FLUSH_BAD)/applied
	@$(call flush_gap_run,$(subst $(B)/src/,$(FLUSH_BAD)/src/,$(SOURCES)),$(FLUSH_BAD)/flush_gap,--expect-fail) \
		&& grep -qE "^ERROR [0-9]+ ps: a frame of [0-9]+ bytes left that was not offered" $(FLUSH_BAD)/flush_gap/rtl/sim.log \
		|| { echo "the flush gap run did not refuse the sources without mend/flush_1.patch"; exit 1; }
	@echo "the flush gap run refused the sources without mend/flush_1.patch, as it must"

# Gaps of 2.5, 4, 6, 8 and 40 ns between the port reset's release and the generator reset, on the level's sources.
# It reports counts and is not a check.
flush-gap-sweep: FLUSH_GAP_BENCH = tests/reset/flush_gap_sweep_tb.sv
flush-gap-sweep: $(B)/src/applied
	-@$(call flush_gap_run,$(SOURCES) tests/reset/flush_gap_tb.sv,$(FLUSH_GAP_OUT)/sweep)
