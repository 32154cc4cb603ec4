# RELEASE 1.1
# Release 1.0 with the suspend and resume opcode (eco/suspend.patch) and the mends of releases 1.0 and 1.1, laid
# out from synthesis on release 1.0's outline, macro placement, pins and grid.
DESIGN := eco/design.json
LEVEL_PATCHES := eco/suspend.patch $(MENDS_1)
SIGNOFF_OUT := build/signoff/$(LEVEL)_ci
SIM_DESIGN := $(DESIGN)
SIM_OUT := $(B)/sim
LEVEL_OWN_CHECKS := release-1-0-sim-bad flush-gap-sim flush-gap-sim-bad edits-bad length-rules length-rules-bad length-wrap-pad \
	length-wrap-pad-bad length-wrap-beats length-wrap-latency length-wrap-latency-bad
FROZEN_BASE := fault_injector

# The release 1.1 bench on release 1.0's RTL, which has no opcode 0x03: the config run must fail.
.PHONY: release-1-0-sim-bad
release-1-0-sim-bad: $(B)/src/applied
	$(MAKE) --no-print-directory LEVEL=fault_injector src
	@mkdir -p $(SIM_OUT)
	$(MAKE) --no-print-directory sim-bad SIM_DESIGN=$(DESIGN) SIM_OUT=$(SIM_OUT) \
		SIM_BAD_FILES="$(call design_files,design.json)" RUN="+test=config +vectors=eco"

include mend/flush_gap.mk
include mend/edits.mk
include mend/lengths.mk
