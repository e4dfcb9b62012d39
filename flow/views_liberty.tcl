set start 6_final.odb
set corner $::env(VIEWS_CORNER)
# each corner is modelled in a run of its own: with SS and FF loaded, write_timing_model -scene FF gave prb_hit[0]
# the clock-to-out of SS (678.5 ps into 1.44 fF, against 376.3 ps from a run with FF alone)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

read_spef $::env(VIEWS_DIR)/kanjira_lap.spef

# the port budgets are referred to the registers' mean clock arrival, which the constraints measure on the parasitics just read
read_sdc $::env(PROJECT_ROOT)/constraints/kanjira_lap.func.sdc

write_timing_model -library_name kanjira_lap_$corner -cell_name kanjira_lap $::env(VIEWS_DIR)/kanjira_lap_$corner.lib

# the design's own latencies, with derates, beside the model's clock tree paths
report_clock_latency -digits 2
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views: kanjira_lap_%s.lib, setup wns %.1f ps, hold wns %.1f ps (func, extracted parasitics, propagated clocks)" $corner $setup $hold]
