# BENCH OF THE DERIVATIVE
DEEP_DESIGN := deep/design.json
DEEP_SIM_OUT ?= build/fault_injector_deep/sim
DEEP_BAD_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
DEEP_BAD_RUN := +test=throughput +vectors=deep
DEEP_BAD_LOG = $(DEEP_SIM_OUT)/bad/test=throughput,vectors=deep.log

.PHONY: deep-sim deep-sim-bad

# The bench in both simulators, as make sim runs it, on the derivative's design.
deep-sim:
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(DEEP_DESIGN) SIM_OUT=$(DEEP_SIM_OUT)

# The throughput run on release 1.1.1's sources, whose 16 frame entries hold rx_ready low behind a jumbo. The run
# must fail, and on both of its figures: the line rate and the jumbo mix.
deep-sim-bad:
	$(MAKE) --no-print-directory LEVEL=fault_injector_eco1 src
	@mkdir -p $(DEEP_SIM_OUT)
	$(MAKE) --no-print-directory sim-bad SIM_DESIGN=$(DEEP_DESIGN) SIM_OUT=$(DEEP_SIM_OUT) \
		SIM_BAD_FILES="$(DEEP_BAD_FILES)" RUN="$(DEEP_BAD_RUN)"
	@grep -q "BENCH FAIL .*line rate [0-9]* permille, less than" '$(DEEP_BAD_LOG)' \
		|| { echo "the line rate did not fail on release 1.1.1's sources"; exit 1; }
	@grep -q "BENCH FAIL .*beats taken on rx per 1,000 cycles .*fewer than" '$(DEEP_BAD_LOG)' \
		|| { echo "the jumbo mix did not fail on release 1.1.1's sources"; exit 1; }
	@echo "both throughput figures failed on release 1.1.1's sources, as they must"
