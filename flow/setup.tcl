set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# timing corners
# placement is timed at the slow corner alone, and the stages after it add the fast corner for hold
if {![info exists corners]} {
    set corners SS
}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
foreach corner $corners {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
        }
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # the SRAMs have a typical view only, which serves both corners under its own derate
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# design
if {$start eq "1_synth.v"} {
    read_verilog $build/1_synth.v
    link_design kanjira_lap
} else {
    read_db $build/$start
}

# parasitics
# the platform gives M8 and M9 no resistance, which the drop analysis refuses
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
