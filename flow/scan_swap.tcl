source flow/setup.tcl
load_design $build/power.odb
source flow/rules.tcl

# SCAN FLOPS
# Synthesis maps every register to DFFHQN, whose scan twin SDFH has the same D, CLK and QN pins. Each register is
# rebuilt on its twin under the same name and nets, so it keeps its place in the netlist and its polarity. Scan
# enable comes from the port; scan inputs stay open until the chains are stitched after the first placement.
set scan_enable [$block findNet scan_enable]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan flops: $swapped"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left registers have no scan twin" }

write_db $build/scan.odb
write_def $build/scan.def
