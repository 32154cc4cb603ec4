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
