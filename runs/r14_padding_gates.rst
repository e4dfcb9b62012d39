r14 and r15: cell padding, clock gates at their leaves, and the table row
==========================================================================

r14 runs the flow of commits a946ff9 to c521163 from r13's floorplan and power
grid (frozen RTL, at 8 threads): one site of padding on each side of every
cell in global placement and every legalization, each clock gate cloned for
every cluster of up to 24 of its flops, and the double-spacing rule on the
clock trunk alone. r15 adds a region that holds the trainer in the table row
during global placement, the gated nets named so that the tree builder skips
them, and larger clock buffers. Both ran on working copies; the commits that
carry each change are named below.

The crossing nets by kind
-------------------------

``flow/profile.tcl`` labels each register of the stream slots by its slot and
each unnamed gate by the registers it feeds, and counts the nets across the
busiest 25 um cut by what they join. On r10's placement (as r13 routed it)
and on r14's:

::

    nets across x = 150 um                          r10 place   r14 place
    broadcast: inputs to several slots                  1,094       1,094
    gather: slot outputs toward lanes and pick            617         652
    within one slot                                       343         336
    into one slot                                         264         250
    array registers and outputs                           268         252
    slot to slot                                           87          90
    other units                                           473         480
    clock                                                  12           9
    all                                                 3,158       3,163
    derated horizontal tracks (M2, M4, M6)              4,456       4,456

The broadcasts of the rename, retire, claim, report and store inputs to every
slot are the largest kind: each crosses every cut of the array once, whatever
the slots' order. The slot-to-slot chains are few. Padding moved none of this.

Placement (r14)
---------------

::

                                  r10              r14
    cells placed                  127,926          129,465
    cell area                     17,752 um2       17,915.6 um2 (53.5%)
    repair in global placement    +5.64%           +8.03% of cell area
    density by 20 um of x         27 to 59%        47 to 55%
    half-perimeter wire           1,073,208 um     1,181,091 um
    trial global route wire       1,736,259 um     1,790,788 um
    route over half-perimeter     1.62             1.52
    trial overflow                46 (M4 at 0.3)   146 (M4 at 0.15)

The padded cells spread evenly along the strip, and the half-perimeter wire
grew by 10%. Global placement's routability pass ended with ``GPL-0089
Routability finished. Reverting to minimal observed routing congestion, could
not reach target``. The trial global route left 146 tracks of overflow, 87 of
them in the table row (x = 60 to 100 um, y = 60 to 100 um). There, 381 um2 of
slot logic had come between the tables (85 um2 in r10), whose macros block M1
to M4, so its nets crossed the row. r15's trainer region answers this.

Clock tree (r14)
----------------

130 clock gates became 414, and the tree builder skipped 78 of the gated nets.
The other 336, whose names hold brackets, were not matched by the names given
and got trees of one or two levels. After the tree, on placement parasitics:

::

    setup WNS -12.2 ps (70.1 ps summed), hold WNS +3.6 ps at FF
    insertion delay clk 402.4 to 505.1 ps, mean 457.6 ps (SS); r10: 367.8 to 483.6, mean 424.0
    widest setup skew: g_slot[4].stride[12] clocked at 533.8 ps, its stride gate at 336.1 ps

The stride gate now leads its flops by 198 ps (r13: 306 ps on the claim gate),
because its flops still sat behind a small tree. The latest register was
reached through twelve BUFx12 and BUFx8 stages of 25 to 49 ps each:

::

    clk (in)                    37.5
    delaybuf_94..96_clk         42.2  28.1  27.8     balance against the gates' tree
    clkbuf_regs_0 .. 6_27_0     25.0  31.2  36.0  37.2  38.6  38.1  48.3  49.2
    clkbuf_leaf_323_clk_regs    41.4                 481.0 ps at the flop

The tree builder puts the gates on the clock's first tree, apart from the
registers, and balances the two with delay buffers at the registers' root.

The double-spacing rule landed on 687 nets, the roots of the trunk and of the
336 small gated trees. The first global route then began to drop the rule one
net at a time, ten rounds each (``GRT-0273 Disabled NDR (to reduce
congestion) for net: u_slots/g_slot\[1\].gclk_leaf_1``), and was stopped.
``flow/global_route.tcl`` now takes the rule off every net below a clock
gate, and 15 nets of the trunk keep it.

First global route (r14)
------------------------

With the rule on the trunk alone, the first global route ended its ten rounds:

::

                            r12 (r10's placement)   r14
    overflow                27                      1,268 (M4 799, M6 401, M2 59)
    wire                    1,758,618 um            1,908,444 um
    setup WNS on its RC     -382.7 ps               -417.9 ps (67.1 ns summed)

The padded placement routes worse globally: 9% more wire and 1,268 tracks of
overflow against 27. Whether the padding pays at the pins is for the detailed
router to say, below.

r15: the trainer held in the table row
--------------------------------------

r15 ran global placement with a region (``odb::dbRegion`` and a group of the
trainer's cells) over the table row, its channels and the corridor, dropped
again after placement, so that slot logic stays out of the row. It did: 22 um2
of slot logic against r14's 381. But the trainer packed into the row, 1,266
um2 against 920, and the trial global route left 3,300 tracks of overflow,
2,510 of them in x = 20 to 60 um, y = 80 to 100 um, where the corridor and the
channels carry the trainer's own nets past macros that block M1 to M4:

::

                              r14                r15
    trial overflow            146                3,218
    trial route wire          1,790,788 um       1,871,224 um
    half-perimeter wire       1,181,091 um       1,249,391 um
    busiest cut               x 150: 3,163       x 125: 3,039

The region was dropped (it was never committed). The table row needs less
logic in it, not a denser trainer: its cells' area there is what the router has
to pass. r10's unpadded placement had 955 um2 of trainer and 85 um2 of slots
there, with 46 tracks of trial overflow.

Detailed route, first pass (r14)
--------------------------------

``flow/route.tcl`` of commit 9a7b7a4 (filler cells only, no decap) at 6
threads, with one pass, on r14's first global route (the repair stage and the
second route were not run, so that the pass could be read in this session):

::

                          r12 (unpadded, second route)   r14 (padded, first route)
    pin access            12 min 51 s                    about 2 min
    pass 0                50 min 42 s                    68 min 0 s
    violations            52,726                         48,883
    M2 eolKeepOut         15,456                         13,881
    M2 all                27,771                         24,988
    wire                  1,463,481 um                   1,582,141 um
    peak memory           46.1 GB (8 threads)            44.8 GB (6 threads)

    Viol/Layer       M1     M2    V2     M3    V3     M4    V4    M5    V5    M6    V6    M7
    CutSpcTbl         0      0     0      0   575      0   586     0   279     0    56     0
    EOL               0   1991     0    272     0    576     0    80     0    47     0     8
    Metal Spacing   280    715     0   1863     0   1523     0    89     0    88     0    11
    Recheck          21   6383     0   5139     0   2352     0  1001     0   185     0    23
    Short             0   2018    57    447    29   2049    72   752    59   756    18    11
    eolKeepOut        0  13881     0    922     0   2718     0   647     0   279     0    24

Pin access took a sixth of r12's time, with no decap cells in the gaps. The
pass itself left 7% fewer violations, and the M2 end-of-line keep-out, the
class that padding was meant to clear, fell by only 10%. For that the padded
placement paid 8% more routed wire, 1,268 tracks of global overflow and 35 ps
of setup on the first route. The keep-out markers at the pins do not come from
neighbouring cells' shapes, so padding is taken out of the flow again; their
cause is still open. Six threads lowered the router's peak by 1 GB at most,
which leaves about 2 GB free on this machine.

What was not run: the repair stage and second global route of r14, any pass
after the first, and timing on the routed wires. No GDS was made.
