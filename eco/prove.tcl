set bank $::env(ECO_PROVE_BANK)
set out $::env(ECO_PROVE_OUT)

if {$::env(ECO_PROVE_STEP) eq "gold"} {
    # the patched rtl's bank, its registers, macros and clock gates cut into ports
    yosys read_liberty -lib $::env(ECO_PROVE_SEQUENTIAL)
    yosys read_liberty -lib $::env(ECO_PROVE_MACRO)
    set rtl $::env(ECO_RTL)
    yosys read_slang $rtl/lap_bank.sv $rtl/lap_sram_1rw.sv $rtl/lap_clock_gate.sv --top lap_bank -G BANK=$bank -G FILL_AGE_GRANT=1
    yosys hierarchy -top lap_bank
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys expose -evert-dff
    yosys expose -evert t:fakeram7_128x64 t:ICGx1_ASAP7_75t_R
    yosys splitnets -ports
    yosys opt_clean
    yosys rename lap_bank gold
    yosys write_verilog -noattr $out/gold.v
    return
}

# gate model and gold side by side
foreach library $::env(ECO_PROVE_CELLS) {
    yosys read_liberty -ignore_miss_func $library
}
yosys read_verilog $out/gold.v
yosys read_verilog $out/gate.v
yosys read_verilog $out/miter.v
yosys read_slang eco/fill_age_invariant.sv --top fill_age_invariant
yosys hierarchy -top miter
yosys proc
yosys flatten
yosys check -assert
yosys opt -fast

# the invariant holds after reset and is kept, and under it the patched bank matches the rtl
yosys tee -o $out/reset.txt sat -set rst 1 -prove kept 1 -verify -show-ports
yosys tee -o $out/kept.txt sat -set holds 1 -prove kept 1 -verify -show-ports
yosys tee -o $out/same.txt sat -set holds 1 -prove same 1 -show differ
set file [open $out/same.txt]
set text [read $file]
close $file
if {![regexp {SAT proof finished - no model found: SUCCESS!} $text]} {
    # the points that differ in the counterexample, named as compared.txt lists them
    set failed {}
    if {[regexp {\\differ\s+\S+\s+\S+\s+([01x]+)} $text -> bits]} {
        set file [open $out/compared.txt]
        set names [split [string trim [read $file]] "\n"]
        close $file
        set index 0
        foreach bit [lreverse [split $bits ""]] {
            if {$bit ne "0"} {
                lappend failed [lindex $names $index]
            }
            incr index
        }
    }
    set file [open $out/failed.txt w]
    puts $file [join $failed "\n"]
    close $file
    error "prove: the patched bank differs from the rtl at [join $failed {, }]"
}

# the invariant is no empty assumption
yosys tee -o $out/vacuity.txt sat -prove holds 0 -falsify
