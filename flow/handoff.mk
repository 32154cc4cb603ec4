# HAND-OFF VIEWS
# Made from the final database and its DEF. Either can be given on the command line to work on an earlier stage,
# with VIEWS_DIR pointing outside the build so that the real views are not overwritten.
FINAL_ODB ?= $(B)/final.odb
FINAL_DEF ?= $(B)/final/$(TOP).def
FINAL_NETLIST ?= $(B)/final.v
VIEWS_DIR ?= $(B)/final
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_RUN = VIEW_ODB=$(FINAL_ODB) VIEW_DIR=$(VIEWS_DIR)
EXTRACT_OPTIONS ?=
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v _rules.tcl $(foreach mode,$(VIEW_MODES),_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
CHECK_VIEWS = python3 flow/check_views.py --def $(FINAL_DEF)
include tools/view_equivalence.mk

.PHONY: gds views views-bad pin-table

$(VIEWS_DIR)/% $(VIEWS_WORK)/%: THREADS = 4

# GDS
# Fails, and is deleted, when a cell, a via or a pin label of the DEF is missing from it.
$(VIEWS_DIR)/$(TOP).gds: $(FINAL_ODB) $(FINAL_DEF) tools/gds.tcl flow/check_views.py
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_RUN) $(LAYOUT) tools/gds.tcl > $(VIEWS_WORK)/gds.log 2>&1 || { tail -20 $(VIEWS_WORK)/gds.log; exit 1; }
	$(CHECK_VIEWS) --gds $@ > $(VIEWS_WORK)/gds_check.log || { cat $(VIEWS_WORK)/gds_check.log; exit 1; }
gds: $(VIEWS_DIR)/$(TOP).gds

# ABSTRACT
$(VIEWS_DIR)/$(TOP).lef: $(FINAL_ODB) flow/abstract.tcl flow/view_setup.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_RUN) $(LAYOUT) flow/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	mv $(VIEWS_DIR)/$(TOP)_occupied.lef $(VIEWS_WORK)/

# TIMING MODELS AND PARASITICS
# One session for each corner, which also reports the block's own timing at a few ports for the check. The
# models are written from the functional constraints without their driving cells, which would otherwise be
# counted into every arc.
$(VIEWS_WORK)/views.sdc: constraints/func.sdc constraints/block.sdc
	@mkdir -p $(@D)
	awk '/^source constraints\/block.sdc/ { while ((getline line < "constraints/block.sdc") > 0) print line; next } { print }' \
		constraints/func.sdc | grep -v '^set_driving_cell' > $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_WORK)/ports_%.txt: $(FINAL_ODB) $(VIEWS_WORK)/views.sdc \
		flow/timing_view.tcl flow/view_setup.tcl
	$(VIEW_RUN) VIEW_CORNER=$* VIEW_EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' VIEW_SDC=$(VIEWS_WORK)/views.sdc \
		VIEW_PORT_TIMING=$(VIEWS_WORK)/ports_$*.txt $(LAYOUT) flow/timing_view.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }

# NETLIST AND CONSTRAINTS
# One session for each mode. The functional view holds the scan ports low, as the chip ties them in operation.
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc &: $(FINAL_ODB) constraints/func.sdc constraints/block.sdc \
		flow/netlist_view.tcl flow/view_setup.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_RUN) VIEW_MODE=func SIGNOFF_MODE=func VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v $(LAYOUT) flow/netlist_view.tcl \
		> $(VIEWS_WORK)/netlist_func.log 2>&1 || { tail -20 $(VIEWS_WORK)/netlist_func.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(FINAL_ODB) constraints/shift.sdc constraints/block.sdc constraints/scan_ports.tcl \
		flow/netlist_view.tcl flow/view_setup.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_RUN) VIEW_MODE=shift $(LAYOUT) flow/netlist_view.tcl > $(VIEWS_WORK)/netlist_shift.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/netlist_shift.log; exit 1; }

# RULE SCRIPT
# Written from the flow's script without the flow's settings and hook, so that it runs on its own with the notch's
# size alone (scripts/rules_view.py). The flow's script stays as it is, which keeps every stage's stamp.
$(VIEWS_DIR)/$(TOP)_rules.tcl: flow/rules.tcl scripts/rules_view.py
	@mkdir -p $(@D)
	python3 scripts/rules_view.py $< -o $@
include tools/rule_view.mk

# CHECKS
# The netlist view is proved equal to the final netlist, every view is read back against the DEF, and the rule
# script is sourced on a small floorplan of its own (tools/rule_view.mk).
$(VIEWS_WORK)/equivalence.passed: $(VIEWS_DIR)/$(TOP).v $(FINAL_NETLIST) tools/view_equivalence.mk
	$(call view_equivalence,$(VIEWS_WORK)/equivalence,$<) \
		|| { tail -5 $(abspath $(VIEWS_WORK))/equivalence/run.log; exit 1; }
	tail -1 $(VIEWS_WORK)/equivalence/run.log
	touch $@

CHECK_ALL = $(CHECK_VIEWS) --lef $(VIEWS_DIR)/$(TOP).lef \
	--lib $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
	--port-timing $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_WORK)/ports_$(corner).txt) \
	--spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
	--sdc $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_DIR)/$(TOP)_$(mode).sdc) \
	--netlist $(VIEWS_DIR)/$(TOP).v --rules $(VIEWS_DIR)/$(TOP)_rules.tcl

$(VIEWS_WORK)/views.checked: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/ports_$(corner).txt) \
		$(VIEWS_WORK)/equivalence.passed $(VIEWS_WORK)/rule_view.passed $(FINAL_DEF) flow/check_views.py scripts/rules_view.py
	$(CHECK_ALL) > $(VIEWS_WORK)/views_check.log || { cat $(VIEWS_WORK)/views_check.log; exit 1; }
	touch $@
views: $(VIEWS_WORK)/views.checked

# The integration notes' pin table, from the final DEF.
pin-table: $(FINAL_DEF) flow/pin_table.py
	python3 flow/pin_table.py $(FINAL_DEF)

# BAD CASES
# Each check on damaged copies, which it must refuse: a GDS without its V1 vias; the tool's own abstract
# (rectangular, every track blocked); an abstract with port_clk on the bounding box's east edge, inside the
# notch; the slow and fast models swapped; the slow model against the typical corner's port timing; a SPEF short
# of one net; a netlist short of one instance; a netlist with one AND gate turned into an OR, which the
# equivalence proof must find; the functional constraints given as the shift mode's; a rule script with every
# fourth M6 track reserved.
BAD = $(VIEWS_WORK)/bad
views-bad: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_WORK)/views.checked
	@mkdir -p $(BAD)
	python3 -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		[layout.delete_cell(cell.cell_index()) for cell in list(layout.each_cell()) if cell.name.startswith("VIA_VIA12")]; \
		layout.write(sys.argv[2])' $(VIEWS_DIR)/$(TOP).gds $(BAD)/bad.gds
	awk '/PIN port_clk$$/ { pin = 1 } pin && /RECT/ { $$0 = "        RECT  277.33 190.896 277.83 190.92 ;"; pin = 0 } { print }' \
		$(VIEWS_DIR)/$(TOP).lef > $(BAD)/edge.lef
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
		$(VIEWS_DIR)/$(TOP)_ss.spef > $(BAD)/bad.spef
	awk '/^ +AND2x2_ASAP7_75t_R / && !done { skip = 1 } !skip { print } skip && /\);$$/ { skip = 0; done = 1 }' \
		$(VIEWS_DIR)/$(TOP).v > $(BAD)/missing.v
	sed '0,/^\( \+\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /' $(VIEWS_DIR)/$(TOP).v > $(BAD)/gate.v
	sed 's/^set reserved_rules {M7 4 M6 8}/set reserved_rules {M7 4 M6 4}/' $(VIEWS_DIR)/$(TOP)_rules.tcl > $(BAD)/rules.tcl
	@for case in "--gds $(BAD)/bad.gds" "--lef $(VIEWS_WORK)/$(TOP)_occupied.lef" "--lef $(BAD)/edge.lef" \
		"--lib ss=$(VIEWS_DIR)/$(TOP)_ff.lib ff=$(VIEWS_DIR)/$(TOP)_ss.lib" \
		"--lib ss=$(VIEWS_DIR)/$(TOP)_ss.lib --port-timing ss=$(VIEWS_WORK)/ports_tt.txt --sdc func=$(VIEWS_DIR)/$(TOP)_func.sdc" \
		"--spef $(BAD)/bad.spef" "--netlist $(BAD)/missing.v" "--sdc shift=$(VIEWS_DIR)/$(TOP)_func.sdc" \
		"--rules $(BAD)/rules.tcl"; do \
		if $(CHECK_VIEWS) $$case > $(BAD)/check.log; then echo "passed a bad case: $$case"; exit 1; fi; \
		grep FAIL $(BAD)/check.log | head -2; \
	done
	@( $(call view_equivalence,$(BAD)/equivalence,$(BAD)/gate.v) ); status=$$?; \
		if [ $$status -ne 1 ]; then echo "the netlist proof ended $$status on a changed gate, not 1"; exit 1; fi; \
		grep -m1 'suspect' $(BAD)/equivalence/run.log | cut -c1-160
	rm -rf $(BAD)
