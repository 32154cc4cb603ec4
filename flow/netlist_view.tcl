source flow/view_setup.tcl

read_corner_libraries ss
read_routed_design $::env(SDC_FILE)

# Fill, taps and other cells without logic stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $view_dir/fault_injector.v
write_sdc $view_dir/fault_injector.sdc
