# Usage: synth.tcl OUT_DIR TOP SDC FILE..
lassign $argv out top sdc
set sources [lrange $argv 3 end]
set platform /opt/orfs/flow/platforms/asap7
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF); the macros' own, in ns and pF, come last.
foreach vt {L R SL} {
    foreach group {INVBUF_${vt}VT_SS_nldm_220122 AO_${vt}VT_SS_nldm_211120 OA_${vt}VT_SS_nldm_211120 SIMPLE_${vt}VT_SS_nldm_211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group].lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# CELL CHOICE
# Registers map to DFFHQN only, whose scan twin SDFH keeps the same polarity when the flow swaps them.
# Scan flops and latches come from the flow and the RTL's wrappers, never from mapping.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
# Every register of the RTL stays under its name and polarity, so that the equivalence and RTL checks pair them.
# Every macro of the RTL stays, also one whose outputs nothing reads yet.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_thread_count $threads

# DESIGN
# The macros stay instances of their Liberty cells, also where a source carries a simulation model of them.
set boxes {}
foreach file $sources {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach macro {fakeram_256x64 fakeregfile_128x64} {
        if {[regexp "module\\s+$macro\\M" $text]} { lappend boxes -blackbox $macro }
    }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc
synthesize -stages $out/stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
