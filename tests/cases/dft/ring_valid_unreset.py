#!/usr/bin/env python3
# writes rtl/lap_ring.sv with the reset taken off ring_out_valid, for the xprop check's planted case
import sys

source = open("rtl/lap_ring.sv").read()
block = """    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end"""
if source.count(block) != 1:
    sys.exit("ring_valid_unreset: the reset of ring_out_valid is not found in rtl/lap_ring.sv")
open(sys.argv[1], "w").write(source.replace(block, "    ring_out_valid <= ring_in_valid;"))
