read_db $::env(BUILD_DIR)/4_place.odb
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
