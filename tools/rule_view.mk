# RULE SCRIPT ON ITS OWN
# The hand-off rule script is sourced on a small floorplan in the layout tool and in OpenROAD, with none of the
# flow's settings in the environment, and scripts/check_rule_view.tcl reads back what it set. A run that stops
# before its summary line fails. In rule_view_run, $(1) names the tool, $(2) is the rule script and $(3) the
# folder of the logs.
RULE_VIEW_INPUTS := scripts/check_rule_view.tcl tests/cases/rule_view_design.v tools/rule_view.mk
RULE_VIEW_ENV := env -u CLOCK_ROUTING_HOOK -u LAYOUT_SETTINGS -u LAYOUT_OUTLINE
RULE_VIEW_TOOL = $(if $(filter layout,$(1)),$(LAYOUT),$(OPEN_LAYOUT))

define rule_view_run
$(RULE_VIEW_ENV) RULE_VIEW=$(2) $(call RULE_VIEW_TOOL,$(1)) scripts/check_rule_view.tcl > $(3)/$(1).log 2>&1; \
	echo $$? > $(3)/$(1).status; echo "$(1):"; grep -E '^(PASS|FAIL)|passed, ' $(3)/$(1).log || true
endef

$(VIEWS_WORK)/rule_view.passed: $(VIEWS_DIR)/$(TOP)_rules.tcl $(RULE_VIEW_INPUTS)
	@mkdir -p $(VIEWS_WORK)/rule_view
	@$(call rule_view_run,layout,$<,$(VIEWS_WORK)/rule_view)
	@$(call rule_view_run,open,$<,$(VIEWS_WORK)/rule_view)
	@status=0; for tool in layout open; do \
		log=$(VIEWS_WORK)/rule_view/$$tool.log; \
		if [ $$(cat $(VIEWS_WORK)/rule_view/$$tool.status) -ne 0 ] || ! grep -qE '^[0-9]+ passed, 0 failed$$' $$log; then \
			echo "$$tool: the rule script did not pass"; status=1; fi; \
	done; exit $$status
	@touch $@

.PHONY: rule-view-check rule-view-check-bad
rule-view-check: $(VIEWS_WORK)/rule_view.passed

# The flow's own rules.tcl reads the flow's settings and the tools' hook, and must stop in both tools.
RULE_VIEW_BAD := $(B)/rule_view_bad
rule-view-check-bad: THREADS = 1
rule-view-check-bad: $(RULE_VIEW_INPUTS) flow/rules.tcl
	@mkdir -p $(RULE_VIEW_BAD)
	@$(call rule_view_run,layout,flow/rules.tcl,$(RULE_VIEW_BAD))
	@$(call rule_view_run,open,flow/rules.tcl,$(RULE_VIEW_BAD))
	@status=0; for tool in layout open; do \
		log=$(RULE_VIEW_BAD)/$$tool.log; \
		if [ $$(cat $(RULE_VIEW_BAD)/$$tool.status) -ne 1 ] || ! grep -q '^PASS  floorplan: ' $$log \
			|| ! grep -q '^FAIL  rule view: flow/rules.tcl stopped: ' $$log || ! grep -qx '1 passed, 1 failed' $$log; then \
			echo "$$tool: the check did not refuse the flow's own rule script"; status=1; \
		else echo "$$tool: the check refused the flow's own rule script, as it must"; fi; \
	done; exit $$status
