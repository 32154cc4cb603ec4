# SCAN SHIFT AND RESET RUNS
# Both run in the simulator, in four states. SCAN_CASE names a file of edits that derives a faulty netlist from
# the placed one, and RESET_CASE an RTL file that stands in for the design source holding the same module.
SCAN_MODELS = macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv
SCAN_BAD_CASES = tests/cases/scan_chains_miswired.txt tests/cases/scan_gate_test_enable_low.txt
RESET_BAD_CASE = tests/cases/tx_port_no_reset.sv
DFT_THREADS ?= 4
SCAN_RUN = python3 tools/dft_sim.py scan --netlist $(B)/placed.v --chains $(B)/scan_chains.txt --models $(SCAN_MODELS) \
	--threads $(DFT_THREADS)
RESET_SOURCES ?= $(SOURCES)
RESET_BENCH ?= tests/reset/reset_tb.sv
RESET_RUN = python3 tools/dft_sim.py reset --bench $(RESET_BENCH) --sources $(RESET_SOURCES) --models $(SIM_MODELS) \
	--threads $(DFT_THREADS) --out $(SIM_OUT)/reset

.PHONY: scan-sim scan-sim-final scan-sim-bad reset-sim reset-sim-bad

scan-sim: $(B)/placed.odb
	$(SCAN_RUN) --out $(B)/scan_sim $(if $(SCAN_CASE),--cases $(SCAN_CASE))

# The final netlist, with the chains in the order that the clock tree stage gave them. Another level gives its
# own netlist, chain file and folder.
SCAN_FINAL_ODB ?= $(B)/final.odb
SCAN_FINAL_NETLIST ?= $(B)/final.v
SCAN_FINAL_CHAINS ?= $(B)/scan_chains_cts.txt
SCAN_FINAL_OUT ?= $(B)/scan_sim_final
scan-sim-final: $(SCAN_FINAL_ODB)
	python3 tools/dft_sim.py scan --netlist $(SCAN_FINAL_NETLIST) --chains $(SCAN_FINAL_CHAINS) --models $(SCAN_MODELS) \
		--threads $(DFT_THREADS) --out $(SCAN_FINAL_OUT)

# The bad netlists run side by side, and the target passes only if the testbench refuses each of them.
scan-sim-bad: $(B)/placed.odb
	$(SCAN_RUN) --out $(B)/scan_sim --cases $(SCAN_BAD_CASES) --expect-fail

reset-sim:
	$(RESET_RUN) $(if $(RESET_CASE),--replace $(RESET_CASE))

reset-sim-bad:
	$(RESET_RUN) --replace $(RESET_BAD_CASE) --expect-fail

# FLUSH GAP RUN
# The bench of a port reset that a generator reset follows 1.0 to 2.0 ns after its release, on the sources $(1),
# into the folder $(2). Only the summary of each gap is shown; every run and its first errors are in the log.
# $(3) may be --expect-fail.
FLUSH_GAP_BENCH := tests/reset/flush_gap_tb.sv
flush_gap_run = python3 tools/dft_sim.py reset --bench $(FLUSH_GAP_BENCH) --tag FLUSH-GAP-SIM --show INFO \
	--sources $(1) --models $(SIM_MODELS) --threads $(DFT_THREADS) --out $(2) $(3)
