Runs
====

Every run is of the full design, ``kanjira_lap``, with the flow in ``flow/``.
Slack is setup at SS with 5% derates and 35 ps uncertainty on ideal clocks;
hold, overflow and DRC are not measured before the clock tree and routing.
Cell counts leave out taps; area is standard-cell area over core area.

=====  ========  ============  ===================  ========  ===========  =====  ========  ===  =====================================
Run    Commit    Stage         Cells                WNS (ps)  TNS (ns)     Hold   Overflow  DRC  Area
=====  ========  ============  ===================  ========  ===========  =====  ========  ===  =====================================
r01    0a66f85   synthesis     109,084 (16 slots)   n/a       n/a          n/a    n/a       n/a  20,531 um2 with macros
r02    0a66f85   placement     138,046 (16 slots)   -762.6    -1,222.9     n/a    n/a       n/a  17,805 of 44,786 um2 (55.2%)
r03    none      placement     134,113 (16 slots)   -319.9    -371.2       n/a    n/a       n/a  17,397 of 44,478 um2 (54.6%)
r04    7167578   placement     116,364 (12 slots)   -389.9    -48.8        n/a    n/a       n/a  15,994 of 43,684 um2 (52.4%)
=====  ========  ============  ===================  ========  ===========  =====  ========  ===  =====================================

r03 ran on a working copy with part of the timing repair of r02 and decided
nothing; it is kept for the trend. r04 is the run of CI's flow on a clean
clone of 7167578, with ``make flow-report`` added.

Records:

- ``r01_first_synthesis.rst``: first synthesis, and ``STREAM_SLOTS`` set to 12.
- ``r02_first_placement.rst``: first placement, 763 ps short, and the RTL
  timing repair that followed.
- ``r04_place.rst``: placement after the repair, 390 ps short on one path
  family.
