# Tools of the flow. Everything that names them, their options or their messages stays in this folder.
THREADS ?= 6

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE = eqcheck
REFERENCE = gatesyn ref
OPEN_LAYOUT = openroad -no_splash -exit
OPEN_PYTHON = openroad -python -no_splash -exit

# The tree builder spends skew on timing unless this bounds it (ps).
export TREE_OPTIONS = -max_skew 60

# The per-net routing layers of the clock trunks, for a level that asks for them (flow/rules.tcl).
export CLOCK_ROUTING_HOOK := tools/clock_routing.tcl

# A layout log line that says an SDC name matched nothing.
UNMATCHED = \[WARNING STA-0(35[0-9]|36[0-9]|471)\]

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)
