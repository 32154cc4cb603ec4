# DERIVATIVE LEVEL
# Release 2.0 keeps the top module, ports, constraints and rules of release 1.1, with the frame entries in eight
# more buffer macros. Its sources and outline are its own.
DESIGN := deep/design.json
LEVEL_PATCHES := $(MENDS_2_0)
OUTLINE := flow/outline_deep.tcl
SIGNOFF_OUT := build/signoff/$(LEVEL)_ci

# The layout scripts take the outline from the environment, and release 1.0's when it is not set.
export LAYOUT_OUTLINE := $(OUTLINE)

# Layout settings of the derivative's own, read after the defaults in flow/setup.tcl.
export LAYOUT_SETTINGS := flow/settings_deep.tcl

# Releases 2.0 to 2.2 keep the pins of release 2.0's first layout, from the list that scripts/pin_list.py writes.
PIN_LIST := mend/pins_release_2_0.txt

# The floorplan check expects the entry macros beside the rule table and the frame buffer. Its bad cases place
# them against each of its entry rules in turn: one macro turned, the block across the buffer's read crossing,
# below the west band and in the notch, one column mirrored with its pins facing the cells, two columns out of
# bit order, one column with bank 1 below bank 0, and one column whose banks stand at different x.
FLOORPLAN_OPTIONS := --entry-macros 8
FLOORPLAN_BAD_CASES := entry_turned entry_in_crossing entry_below_band entry_in_notch entry_facing_cells \
	entry_columns_swapped entry_banks_swapped entry_column_split

# The simulator runs (bench, reset run) write to the derivative's own folder.
SIM_DESIGN := $(DESIGN)
SIM_OUT := $(B)/sim

LEVEL_OWN_CHECKS := deep-sim-bad length-rules length-rules-bad length-wrap-pad length-wrap-pad-bad flush-gap-sim \
	length-wrap-beats length-wrap-latency length-wrap-latency-bad
include mend/lengths.mk
include mend/flush_gap.mk
