set platform /opt/orfs/flow/platforms/asap7

# TYPICAL CORNER
# The flow's set-up reads only the slow and fast libraries, and no corner can be added once a library is read, so
# this report reads the typical libraries itself. The macros have a typical view only.
define_corners tt
foreach vt {L R SL} {
    foreach group [list INVBUF_${vt}VT_TT_nldm_220122 AO_${vt}VT_TT_nldm_211120 OA_${vt}VT_TT_nldm_211120] {
        read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
    }
    read_liberty -corner tt [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_*.lib.gz] 0]
    read_liberty -corner tt $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty -corner tt $platform/lib/NLDM/fakeram_256x64.lib
read_liberty -corner tt $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(POWER_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# PARASITICS
# From the global route where the database has one, and then with the clock tree propagated. A placed database
# has ideal clocks, since an unbuffered clock net would give its sinks a slew that no tree leaves.
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} { incr routed_nets }
}
if {$routed_nets > 0} {
    estimate_parasitics -global_routing
    set_propagated_clock [all_clocks]
    set parasitics "global route of $routed_nets nets, propagated clocks"
} else {
    estimate_parasitics -placement
    set parasitics "placement, ideal clocks"
}

# OPERATION
# Scan is held off and both resets are released, as through the workload.
set_case_analysis 0 [get_ports {scan_enable scan_mode scan_in[*]}]
set_case_analysis 1 [get_ports {gen_rst_n port_rst_n}]

# DATA ACTIVITY
# Densities below are in transitions per ns. Every input defaults to 0.5 transitions a generator cycle: the
# workload sends a beat of random payload in every cycle, so each rx_data bit changes in about half of them, and
# the logic carries that activity inward. The default is given to the inputs and not design-wide, because a
# design-wide value would replace the macro clock pins' own activity below. The frame's keep, last and stream
# inputs change at frame boundaries only (about 2 transitions in a 38-beat frame), and the handshakes stay high.
set_cmd_units -time ns
set_power_activity -input -activity 0.5 -clock gen_clk
set_power_activity -input_ports [get_ports {rx_keep[*] rx_last rx_stream[*]}] -activity 0.05 -clock gen_clk
set_power_activity -input_ports [get_ports {rx_valid tx_ready}] -activity 0 -duty 1

# MACRO CLOCK PINS
# Left alone, a gated macro clock pin would take its clock's full activity under a design-wide setting, and
# otherwise one derived from its gate's enable, neither of which is the workload's. Each pin takes the rising
# edges that the workload run counted there, two transitions each, over the run's duration.
set edges_file [open $::env(POWER_EDGES)]
set duration_ns 0
set counts {}
foreach line [split [read $edges_file] "\n"] {
    if {[regexp {^duration_ns ([0-9.]+)$} $line -> value]} {
        set duration_ns $value
    } elseif {[regexp {^(\S+) (wclk|rclk|clk) ([0-9]+)$} $line -> instance pin edges]} {
        dict set counts $instance/$pin $edges
    } elseif {$line ne ""} {
        error "cannot read the line '$line' of $::env(POWER_EDGES)"
    }
}
close $edges_file
if {$duration_ns <= 0} { error "$::env(POWER_EDGES) gives no duration" }

set macros [concat [get_cells -filter "ref_name == fakeregfile_128x64" *] \
    [get_cells -filter "ref_name == fakeram_256x64" *]]
set clock_pins {}
foreach pin [get_pins -of_objects $macros] {
    if {[get_property $pin name] in {wclk rclk clk}} { lappend clock_pins $pin }
}
if {[llength $macros] != 27 || [llength $clock_pins] != 51} {
    error "[llength $macros] macros with [llength $clock_pins] clock pins in the database, 27 and 51 expected"
}
if {[dict size $counts] != 51} { error "[dict size $counts] pin counts in $::env(POWER_EDGES), 51 expected" }

dict for {name edges} $counts {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "no macro clock pin $name in the database" }
    set_power_activity -pins $pin -density [expr {2.0 * $edges / $duration_ns}] -duty 0.5
}

# The activity that the engine will use is read back on every pin, and must be the count's within 0.1%. A pin
# that is fed straight from a clock port keeps the clock's own activity, which a free-running count matches.
set clock_milliwatts 0.0
set origins {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {![dict exists $counts $name]} { error "the counts have no line for $name" }
    set wanted [expr {2.0 * [dict get $counts $name] / $duration_ns * 1e9}]
    lassign [get_property $pin activity] density duty origin
    if {abs($density - $wanted) > 0.001 * $wanted} {
        error "$name switches at [format %.4g $density] per second, the count gives [format %.4g $wanted]"
    }
    dict incr origins $origin
    set clock_milliwatts [expr {$clock_milliwatts + 1.345e-12 * $density * 1e3}]
}

# REPORT
set report $::env(POWER_REPORT)
set header [open $report w]
puts $header "database $::env(POWER_DB), corner tt"
puts $header "parasitics from $parasitics"
puts $header "macro clock pins: 51 from $::env(POWER_EDGES) over [format %.3f $duration_ns] ns ([join $origins { }]),\
    [format %.2f $clock_milliwatts] mW at 1.345 pJ a transition"
puts $header ""
close $header
report_power -corner tt -digits 4 >> $report
report_power -corner tt -digits 4 -instances $macros >> $report
