# Sourced by the clock tree stage once the tree stands. Each chain keeps its registers, its ports and its length,
# and is put in a new order in which consecutive registers hang on the same leaf net of the clock tree wherever
# the chain allows. A shift path between two registers of one leaf sees only that leaf's wire as skew, so it meets
# hold without a delay cell; a path between leaves carries the skew of the tree and the derates below their
# branch point, which had cost a hold buffer on most links of the location order.
source flow/scan_settings.tcl

proc is_first_stage {inst} {
    foreach pattern $::first_stages {
        if {[regexp $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Repair can put pairs of inverters on a long chain wire, such as the way from the last register to its scan
# output, clock inverters among them. They are followed like buffers, and those on a chain's way are noted so
# that the reorder can remove them once they drive nothing.
set chain_inverters [dict create]
proc is_inverter {inst} {
    regexp {^(CK)?INV} [[$inst getMaster] getName]
}

# The registers whose SI the net reaches, directly or through buffers and inverters, and the iterms and ports on
# the way.
proc chain_loads {net} {
    set registers {}
    set buffers {}
    set ports {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend registers $inst
            } elseif {[is_buffer $inst]} {
                lappend buffers $iterm
                lappend waiting [[$inst findITerm Y] getNet]
            } elseif {[is_inverter $inst]} {
                dict set ::chain_inverters $inst 1
                lappend waiting [[$inst findITerm Y] getNet]
            }
        }
    }
    list $registers $buffers $ports
}

# The pin that takes a chain out to its scan output: the input of the buffer that drives the port alone, or else
# the port itself. A buffer nearer the last register can also drive that register's logic, and moving its input
# to another register would change the function.
proc chain_exit {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver ne "" && !$loads && [is_buffer $driver]} { return [$driver findITerm A] }
    return $bterm
}

proc chain_order {index} {
    set block [ord::get_db_block]
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set order {}
    set net $head
    while 1 {
        lassign [chain_loads $net] registers buffers ports
        if {[llength $registers] > 1} { error "chain $index forks at [$net getName]" }
        if {![llength $registers]} break
        set inst [lindex $registers 0]
        if {![llength $order]} { set head [[$inst findITerm SI] getNet] }
        lappend order $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {"scan_out\[$index\]" ni $ports} { error "chain $index does not end at scan_out\[$index\]" }
    list $head $order
}

proc squared_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {double($ax - $bx) ** 2 + double($ay - $by) ** 2}
}

# Leaves in the order of their mean place in the old chain, which runs up one half of its strip and back down the
# other; the registers of a leaf by nearest neighbour from the register before them.
proc leaf_order {order} {
    set leaves [dict create]
    set position 0
    foreach inst $order {
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $position $inst]
        incr position
    }
    set ranked {}
    dict for {leaf entries} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
        lappend ranked [list $mean [lmap entry $entries { lindex $entry 1 }]]
    }
    set result {}
    set previous [lindex $order 0]
    foreach leaf [lsort -real -index 0 $ranked] {
        set left [lindex $leaf 1]
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                set distance [squared_distance $previous [lindex $left $i]]
                if {$distance < $best_distance} { set best $i; set best_distance $distance }
            }
            set previous [lindex $left $best]
            lappend result $previous
            set left [lreplace $left $best $best]
        }
    }
    # A chain that would end on a synchronizer's first stage ends on the register before it instead.
    for {set tail [expr {[llength $result] - 1}]} {$tail > 0 && [is_first_stage [lindex $result $tail]]} {incr tail -1} {}
    if {$tail != [llength $result] - 1} {
        set result [concat [lrange $result 0 [expr {$tail - 1}]] [lrange $result [expr {$tail + 1}] end] [list [lindex $result $tail]]]
    }
    return $result
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Buffers, and inverters of the chains' ways, left with no load once the chain's wires are gone, and nets left
# with no pin.
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {!([is_buffer $inst] || [dict exists $::chain_inverters $inst]) || [$inst isDoNotTouch]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} { odb::dbNet_destroy $input }
            incr removed
            set again 1
        }
    }
    return $removed
}

# REORDER
set block [ord::get_db_block]
set leaf_links_before 0
set leaf_links_after 0
set report {}
for {set index 0} {$index < $chains} {incr index} {
    lassign [chain_order $index] head order
    set exit [chain_exit "scan_out\[$index\]"]
    set new [leaf_order $order]

    foreach list [list $order $new] counter {leaf_links_before leaf_links_after} {
        foreach a [lrange $list 0 end-1] b [lrange $list 1 end] {
            if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} { incr $counter }
        }
    }

    foreach inst $new { [$inst findITerm SI] disconnect }
    set net $head
    foreach inst $new {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    $exit disconnect
    $exit connect $net
    lappend report [list $index [llength $new] [[lindex $new 0] getName] [[lindex $new end] getName]]
}
set removed [remove_idle_buffers]
puts "scan order: [llength $report] chains, links within a leaf $leaf_links_before before, $leaf_links_after after; $removed idle buffers removed"

# The new order in the stitch stage's format, with each chain's clock taken from the stitch stage's list.
set file [open $build/scan_chains.txt]
gets $file
while {[gets $file line] >= 0} { dict set chain_clocks [lindex [split $line \t] 0] [lindex [split $line \t] 1] }
close $file
set file [open $build/scan_chains_cts.txt w]
puts $file "chain\tclock\tlength\tfirst\tlast"
foreach row $report { puts $file [join [linsert $row 1 [dict get $chain_clocks [lindex $row 0]]] \t] }
close $file
