# the DEF of a repaired database for flow/eco_drc.py, written as the final stage writes it (DRC_DB in, DRC_DEF out)
set start $::env(DRC_DB)
source [file join [file dirname [info script]] setup.tcl]
global_connect
write_def $::env(DRC_DEF)
puts "drc_export: $::env(DRC_DEF) written from $start"
