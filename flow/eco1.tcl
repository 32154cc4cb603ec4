source flow/setup.tcl
load_design $::env(ECO_INPUT)
source flow/rules.tcl
source flow/eco_place.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(ECO_REPORTS)
file mkdir $reports
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# PATCH
# The cone of the patch, built by scripts/eco_patch.py from the patched synthesis: its cells, its nets, the new
# register and the changed registers' D pins.
source $::env(ECO_PATCH_TCL)
puts "eco1: [llength $eco_new_cells] cone cells, [llength $eco_new_registers] new registers"

# DEAD GATES
# A changed register's old D net, and every net behind it, goes with its driver once nothing reads it.
proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
proc is_sweepable {inst} {
    set master [[$inst getMaster] getName]
    expr {![regexp {^(DFF|SDF|ICG|fake|TAP|FILLER|DECAP|TIE)} $master] && ![$inst isDoNotTouch]}
}
set touched [dict create]
set removed {}
# The queue holds names, since a net that feeds two changed pins is queued twice and is gone the second time.
set queue [lmap net $eco_old_d_nets { $net getName }]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[net_loads $net]} {
        dict set touched [$net getName] 1
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_sweepable $driver]} {
        dict set touched [$net getName] 1
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]]} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        set in [$iterm getNet]
        if {$in ne "NULL" && ![$in isSpecial] && [$iterm isInputSignal]} { lappend inputs [$in getName] }
    }
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach out $outputs {
        dict unset touched [$out getName]
        odb::dbNet_destroy $out
    }
    lappend queue {*}$inputs
}
puts "eco1: [llength $removed] dead cells removed"

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells that drive its nets and of the changed registers
# that it feeds; cells with only new neighbours follow those in a second pass.
set new_cells [concat $eco_new_registers $eco_new_cells]
proc neighbour_points {inst placed} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst} continue
            set name [$cell getName]
            if {[dict exists $placed $name] && ([$other isOutputSignal] || [regexp {^SDF} [[$cell getMaster] getName]])} {
                lappend points [dict get $placed $name]
            }
        }
    }
    return $points
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIXED FIRM}} {
        dict set placed [$inst getName] [$inst getLocation]
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set points [neighbour_points $inst $placed]
        if {![llength $points]} continue
        set sx 0; set sy 0
        foreach point $points { lassign $point x y; incr sx $x; incr sy $y }
        set n [llength $points]
        dict set placed [$inst getName] [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
}

# A chain of more than three new gates between placed cells is still unplaced after those passes. Its cells take
# the places of their placed neighbours one step at a time, and the cells placed above keep theirs.
set waiting {}
foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { lappend waiting $inst }
}
while {[llength $waiting]} {
    set still {}
    set found {}
    foreach inst $waiting {
        set points [neighbour_points $inst $placed]
        if {![llength $points]} {
            lappend still $inst
            continue
        }
        set sx 0; set sy 0
        foreach point $points { lassign $point x y; incr sx $x; incr sy $y }
        set n [llength $points]
        lappend found [$inst getName] [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    if {![llength $found]} break
    foreach {name point} $found { dict set placed $name $point }
    set waiting $still
}

foreach inst $new_cells {
    if {![dict exists $placed [$inst getName]]} { error "eco1: no first place for [$inst getName]" }
    $inst setLocation {*}[dict get $placed [$inst getName]]
    $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN OF THE NEW REGISTERS
# Each new register joins the nearest register on a leaf of its own clock with no clock gate before it: it
# takes that leaf, that scan enable net, and the place in the chain just before that register, so that the
# shift path between the two meets no skew. The chains are stitched within each clock, so the register also
# joins a chain of its own clock. A patch that gives no clock (eco_register_clocks) places it on gen_clk.
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots([$net getName])]} { return $clock_roots([$net getName]) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set root [clock_root [$input getNet]] }
                }
            } else {
                set root "gated"
            }
        }
    }
    set clock_roots([$net getName]) $root
    return $root
}
proc chain_of {inst} {
    # Walks back along the scan inputs to the chain's port; returns the port and the registers before inst.
    set steps 0
    set net [[$inst findITerm SI] getNet]
    while {1} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $steps] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[regexp {^SDF} [[$cell getMaster] getName]]} {
                incr steps
                set next [[$cell findITerm SI] getNet]
            } else {
                foreach input [$cell getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
                }
            }
        }
        if {$next eq "" || $steps > 100000} { error "eco1: the chain through [$inst getName] does not reach a port" }
        set net $next
    }
}
set chains $::env(ECO_CHAINS_IN)
set stitched {}
foreach register $eco_new_registers {
    set domain gen_clk
    if {[info exists eco_register_clocks] && [dict exists $eco_register_clocks [$register getName]]} {
        set domain [dict get $eco_register_clocks [$register getName]]
    }
    lassign [$register getLocation] rx ry
    set best ""
    set best_distance Inf
    foreach inst [$block getInsts] {
        if {$inst eq $register || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [clock_root $clock] ne $domain} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco1: no register on an ungated $domain leaf" }
    lassign [chain_of $best] port position
    foreach pin {CLK SE} { [$register findITerm $pin] connect [[$best findITerm $pin] getNet] }
    set scan_in [[$best findITerm SI] getNet]
    [$register findITerm SI] connect $scan_in
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$register findITerm QN] getNet]
    dict set touched [$scan_in getName] 1
    lappend stitched [list [$register getName] [$best getName] $port $position]
    puts [format "eco1: %s on %s, in chain %s before %s (register %d of the chain), %.1f um from it" \
        [$register getName] [[[$best findITerm CLK] getNet] getName] $port [$best getName] [expr {$position + 1}] \
        [expr {double($best_distance) / $dbu}]]
}

# REPAIR
# A level whose cone misses timing as copied names a script that sizes and buffers the new cells, and adds the
# buffers that it makes to new_cells.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) ne ""} { source $::env(ECO_REPAIR) }

# PLACE AND ROUTE
# Only new cells move. The wires of their nets, and of the nets that lost a load, are taken up and routed again.
set rerouted [place_changed_cells $new_cells]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco1: wires of $rerouted nets taken up"
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict exists $placed $name] && [$inst getLocation] ne [dict get $placed $name]} {
        incr moved
    }
}
puts "eco1: $moved cells of the released layout moved"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

filler_placement $fill_cells
global_connect
route_until_settled $reports/route_drc.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} { error "$antennas antenna violations after the ECO route" }

# RECORDS
set file [open $reports/patch_cells.txt w]
puts $file "# cell\tmaster\tchange"
foreach inst $new_cells { puts $file "[$inst getName]\t[[$inst getMaster] getName]\tadded" }
foreach entry $removed { puts $file "[lindex $entry 0]\t[lindex $entry 1]\tremoved" }
close $file

# The chain file of the release, with each new register counted in its chain.
set in [open $chains]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $::env(ECO_CHAINS) w]
puts $out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    lassign [split $line \t] chain clock length first last
    foreach entry $stitched {
        if {[lindex $entry 2] eq "scan_in\[$chain\]"} { incr length }
    }
    puts $out [join [list $chain $clock $length $first $last] \t]
}
close $out

write_db $::env(ECO_OUTPUT)
file mkdir [file dirname $::env(ECO_DEF)]
write_def $::env(ECO_DEF)
write_verilog $::env(ECO_NETLIST)
