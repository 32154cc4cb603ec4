# Usage: openroad -exit flow/picture.tcl, with DEF, IMAGE and QT_QPA_PLATFORM=offscreen in the environment, and
# LAYERS naming the metal layers to show (M8 and M9 by default) and WIDTH in pixels (1200 by default). HIGHLIGHT,
# a name pattern, marks the matching cells and nets, and AREA (x0 y0 x1 y1 in um) zooms to part of the die.
# DENSITY, a bin size in um, shades the cells' placement density, since cells are too small to draw at this size.
set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# Cells and macros under the chosen layers. The lower layers stay hidden: rails and reserved-track blockages
# would cover the picture.
set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : "M8 M9"}]
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::layers { gui::set_display_controls "Layers/$layer" visible true }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(DENSITY)]} {
        gui::set_heatmap Placement GridX $::env(DENSITY)
        gui::set_heatmap Placement GridY $::env(DENSITY)
        gui::set_heatmap Placement rebuild
        gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    if {[info exists ::env(HIGHLIGHT)]} {
        select -type Inst -name $::env(HIGHLIGHT) -highlight 0
        select -type Net -name $::env(HIGHLIGHT) -highlight 1
    }
    set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
    save_image {*}$area -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}] $::env(IMAGE)
}
gui::show draw false
