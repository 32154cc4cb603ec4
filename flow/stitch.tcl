source flow/setup.tcl
load_design $build/global.odb
source flow/rules.tcl

source flow/scan_settings.tcl

# CLOCK DOMAINS
# A register belongs to the clock port that its clock pin reaches back through clock gates and buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set dbu [$block getDbUnitsPerMicron]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "no clock port reaches [$inst getName]" }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}
set total 0
dict for {root flops} $domains { incr total [llength $flops] }

# CHAIN COUNTS
# Chains are shared out by register count, at least one for each clock.
set counts {}
set left $chains
set roots [lsort [dict keys $domains]]
foreach root [lrange $roots 0 end-1] {
    set share [expr {max(1, round($chains * double([llength [dict get $domains $root]]) / $total))}]
    dict set counts $root $share
    incr left -$share
}
dict set counts [lindex $roots end] $left

# ORDER BY LOCATION
# Each clock's registers are cut into as many strips by x as it has chains, of equal count. A chain runs up the
# west half of its strip and back down the east half, so both its ends lie near the south edge and its pins.
proc is_first_stage {inst} {
    foreach pattern $::first_stages {
        if {[regexp $pattern [$inst getName]]} { return 1 }
    }
    return 0
}
set built {}
dict for {root flops} $domains {
    set count [dict get $counts $root]
    set flops [lsort -integer -index 1 $flops]
    set size [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $flops [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
        set order [lmap entry [concat $up $down] { lindex $entry 0 }]
        # A chain that would end on a synchronizer's first stage ends on the register before it instead.
        for {set tail [expr {[llength $order] - 1}]} {$tail > 0 && [is_first_stage [lindex $order $tail]]} {incr tail -1} {}
        if {$tail != [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]
        }
        lappend built [list [lindex [lindex $strip 0] 1] $root $order]
    }
}

# PORTS
# The chains are taken west to east and given the scan ports in the order that the ports lie on the south edge.
proc port_x {name} {
    [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox
}
set ports {}
for {set index 0} {$index < $chains} {incr index} {
    lappend ports [list $index [[port_x "scan_in\[$index\]"] xMin]]
}
set ports [lsort -integer -index 1 $ports]
set built [lsort -integer -index 0 $built]

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# STITCH
set report {}
foreach chain $built port $ports {
    lassign $chain west root order
    set index [lindex $port 0]
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    # scan_out is tied low in the RTL, through a port buffer: that buffer now takes the chain's last output.
    set out [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$out getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $net
    } else {
        if {$driver ne ""} { $driver disconnect }
        [[ord::get_db_block] findBTerm "scan_out\[$index\]"] connect $net
    }
    lappend report [list $index $root [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Tie cells that drove only the scan outputs go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
}

set file [open $build/scan_chains.txt w]
puts $file "chain\tclock\tlength\tfirst\tlast"
foreach row $report { puts $file [join $row \t] }
close $file
foreach row $report { puts "chain [lindex $row 0]: [lindex $row 1], [lindex $row 2] registers" }

write_db $build/stitched.odb
write_def $build/stitched.def
