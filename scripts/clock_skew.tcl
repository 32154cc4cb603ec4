set platform /opt/orfs/flow/platforms/asap7
set limit 80.0

# KIT, SLOW CORNER ONLY
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# LAYOUT AND CONSTRAINTS
read_def $::env(DEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# A routed layout is extracted. A placed one only gets estimates, which the report says.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # The extraction reaches the timer through a SPEF file, which every extractor in use writes and reads.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join [expr {[info exists ::env(SKEW_WORK)] ? $::env(SKEW_WORK) : "/tmp"}] skew_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routing"
} elseif {[info exists ::env(REQUIRE_ROUTED)] && $::env(REQUIRE_ROUTED)} {
    puts "FAIL  skew: $::env(DEF) holds no signal routing"
    exit 1
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# A bad case edits the layout here, after it is read and before it is timed.
if {[info exists ::env(PATCH)] && $::env(PATCH) ne ""} {
    source $::env(PATCH)
}

# SINKS
# Every register clock pin and every macro clock pin, each under the one clock that reaches it.
set sinks [dict create]
set faults 0
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach lib_pin [get_lib_pins -quiet [$master getName]/*] {
        if {[get_property $lib_pin is_clock]} {
            lappend macro_pins [sta::find_pin "[$inst getName]/[get_name $lib_pin]"]
        }
    }
}
set seen [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins] {
    # Some macros count as registers as well, so each pin is taken once.
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts "FAIL  skew: [get_full_name $pin] is reached by [llength $clocks] clocks"
        incr faults
        continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] $pin
}

# SKEW BY DOMAIN
# Latest rising arrival at the slow corner, the constraints' late derate applying to every sink alike.
foreach clock [lsort [dict keys $sinks]] {
    set pins [dict get $sinks $clock]
    set early {}
    set late {}
    set macros 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL  skew: no arrival at [get_full_name $pin]"
            incr faults
            continue
        }
        if {$early eq "" || $arrival < [lindex $early 0]} { set early [list $arrival [get_full_name $pin]] }
        if {$late eq "" || $arrival > [lindex $late 0]} { set late [list $arrival [get_full_name $pin]] }
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock]} { incr macros }
    }
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    set status [expr {$skew <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} { incr faults }
    puts [format "%s  skew %s: %.1f ps over %d sinks (%d macro clock pins), at most %.0f ps" \
        $status $clock $skew [llength $pins] $macros $limit]
    puts [format "      earliest %.1f ps at %s" {*}$early]
    puts [format "      latest   %.1f ps at %s" {*}$late]
}
foreach clock [all_clocks] {
    if {![dict exists $sinks [get_name $clock]]} {
        puts "FAIL  skew [get_name $clock]: no sinks found"
        incr faults
    }
}
puts "parasitics $parasitics, slow corner, propagated clocks"
exit [expr {$faults ? 1 : 0}]
