set libraries $::env(ECO_PATCH_LIBRARIES)

foreach library $libraries {
    yosys read_liberty -lib $library
}
yosys read_verilog eco/fill_age_patch.v
yosys read_verilog $::env(ECO_PATCH_BANK)
yosys hierarchy -top fill_age_bank
yosys flatten
yosys synth -top fill_age_bank

set options {}
foreach library $libraries {
    lappend options -liberty $library
}
foreach pattern $::env(ECO_PATCH_DONT_USE) {
    lappend options -dont_use $pattern
}
yosys abc -D 1176 {*}$options
yosys opt_clean -purge
yosys tee -o $::env(ECO_PATCH_JSON).txt stat
yosys write_json $::env(ECO_PATCH_JSON)
