# TESTBENCH RUNS
# RUN=text keeps only the runs whose plusargs contain the text.
SIM_DESIGN ?= design.json
SIM_OUT ?= build/sim
SIM_JOBS ?= 4
SIM_MODELS ?= macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv tests/unit/ICGx1_ASAP7_75t_L.sv

.PHONY: sim sim-verilator sim-poppy

sim: sim-verilator sim-poppy

sim-verilator:
	python3 tools/bench.py verilator --design $(SIM_DESIGN) --out $(SIM_OUT)/verilator --jobs $(SIM_JOBS) \
		--models $(SIM_MODELS) $(if $(RUN),--only '$(RUN)')

sim-poppy:
	python3 tools/bench.py poppy --design $(SIM_DESIGN) --out $(SIM_OUT)/poppy --models $(SIM_MODELS) \
		$(if $(RUN),--only '$(RUN)')

# A bench of a later release on sources that lack its change, which it must refuse: SIM_BAD_FILES are the
# sources, RUN the run. A run that could not be built does not count as a refusal.
.PHONY: sim-bad
sim-bad:
	@python3 tools/bench.py verilator --design $(SIM_DESIGN) --out $(SIM_OUT)/bad --jobs $(SIM_JOBS) --models $(SIM_MODELS) \
		--files $(SIM_BAD_FILES) --only '$(RUN)' > $(SIM_OUT)/bad.log 2>&1; status=$$?; \
	grep -E 'PASS|FAIL' $(SIM_OUT)/bad.log | head -3; \
	if [ $$status -ne 1 ] || grep -q "build failed" $(SIM_OUT)/bad.log || ! grep -q " FAIL " $(SIM_OUT)/bad.log; then \
		echo "the bench did not refuse the run $(RUN) on $(firstword $(SIM_BAD_FILES)) and the rest"; exit 1; fi; \
	echo "the bench refused the run $(RUN) on the sources without the change, as it must"

# A run of the bench that is not among the design's sign-off runs, in the simulator: SIM_RUN its plusargs,
# SIM_FILES the sources in place of the design's.
.PHONY: sim-run
sim-run:
	python3 tools/bench.py poppy --design $(SIM_DESIGN) --out $(SIM_OUT) --models $(SIM_MODELS) --run '$(SIM_RUN)' \
		$(if $(SIM_FILES),--files $(SIM_FILES))
