# POWER OF THE LOW-POWER LEVEL
POWER_OUT := $(B)/power
MACRO_ACTIVITY := $(POWER_OUT)/macro_clock_activity.txt
RELEASE_21_DESIGN := eco/deep_design.json

.PHONY: lp-macro-activity lp-macro-activity-bad

# MACRO CLOCK ACTIVITY
# The workload run of releases 2.1 and 2.2, each with lp/activity_probe.sv bound into its macro wrappers, counts
# the rising edges at every macro clock pin. The table gives the macro clock power by group against release 2.1,
# and one file for each release feeds the power report below.
$(MACRO_ACTIVITY): lp/activity_probe.sv scripts/macro_clock_activity.py $(RELEASE_21_DESIGN) $(DESIGN) $(SIM_MODELS) \
		$(B)/src/applied
	$(MAKE) --no-print-directory LEVEL=fault_injector_deep_eco1 src
	@mkdir -p $(POWER_OUT)
	python3 scripts/macro_clock_activity.py --release 2.1 $(RELEASE_21_DESIGN) --release 2.2 $(DESIGN) \
		--probe lp/activity_probe.sv --models $(SIM_MODELS) --out $(POWER_OUT) --jobs $(SIM_JOBS) \
		> $(POWER_OUT)/macro_clock_activity.log 2>&1 || { tail -20 $(POWER_OUT)/macro_clock_activity.log; exit 1; }
lp-macro-activity: $(MACRO_ACTIVITY)
	@cat $<

# The same table from a release 2.2 log with one entry read count taken out, which the script must refuse.
POWER_BAD := $(POWER_OUT)/bad
lp-macro-activity-bad: $(MACRO_ACTIVITY)
	@mkdir -p $(POWER_BAD)
	@awk '!dropped && /g_store_bank.*u_read_clock_probe/ { dropped = 1; next } 1' '$(POWER_OUT)/2.2/test=workload.log' \
		> $(POWER_BAD)/workload.log
	@if python3 scripts/macro_clock_activity.py --log 2.2 $(POWER_BAD)/workload.log \
		--out $(POWER_BAD) > $(POWER_BAD)/result.log 2>&1; then \
		echo "the script passed a log without one entry read count"; exit 1; fi
	@cat $(POWER_BAD)/result.log
	@grep -q "^FAIL  release 2.2: entry reads has 7 pin counts, 8 expected$$" $(POWER_BAD)/result.log \
		|| { echo "the script did not refuse the missing entry read count"; exit 1; }
	@echo "the script refused the log without one entry read count, as it must"

# FLOW POWER REPORT
# Power at the typical corner on a database before routing, with the macro clock pins annotated from the counts.
# lp-power-report reads this level's placed database with release 2.2's counts, and lp-power-report-deep release
# 2.1's with release 2.1's (make LEVEL=fault_injector_deep_eco1 place builds it). POWER_DB names another database
# of this level, such as $(B)/grouted.odb.
POWER_DB ?= $(B)/placed.odb
# $(1) is the target, $(2) the database, $(3) the release whose counts annotate it.
define power_report
.PHONY: $(1)
$(1): export POWER_DB = $(2)
$(1): export POWER_EDGES = $(POWER_OUT)/macro_clock_edges_$(3).txt
$(1): export POWER_REPORT = $(POWER_OUT)/$(basename $(notdir $(2)))_$(3).rpt
$(1): $(2) $(MACRO_ACTIVITY)
	$$(call RUN_LAYOUT,flow/power_report.tcl,$(1))
	@cat $$(POWER_REPORT)
endef
$(eval $(call power_report,lp-power-report,$(POWER_DB),2.2))
$(eval $(call power_report,lp-power-report-deep,build/fault_injector_deep_eco1/placed.odb,2.1))

# Release 2.0's database with release 2.2's counts, which the report must refuse: its macro clock pins hang
# straight on the clock ports and keep the clocks' full activity, so the read-back differs from the counts.
.PHONY: lp-power-report-bad
lp-power-report-bad: export POWER_DB = build/fault_injector_deep/placed.odb
lp-power-report-bad: export POWER_EDGES = $(POWER_OUT)/macro_clock_edges_2.2.txt
lp-power-report-bad: export POWER_REPORT = $(POWER_BAD)/placed_deep_2.2.rpt
lp-power-report-bad: build/fault_injector_deep/placed.odb $(MACRO_ACTIVITY)
	@mkdir -p $(POWER_BAD) $(B)/logs
	@if BUILD=$(B) SDC_FILE=constraints/func.sdc $(LAYOUT) flow/power_report.tcl > $(B)/logs/$@.log 2>&1; then \
		echo "the power report passed release 2.2's counts on release 2.0's database"; exit 1; fi
	@grep -E "u_sram.u_macro/(wclk|rclk|clk) switches at .* per second, the count gives" $(B)/logs/$@.log \
		|| { echo "the power report failed, but not on the read-back"; exit 1; }
	@echo "the power report refused release 2.2's counts on release 2.0's database, as it must"
