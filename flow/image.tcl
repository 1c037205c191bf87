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
    if {[info exists ::env(IMAGE_ROUTING)]} {
        # Show the signal and clock wires on the upper layers over the cells
        gui::set_display_controls "Nets/Signal" visible true
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible true
        gui::set_display_controls "Instances/Physical/Fill cell" visible false
        gui::set_display_controls "Misc/Detailed view" visible true
        foreach layer $::env(IMAGE_ROUTING) { gui::set_display_controls "Layers/$layer" visible false }
    }
    if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
        if {![info exists ::env(IMAGE_AREA)]} { gui::set_display_controls "Layers/*" visible false }
        foreach pattern $::env(IMAGE_HIGHLIGHT) { select -type Inst -name $pattern -highlight 0 }
    }
    if {[info exists ::env(IMAGE_NETS)]} {
        foreach name $::env(IMAGE_NETS) { select -type Net -name $name -highlight 1 }
    }

    # Draw a window in um with its wires, or the whole level
    if {[info exists ::env(IMAGE_AREA)]} {
        save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
    } else {
        save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
    }
}
gui::show draw false
