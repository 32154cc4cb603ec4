source flow/setup.tcl
load_design $::env(ECO_INPUT)
source flow/rules.tcl
source flow/eco_place.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# PARASITICS
# The routed layout as extracted by the stage before, for both corners: the kit has one set of extraction rules.
# Nets that the repair changes fall back on the estimate from their routes, which is made first.
estimate_parasitics -global_routing
foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_SPEF) }
if {$port_reference_on_extraction} { read_sdc $sdc_file }
report_worst_slack -max
report_worst_slack -min

# REPAIR
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# PORT BUFFERS
# Every input port must meet only buffers or inverters, and every output port be driven by one. The repairs left
# the reset pins, the handshake ports, a few rx_data bits and most scan inputs without one; each such port gets
# a buffer beside its pin.
source constraints/scan_ports.tcl
proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {gen_clk port_clk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$bterm getIoType] eq "INPUT"} {
            if {![is_buffer $inst]} { set bare 1 }
        } elseif {[$iterm isOutputSignal] && ![is_buffer $inst]} {
            set bare 1
        }
    }
    if {!$bare} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [get_nets [escaped [$net getName]]] \
        -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_buffer_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

repair_design
repair_timing -setup

# Ends that miss hold are aimed a few ps past the margin: their nets are routed anew after the repair, and in
# one run the frame buffer's write data lost up to 10 ps to the new wires. The margin itself is wider than the
# earlier stages' as well, since seven ends that the repair had left at 4 ps missed by up to 2.6 ps once routed.
# Sign-off times hold between the gated branches of a clock up to 8.5 ps worse than this stage does on the same
# layout, with the same extraction (run r10: -0.16 ps where this stage saw +8.37 ps, the capture branch's leaf
# buffer slower there), so the margin covers that gap on top of the 8 ps of the earlier ECO.
set hold_beyond 6
set hold_margin $eco_hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_beyond -hold_missed_only

# SHIFT HOLD
# The chain inputs are timed in the shift mode alone, where the first register of a chain can sit on a late
# leaf. They get their shift hold budget here, and no setup budget, before one more hold repair.
foreach port [get_ports {scan_in[*]}] {
    set clock [chain_clock $port]
    if {$clock eq ""} continue
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
}
repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_beyond -hold_missed_only

# The delay cells that hold repair adds are weak, and a few drove long wires past the slew limit. Slew is
# repaired once more with some margin, and hold after it.
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin -hold_beyond $hold_beyond -hold_missed_only
set_dont_use $hold_cells

# Cells that the repair left as they were stay where they are; new and resized cells are placed and their
# nets routed again. A cell that only changed its threshold voltage keeps its place and wires: in release 1.1.1's
# third round such a swap of one hold buffer sent its input net to be routed again, 23 ps faster, and the frame
# buffer's write data on the same net, left at +19 ps by the repair, missed hold by 1.15 ps.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $before $name]} {
        lappend changed $inst
    } elseif {[dict get $before $name] ne [$master getName]
              && ![same_footprint [[ord::get_db] findMaster [dict get $before $name]] $master]} {
        lappend changed $inst
    }
}
set rerouted [place_changed_cells $changed]
puts "eco: [llength $changed] new or resized cells"
puts "eco: wires of $rerouted nets taken up"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)_congestion.rpt

# ROUTE AND FILL
# The router also goes on from the routed database's own leftover markers, so this call runs even where the
# repair changed nothing.
filler_placement $fill_cells
global_connect
route_until_settled $::env(ECO_REPORTS)_route_drc.rpt

# Where the router settles with violations left, the nets that they name lose their wires and are routed again from
# their guides. On release 1.0.1's first round, 223 violations on M6 and the cuts beside it stayed over the pin
# edge of the frame buffer's first macro column through five calls. Release 1.1.1 with its trunks held to M6 and
# M7 still had 124 there after two such rounds (176 and then 92 nets taken up), so up to four are run.
for {set round 1} {$round <= 4} {incr round} {
    set file [open $::env(ECO_REPORTS)_route_drc.rpt]
    set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $file]]]
    close $file
    if {![llength $nets]} break
    foreach entry $nets {
        set net [$block findNet [string range $entry 4 end]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: wires of [llength $nets] nets with violations taken up"
    route_until_settled $::env(ECO_REPORTS)_route_drc.rpt
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)_antenna.rpt]
if {$antennas} { error "$antennas antenna violations after the ECO route" }

estimate_parasitics -global_routing
foreach clock {gen_clk port_clk} {
    report_checks -path_delay max -corner ss -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3
}
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_OUTPUT)
file mkdir [file dirname $::env(ECO_DEF)]
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
