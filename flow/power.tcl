source flow/setup.tcl
load_design $build/pins.odb
source flow/rules.tcl
source flow/grid_settings.tcl

# TAPS
# Rows are cut back from the macros by the width of their pin channels, which stay free for routing.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 4.0 -halo_width_y 1.08

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 straps, and the M8 and M9 mesh. The via stacks from M5 up to M8 cross M6 and M7, so each
# stands where both of its pads fit between reserved tracks. Strap offsets count from the core's corner to the
# strap's centre line: the M5 straps fall midway between reserved M7 tracks (a step of 0.256 um) and the M8
# straps midway between reserved M6 tracks (0.512 um). An M8 strap is 0.288 um wide so that the M6 pad of its
# stacks keeps its spacing to the reserved M6 tracks on both sides. A stack holds a single column of cuts on each
# of V5, V6 and V7, so its M7 pad takes one track and leaves the other two of its space to signals. The cuts
# stand 0.08 um apart: at the grid builder's own pitch the V6 cuts broke the deck's 45 nm spacing (run r11b).
# M9 straps of this width need 1 um of spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.136 -pitch 5.376 -offset 0.288
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing -pitch $m8_strap_pitch \
    -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.472 -pitch 10.24 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_columns 1 -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. Each macro gets M5 straps of its own, one net every
# 1.024 um, that take its current to the core's M8 straps through their own stacks. The macros do not sit on the
# 0.256 um step of the reserved M7 tracks, so each macro has a grid with its own offset. The first strap stays
# 2 um clear of the signal pins on the west edge, where the router needs M5 to reach them: at 0.5 um the ECO route
# left violations at the west edge of the lowest buffer macro.
set dbu [$block getDbUnitsPerMicron]
set track_step [expr {4 * double([[$tech findLayer M7] getPitch]) / $dbu}]
set gap_centre [expr {double([lindex [reserved_tracks M7 4] 0]) / $dbu + $track_step / 2}]
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set left [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set first [expr {$gap_centre + ceil(($left + 2.0 - $gap_centre) / $track_step) * $track_step}]
    set grid macro_[incr index]
    # The option takes a regular expression, so the escapes and brackets of the name become wildcards.
    define_pdn_grid -name $grid -macro -instances "^[string map {\\ . [ . ] .} [$inst getName]]\$" -voltage_domains CORE \
        -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.904 -pitch 2.048 -offset [expr {$first - $left}]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M8} -max_columns 1 -cut_pitch {0.08 0.08}
}

file delete $build/failed_vias.rpt
pdngen -failed_via_report $build/failed_vias.rpt

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power.odb
write_def $build/power.def
