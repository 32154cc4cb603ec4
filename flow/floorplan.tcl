source flow/setup.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $sdc_file

# OUTLINE
# The die is an L: the MAC takes the northeast notch, and the core keeps the margin from every edge of it.
set right [expr {$die_width - $notch_width}]
set low [expr {$die_height - $notch_height}]
set m $core_margin
set die [list 0 0 $die_width 0 $die_width $low $right $low $right $die_height 0 $die_height]
set core [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$low - $m}] \
              [expr {$right - $m}] [expr {$low - $m}] [expr {$right - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

# TRACKS
source $platform/openRoad/make_tracks.tcl

write_db $build/floorplan.odb
write_def $build/floorplan.def
