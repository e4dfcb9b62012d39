set stage 4_place
if {[info exists ::env(FLOW_STAGE)]} {
    set stage $::env(FLOW_STAGE)
}
read_db $::env(BUILD_DIR)/$stage.odb
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
