source flow/setup.tcl
load_design $build/stitched.odb
source flow/rules.tcl
set_dont_use $dont_use

# MACRO TIE CELLS
# Synthesis gives every constant macro input (the write masks) a tie cell of its own, and the placer put them
# west of the frame buffer, so about 960 constant wires crossed its first column and left the router's last
# violations there. Each macro now takes one tie cell for each polarity, in its pin channel, held against the
# repairs, which would split it again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set constant_pins [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                dict lappend constant_pins [[$other getInst] getMaster] $iterm
            }
        }
    }
    set box [$inst getBBox]
    dict for {master pins} $constant_pins {
        set tie [odb::dbInst_create $block $master macro_tie$tie_index]
        set tie_net [odb::dbNet_create $block macro_tie${tie_index}_net]
        incr tie_index
        foreach tie_pin [$tie getITerms] {
            if {[$tie_pin isOutputSignal]} { $tie_pin connect $tie_net }
        }
        set low Inf
        set high -Inf
        foreach iterm $pins {
            set old_net [$iterm getNet]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set low [expr {min($low, $pin_y)}]
            set high [expr {max($high, $pin_y)}]
            $iterm disconnect
            $iterm connect $tie_net
            set loads 0
            foreach other [$old_net getITerms] { if {[$other isInputSignal]} { incr loads } }
            if {!$loads && ![llength [$old_net getBTerms]]} {
                foreach other [$old_net getITerms] { odb::dbInst_destroy [$other getInst] }
                odb::dbNet_destroy $old_net
            }
        }
        $tie setLocation [expr {[$box xMin] - round(2.0 * $dbu)}] [expr {round(($low + $high) / 2)}]
        $tie setPlacementStatus PLACED
        $tie setDoNotTouch 1
        $tie_net setDoNotTouch 1
    }
}
global_connect
puts "macro tie cells: $tie_index"

# REPAIR
# The scan enable and the chains' long port wires get their buffer trees here, and setup a first repair under
# ideal clocks; the clocks wait for the tree, hold for the tree's latencies.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING
# Ideal clocks at the slow corner, before the tree.
estimate_parasitics -placement
foreach clock {gen_clk port_clk} {
    report_checks -path_delay max -corner ss -to [all_registers -clock $clock -data_pins] -format end -group_path_count 3
}
report_checks -path_delay min -corner ff -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
