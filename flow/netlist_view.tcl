source flow/view_setup.tcl
set mode $::env(VIEW_MODE)

read_corner_libraries ss
read_routed_design constraints/$mode.sdc

# NETLIST
# Fill, taps and other cells without logic stay out of the netlist.
if {[info exists ::env(VIEW_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
}

# CONSTRAINTS
write_sdc $view_dir/fault_injector_$mode.sdc
