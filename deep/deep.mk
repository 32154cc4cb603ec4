# DERIVATIVE LEVEL
# Release 2.0 keeps the top module, ports, constraints and rules of release 1.1, with the frame entries in eight
# more buffer macros. Its sources and outline are its own.
DESIGN := deep/design.json
OUTLINE := flow/outline_deep.tcl
SIGNOFF_OUT := build/signoff/$(LEVEL)_ci

# The layout scripts take the outline from the environment, and release 1.0's when it is not set.
export LAYOUT_OUTLINE := $(OUTLINE)

# The floorplan check expects the entry macros beside the rule table and the frame buffer.
FLOORPLAN_OPTIONS := --entry-macros 8

# The simulator runs (bench, reset run) write to the derivative's own folder.
SIM_DESIGN := $(DESIGN)
SIM_OUT := $(B)/sim
