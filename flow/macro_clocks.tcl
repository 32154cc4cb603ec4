# Sourced twice by the clock tree stage. Every input of both macro types needs 50 ps of hold. Left to the tree
# builder, the macros' clock pins joined clusters of registers up to 200 um away and came 60 to 100 ps after the
# registers, and hold repair put delay cells on nearly every data pin. The pins are taken off the clock before
# the tree is built. Afterwards each group of macros (the rule table, the frame buffer's write and read sides, and
# in the derivative the entry macros' write and read sides) gets a small tree of its own: a chain of buffers from
# a branch of the register tree, a driver above the group and a leaf buffer for each macro in the row above it.
# The chain's length is chosen by the clock's skew with the group in place (CHAIN BY SKEW below). The frame
# buffer's lower bank is reached down a 37 um pin channel, so the leaves of the upper bank get one more buffer to
# match. The data inputs keep hundreds of ps of setup, and the read data gains the same time.
#
# Where a macro's clock comes through a clock gate (release 2.2), the group is keyed by the gate's clock, and the
# gate is taken off the clock with its macros. After the tree the group's chain ends at its gates, which stand
# above the group and drive the leaves of their own macros. The frame buffer's two banks are one group, so their
# gated branches share a chain and the upper bank's leaves keep their matching buffer.
set macro_lead 25
set chain_buffer BUFx6f_ASAP7_75t_R
set group_driver BUFx12f_ASAP7_75t_R
set leaf_buffer BUFx4f_ASAP7_75t_R
set gate_master ICGx5_ASAP7_75t_L

if {![info exists macro_groups]} {
    # BEFORE THE TREE
    set macro_groups [dict create]
    set gate_pins [dict create]
    set gate_clocks [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            set gate ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    set gate [[$driver getInst] getName]
                }
            }
            if {$gate ne "" && ![dict exists $gate_clocks $gate]} {
                dict set gate_clocks $gate [[[[$block findInst $gate] findITerm CLK] getNet] getName]
            }
            set clock [expr {$gate eq "" ? [$net getName] : [dict get $gate_clocks $gate]}]
            set group "$clock [[$inst getMaster] getName]"
            # The entry macros share the buffer's master and clock nets but stand far from it, so they get groups
            # of their own: joined to the buffer's, the driver would land at the mean x, in the notch.
            if {[string match u_descriptor_store* [$inst getName]]} { append group " entries" }
            dict lappend macro_groups $group $iterm
            if {$gate ne ""} { dict lappend gate_pins "$group\n$gate" $iterm }
            $iterm disconnect
        }
    }
    set macro_gates [dict create]
    dict for {key pins} $gate_pins {
        lassign [split $key \n] group gate
        dict set macro_gates $group $gate $pins
    }
    dict for {gate clock} $gate_clocks { [[$block findInst $gate] findITerm CLK] disconnect }
    puts "macro clock pins taken off the clock: [llength [concat {*}[dict values $macro_groups]]]"
    puts "macro clock gates taken off the clock: [dict size $gate_clocks]"
    return
}

# AFTER THE TREE
proc pin_of {iterm} {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Nets of the tree that carry the clock uninverted, with the late arrival and place of their driver. Gated
# branches are left out.
proc tree_branches {root} {
    set found {}
    set waiting [list $root 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV)} $master]} continue
            set output [[$inst findITerm Y] getNet]
            set flip [expr {[string match BUF* $master] ? $inverted : !$inverted}]
            if {!$flip} {
                lappend found [list $output [get_property [pin_of [$inst findITerm Y]] arrival_max_rise] {*}[$inst getLocation]]
            }
            lappend waiting $output $flip
        }
    }
    return $found
}

proc register_mean {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$total / $count}
}

# A buffer whose place falls outside the L-shaped core, such as a chain buffer on the straight line between a
# branch and a driver on either side of the notch, is moved to the nearest edge of the core.
set moved_into_core 0
proc into_core {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round($::core_margin * $dbu)}]
    set notch_x [expr {[$die xMax] - round($::notch_width * $dbu) - $margin}]
    set notch_y [expr {[$die yMax] - round($::notch_height * $dbu) - $margin}]
    set room [expr {round(2.0 * $dbu)}]
    set inside_x $x
    set inside_y $y
    if {$x < [$core xMin]} { set inside_x [$core xMin] }
    if {$y < [$core yMin]} { set inside_y [$core yMin] }
    if {$x >= [$core xMax]} { set inside_x [expr {[$core xMax] - $room}] }
    if {$y >= [$core yMax]} { set inside_y [expr {[$core yMax] - $room}] }
    if {$inside_x >= $notch_x && $inside_y >= $notch_y} {
        if {$inside_x - $notch_x < $inside_y - $notch_y} {
            set inside_x [expr {$notch_x - $room}]
        } else {
            set inside_y [expr {$notch_y - $room}]
        }
    }
    if {$inside_x != $x || $inside_y != $y} { incr ::moved_into_core }
    list $inside_x $inside_y
}

proc new_buffer {master name input x y} {
    set block [ord::get_db_block]
    lassign [into_core [expr {round($x)}] [expr {round($y)}]] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# A chain of length buffers from the source to the group's driver, spread evenly between them, and a leaf
# buffer for each pin in the row above its macro.
proc build_group {name source source_x source_y pins x y length {gates {}}} {
    set net $source
    for {set step 1} {$step <= $length} {incr step} {
        set share [expr {double($step) / ($length + 1)}]
        if {[dict size $gates]} { set share [expr {double($step - 1) / $length}] }
        set master [expr {[dict size $gates] && $step == 1 ? $::group_driver : $::chain_buffer}]
        set net [new_buffer $master ${name}_chain$step $net \
                     [expr {$source_x + $share * ($x - $source_x)}] [expr {$source_y + $share * ($y - $source_y)}]]
    }
    if {[dict size $gates]} {
        build_gated_branches $name $net $y $gates
        return
    }
    set net [new_buffer $::group_driver ${name}_driver $net $x $y]
    set leaf 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        $iterm connect [new_buffer $::leaf_buffer ${name}_leaf$leaf $net $pin_x $y]
        incr leaf
    }
}

# CHAIN BY SKEW
# Of the given chain lengths, the one that gives the clock the least skew, by skew_of, among those that leave the
# paths from the macros entry_slack ps of setup; a shorter chain is kept unless a longer one gains a ps. Every
# group is chosen so, the entry groups by the skew over the registers and the others by the skew over the
# registers and the macro pins that stand, each again once all groups stand, so that a group built early sees the
# others. A group that is not gated must not bring its pins after the registers' mean, as it stands with that
# chain in place, where some chain can. The nearest chain to the target had left the frame buffer's write clock, slowest of the gated
# groups even with one chain buffer, 85.9 ps from the entry store's writes on gen_clk (release 2.2's second
# layout).
proc choose_chain {name group net source_x source_y pins x y lengths gates skew_of} {
    set clock [lindex $group 0]
    set chosen ""
    set late ""
    set first ""
    foreach length $lengths {
        build_group $name $net $source_x $source_y $pins $x $y $length $gates
        estimate_parasitics -placement
        if {[balance_group $name $pins 15]} { estimate_parasitics -placement }
        set skew [$skew_of $clock]
        set slack [macro_slack $pins]
        set mean [group_arrival $pins]
        set registers [register_mean $clock]
        set latest [expr {[dict size $gates] ? Inf : $registers}]
        puts [format "chain of %d for %s: mean %.1f ps, registers %.1f ps, skew %.1f ps, slack from the macros %.1f ps" \
                  $length $group $mean $registers $skew $slack]
        if {$first eq ""} { set first [list $mean $registers] }
        if {$slack >= $::entry_slack && $mean <= $latest && ($chosen eq "" || $skew < [lindex $chosen 1] - 1)} {
            set chosen [list $length $skew]
        }
        if {$slack >= $::entry_slack && ($late eq "" || $skew < [lindex $late 1] - 1)} {
            set late [list $length $skew]
        }
        remove_group $name $gates
    }
    set fits [expr {$chosen ne ""}]
    if {!$fits} { set chosen $late }
    if {$chosen eq ""} { error "no chain for $group keeps $::entry_slack ps of slack from the macros" }
    set length [lindex $chosen 0]
    build_group $name $net $source_x $source_y $pins $x $y $length $gates
    estimate_parasitics -placement
    balance_group $name $pins 15
    return [list $length $fits {*}$first]
}

# GATED BRANCHES
# A gated group's chain starts at the root buffer's output, with its first buffer, of the group driver's size,
# beside the root buffer, so that the register tree carries one buffer's pin rather than the wire to the stack:
# hung on the nearest branches, the gated groups of release 2.2's first trees made the registers on those
# branches up to 35 ps later. Each gate is sized up to drive its leaves itself, in the leaves' row at its macros'
# mean x, and the second gate of a group 3 um east of the first, so that legalisation moves neither far. With a
# driver of its own behind the gate, a gated branch came 40 to 70 ps after its target. A buffer beside each gate
# takes it off the chain, so that the clock gate drivers of the tree stage find a buffer to copy at the gate's own
# level.
proc build_gated_branches {name net y gates} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    set leaf 0
    dict for {gate pins} $gates {
        set x [expr {3.0 * $dbu * $index}]
        foreach iterm $pins {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            set x [expr {$x + double($pin_x) / [llength $pins]}]
        }
        set inst [$block findInst $gate]
        lassign [into_core [expr {round($x)}] $y] gate_x gate_y
        $inst setLocation $gate_x $gate_y
        $inst setPlacementStatus PLACED
        [$inst findITerm CLK] connect [new_buffer $::leaf_buffer ${name}_gate$index $net [expr {$gate_x - $dbu}] $gate_y]
        $inst swapMaster [[ord::get_db] findMaster $::gate_master]
        set driver [[$inst findITerm GCLK] getNet]
        $driver setSigType CLOCK
        foreach iterm $pins {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            $iterm connect [new_buffer $::leaf_buffer ${name}_leaf$leaf $driver $pin_x $y]
            incr leaf
        }
        incr index
    }
}

# One more buffer in front of each leaf whose pin comes over margin ps before the group's latest.
proc balance_group {name pins margin} {
    set block [ord::get_db_block]
    set latest [tcl::mathfunc::max {*}[lmap iterm $pins { get_property [pin_of $iterm] arrival_max_rise }]]
    set added 0
    foreach iterm $pins {
        if {[get_property [pin_of $iterm] arrival_max_rise] > $latest - $margin} continue
        set leaf [[driver_of [$iterm getNet]] getInst]
        set input [[$leaf findITerm A] getNet]
        [$leaf findITerm A] disconnect
        lassign [$leaf getLocation] x y
        set net [new_buffer $::leaf_buffer [$leaf getName]_early $input $x $y]
        [$leaf findITerm A] connect $net
        incr added
    }
    return $added
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc remove_group {name {gates {}}} {
    set block [ord::get_db_block]
    foreach gate [dict keys $gates] { [[$block findInst $gate] findITerm CLK] disconnect }
    foreach inst [$block getInsts] {
        if {![string match ${name}_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm disconnect } }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

proc group_arrival {pins} {
    set total 0.0
    foreach iterm $pins { set total [expr {$total + [get_property [pin_of $iterm] arrival_max_rise]}] }
    expr {$total / [llength $pins]}
}

# Skew at the slow corner over the register and macro clock pins that the clock reaches now.
proc domain_skew {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# The same over the macro clock pins of the clock's groups that hang on a tree now, as the skew check counts them.
proc domain_skew_with_macros {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { lappend arrivals $arrival }
    }
    dict for {group pins} $::macro_groups {
        if {[lindex $group 0] ne $clock} continue
        foreach iterm $pins {
            if {[$iterm getNet] ne "NULL"} { lappend arrivals [get_property [pin_of $iterm] arrival_max_rise] }
        }
    }
    expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Worst setup slack at the slow corner of the paths that start at the group's macros.
proc macro_slack {pins} {
    set cells [lmap iterm $pins { get_cells [string map {\\ {}} [[$iterm getInst] getName]] }]
    set worst Inf
    foreach path [find_timing_paths -from $cells -path_delay max -corner ss] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The branch nearest the driver's place among those that arrive by the limit. Where none does, the earliest
# branch is taken, since no source can bring the pins sooner.
proc nearest_branch {branches limit x y} {
    set ::branch_fallback 0
    set source ""
    set best Inf
    set earliest ""
    foreach branch $branches {
        lassign $branch net arrival branch_x branch_y
        if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest $branch }
        if {$arrival > $limit} continue
        set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$distance < $best} { set source $branch; set best $distance }
    }
    if {$source eq ""} {
        puts "no branch arrives by [format %.1f $limit] ps: the earliest, at [format %.1f [lindex $earliest 1]] ps, is taken"
        set ::branch_fallback 1
        return $earliest
    }
    return $source
}

# MACRO GROUP CHAINS
# A fixed lead suited the groups badly. The entry macros' nearest branch brought them 24 ps before the lead with
# no chain buffer, one buffer overshot it, and the short chain set the port clock's skew at 84.8 ps (run r19). A
# group hung on a branch with a chain of none puts the wire to its driver on that branch and slows every register
# below it: in release 2.1.1 the frame buffer's write group, on the earlier branch that its target asked for,
# moved the gen_clk registers' mean from 277 to 306 ps after the target had been taken, and the tree stage left
# the pins' mean 75 ps before the latest register (82.3 ps of skew after routing). So each chain, and each
# earlier source, is judged by the skew and the registers' mean with the group's own wires in place (run r42).
set entry_slack 20
set group_lengths {0 1 2 3 4}
set gated_lengths {1 2 3 4 5 6}

estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set row [expr {round(0.27 * $dbu)}]
set index 0
set builds [dict create]
dict for {group pins} $macro_groups {
    lassign $group clock master
    set gates [expr {[dict exists $macro_gates $group] ? [dict get $macro_gates $group] : {}}]
    set target [expr {[register_mean $clock] - $macro_lead}]

    # The driver stands just north of the group's highest clock pin, above the macros, at the pins' mean x.
    set x 0.0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set x [expr {$x + double($pin_x) / [llength $pins]}]
        set y [expr {max($y, [[[$iterm getInst] getBBox] yMax])}]
    }
    set y [expr {($y / $row + 2) * $row}]

    # A gated group starts at the root. Any other starts at the nearest branch that leaves room for the driver,
    # the leaves and their wires before the target. Where no chain from it keeps the pins before the registers'
    # mean, the next source must arrive earlier by the miss of a chain of none, until the earliest branch.
    set branches [tree_branches [$block findNet $clock]]
    set name macro_clock$index
    if {[dict size $gates]} {
        lassign [lindex $branches 0] net arrival source_x source_y
        set lengths $gated_lengths
        set skew_of domain_skew_with_macros
        set length [lindex [choose_chain $name $group $net $source_x $source_y $pins $x $y $lengths $gates $skew_of] 0]
    } else {
        set lengths $group_lengths
        set skew_of [expr {[string match "* entries" $group] ? "domain_skew" : "domain_skew_with_macros"}]
        set limit [expr {$target - 110}]
        for {set round 0} {$round < 12} {incr round} {
            lassign [nearest_branch $branches $limit $x $y] net arrival source_x source_y
            lassign [choose_chain $name $group $net $source_x $source_y $pins $x $y $lengths $gates $skew_of] \
                length fits mean registers
            if {$fits || $::branch_fallback || $round == 11} break
            remove_group $name $gates
            set limit [expr {$arrival - ($mean - $registers)}]
        }
    }
    dict set builds $group [list $name $net $source_x $source_y $pins $x $y $gates $lengths $skew_of]
    set arrivals [lmap iterm $pins { get_property [pin_of $iterm] arrival_max_rise }]
    puts [format "macro group %s: %d pins at %.1f to %.1f ps, mean %.1f, target %.1f, chain of %d" $group [llength $pins] \
              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [group_arrival $pins] $target $length]
    incr index
}
dict for {group saved} $builds {
    lassign $saved name net source_x source_y pins x y gates lengths skew_of
    remove_group $name $gates
    set length [lindex [choose_chain $name $group $net $source_x $source_y $pins $x $y $lengths $gates $skew_of] 0]
    puts [format "group %s chosen again: chain of %d, mean %.1f ps" $group $length [group_arrival $pins]]
}
puts "macro clock buffers moved into the core: $moved_into_core"
global_connect
unset macro_groups macro_gates gate_clocks gate_pins builds
