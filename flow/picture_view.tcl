gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
save_image -width 2400 [file normalize $::env(BUILD_DIR)/reports/4_place.png]
