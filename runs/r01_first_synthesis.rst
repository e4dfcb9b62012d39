r01: first synthesis and the stream slot count
==============================================

The full RTL was synthesized by ORFS at the slow corner (``CORNER = WC``,
LVT/RVT/SLVT, ``-noabc``, no adder map, hierarchy kept) with
``STREAM_SLOTS = 16``. The report (``synth_stat.txt``) gave 109,084 cells,
macros aside.

=======================  ============  ==============  ==================
Unit                     Plan (cells)  Synthesized     Per copy
=======================  ============  ==============  ==================
``lap_stream_slots``     24,000        52,540          3,284 a slot
``lap_bank``, eight      19,200        about 32,500    4,019 to 4,207
``lap_trainer``          4,500         8,922
``lap_ring``             2,500         5,760
``lap_runahead``         2,000         3,236
``lap_probe_pipe``, 3    3,600         5,960           1,985 to 1,994
=======================  ============  ==============  ==================

Every unit came out at about twice its estimate. The store window compare
alone is about 730 cells a slot (two store lanes, two words each, two 45-bit
compares a word), and the flow's fast adders and the fill entries' data and
address flops account for most of the rest.

Decision
--------

One slot costs about 3,300 cells from synthesis, and the placed count adds
port, repair and tie buffers on top. At 12 slots, the lowest accepted setting,
synthesis was expected to give about 96,000 cells (r04, after the timing
repair of r02, gave 115,503), so 12 is the setting nearest 50,000 placed
cells. ``STREAM_SLOTS`` is 12. No function was cut or padded to move
the count; the planned size in the specification is corrected from this run
and from the placement of r04.

The synthesized count stays under the size check's bound (1.5 times the
specification's ``cells`` ceiling of 100,000).
