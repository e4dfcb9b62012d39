#!/bin/bash
# usage: scripts/scan_flush.sh DATABASE OUT_DIR [NETLIST_EDIT_TCL]
# SCAN_SIMULATOR=icarus gives a four-state run in place of verilator
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
out=$2
edit=${3:-}
simulator=${SCAN_SIMULATOR:-verilator}
threads=${SCAN_THREADS:-2}
mkdir -p "$out"
if [ ! -f "$database" ]; then
    echo "scan: FAIL no database $database"
    exit 1
fi

# stitched netlist
if [ -n "$edit" ]; then
    export SCAN_CASE=$edit
fi
SCAN_DB=$database SCAN_NETLIST=$out/kanjira_lap.v openroad -no_init -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 || true
if ! grep '^scan: netlist' "$out/netlist.log"; then
    tail -5 "$out/netlist.log"
    echo "scan: FAIL netlist not written"
    exit 1
fi

# cell models from the kit's Liberty, in the flavors and corner that the flow reads
# the clock gate has no function in Liberty, so the project model stands in for it
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
{
    for vt in LVT RVT SLVT; do
        for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
            echo "read_liberty -ignore_miss_func $liberty/asap7sc7p5t_$group"
        done
    done
    echo "write_verilog -noattr $out/cells.v"
} > "$out/cells.ys"
if ! yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1; then
    tail -5 "$out/cells.log"
    echo "scan: FAIL cell models not made"
    exit 1
fi
models=(models/ICGx1_ASAP7_75t_R.v models/fakeram7_128x64.sv models/fakeregfile_128x64.sv)

# the clock tree stage resizes the clock gates, so every other gate in the netlist takes the same model under its name
gates=$(awk '$1 ~ /^ICG/ && $1 != "ICGx1_ASAP7_75t_R" { print $1 }' "$out/kanjira_lap.v" | sort -u)
for gate in $gates; do
    sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" models/ICGx1_ASAP7_75t_R.v
done > "$out/clock_gates.v"
models+=("$out/clock_gates.v")

# chains traced from each scan_out back to its scan_in
python3 scripts/scan_chains.py "$out/kanjira_lap.v" "$out" "$out/cells.v" "${models[@]}"

# shift simulation
start=$SECONDS
if [ "$simulator" = icarus ]; then
    if ! iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb -I "$out" \
            "$out/kanjira_lap.v" "$out/cells.v" "${models[@]}" tb/scan_flush_tb.sv > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "scan: FAIL icarus build"
        exit 1
    fi
    vvp -n "$out/scan_flush.vvp" > "$out/sim.log" 2>&1 || true
else
    # initial flop states are random, so a bit that the pattern does not set shows as a wrong bit
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_flush_tb -I"$out" \
            --timescale 1ns/1ps --x-assign unique --x-initial unique -j "$threads" -Mdir "$out/obj" \
            "$out/kanjira_lap.v" "$out/cells.v" "${models[@]}" tb/scan_flush_tb.sv > "$out/build.log" 2>&1; then
        grep -m 20 -i error "$out/build.log" || tail -20 "$out/build.log"
        echo "scan: FAIL verilator build"
        exit 1
    fi
    echo "scan: $simulator build took $((SECONDS - start)) s"
    start=$SECONDS
    "$out/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+7 > "$out/sim.log" 2>&1 || true
fi
echo "scan: $simulator run took $((SECONDS - start)) s"
grep '^scan:' "$out/sim.log" | grep -v 'passes' | head -40
grep -c '^scan: chain .* passes' "$out/sim.log" | sed 's/^/scan: chains passed: /'

if grep -q '^scan: FAIL' "$out/sim.log"; then
    exit 1
fi
if ! grep -q '^scan: PASS' "$out/sim.log"; then
    tail -5 "$out/sim.log"
    echo "scan: FAIL simulation ended without a verdict"
    exit 1
fi
