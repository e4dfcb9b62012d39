#!/bin/bash
# usage: scripts/xprop.sh OUT_DIR [RTL_FILE=REPLACEMENT ...]
set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
shift
mkdir -p "$out"

# sources, with any file swapped for its replacement
mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
for swap in "$@"; do
    original=${swap%%=*}
    replacement=${swap#*=}
    found=0
    for i in "${!files[@]}"; do
        if [ "${files[$i]}" = "$original" ]; then
            files[$i]=$replacement
            found=1
        fi
    done
    if [ $found -eq 0 ] || [ ! -f "$replacement" ]; then
        echo "xprop: FAIL cannot replace $original by $replacement"
        exit 1
    fi
    echo "xprop: $original replaced by $replacement"
done

# four-state simulation
# the constant-select notes of iverilog only widen sensitivity lists, so they are filtered
if ! iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb "${files[@]}" \
        models/fakeram7_128x64.sv models/fakeregfile_128x64.sv models/ICGx1_ASAP7_75t_R.v tb/xprop_tb.sv \
        > "$out/compile.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/compile.log" | tail -20
    echo "xprop: FAIL compile"
    exit 1
fi
vvp -n "$out/xprop.vvp" > "$out/sim.log" 2>&1 || true
grep '^xprop:' "$out/sim.log" | head -40

if grep -q '^xprop: FAIL' "$out/sim.log"; then
    exit 1
fi
if ! grep -q '^xprop: PASS' "$out/sim.log"; then
    tail -3 "$out/sim.log"
    echo "xprop: FAIL simulation ended without a verdict"
    exit 1
fi
