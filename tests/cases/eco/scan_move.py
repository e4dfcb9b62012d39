#!/usr/bin/env python3
# usage: scan_move.py NETLIST PLAN OUT_DIR
# writes two bad plans for 'patch.py check', each the plan with one more move: a register's scan input (SI), and
# the input of a buffer that carries a register's output only to the next register's scan input (a hold buffer of
# the routed-block repair). Each must fail the check.
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "eco"))
import patch  # noqa: E402

netlist, plan, out = sys.argv[1:]
design = patch.Design(patch.read_netlist(netlist), *patch.read_functions_cells(netlist))
flop = next((name for name, (master, pins) in sorted(design.cells.items()) if master.startswith("SDF") and "SI" in pins), None)
buffer = next((name for name, (master, pins) in sorted(design.cells.items())
               if patch.BUFFERS.match(master) and "SI" not in pins and design.scan_path(name, "A")), None)
if flop is None or buffer is None:
    patch.fail(f"{netlist}: no scan flop ({flop}) or no buffer on a scan path alone ({buffer}) to plant a move on")
text = Path(plan).read_text()
Path(out).mkdir(parents=True, exist_ok=True)
Path(out, "si.tcl").write_text(text + f"eco_connect {{{flop}}} SI {{planted}}\n")
Path(out, "hold.tcl").write_text(text + f"eco_connect {{{buffer}}} A {{planted}}\n")
print(f"case: moves planted on {flop}/SI and {buffer}/A")
