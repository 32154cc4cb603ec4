source flow/setup.tcl
load_design $::env(ECO_INPUT)
source flow/rules.tcl
source flow/eco_place.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# SLEW ROUND
# The last ECO round repairs slew and hold on its input's extraction, but the wires that it routes anew are
# judged on estimates, and in one run the router led a delay cell's new net round a macro and left that cell
# driving 0.369 ns against the 0.32 ns limit. This round reads the last round's own extraction, resizes each
# driver over the slew limit, and adds no cell, so that no net but those of a resized cell is routed again. A
# driver takes the first cell of its list that clears the limit by the margin at its output, keeps every path
# through it at least the hold margin above the hold limit at both corners, and keeps setup met. A delay cell
# may become a buffer: the delay cells all drive alike and differ only in their delay.
foreach corner {ss ff} { read_spef -corner $corner $::env(ECO_SPEF) }
if {$port_reference_on_extraction} { read_sdc $sdc_file }
set slew_margin 0.8
set hold_margin $eco_hold_margin
set candidates {
    HB {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
    BUF {BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
    INV {INVx3_ASAP7_75t_R INVx4_ASAP7_75t_R INVx5_ASAP7_75t_R INVx6_ASAP7_75t_R INVx8_ASAP7_75t_R}
}

proc worst_slew_ratio {cell} {
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set limit [sta::max_slew_check_limit $pin max]
        if {$limit > 0} { set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}] }
    }
    return $worst
}
proc path_slack {cell kind corner} {
    set worst Inf
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set path [find_timing_paths -through $pin -path_delay $kind -corner $corner]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}

# A logic gate outside the lists takes the stronger sizes of its own function and threshold voltage that the
# flow may use, weakest first: in release 2.2 a NOR2x1 was left over the limit.
proc stronger_cells {from} {
    if {![regexp {^(.*)x([0-9p]+)(_ASAP7_75t_[A-Z]+)$} $from all function size suffix]} { return {} }
    set strength [string map {p .} $size]
    set found {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^${function}x(\[0-9p\]+)${suffix}\$" $name all other]} continue
            if {[string map {p .} $other] <= $strength} continue
            set usable 1
            foreach pattern $::dont_use { if {[string match $pattern $name]} { set usable 0 } }
            if {$usable} { lappend found [list [string map {p .} $other] $name] }
        }
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

set violators {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} continue
    set limit [sta::max_slew_check_limit $pin max]
    if {$limit > 0 && [get_property $pin slew_max] > $limit} { lappend violators [get_property $pin full_name] }
}
puts "slew: [llength $violators] driver pins over the limit: $violators"

set block [ord::get_db_block]
set changed {}
foreach name $violators {
    set cell [get_cells -of_objects [get_pins $name]]
    set inst [$block findInst [get_full_name $cell]]
    set from [[$inst getMaster] getName]
    regexp {^[A-Z]+} $from family
    if {[dict exists $candidates $family]} {
        set list [dict get $candidates $family]
    } else {
        set list [stronger_cells $from]
    }
    if {![llength $list]} { error "slew: no resize list for $from ($name)" }
    set chosen ""
    foreach master $list {
        if {$master eq $from} continue
        replace_cell $cell $master
        set ratio [worst_slew_ratio $cell]
        set hold [expr {min([path_slack $cell min ss], [path_slack $cell min ff])}]
        set setup [path_slack $cell max ss]
        puts [format "slew: %s as %s: slew %.2f of the limit, hold %.2f ps, setup %.2f ps" \
            [$inst getName] $master $ratio $hold $setup]
        if {$ratio <= $slew_margin && $hold >= $hold_margin && $setup >= 0} {
            set chosen $master
            break
        }
    }
    if {$chosen eq ""} {
        # A driver that no size clears within the hold margin keeps its cell and gets a buffer for its loads,
        # whose own delay holds the paths: in release 2.2 the stronger NOR2 cleared the slew but left 5.7 ps of
        # hold into an entry macro's write data.
        replace_cell $cell $from
        set net [get_nets -of_objects [get_pins $name]]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set buffer_name slew_buffer[llength $changed]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -buffer_name $buffer_name -net_name ${buffer_name}_net
        set fed [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
        if {[llength $fed] != 1} { error "slew: the buffer for $name was not inserted" }
        set buffer_cell [get_cells -of_objects $fed]
        set buffer [$block findInst [get_full_name $buffer_cell]]
        set ratio [expr {max([worst_slew_ratio $cell], [worst_slew_ratio $buffer_cell])}]
        set hold [expr {min([path_slack $buffer_cell min ss], [path_slack $buffer_cell min ff])}]
        set setup [path_slack $buffer_cell max ss]
        puts [format "slew: %s buffered by %s: slew %.2f of the limit, hold %.2f ps, setup %.2f ps" \
            [$inst getName] [$buffer getName] $ratio $hold $setup]
        if {$ratio > $slew_margin || $hold < $hold_margin || $setup < 0} { error "slew: no cell of the list clears $name" }
        lappend changed $buffer
    }
    lappend changed $inst
}

# PLACE AND ROUTE
# Only the resized cells move; the wires of their nets are taken up and routed again.
if {[llength $changed]} {
    remove_fillers
    global_route -start_incremental
    set rerouted [place_changed_cells $changed]
    puts "slew: [llength $changed] cells resized, wires of $rerouted nets taken up"
    global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)_congestion.rpt
    filler_placement $fill_cells
    global_connect
    route_until_settled $::env(ECO_REPORTS)_route_drc.rpt
    set antennas [check_antennas -report_file $::env(ECO_REPORTS)_antenna.rpt]
    if {$antennas} { error "$antennas antenna violations after the slew round's route" }
}

write_db $::env(ECO_OUTPUT)
file mkdir [file dirname $::env(ECO_DEF)]
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
