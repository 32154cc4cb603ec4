source flow/setup.tcl
load_design $build/pins.odb
source flow/rules.tcl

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
# M1 and M2 rails, M5 straps, and the M8 and M9 mesh. The via stacks from M5 up to M8 cross M6 and M7, so
# each holds one cut per layer and stands midway between two reserved tracks. Strap offsets count from the
# core's corner to the strap's centre line: the M5 straps fall midway between reserved M7 tracks (a step of
# 0.256 um), the M8 straps midway between reserved M6 tracks (0.512 um), and each pair's second strap one such
# step on. M8 and M9 straps of this length need 1 um of spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.136 -pitch 5.376 -offset 0.288
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.472 -pitch 20.48 -offset 0.672
# The stacks from M5 cannot stand under the wide M8 straps: each spans three reserved M6 tracks. Narrow M8
# straps midway between the wide pairs, 0.288 um wide and centred between two reserved M6 tracks, carry them.
add_pdn_stripe -grid core -layer M8 -width 0.288 -spacing 2.784 -pitch 20.48 -offset 10.912
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.472 -pitch 20.48 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width; the core's M5 straps cross them.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build/failed_vias.rpt

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/power.odb
write_def $build/power.def
