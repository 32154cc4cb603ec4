set platform /opt/orfs/flow/platforms/asap7
set build $::env(BUILD)
set sdc_file $::env(SDC_FILE)
source [expr {[info exists ::env(LAYOUT_OUTLINE)] ? $::env(LAYOUT_OUTLINE) : "flow/outline.tcl"}]

proc read_kit {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $::platform/lef/fakeram_256x64.lef
    read_lef $::platform/lef/fakeregfile_128x64.lef
}

# CORNERS
# Setup is closed at the slow corner, hold at both. The macros have a typical view only.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {L R SL} {
        foreach group [list INVBUF_${vt}VT_${tag}_nldm_220122 AO_${vt}VT_${tag}_nldm_211120 OA_${vt}VT_${tag}_nldm_211120] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
        }
        read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_*.lib.gz] 0]
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# CELL CHOICE
# Repairs add no registers, latches or clock gates, and none of the thinnest cells.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL*}
set hold_cells {HB*xp67_ASAP7*}

# HOLD
# Slack that hold repair keeps on top of the constraints' 8 ps uncertainty and the derates (ps), in the tree and
# global route stages and in the ECO rounds on the routed layout.
set hold_margin 4
set eco_hold_margin 12

# PORT REFERENCE
# Whether the ECO rounds and the final report read the constraints again once the extraction is loaded, so that
# each port budget counts from the register that sits nearest the mean on extracted arrivals.
set port_reference_on_extraction 0

# CLOCK SPANS AND TRUNKS
# Rounds of mending for the short clock spans left after the tree stage (flow/cts.tcl), and whether the trunk
# nets are held to the clock layers in detailed routing as well (flow/rules.tcl).
set clock_span_rounds 0
set clock_trunk_routing 0

# A level's own settings replace the defaults above.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} { source $::env(LAYOUT_SETTINGS) }

# FILL
# The filler beside a cell takes that cell's threshold voltage, so each flavour has its own.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
# Target density of the placer, and the cap on the northwest quadrant in percent.
set placement_density 0.55
set northwest_density 50

proc load_design {odb} {
    read_db $odb
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which the grid checks need.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# NOTCH PINS
# The router takes the area outside the die polygon as an obstruction of wide metal, also where a pin on the
# notch's inner edge meets it, and leaves a short and an end-of-line marker at each such pin that no wire can
# mend. While it runs, the pins' notch ends are held back by the M4 spacing to wide metal (72 nm), and they are
# put back afterwards, so that every pin still reaches the edge where the MAC's pins abut. The router keeps its
# own wires that far from the notch, so the restored ends meet no other net.
set notch_hold_back 72
proc notch_pin_boxes {edge} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMax] == $edge} { lappend found $bpin $box }
            }
        }
    }
    return $found
}
proc move_notch_pin_ends {from to} {
    set moved 0
    foreach {bpin box} [notch_pin_boxes $from] {
        set layer [$box getTechLayer]
        set corners [list [$box xMin] [$box yMin] $to [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$corners
        incr moved
    }
    return $moved
}
proc notch_edge_dbu {} {
    set block [ord::get_db_block]
    return [expr {[[$block getDieArea] xMax] - round($::notch_width * [$block getDbUnitsPerMicron])}]
}
proc hold_back_notch_pins {} {
    set edge [notch_edge_dbu]
    puts "notch pins held back: [move_notch_pin_ends $edge [expr {$edge - $::notch_hold_back}]]"
}
proc restore_notch_pins {} {
    set edge [notch_edge_dbu]
    puts "notch pins restored: [move_notch_pin_ends [expr {$edge - $::notch_hold_back}] $edge]"
}

# DETAILED ROUTE
# The router stops once its count of violations no longer falls, and a further call goes on from its wires, so
# it is called again until the count has failed to fall twice running. The notch pins are held back throughout.
proc route_until_settled {report} {
    hold_back_notch_pins
    set last Inf
    set stalled 0
    for {set call 1} {$call <= 6} {incr call} {
        detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7
        set file [open $report]
        set count [regexp -all -line {violation type} [read $file]]
        close $file
        puts "route call $call leaves $count violations"
        if {$count == 0} break
        if {$count >= $last} {
            if {[incr stalled] == 2} break
        } else {
            set stalled 0
        }
        set last [expr {min($last, $count)}]
    }
    restore_notch_pins
}
