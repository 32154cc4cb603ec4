set platform /opt/orfs/flow/platforms/asap7
set view_odb $::env(VIEW_ODB)
set view_dir $::env(VIEW_DIR)

# Reads the cells of one corner only. With a second corner loaded the fast model took the slow clock-to-output.
proc read_corner_libraries {corner} {
    set tag [string toupper $corner]
    set nldm $::platform/lib/NLDM
    foreach vt {L R SL} {
        foreach group [list INVBUF_${vt}VT_${tag}_nldm_220122 AO_${vt}VT_${tag}_nldm_211120 OA_${vt}VT_${tag}_nldm_211120] {
            read_liberty $nldm/asap7sc7p5t_$group.lib.gz
        }
        read_liberty [lindex [glob $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_*.lib.gz] 0]
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # The macros have a typical view only; the constraints derate it.
    read_liberty $nldm/fakeram_256x64.lib
    read_liberty $nldm/fakeregfile_128x64.lib
}

# The port delays follow the mean clock arrival once the tree is built.
proc read_routed_design {sdc} {
    read_db $::view_odb
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
