# placement shows cells and macros alone, and a routed stage its signal and clock wires over them
if {$::stage in {4_place 5_cts}} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
} else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
save_image -width 2400 [file normalize $::env(BUILD_DIR)/reports/$::stage.png]
