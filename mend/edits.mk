# EDITS RUN WITHOUT THE PARSER MEND
# Releases 1.0 and 1.1 without mend/span_lengths_1.patch keep their own parser's span rule, and the bench's edits
# run must miss frame 207 (item 415) on them. A run that could not be built does not count as a refusal.
EDITS_BAD := $(B)/bad_parser
EDITS_BAD_PATCHES := $(filter-out mend/span_lengths_1.patch mend/pad_wrap%,$(LEVEL_PATCHES))
EDITS_BAD_MISS := ^BENCH FAIL [0-9]+ ps test=edits: frame out 207 differs from expected frame 207 \(item 415\)
.PHONY: edits-bad

$(eval $(call bad_copy,$(EDITS_BAD),$(EDITS_BAD_PATCHES)))

edits-bad: $(EDITS_BAD)/applied $(B)/src/applied
	@mkdir -p $(EDITS_BAD)/sim
	@$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(DESIGN) SIM_OUT=$(EDITS_BAD)/sim SIM_RUN=+test=edits \
		SIM_FILES="$(subst $(B)/src/,$(EDITS_BAD)/src/,$(SOURCES))" > $(EDITS_BAD)/sim.log 2>&1; status=$$?; \
	grep -E ' (PASS|FAIL) ' $(EDITS_BAD)/sim.log; \
	if [ $$status -eq 0 ] || ! grep -qE '$(EDITS_BAD_MISS)' '$(EDITS_BAD)/sim/test=edits.log'; then \
		echo "the edits run did not miss frame 207 without mend/span_lengths_1.patch"; exit 1; fi; \
	echo "the edits run refused the parser without mend/span_lengths_1.patch, as it must"
