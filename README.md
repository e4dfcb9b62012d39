# kanjira-LAP

kanjira-LAP is the load-address predictor and run-ahead load buffer of a server core. Retiring loads train a
512-entry stride table, confident entries claim stream slots, a run-ahead engine reads each stream's next words from
the L1 data cache into a 1,024-word banked buffer, and three load pipes probe that buffer with their predicted
addresses, so a correctly predicted load takes its data at issue. It is one flat block, `kanjira_lap`, in ASAP7 at
850 MHz, with 20 SRAM macros.

Figures and status are filled in from the runs recorded in `runs/`.
