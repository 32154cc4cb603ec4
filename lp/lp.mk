# LOW-POWER LEVEL
# Release 2.2.1 stops each macro clock while its macros are not accessed. Its sources are release 2.1.1's with
# lp/clock_gating.patch last, which touches only the frame buffer, the frame entry store and the rule table. It is
# laid out from synthesis on release 2.0's floorplan, macro placement, pins and grid, since a gate at each macro
# clock pin changes the clock tree.
DESIGN := lp/design.json
OUTLINE := flow/outline_deep.tcl
SIGNOFF_OUT := build/signoff/$(LEVEL)_ci
LP_PATCHES := $(RELEASE_2_1_PATCHES) lp/clock_gating.patch
LEVEL_PATCHES := $(LP_PATCHES)

export LAYOUT_OUTLINE := $(OUTLINE)
export LAYOUT_SETTINGS := flow/settings_deep.tcl

PIN_LIST := mend/pins_release_2_0.txt

# The clock tree stage brings the registers behind each clock gate within this many ps of their domain's mean
# (flow/cts.tcl, gate latency). It is part of the stage's stamp, and only that stage is given it: exported to the
# whole make, it reached release 2.0's tree stage when lp-signoff built release 2.1 first.
CLOCK_GATE_TOLERANCE := 20

# The floorplan check and its bad cases as for release 2.0.
FLOORPLAN_OPTIONS := --entry-macros 8
FLOORPLAN_BAD_CASES := entry_turned entry_in_crossing entry_below_band entry_in_notch entry_facing_cells \
	entry_columns_swapped entry_banks_swapped entry_column_split

SIM_DESIGN := $(DESIGN)
SIM_OUT := $(B)/sim

LP_SOURCES = $(SOURCES)
bench: $(B)/src/applied
-include lp/checks.mk
-include lp/power.mk
