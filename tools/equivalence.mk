# Equivalence of the flow's last netlist with the RTL: the reference as 'gatesyn help ref' describes it, and the
# job in tools/equivalence.yaml. The checker refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below. The reference's findings name x where
# the RTL reads past the end of an array, so the job lets such an x take any value (golden_x: dont_care).
EQUIVALENCE_DIR = $(B)/equivalence
KIT_LIBERTY = $(wildcard $(foreach vt,L R SL,$(foreach group,INVBUF AO OA SIMPLE SEQ,/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*))) \
	/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
comma = ,
# Macros whose simulation model stands among the sources stay boxes, and every box stays, as synthesis keeps
# the macros whose outputs nothing reads yet.
MODELLED_MACROS = $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(if $(shell grep -lE 'module\s+$(macro)\b' $(SOURCES)),--blackbox $(macro)))

# One proof for each netlist: $(1) names it, $(2) is the netlist.
define equivalence_proof
$(B)/$(1)/passed: $(B)/stamps/$(1)
	rm -rf $(B)/$(1) && mkdir -p $(B)/$(1)/in $(B)/logs
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(KIT_LIBERTY)) $(MODELLED_MACROS) --all-boxes --remove-port scan_out \
		--findings $(B)/$(1)/in/ref.findings -o $(B)/$(1)/in/ref.v $(SOURCES) > $(B)/logs/$(1)_reference.log 2>&1 \
		|| { tail -20 $(B)/logs/$(1)_reference.log; exit 1; }
	python3 scripts/drop_ports.py $(2) scan_out > $(B)/$(1)/in/net.v
	cp -r $(B)/synthesis/stages $(B)/$(1)/in/stages
	sed 's|LIBERTY|$$(subst $$() ,$$(comma) ,$$(KIT_LIBERTY))|' tools/equivalence.yaml > $(B)/$(1)/job.yaml
	cd $$$$(realpath $(B)/$(1)) && $(EQUIVALENCE) --config job.yaml > $$(abspath $(B))/logs/$(1).log 2>&1 \
		|| { tail -30 $$(abspath $(B))/logs/$(1).log; exit 1; }
	touch $$@
endef
