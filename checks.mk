# LAYOUT CHECKS
# The manufacturability rules and block targets on the final routed layout, and skew in each domain. Each check
# is also run on a bad input of its own, which it must refuse.
# The checks read the final layout and the synthesized netlist but never build them, so that a run does not start
# layout stages in a shared build folder. A missing file fails the check.
FINAL_DEF ?= $(B)/final/$(TOP).def

LAYOUT_CHECKS_OUT ?= $(B)/layout_checks
LAYOUT_NETLIST ?= $(B)/synth.v
LAYOUT_CHECK = $(OPEN_PYTHON) scripts/check_layout.py
SKEW_RUN = SKEW_WORK=$(LAYOUT_CHECKS_OUT) $(LAYOUT) scripts/clock_skew.tcl

.PHONY: layout-checks layout-checks-bad skew skew-bad signoff

skew skew-bad: THREADS = 4

layout-checks:
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	$(LAYOUT_CHECK) --def $(FINAL_DEF) --netlist $(LAYOUT_NETLIST) --outline $(OUTLINE) --routed > $(LAYOUT_CHECKS_OUT)/layout.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|SKIP)' $(LAYOUT_CHECKS_OUT)/layout.log; exit $$status

# The bad layouts are written by scripts/bad_layouts.py. Each bad case names the check that must refuse it, its
# layout and any other arguments. A check that could not run does not count as a refusal.
BAD_LAYOUTS := $(B)/bad_layouts
$(BAD_LAYOUTS)/written: scripts/bad_layouts.py
	python3 scripts/bad_layouts.py --out $(BAD_LAYOUTS)
	touch $@

LAYOUT_BAD_CASES = \
	reserved:$(BAD_LAYOUTS)/layout_reserved_track.def \
	clock_layers:$(BAD_LAYOUTS)/layout_clock_trunk_low.def:--sdc:tests/cases/layout_clock_trunk_low.sdc \
	padding:$(BAD_LAYOUTS)/layout_padding_abutted.def \
	slvt:$(BAD_LAYOUTS)/layout_slvt_heavy.def \
	utilization:$(BAD_LAYOUTS)/layout_utilization_full.def:--outline:tests/cases/layout_outline_memory.tcl:--netlist:tests/cases/layout_utilization_full.v \
	utilization:$(BAD_LAYOUTS)/layout_utilization_full.def:--outline:tests/cases/layout_outline_small.tcl:--netlist:tests/cases/layout_utilization_full.v

layout-checks-bad: $(BAD_LAYOUTS)/written
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	@for entry in $(LAYOUT_BAD_CASES); do \
		set -- $$(echo $$entry | tr ':' ' '); check=$$1; layout=$$2; shift 2; \
		$(LAYOUT_CHECK) --def $$layout --routed --only $$check "$$@" > $(LAYOUT_CHECKS_OUT)/bad.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|SKIP)' $(LAYOUT_CHECKS_OUT)/bad.log; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL  $$check: " $(LAYOUT_CHECKS_OUT)/bad.log \
			|| grep -q "could not run" $(LAYOUT_CHECKS_OUT)/bad.log; then \
			echo "$$check passed the bad layout $$layout"; exit 1; fi; \
		echo "$$check refused $$layout, as it must"; \
	done

# Skew is measured at the slow corner on the extracted final layout, over every register and macro clock pin.
skew:
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	DEF=$(FINAL_DEF) SDC_FILE=constraints/func.sdc REQUIRE_ROUTED=1 $(SKEW_RUN) > $(LAYOUT_CHECKS_OUT)/skew.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|      )|ERROR|^Error' $(LAYOUT_CHECKS_OUT)/skew.log; exit $$status

# A small layout in which one gen_clk register gets its clock through eight extra buffers.
skew-bad: $(BAD_LAYOUTS)/written
	@mkdir -p $(LAYOUT_CHECKS_OUT)
	@DEF=$(BAD_LAYOUTS)/skew_late_register.def SDC_FILE=tests/cases/skew_two_clocks.sdc $(SKEW_RUN) \
		> $(LAYOUT_CHECKS_OUT)/skew_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(LAYOUT_CHECKS_OUT)/skew_bad.log; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL  skew gen_clk: ' $(LAYOUT_CHECKS_OUT)/skew_bad.log \
		|| ! grep -q '^PASS  skew port_clk: ' $(LAYOUT_CHECKS_OUT)/skew_bad.log; then \
		echo "the skew check passed the late register"; exit 1; fi; \
	echo "the skew check refused the late register, as it must"

# SIGN-OFF
# Our own checks and their bad cases first, then the sign-off command on the whole design. The run writes its main
# figures to runs/signoff.csv, which is committed with the run's record; the release run compares against it.
# The layout is built first, as its own goal: built as a prerequisite of the views, it would take their thread
# count, and the layout depends on the thread count. Four cores keep a whole run near 36 GB.
# Every own check runs even where one fails, and the command runs after them; the target fails if any of them
# did.
SIGNOFF_CORES ?= 4
OWN_CHECKS := layout-checks layout-checks-bad skew skew-bad check-floorplan check-floorplan-bad final-timing-bad equivalence-final \
	scan-sim scan-sim-final scan-sim-bad reset-sim reset-sim-bad
# SIGNOFF_LEVELS selects the levels, in order. A level whose frozen table starts from another level's final DEF
# (FROZEN_BASE) has that level built first. The final DEFs of the released levels must keep their released hashes
# (signoff/released_defs.sha256).
SIGNOFF_LEVELS ?= fault_injector fault_injector_eco1 fault_injector_deep fault_injector_deep_eco1 fault_injector_low_power
RELEASED_DEFS := signoff/released_defs.sha256
.PHONY: level-signoff
signoff:
	@status=0; for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level level-signoff || status=1; \
		if grep -q " build/$$level/" $(RELEASED_DEFS); then \
			grep " build/$$level/" $(RELEASED_DEFS) | sha256sum -c - || { status=1; echo "$$level: the final DEF lost its released hash"; }; \
		fi; \
	done; exit $$status

level-signoff:
ifneq ($(FROZEN_BASE),)
	$(MAKE) --no-print-directory LEVEL=$(FROZEN_BASE) final
endif
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory gds views
	@status=0; $(MAKE) --no-print-directory -k $(OWN_CHECKS) $(LEVEL_OWN_CHECKS) || { status=1; echo "an own check failed"; }; \
	signoff run $(SIGNOFF) -j $(SIGNOFF_CORES) --record --out build/signoff/$(LEVEL) || status=1; exit $$status
