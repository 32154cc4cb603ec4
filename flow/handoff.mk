# HAND-OFF VIEWS
# Made from the final database and its DEF. Either can be given on the command line to work on an earlier stage,
# with VIEWS_DIR pointing outside the build so that the real views are not overwritten.
FINAL_ODB ?= $(B)/final.odb
FINAL_DEF ?= $(B)/final/$(TOP).def
VIEWS_DIR ?= $(B)/final
VIEWS_WORK ?= $(VIEWS_DIR)/work
VIEW_CORNERS := ss ff
VIEW_RUN = VIEW_ODB=$(FINAL_ODB) VIEW_DIR=$(VIEWS_DIR)
EXTRACT_OPTIONS ?=
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .sdc $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
CHECK_VIEWS = python3 flow/check_views.py --def $(FINAL_DEF)

.PHONY: gds views views-bad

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
# One session for each corner. The models are written from the constraints without their driving cells, which
# would otherwise be counted into every arc.
$(VIEWS_WORK)/views.sdc: constraints/func.sdc constraints/block.sdc
	@mkdir -p $(@D)
	awk '/^source constraints\/block.sdc/ { while ((getline line < "constraints/block.sdc") > 0) print line; next } { print }' \
		constraints/func.sdc | grep -v '^set_driving_cell' > $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL_ODB) $(VIEWS_WORK)/views.sdc flow/timing_view.tcl flow/view_setup.tcl
	$(VIEW_RUN) VIEW_CORNER=$* VIEW_EXTRACT_OPTIONS='$(EXTRACT_OPTIONS)' VIEW_SDC=$(VIEWS_WORK)/views.sdc $(LAYOUT) flow/timing_view.tcl \
		> $(VIEWS_WORK)/timing_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1; }

# NETLIST AND CONSTRAINTS
$(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc &: $(FINAL_ODB) constraints/func.sdc constraints/block.sdc flow/netlist_view.tcl flow/view_setup.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEW_RUN) SDC_FILE=constraints/func.sdc $(LAYOUT) flow/netlist_view.tcl > $(VIEWS_WORK)/netlist.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/netlist.log; exit 1; }

# CHECK
$(VIEWS_WORK)/views.checked: $(VIEW_FILES) $(FINAL_DEF) flow/check_views.py
	$(CHECK_VIEWS) --lef $(VIEWS_DIR)/$(TOP).lef --slow-lib $(VIEWS_DIR)/$(TOP)_ss.lib --fast-lib $(VIEWS_DIR)/$(TOP)_ff.lib \
		--spef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
		--netlist $(VIEWS_DIR)/$(TOP).v --sdc $(VIEWS_DIR)/$(TOP).sdc > $(VIEWS_WORK)/views_check.log \
		|| { cat $(VIEWS_WORK)/views_check.log; exit 1; }
	touch $@
views: $(VIEWS_WORK)/views.checked

# The same checks on damaged copies, which they must refuse: a GDS without its V1 vias, the tool's own abstract
# (rectangular, every track blocked), the corners' models swapped, and a SPEF short of one net.
views-bad: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_WORK)/views.checked
	python3 -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		[layout.delete_cell(cell.cell_index()) for cell in list(layout.each_cell()) if cell.name.startswith("VIA_VIA12")]; \
		layout.write(sys.argv[2])' $(VIEWS_DIR)/$(TOP).gds $(VIEWS_WORK)/bad.gds
	awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
		$(VIEWS_DIR)/$(TOP)_ss.spef > $(VIEWS_WORK)/bad.spef
	@for case in "--gds $(VIEWS_WORK)/bad.gds" "--lef $(VIEWS_WORK)/$(TOP)_occupied.lef" \
		"--slow-lib $(VIEWS_DIR)/$(TOP)_ff.lib --fast-lib $(VIEWS_DIR)/$(TOP)_ss.lib" "--spef $(VIEWS_WORK)/bad.spef"; do \
		if $(CHECK_VIEWS) $$case > $(VIEWS_WORK)/bad_check.log; then echo "passed a bad case: $$case"; exit 1; fi; \
		grep FAIL $(VIEWS_WORK)/bad_check.log | head -3; \
	done
	rm -f $(VIEWS_WORK)/bad.gds $(VIEWS_WORK)/bad.spef
