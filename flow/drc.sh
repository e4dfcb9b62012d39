#!/bin/bash
# metal spacing of the repaired block over the whole die (flow/eco_drc.py) and the router's own rule check with every net
# as an ordinary net (flow/drc_check.tcl). A clean block is taken as it is; else the nets at the markers are routed again by flow/eco_resume.tcl (round drc of flow/eco_round.tcl) and the block is
# checked again, up to PASSES checks in all. Reads 7_eco3.odb and writes 7_drc.odb and 7_drc.spef.
# usage: flow/drc.sh BUILD PASSES, with FLOW_OPENROAD and FLOW_ROUTER set to the flow's openroad commands and
# FLOW_HOME to the installed flow
set -o pipefail
build=$1
passes=$2
dir=$build/drc
rm -rf "$dir" "$build/7_drc.odb" "$build/7_drc.spef" "$build/7_drc_unclean.odb"
source=7_eco3.odb
for pass in $(seq "$passes"); do
    out=$dir/pass_$pass
    mkdir -p "$out"
    eval "DRC_DB=$source DRC_DEF=$out/block.def $FLOW_OPENROAD flow/drc_export.tcl" 2>&1 | tee "$out/export.log" | \
        grep '^drc_export:' || { echo "drc: no DEF written, see $out/export.log"; exit 1; }
    klayout -zz -rd platform="$FLOW_HOME/platforms/asap7" -rd in_def="$out/block.def" -rd out_gds="$out/block.gds" \
        -r flow/gds.py 2>&1 | tee "$out/gds.log" | grep '^gds:' || { echo "drc: no GDS written, see $out/gds.log"; exit 1; }
    python3 flow/eco_drc.py "$out/block.gds" "$out/block.def" "$out" > "$out/check.log"
    status=$?
    grep -v '^eco_drc: M' "$out/check.log"
    [ $status -le 1 ] || exit 1
    eval "DRC_DB=$source DRC_OUT=$out $FLOW_OPENROAD flow/drc_check.tcl" 2>&1 | tee "$out/router.log" | \
        grep '^drc_check:' || { echo "drc: the router's check did not run, see $out/router.log"; exit 1; }
    grep -q '^drc_check: 0 router markers between two nets' "$out/router.log" || status=1
    cat "$out/spacing_markers.rpt" "$out/router_markers.rpt" > "$out/markers.rpt"
    if [ $status -eq 0 ]; then
        if [ "$source" = 7_eco3.odb ]; then
            cp "$build/7_eco3.odb" "$build/7_drc.odb"
            cp "$build/7_eco3.spef" "$build/7_drc.spef"
        fi
        echo "drc: pass $pass clean"
        exit 0
    fi
    if [ "$pass" -ge "$passes" ]; then
        echo "drc: spacing markers left after $passes checks"
        rm -f "$build/7_drc.odb"
        exit 1
    fi
    cp "$build/$source" "$build/7_drc_unclean.odb"
    rm -f "$build/7_drc.odb"
    eval "ECO_ROUND=drc ECO_RESUME_ATTEMPT=drc_$pass ECO_RESUME_MARKERS=$out/markers.rpt $FLOW_ROUTER flow/eco_resume.tcl" \
        2>&1 | tee "$build/logs/7_drc_$pass.log" | grep '^eco'
    test -f "$build/7_drc.odb" || { echo "drc: the route of the marked nets is not clean, see $build/logs/7_drc_$pass.log"; exit 1; }
    source=7_drc.odb
done
