# Equivalence of the netlist view with the final netlist. Both come from the same database, so the job pairs
# their registers one to one and compares the macros at their pins. The checker runs in the folder's real path
# with its inputs one folder below. $(1) is the folder and $(2) the view; only exit 0 is a proof, and a
# difference ends with exit 1.
define view_equivalence
rm -rf $(1) && mkdir -p $(1)/in && cp $(FINAL_NETLIST) $(1)/in/final.v && cp $(2) $(1)/in/view.v && \
printf '%s\n' "input_paths: ['in/final.v', 'in/view.v']" "verilog_design1_top: '$(TOP)'" \
	"verilog_design2_top: '$(TOP)'" "liberty_files: [$(subst $() ,$(comma) ,$(KIT_LIBERTY))]" "registers: paired" \
	"clock: ['gen_clk', 'port_clk']" "threads: $(THREADS)" "budget_wall_s: 900" "report_json: 'report.json'" \
	"log_file: 'equivalence.log'" > $(1)/job.yaml && \
cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1
endef
