# SPAN LENGTH RUNS
# Directed frames for the span lengths and the L4 coverage in correct mode, which the model's generator writes into
# lp/vectors, run in the simulator on the level's sources. LENGTH_DESIGN names the design file whose bench runs
# them: release 1.0's bench reads only tb/vectors, so release 1.0 takes release 1.1's.
LENGTH_DESIGN ?= $(DESIGN)
SPAN_RUN := +test=length_rules +vectors=lp
SPAN_OUT := $(B)/sim/length_rules
.PHONY: length-rules length-rules-bad length-wrap-pad

length-rules: $(B)/src/applied $(LENGTH_BENCH)
	@mkdir -p $(SPAN_OUT)
	$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(LENGTH_DESIGN) SIM_OUT=$(SPAN_OUT) SIM_RUN='$(SPAN_RUN)' \
		SIM_FILES="$(SOURCES)"

# BAD CASE OF THE SPAN LENGTHS
# The same run on the level's sources without the span length patches must fail, and on one frame of each rule at
# least: frame 0 (an insert at the IPv6 payload's first byte), 25 (a pad from it), 33 (TCP over IPv6 with the
# header's first byte deleted) and 50 (a UDP length that an insert wraps). A run that could not be built prints no
# error count and does not count as a refusal.
SPAN_BAD := $(B)/bad_span_lengths
SPAN_BAD_PATCHES := $(filter-out lp/span_lengths.patch mend/span_lengths_1.patch mend/pad_wrap%,$(LEVEL_PATCHES))
SPAN_BAD_SOURCES = $(subst $(B)/src/,$(SPAN_BAD)/src/,$(SOURCES))
SPAN_BAD_FRAMES := 0 25 33 50
SPAN_BAD_LOG = $(SPAN_BAD)/sim/test=length_rules,vectors=lp,max_errors=100.log

$(eval $(call bad_copy,$(SPAN_BAD),$(SPAN_BAD_PATCHES)))

length-rules-bad: $(SPAN_BAD)/applied $(B)/src/applied $(LENGTH_BENCH)
	@mkdir -p $(SPAN_BAD)/sim
	@$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(LENGTH_DESIGN) SIM_OUT=$(SPAN_BAD)/sim \
		SIM_RUN='$(SPAN_RUN) +max_errors=100' SIM_FILES="$(SPAN_BAD_SOURCES)" > $(SPAN_BAD)/sim.log 2>&1; \
	status=$$?; grep -E 'PASS|FAIL' $(SPAN_BAD)/sim.log | head -3; \
	if [ $$status -eq 0 ] || ! grep -qE '^BENCH FAIL [0-9]+ errors' '$(SPAN_BAD_LOG)'; then \
		echo "the bench did not refuse the span lengths without their patches"; exit 1; fi; \
	for frame in $(SPAN_BAD_FRAMES); do \
		grep -qE "^BENCH FAIL [0-9]+ ps test=length_rules: frame out $$frame differs from expected frame $$frame " \
			'$(SPAN_BAD_LOG)' || { echo "frame $$frame did not fail without the span length patches"; exit 1; }; \
	done; \
	echo "the bench refused the span lengths without their patches, as it must"

# A PAD THAT WRAPS A LENGTH
# Pads that carry a corrected length past 0xFFFF to an end inside the received frame, at both levels of a tunnel,
# over UDP and TCP, with the end in the first beat read again, at the frame's last byte and among written fields.
WRAP_PAD_RUN := +test=length_wrap_pad +vectors=lp
.PHONY: length-wrap-pad-bad
length-wrap-pad: $(B)/src/applied $(LENGTH_BENCH)
	@mkdir -p $(B)/sim/length_wrap_pad
	$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(LENGTH_DESIGN) SIM_OUT=$(B)/sim/length_wrap_pad SIM_RUN='$(WRAP_PAD_RUN)' \
		SIM_FILES="$(SOURCES)"

# BAD CASE OF THE WRAPPED PAD
# The same run on the level's sources without its wrapped pad patch must fail on its first frame, whose checksum
# then covers every received byte. A run that could not be built prints no error count and does not count.
WRAP_BAD := $(B)/bad_pad_wrap
WRAP_BAD_PATCHES := $(filter-out mend/pad_wrap%,$(LEVEL_PATCHES))
WRAP_BAD_SOURCES = $(subst $(B)/src/,$(WRAP_BAD)/src/,$(SOURCES))
WRAP_BAD_LOG = $(WRAP_BAD)/sim/test=length_wrap_pad,vectors=lp,max_errors=100.log

$(eval $(call bad_copy,$(WRAP_BAD),$(WRAP_BAD_PATCHES)))

length-wrap-pad-bad: $(WRAP_BAD)/applied $(B)/src/applied $(LENGTH_BENCH)
	@mkdir -p $(WRAP_BAD)/sim
	@$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(LENGTH_DESIGN) SIM_OUT=$(WRAP_BAD)/sim \
		SIM_RUN='$(WRAP_PAD_RUN) +max_errors=100' SIM_FILES="$(WRAP_BAD_SOURCES)" > $(WRAP_BAD)/sim.log 2>&1; \
	status=$$?; grep -E 'PASS|FAIL' $(WRAP_BAD)/sim.log | head -3; \
	if [ $$status -eq 0 ] || ! grep -qE '^BENCH FAIL [0-9]+ errors' '$(WRAP_BAD_LOG)' \
		|| ! grep -qE "^BENCH FAIL [0-9]+ ps test=length_wrap_pad: frame out 0 differs from expected frame 0 " \
			'$(WRAP_BAD_LOG)'; then \
		echo "the bench did not refuse the wrapped pads without their patch"; exit 1; fi; \
	echo "the bench refused the wrapped pads without their patch, as it must"

# WRAPPED ENDS IN EVERY STORED BEAT
# Pads that wrap a UDP length or an IPv4 total length to an end in each of beats 3 to 72, whose sums the ingress
# prefix store keeps.
WRAP_BEATS_RUN := +test=wrap_pad_beats +vectors=lp
.PHONY: length-wrap-beats
length-wrap-beats: $(B)/src/applied $(LENGTH_BENCH)
	@mkdir -p $(B)/sim/wrap_pad_beats
	$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(LENGTH_DESIGN) SIM_OUT=$(B)/sim/wrap_pad_beats \
		SIM_RUN='$(WRAP_BEATS_RUN)' SIM_FILES="$(SOURCES)"

# FIRST-BEAT LATENCY OF A WRAPPED PAD
# Frames whose pad wraps the corrected UDP length to an end inside the received frame (bytes 442 and 60 of a
# 542-byte frame, byte 60 of an 8,942-byte one), each with no frame ahead and the MAC ready, must leave within the
# LATENCY_LIMIT of the bench that ran them. The check reads that limit from the bench source on the run's command
# line, and fails on a missing or unreadable latency line or a frame count other than 3.
PYTHON_EXE ?= python3
LATENCY_RUN := +test=wrap_pad_latency +vectors=lp
LATENCY_OUT := $(B)/sim/wrap_pad_latency
LATENCY_LOG := test=wrap_pad_latency,vectors=lp.log
CHECK_LATENCY = $(PYTHON_EXE) scripts/check_latency_log.py --frames 3
.PHONY: length-wrap-latency length-wrap-latency-bad
length-wrap-latency: $(B)/src/applied $(LENGTH_BENCH)
	@mkdir -p $(LATENCY_OUT)
	@$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(LENGTH_DESIGN) SIM_OUT=$(LATENCY_OUT) SIM_RUN='$(LATENCY_RUN)' \
		SIM_FILES="$(SOURCES)"; status=$$?; \
	$(CHECK_LATENCY) '$(LATENCY_OUT)/$(LATENCY_LOG)' && exit $$status

# BAD CASE OF THE LATENCY
# The same run on the level's sources with the wrapped pad patch replaced by the tail pass of mend/bad, which reads
# a flagged frame's beats again from the one holding the end before it offers the first. Its content is right, so
# it must be refused on the latency limit alone: a failure on content or a run that could not be built does not
# count.
LATENCY_BAD := $(B)/bad_tail_pass
LATENCY_BAD_PATCHES := $(patsubst mend/pad_wrap%.patch,mend/bad/tail_pass%.patch,$(LEVEL_PATCHES))
LATENCY_BAD_SOURCES = $(subst $(B)/src/,$(LATENCY_BAD)/src/,$(SOURCES))

$(eval $(call bad_copy,$(LATENCY_BAD),$(LATENCY_BAD_PATCHES)))

length-wrap-latency-bad: $(LATENCY_BAD)/applied $(B)/src/applied $(LENGTH_BENCH)
	@mkdir -p $(LATENCY_BAD)/sim
	@$(MAKE) --no-print-directory sim-run SIM_DESIGN=$(LENGTH_DESIGN) SIM_OUT=$(LATENCY_BAD)/sim \
		SIM_RUN='$(LATENCY_RUN)' SIM_FILES="$(LATENCY_BAD_SOURCES)" > $(LATENCY_BAD)/sim.log 2>&1; \
	grep -E 'PASS|FAIL' $(LATENCY_BAD)/sim.log | head -3; \
	$(CHECK_LATENCY) '$(LATENCY_BAD)/sim/$(LATENCY_LOG)'; status=$$?; \
	if [ $$status -ne 1 ]; then echo "the latency check did not refuse the tail pass on the latency limit"; exit 1; fi; \
	echo "the latency check refused the tail pass on the latency limit, as it must"
