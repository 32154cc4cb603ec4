# Equivalence of a netlist of the flow with the RTL: the reference as 'gatesyn help ref' describes it, and the
# job in tools/equivalence.yaml. The checker refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below. The reference's findings name x where
# the RTL reads past the end of an array, so the job lets such an x take any value (golden_x: dont_care).
KIT_LIBERTY = $(wildcard $(foreach vt,L R SL,$(foreach group,INVBUF AO OA SIMPLE SEQ,/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*))) \
	/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
comma = ,
# Macros whose simulation model stands among the sources stay boxes, and every box stays, as synthesis keeps
# the macros whose outputs nothing reads yet.
MODELLED_MACROS = $(foreach macro,fakeram_256x64 fakeregfile_128x64,$(if $(shell grep -lE 'module\s+$(macro)\b' $(SOURCES) 2>/dev/null),--blackbox $(macro)))

# REFERENCE
# Written once from the RTL and shared by every proof: $(1) names the stamp, $(2) the folder, $(3) the sources.
define equivalence_reference
$(eval $(call stamp,$(1),$(DESIGN) $(3) tools/equivalence.mk))
$(2)/ref.v: $(B)/stamps/$(1)
	rm -rf $(2) && mkdir -p $(2) $(B)/logs
	$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(KIT_LIBERTY)) $(MODELLED_MACROS) --all-boxes --remove-port scan_out \
		--findings $(2)/ref.findings -o $$@ $(3) > $(B)/logs/$(1).log 2>&1 \
		|| { tail -20 $(B)/logs/$(1).log; exit 1; }
endef
REFERENCE_DIR = $(B)/reference
$(eval $(call equivalence_reference,reference,$(REFERENCE_DIR),$(SOURCES)))

# PROOFS
# One proof for each netlist: $(1) names it, $(2) is the netlist. A proof of another level gives its folder ($(3)),
# its reference folder ($(4)) and its synthesis stages ($(5)).
define equivalence_proof
$(or $(3),$(B)/$(1))/passed: $(B)/stamps/$(1) $(or $(4),$(REFERENCE_DIR))/ref.v
	rm -rf $(or $(3),$(B)/$(1)) && mkdir -p $(or $(3),$(B)/$(1))/in $(B)/logs
	cp $(or $(4),$(REFERENCE_DIR))/ref.v $(or $(4),$(REFERENCE_DIR))/ref.v.boxes $(or $(4),$(REFERENCE_DIR))/ref.findings \
		$(or $(3),$(B)/$(1))/in/
	python3 scripts/drop_ports.py $(2) scan_out > $(or $(3),$(B)/$(1))/in/net.v
	cp -r $(or $(5),$(B)/synthesis/stages) $(or $(3),$(B)/$(1))/in/stages
	sed 's|LIBERTY|$$(subst $$() ,$$(comma) ,$$(KIT_LIBERTY))|' tools/equivalence.yaml > $(or $(3),$(B)/$(1))/job.yaml
	cd $$$$(realpath $(or $(3),$(B)/$(1))) && $(EQUIVALENCE) --config job.yaml > $$(abspath $(B))/logs/$(1).log 2>&1 \
		|| { tail -30 $$(abspath $(B))/logs/$(1).log; exit 1; }
	touch $$@
endef
