# Layout picture of a placed level

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF) {*}$::env(IMAGE_LEFS)] { read_lef $lef }
read_def $::env(IMAGE_DEF)

proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
        gui::set_display_controls "Layers/*" visible false
        foreach pattern $::env(IMAGE_HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
    }
    save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
}
gui::show draw false
