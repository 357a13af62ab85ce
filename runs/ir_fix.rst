IR hot-spot fix
===============

We ran the two steps of ``flow/ir_fix.tcl`` (commit d06ef1a) on copies of
``route-5``'s databases, which the flow of commit 9f8485d made. The flow
files have not changed since, so the stages before the fix were taken over
with their checksums and did not run again.

================== ====================================== ====================================
Run                Database and power                     Command
================== ====================================== ====================================
``ir-fix-place``   placed, activity estimate (80 mW)      ``make ir_fix NUM_CORES=3``
``ir-fix-cts``     clock tree, activity estimate (80 mW)  ``make ir_clock NUM_CORES=3``
``ir-fix-route-5`` final, sign-off's power-virus power    ``make ir-fix-routed NUM_CORES=3``
                   (75.61 mW)                             with ``FINAL_DB`` and ``POWER_TSV``
                                                          naming copies of route-5's files
================== ====================================== ====================================

Every drop below is taken at 1.25 times the power, against 21.0 mV (3% of
0.7 V). The figures rest on the typical-only SRAM models, and those of the
first two runs also on the activity estimate, so all are estimates.

The power virus
---------------

The IR input of sign-off and of ``make ir`` is the bench's ``workload`` run
between ``power_window_start_ns`` and ``power_window_end_ns``, flits 40 to
280 of 300. Every flit carries 14 fields, in three packings (eight fields in
beat 0 and six in beat 1, 14 fields in beats 3 and 4, and 14 at random
places). The link layer offers a beat in every cycle, the switch core
takes each beat at once and returns its credit one cycle later, no table is
written, and all payload and idle slots are random. The run measures 7.000 cycles a flit. So the workload
needed no change. ``make workload-activity`` on route-5's power check
(commit 52d97ab) shows that it is a peak load::

    annotated pins: 345152 of 345152, 100.00%
    clk: 1.09409 GHz
    u_xbar      8786 outputs, 0.213 toggles per cycle, 288 never toggle
    rx_data     1024 outputs, 0.356 toggles per cycle, 0 never toggle
    u_crc       8465 outputs, 0.367 toggles per cycle, 0 never toggle
    tx_data     1024 outputs, 0.358 toggles per cycle, 0 never toggle
    u_egress    2286 outputs, 0.351 toggles per cycle, 24 never toggle
    u_window    7193 outputs, 0.287 toggles per cycle, 16 never toggle
    u_lookup_b reads a route bank in 1.000 of the cycles and its partition table in 1.000
    u_lookup_a reads a route bank in 1.000 of the cycles and its partition table in 1.000

Random beats in five cycles of seven toggle a bit 5/14 = 0.357 times a
cycle, which is what the data ports show. The CRC outputs come out a little
above that, and the egress register follows the ports. Each pipe enables
one route bank in every cycle of the window and reads its partition table in
every cycle. The macros draw 2.5 and 1.0 mW on top of their Liberty's zero
power.

Where the drop gathered
-----------------------

``route-5`` (``make ir`` on its final database) read::

    net   worst_mV worst_pct at_1x_pct average_mV  location         instance
    VDD      14.80      2.11      1.69       4.88  ( 234.5,  92.6)  u_crc/wire2397
    VSS      17.90      2.56      2.05       5.31  ( 255.7,  92.3)  u_egress/tx_body[9]$_DFF_P_

The hot spots of that map, each with its cause:

============================ ========== ===============================================
Place (um)                   Drop       Cause
============================ ========== ===============================================
north edge, x 200 to 275     VSS 17.9,  egress register and CRC at 4 to 5 times the
                             VDD 14.8   average power density, in the 3.2 um band
                                        above the last M6 pair; the VSS point also
                                        stands over the north VDD bump of column 5,
                                        where the column's M9 is VDD only
north edge of the macro      VDD 13.6   the BUFx12 that clocks route bank 1, in the
zone, (26.5, 92.6)                      top row of its channel, 2.2 um of rail from
                                        the channel's M5 pair (20 uW, 34 times the
                                        mean cell)
x 240 to 280, y 60 to 70     VSS 14.7   CRC and rewrite cells at five times the
                                        average density, 16% of it clock buffers
(47, 48)                     VSS 12.9   counters on rails that start past the last M5
                                        strap beside the partition macro, fed from
                                        one end over about 10 um
south edge, x 200 to 300     VSS 10.7   ingress register under the rx pins, the
                                        weaker band: the south edge has an M6 pair
                                        0.4 um from it
============================ ========== ===============================================

The densities come from sign-off's power table summed over 10 x 4 um tiles
(cells only, 1.29 W/mm² on average). The placed database with the activity
estimate shows the same north-edge spots (``ir-fix-place`` before the fix:
VDD 10.59 mV at (223.9, 92.6), VSS 12.27 mV at (255.7, 92.3)).

To see which part of the grid carries that drop, we raised the resistance
of one group of layers by 20% at a time on the placed database (a scratch
copy of ``flow/ir.tcl`` with a ``setResistance`` line) and took five times
the change at each worst point:

================== ============== ==============
Layers             VDD (mV)       VSS (mV)
================== ============== ==============
M8 and M9          2.60           3.10
V7 and V8          0.25           0.25
M5                 2.10           2.40
M6                 0.90           1.50
M7                 0.85           0.80
V5 and V6          0.35           0.35
M1 to M4           1.45           1.80
V1 to V4           1.75           1.70
sum                10.25          11.90
worst drop         10.59          12.27
================== ============== ==============

M5 takes the largest single part. The top rows reach the last M6 pair
through 3.2 um of 0.12 um M5, so the fix shortens that run rather than
adding M8 or M9. Lowering M8 and M9 by a quarter, as 33% of each layer per
rail in place of 25% would, lowered the worst points by only 0.8 mV on
VSS and 0.6 mV on VDD.

The fix
-------

A cell is hot at 80% of the worst drop on its rail. ``make ir_fix`` runs
after placement: it takes the activity estimate and the drop map of the
placed database, adds the straps and vias, and maps the drop again. Where
hot cells stand in a band that the M6 pairs leave open at a long edge, the
outermost pair is repeated 2.816 um (44 tracks) further out, 0.4 um from the
edge, over each hot stretch and one M5 pitch beyond it. Each copy gets vias
to the M5 and M7 straps of its net, and the VDD M7 straps, which stopped at
the last M6 pair, are lengthened to it. Wherever M8 crosses an M5 strap of
its own net within one M8 pitch of a hot cell, a stack of vias with M6 and
M7 pads on their tracks joins the two::

    IR fix: north edge strap VDD on M6, x 13.9 to 37.6, y 92.160 to 92.448 um
    IR fix: north edge strap VSS on M6, x 13.9 to 37.6, y 91.776 to 92.064 um
    IR fix: north edge strap VDD on M6, x 189.8 to 275.3, y 92.160 to 92.448 um
    IR fix: north edge strap VSS on M6, x 189.8 to 275.3, y 91.776 to 92.064 um
    IR fix: 4 edge straps, 10 M7 straps lengthened, 51 vias to them
    IR fix: 65 via stacks from M8 to M5, 0 crossings left for lack of room
    IR fix: M6 takes 72.2 um2 more, 0.173% of the core
    IR fix: M7 takes 52.6 um2 more, 0.126% of the core

``make ir_clock`` runs after the clock tree. With the power of the 249 clock
buffers near hot cells of the routed map left out, the drop after the
straps would have fallen from 12.78 to 11.23 mV on VDD and from 13.71 to
11.34 mV on VSS, so the buffers are worth moving. The step blocks the 2 um
tiles around every cell at 90% of the worst drop and the rail ends that
reach more than half an M5 pitch past a via stack, holds every other cell,
and lets detailed placement move the tree buffers out. The rail ends are
blocked because a first version moved a BUFx8 onto one beside the partition
macro, and the drop of that row rose from 5.2 to 16.4 mV::

    IR fix: 174 of 3636 clock buffers stand in 177 hot tiles, 104 tiles on bare rail ends are kept free
    IR fix: clock buffers moved 4.2 um on average, 10.2 um at most

Results
-------

=================== ==================== ==================== ====================
Run and state       VDD worst (mV)       VSS worst (mV)       Worst VDD, VSS (%)
=================== ==================== ==================== ====================
``ir-fix-place``    10.59 (223.9, 92.6)  12.27 (255.7, 92.3)  1.51, 1.75
before
after the straps    10.02 (138.3, 68.3)  10.06 (138.6, 68.6)  1.43, 1.44
``ir-fix-cts``      10.61 (22.6, 92.6)   10.56 (170.4, 78.8)  1.52, 1.51
before
after the clock     10.39 (22.6, 89.9)   10.04 (255.7, 92.3)  1.48, 1.43
step
``ir-fix-route-5``  14.80 (234.5, 92.6)  17.90 (255.7, 92.3)  2.11, 2.56
before
after the straps    12.78 (26.5, 92.6)   13.71 (268.4, 68.6)  1.83, 1.96
after the clock     12.23 (22.6, 89.9)   12.31 (278.0, 44.3)  1.75, 1.76
step
=================== ==================== ==================== ====================

On the placed database the worst points move from the north edge to two
parser clock gates at (138, 68), where the estimate puts the switching
power of each gated net of fewer than 100 pins into the gate itself. The
tree of ``route-5`` has no such spot. ``ir-fix-cts`` starts from route-5's
tree, which was built without the straps, so its worst VSS point after the
clock step is the north-edge one that the straps remove.

On the routed copy the north-edge spots over the egress register and the
CRC are gone after the straps. The worst points are then clock buffers: the
BUFx12 of route bank 1 at the north edge of the macro zone (VDD) and a tree
buffer among CRC cells (VSS). The clock step moves 18 buffers by 3.3 um on
average. After it the worst VDD point is the BUFx12 of route bank 0, moved
2.7 um down from the top row, and the worst VSS point a tree buffer of the
rewrite unit that stood outside the blocked tiles. Both rails end at 1.4%
of the supply at 1x, against sign-off's 2.4%.

The maps of the routed copy before and after both steps, drawn by
``flow/ir_map.py`` in ``make ir-fix-routed`` (the copy after the clock step
has no fillers, so its map shows the empty sites dark):

.. image:: ../doc/images/ir_fix_before.png

.. image:: ../doc/images/ir_fix_after.png

On the routed block of ``route-6``
----------------------------------

``make ir-fix-routed NUM_CORES=4`` ran on the final database of ``route-6``
with the power table of its sign-off run (73.25 mW), in the build folder of
that run. Drops at 1.25 times the power, against 21.0 mV::

    net   worst_mV worst_pct at_1x_pct average_mV  location         instance
    VDD      17.38      2.48      1.99       4.06  (  46.7,  42.9)  clkbuf_5_10_0_clk_regs
    VSS      15.02      2.15      1.72       4.30  (  46.7,  43.2)  clkbuf_5_10_0_clk_regs

=================== ==================== ==================== ====================
State               VDD worst (mV)       VSS worst (mV)       Worst VDD, VSS (%)
=================== ==================== ==================== ====================
before              17.38 (46.7, 42.9)   15.02 (46.7, 43.2)   2.48, 2.15
after the straps    17.16 (46.7, 42.9)   13.14 (46.7, 43.2)   2.45, 1.88
after the clock     14.53 (26.5, 92.6)   11.27 (53.4, 92.3)   2.08, 1.61
step
=================== ==================== ==================== ====================

The north-edge spots over the egress register and the CRC of ``route-5`` are
gone before any fix: the worst point on both rails is now one tree buffer of
the register tree, ``clkbuf_5_10_0_clk_regs``, inside the macro zone
(x = 11.9 to 117.2 um). The edge straps (four, plus 22 via stacks from M8 to M5) take
little off it. The clock step moves that buffer, the only one of 5,280 in a
hot tile, by 3.2 um, and the worst points become the BUFx12 drivers of two
route banks' clock pins at the north edge of the macro zone. Both steps were
laid over a copy of the routed block, whose wires were not routed again,
so the after figures are estimates of a fix that the main chain does not
yet make. Timing before and after was not compared.

On the released block (``close-2``)
-----------------------------------

The power virus of ``close-2``'s sign-off run is the same bench run as
above. ``make workload-activity`` on that run's power check::

    annotated pins: 352162 of 352162, 100.00%
    clk: 1.09409 GHz
    u_xbar      8850 outputs, 0.211 toggles per cycle, 322 never toggle
    rx_data     1024 outputs, 0.356 toggles per cycle, 0 never toggle
    u_crc       8888 outputs, 0.363 toggles per cycle, 0 never toggle
    tx_data     1024 outputs, 0.358 toggles per cycle, 0 never toggle
    u_egress    2268 outputs, 0.349 toggles per cycle, 24 never toggle
    u_window    7239 outputs, 0.289 toggles per cycle, 10 never toggle
    u_lookup_b reads a route bank in 1.000 of the cycles and its partition table in 1.000
    u_lookup_a reads a route bank in 1.000 of the cycles and its partition table in 1.000

Every pin is annotated, the data ports and the CRC and egress outputs
toggle about 0.36 times a cycle (random beats in five cycles of seven give
5/14 = 0.357), and both lookup pipes read a route bank and their partition
table in every cycle of the window, so the IR input is the peak load that
the specification defines.

``make ir`` on ``close-2``'s final database with that run's power (73.99 mW
at TT), at 1.25 times the power, against 21.0 mV::

    net   worst_mV worst_pct at_1x_pct average_mV  location         instance
    VDD      17.75      2.54      2.03       4.14  (  46.7,  42.9)  clkbuf_5_10_0_clk_regs
    VSS      15.34      2.19      1.75       4.37  (  46.7,  43.2)  clkbuf_5_10_0_clk_regs

Sign-off's ir check read 2.03% and 1.75% at 1x against 2.4% (pass). The hot
spots, by ``flow/ir_hotspots.py`` (``make ir-hotspots``), tiles of 8 um
within 90% of each rail's worst::

    VDD: worst 17.75 mV (2.54%), 1 spots of 8 um tiles within 90% of it
       17.75 mV at (  46.7,  42.9) clkbuf_5_10_0_clk_regs: 2 tiles, 82 cells, 0.08 mW, 0.4 times the die's average power density (0.5 times within 24 um), 33.2 um from the nearest VDD bump; most power in BUFx12_ASAP7_75t_L 0.04 mW, SDFHx1_ASAP7_75t_L 0.03 mW, BUFx8_ASAP7_75t_L 0.01 mW
    VSS: worst 15.34 mV (2.19%), 1 spots of 8 um tiles within 90% of it
       15.34 mV at (  46.7,  43.2) clkbuf_5_10_0_clk_regs: 2 tiles, 76 cells, 0.08 mW, 0.4 times the die's average power density (0.5 times within 24 um), 25.9 um from the nearest VSS bump; most power in BUFx12_ASAP7_75t_L 0.04 mW, SDFHx1_ASAP7_75t_L 0.02 mW, BUFx8_ASAP7_75t_L 0.01 mW

Each rail has one hot spot, the same on both: two tiles at the east corner
of the partition-table macro of lookup pipe A, inside the macro zone, with
the register-tree buffer ``clkbuf_5_10_0_clk_regs`` at its centre. Its cause
is the grid, not the load there: the spot draws 0.4 times the die's average
power density (0.5 times within half a bump pitch), and it lies 33 um from
the nearest VDD bump and 26 um from the nearest VSS bump, where the rows end
against the macro and their rails are fed from one side. The map
(doc/images/ir_close2.png, drawn by ``flow/ir_map.py`` in ``make ir``)
shows the rest of the die at under about half the limit, with the weaker
bands along the north and south edges between the bump rows and the core
edges.

.. image:: ../doc/images/ir_close2.png

The fix stages were not run on ``close-2``: the main chain does not read
their databases, so there is no before-and-after record with timing on a
routed, fixed block (README, What is open). These figures rest on the
typical-only SRAM models and are estimates.

In the main chain (``close-3``)
-------------------------------

Since commit 7094aa0 the scan stitch reads ``ir_fix.odb`` and global routing
reads ``ir_clock.odb``, so both steps are part of every ``make`` of the
block. ``close-3`` (runs/signoff.rst) is the first routed run with them.
Each step finds its places on the drop map of its own input database, drawn
with the activity estimate, since the bench's power-virus power exists only
for the final netlist. The straps step on the placed database::

    IR fix: VDD worst 11.86 mV, 192 cells at 80% of it or more
    IR fix: VSS worst 9.83 mV, 457 cells at 80% of it or more
    IR fix: north edge strap VDD on M6, x 15.5 to 37.5, y 92.160 to 92.448 um
    IR fix: north edge strap VDD on M6, x 37.7 to 64.5, y 92.160 to 92.448 um
    IR fix: 4 edge straps, 4 M7 straps lengthened, 40 vias to them
    IR fix: 104 via stacks from M8 to M5, 0 crossings left for lack of room

and the clock step on the tree::

    IR fix: 130 of 5280 clock buffers stand in 91 hot tiles, 99 tiles on bare rail ends are kept free
    IR fix: clock buffers moved 5.0 um on average, 8.3 um at most

=================== ==================== ==================== ====================
Map (estimate)      VDD worst (mV)       VSS worst (mV)       Worst VDD, VSS (%)
=================== ==================== ==================== ====================
placed, before      11.86 (10.6, 59.7)   9.83 (100.7, 49.1)   1.69, 1.40
placed, after       11.68 (10.6, 59.7)   9.47 (100.7, 49.1)   1.67, 1.35
tree, before        10.90 (10.6, 59.7)   11.62 (100.3, 44.3)  1.56, 1.66
tree, after         10.86 (10.6, 59.7)   9.14 (91.4, 45.5)    1.55, 1.31
=================== ==================== ==================== ====================

On the routed block, at 1.25 times the power of the bench's power-virus run
(``make ir`` on each run's final database and its own sign-off power table),
before the fix (``close-2``) and with it (``close-3``)::

    close-2  VDD  17.75 mV  2.54%  (46.7, 42.9)  clkbuf_5_10_0_clk_regs
    close-2  VSS  15.34 mV  2.19%  (46.7, 43.2)  clkbuf_5_10_0_clk_regs
    close-3  VDD  17.77 mV  2.54%  (46.7, 42.9)  clkbuf_5_10_0_clk_regs
    close-3  VSS  15.28 mV  2.18%  (46.7, 43.2)  clkbuf_5_10_0_clk_regs

Sign-off's ir check read 2.03% and 1.75% at 1x in both runs. The worst
point did not move, because neither estimate map marked it. On the tree's
map, ``clkbuf_5_10_0_clk_regs`` dropped 8.9 mV against a worst of 10.90 mV,
82% of it, under the clock step's share of 90%, so the step left that
buffer where it was. The estimate puts the power of a gated net into its
clock gate and spreads the register tree's power evenly, while under the
power virus every register toggles, so the two maps rank this buffer
differently. The straps and the moved buffers lowered the estimate maps by
0.2 to 2.5 mV where they acted, but not at the power virus's hot spot. The
fix as it stands therefore leaves the released block's worst drop where it
was. Taking the stage's places from the power-virus map of the previous
run, or moving that buffer by the routed map in an ECO, is the next step;
neither was run here.

Timing before and after, from the sign-off runs (worst slack, TNS 0
everywhere):

====== ====== ============ ============ ============ ============
Mode   Corner Setup before Setup after  Hold before  Hold after
====== ====== ============ ============ ============ ============
func   SS     +8.7 ps      +5.3 ps      +13.4 ps     +1.3 ps
func   TT     +140.8 ps    +145.5 ps    +4.4 ps      +4.1 ps
func   FF     +190.1 ps    +192.4 ps    +1.3 ps      +1.1 ps
shift  SS     +701.2 ps    +704.8 ps    +13.4 ps     +1.3 ps
shift  TT     +769.7 ps    +772.2 ps    +4.4 ps      +4.1 ps
shift  FF     +808.3 ps    +809.9 ps    +1.3 ps      +1.1 ps
====== ====== ============ ============ ============ ============

Every figure is met in both runs, but setup at SS and hold at SS and FF are
worse after. ``close-3`` also changed hold repair to the kit's delay cells
and the tree's mirroring (runs/hold.rst, runs/repeat.rst), so
the differences are not the fix's alone. The worst hold at SS is now the
scan-input path from ``scan_in[14]`` to ``u_ingress/in_seq[4]`` (+1.3 ps),
and the ECO stage aims hold at 1 ps.

The map of ``close-3`` (doc/images/ir_close3.png, ``make ir``):

.. image:: ../doc/images/ir_close3.png

The free-running tree in the estimate
-------------------------------------

Why the tree map missed the hot spot: the estimate runs every net at an
activity of 0.5 and every clock net at the full clock rate, gated ones
included, and then scales the whole table down to 80 mW (by 0.396 on
``close-3``'s tree database, from 146.2 mW). In the power virus no table
is written and the window's gates open only for their entries, so the gated
trees are mostly still, while the free-running tree between the clock ports
and the first gate, register or macro runs in every cycle. The common scale
therefore took the free-running buffers down by the same factor as the
gated ones. Per instance, against the power table of ``close-3``'s
sign-off run (routed, power virus)::

    clkbuf_5_10_0_clk_regs   estimate 4.40 uW   power virus 18.49 uW
    register-tree buffers    power virus 4 to 6 times the estimate
    all clock buffers        estimate 11.65 mW  power virus 9.29 mW in all

Since commit fd50e3c, ``flow/ir_power.tcl`` walks the free-running tree
from ``clk`` and ``hclk`` through buffers and inverters, keeps the power
that it computes for those cells, and scales only the rest to the target.
On ``close-3``'s tree database (``cts.odb``, scratch folder, the same
figures as the stage would take)::

    IR power: free-running clock tree 733 cells 4.30 mW, not scaled
    IR power: other cells 53.5 mW (141.9 mW before scaling by 0.377), macros 22.2 mW, total 80.0 mW at TT

=================== ============================ ============================
Tree map            VDD worst (mV), where        VSS worst (mV), where
=================== ============================ ============================
old estimate        10.90 ``u_ahb/_0882_``       11.62 edge cell at
                    (10.6, 59.7); the buffer     (99.9, 44.3); the buffer
                    82% of it, rank 708          67% of it, rank 634
new estimate        14.70 ``clkbuf_5_10_0_``     12.56 ``clkbuf_5_10_0_``
                    ``clk_regs`` (46.7, 42.9)    ``clk_regs`` (46.7, 43.2)
routed, power virus 17.77 at that buffer         15.28 at that buffer
(``close-3``)
=================== ============================ ============================

Over the 92,436 instances that both maps hold, the correlation of the
tree map's drop with the routed power-virus map rose from 0.572 to 0.591 on
VDD and from 0.341 to 0.356 on VSS, and the share of the power-virus map's
worst 1% that the tree map also puts in its worst 1% from 65% to 70% (VDD)
and from 4% to 13% (VSS). The estimate is still an estimate away from the
worst point; what changed is that its worst point is now the power virus's.

With the new estimate the clock step, on the same database, blocks 18 hot
tiles and moves 4 of 5,280 tree buffers, ``clkbuf_5_10_0_clk_regs`` among
them, by 2.9 um on average (it moved 130 with the old estimate)::

    IR fix: VDD worst 14.70 mV, 19 cells at 80% of it or more
    IR fix: VSS worst 12.56 mV, 44 cells at 80% of it or more
    IR fix: 4 of 5280 clock buffers stand in 18 hot tiles, 99 tiles on bare rail ends are kept free
    IR fix: clock buffers moved 2.9 um on average, 3.2 um at most

and the tree map after it reads VDD 13.19 mV at ``clock_pad_76`` (22.4,
92.6), at the north edge of the macro zone, and VSS 11.29 mV at (100.3,
44.3). The straps step is unchanged: on the placed database no tree exists
yet, the walk finds no cell, and ``ir_fix.odb``, ``scan_stitch.odb`` and
``cts.odb`` came out byte-identical to ``close-3``'s.

``flow/ir_power.tcl`` stops when the macros and the free-running tree leave
nothing of the target for the other cells; seen once with a target of
25 mW on that database::

    Error: ir_power.tcl, 118 IR power: macros 22.2 mW and the free-running clock tree 4.3 mW leave nothing of the target of 25.0 mW for the other cells

With the new estimate in the main chain (``close-6``)
-----------------------------------------------------

``close-6`` is commit fd50e3c (the new estimate and the global-route hold
step of runs/hold.rst) built in a fresh clone with an empty build folder
(runs/signoff.rst). Up to the tree its databases are byte-identical to
``close-5``'s; the clock step moved the 4 buffers of the section above,
``clkbuf_5_10_0_clk_regs`` 3.2 um south among them. On the routed block, at
1.25 times the power of the bench's power-virus run (``make ir`` on each
run's final database with its own sign-off power table), before (``close-5``,
whose clock step worked from the old estimate and left that buffer in place)
and after::

    close-5  VDD  17.77 mV  2.54%  (46.7, 42.9)  clkbuf_5_10_0_clk_regs
    close-5  VSS  15.28 mV  2.18%  (46.7, 43.2)  clkbuf_5_10_0_clk_regs
    close-6  VDD  12.49 mV  1.78%  (22.6, 92.6)  u_lookup_a/g_bank[0].u_route/clkbuf_sram_u_lookup_a_g_bank_0_.u_route_u_macro3210
    close-6  VSS  10.95 mV  1.56%  (80.3, 92.3)  u_lookup_b/g_bank[1].u_route/clkbuf_sram_u_lookup_b_g_bank_1_.u_route_u_macro3216

At its new place ``clkbuf_5_10_0_clk_regs`` drops 5.75 mV (VDD) and
5.56 mV (VSS), against 17.77 and 15.28 mV before. Sign-off's ir check
read 1.43% at 1x (was 2.03%) against 2.4%. The hot spots of the new map
(``flow/ir_hotspots.py``, tiles of 8 um within 90% of each rail's worst)
are the BUFx12 drivers of the route banks' and partition tables' clock
pins along the north edge of the macro zone, 37 to 48 um from the nearest
bump of their net, in tiles at 0.4 to 0.8 times the die's average power
density: the grid's reach there, not the load, sets their drop::

    VDD: worst 12.49 mV (1.78%), 2 spots of 8 um tiles within 90% of it
    VSS: worst 10.95 mV (1.56%), 3 spots of 8 um tiles within 90% of it

The map of ``close-6`` (doc/images/ir_release.png, ``flow/ir_map.py``):

.. image:: ../doc/images/ir_release.png

Timing before and after, from the sign-off runs of ``close-5`` (``make
signoff``) and ``close-6`` (the release run); worst slack, no endpoint fails,
so every TNS is 0:

====== ====== ============ ============ ============ ============
Mode   Corner Setup before Setup after  Hold before  Hold after
====== ====== ============ ============ ============ ============
func   SS     +5.3 ps      +5.2 ps      +1.3 ps      +10.8 ps
func   TT     +145.5 ps    +135.7 ps    +4.1 ps      +5.7 ps
func   FF     +192.4 ps    +185.9 ps    +1.1 ps      +1.6 ps
shift  SS     +704.8 ps    +699.7 ps    +1.3 ps      +10.8 ps
shift  TT     +772.2 ps    +768.5 ps    +4.1 ps      +5.7 ps
shift  FF     +809.9 ps    +807.5 ps    +1.1 ps      +1.6 ps
====== ====== ============ ============ ============ ============

Hold is better at every corner. Setup is met everywhere but lower after the
change at every corner: by 0.1 ps at SS in func, the binding corner, and by
up to 9.8 ps at TT, so the record does not show timing "no worse" for
setup. The run also carries the global-route hold step, so the differences
are not the IR change's alone. Core clock skew (tests/clock_skew.tcl) rose
from 57.3 to 62.4 ps at SS (insertion 420.9 to 483.3 ps), 48.3 at TT and
41.1 at FF, within 80; port-register skew from 26.4 to 29.5 ps against 45.7.
The figures rest on the typical-only SRAM models and are estimates.

``close-7``, one clean ``make signoff`` of the same flow
(runs/signoff.rst), gave every figure of this table again. On its final
database, with sign-off's extracted parasitics and the func constraints, one
corner to an OpenROAD session, ``report_checks -slack_max S -format end``
listed the endpoints that lie below the figures before the fix, taking at
each corner the higher of ``close-2`` (before the first fix) and ``close-5``
(before the new estimate):

====== ============== ==================================================== ==========
Corner Below          Endpoints                                            Slack
====== ============== ==================================================== ==========
SS     setup 8.7 ps   ``u_egress/tx_data[19]``, from ``u_xbar/control``    +5.2 ps
                      through RVT cells, all but one buffer
TT     setup 145.5 ps ``u_ingress/group_select[3,5,4][0]``, from the       +135.7 to
                      ``rst_n`` port through SLVT buffers                  +143.9 ps
FF     setup 192.4 ps ``u_ingress/group_select[5,3][0]``, the same         +185.9 and
                                                                           +189.0 ps
SS     hold 13.4 ps   ``u_ingress/entry_data[7752]``, scan input           +10.8 ps
TT     hold 4.4 ps    none
FF     hold 1.3 ps    none
====== ============== ==================================================== ==========

So five endpoints, seven counted by corner, keep the record from showing
timing no worse in func. The SS path could gain by threshold-voltage swaps
on its RVT cells without new routing: in the timer alone, on the same
database and parasitics with no database written, swapping its nine RVT
cells to LVT raised the worst setup at SS to +9.3 ps, at the next endpoint
(``u_egress/tx_data[250]``). The TT and FF paths already run through SLVT
buffers from a port, so they would need new buffering. Shift mode was not
listed this way; its worst setup at every corner is the fabric crossing's
maximum-delay path ``u_ahb/held_wdata[8]`` to ``u_ahb/tbl_wdata[8]`` (+699.7
ps at SS), which both modes share and which lies below ``close-5``'s figure
at each corner. The next section gives the ECO stage that raised them.

With timing floors in the ECO (``close-8``)
-------------------------------------------

Since commit e5270f9 the ECO stage (``flow/eco.tcl``) times the routed block
at SS, TT and FF and raises each worst slack to a floor: the figure before
the fixes (the higher of ``close-2`` and ``close-5`` at each corner, as in
the table above) plus 0.2 ps, for setup, for the fabric crossing's
maximum-delay paths (shift mode's worst, the same constraint in both modes)
and for hold. It uses threshold-voltage swaps only, which keep each cell's
footprint and pin shapes, so no wire is routed again. A path under a setup
or crossing floor gets its data cells one flavour faster; where none can go
faster, its capturing register goes one faster (less setup time), and then
the clock buffer that drives the register, and the buffer that alone drives
that one, go one slower, so that the register is clocked later. A path
under a hold floor gets a data cell, or else its launching register, one
slower. A swap stays only if no figure that met its floor falls below it,
the total shortfall under a floor that was missed does not grow, and, for a
clock buffer, the late arrival spread of ``clk`` at SS does not grow.

``close-8`` is ``make signoff`` in a fresh clone of commit 73038ad (the stage
above, and views/ that ``make handoff`` wrote from it on ``close-7``'s routed
database) with an empty build folder (runs/signoff.rst). With the three
corners in one session, the stage read::

    eco: before the swaps: setup ss 5.22, tt 133.37, ff 184.54; crossing ss 699.66, tt 768.49, ff 807.50; hold ss 10.68, tt 5.19, ff -0.64
    eco: after the swaps: setup ss 9.28, tt 146.11, ff 192.00; crossing ss 706.48, tt 774.37, ff 810.25; hold ss 14.38, tt 7.14, ff 1.65
    eco: under the floor: setup at ff 192.00 ps under 192.6
    eco: 26 threshold-voltage swaps, setup 9.3 ps, hold 1.7 ps; written as build/tlr/eco.odb without routing

The 26 swaps, by purpose:

=================================================== ===== =====================================
Cells                                               Swaps Change
=================================================== ===== =====================================
SS path from ``u_xbar/control`` to                  10    nine RVT cells to LVT, one LVT buffer
``u_egress/tx_data[19]``                                  to SLVT
crossing ``u_ahb/_1251_`` and ``_1252_``            2     RVT to LVT
buffers on the ``rst_n`` port paths                 3     ``rebuffer3257`` and ``rebuffer3258``
                                                          LVT to SLVT, ``load_slew2615`` RVT to
                                                          LVT
``u_ingress/group_select[3,4,5,6][0]``              4     capturing SDFHx1, LVT to SLVT
``clkbuf_leaf_131``, ``_132``, ``_211_clk_regs``    4     clock buffers LVT to RVT (the three
and ``clock_pad_42``                                      BUFx8 leaves clock 6 to 9 registers
                                                          each, the BUFx4 drives leaf 132)
``u_ingress/entry_data[579]``,                      3     launching SDFHx1, LVT to RVT, for hold
``u_rewrite/rw_data[637]``, ``u_ahb/tbl_wdata[31]``       at SS and FF
=================================================== ===== =====================================

At FF the stage's own figure stays 0.6 ps under its floor: with three
corners in one session its port budgets count from the register nearest the
mean arrival at all corners together, and the ``rst_n`` paths read 1.4 ps
lower there than in sign-off, which takes the register nearest the mean at
each corner (on ``close-7``'s routed block, ``flow/eco.tcl``).

Timing before (the higher of ``close-2`` and ``close-5``) and after
(``close-8``'s sign-off run); worst slack, no endpoint fails, so every TNS
is 0:

====== ====== ============ ============ ============ ============
Mode   Corner Setup before Setup after  Hold before  Hold after
====== ====== ============ ============ ============ ============
func   SS     +8.7 ps      +9.3 ps      +13.4 ps     +14.4 ps
func   TT     +145.5 ps    +147.8 ps    +4.4 ps      +7.1 ps
func   FF     +192.4 ps    +192.5 ps    +1.3 ps      +1.7 ps
shift  SS     +704.8 ps    +706.5 ps    +13.4 ps     +14.4 ps
shift  TT     +772.2 ps    +774.4 ps    +4.4 ps      +7.1 ps
shift  FF     +809.9 ps    +810.3 ps    +1.3 ps      +1.7 ps
====== ====== ============ ============ ============ ============

In sign-off's figures (ns): setup in func 0.009285 at SS, 0.147761 at TT and
0.192529 at FF; in shift 0.70648, 0.77437 and 0.810252; hold 0.014375,
0.007136 and 0.001652 in both modes. Every figure is at or above its
figure before the fixes, so the record shows timing no worse at every mode
and corner. The closest is setup at FF in func, 0.13 ps above ``close-5``'s
+192.4 ps. Against ``close-7`` (release 1.2's flow) setup rose by 4.1 ps at
SS, 12.1 at TT and 6.6 at FF, and hold by 3.6, 1.4 and 0.0 ps.

The swaps changed neither the drop nor the clocks measurably. ``make ir``
on ``close-8``'s final database with its own sign-off power table (72.49 mW
at TT, as in ``close-7``), at 1.25 times the power::

    net   worst_mV worst_pct at_1x_pct average_mV  location         instance
    VDD      12.49      1.78      1.43       3.92  (  22.6,  92.6)  u_lookup_a/g_bank[0].u_route/clkbuf_sram_u_lookup_a_g_bank_0_.u_route_u_macro3210
    VSS      10.95      1.56      1.25       4.18  (  80.3,  92.3)  u_lookup_b/g_bank[1].u_route/clkbuf_sram_u_lookup_b_g_bank_1_.u_route_u_macro3216

the same worst points and figures as ``close-6`` and ``close-7``, and
sign-off's ir check read 1.43% at 1x. Core clock skew (tests/clock_skew.tcl)
stayed at 62.4 ps at SS, 48.3 at TT and 41.1 at FF, port-register skew at
29.5 ps and clock slew at 48.0 ps (sign-off's clocks check): the four clock
buffers moved to RVT clock the group-select registers, which the clock
reached early (``group_select[3][0]`` at 293.9 ps and ``[5][0]`` at 304.4 ps
at TT on ``close-7``, in the same report as the ports' reference register
at 351.6 ps). The SLVT share
stayed at 12.7% of 89,278 cells. These figures rest on the typical-only
SRAM models and are estimates.

What the fix costs
------------------

On the placed database the fix adds 0.17% of the core's area on M6 and 0.13%
on M7, in the edge straps, the lengthened M7 straps and the pads of the
stacks, and nothing on M1 to M5. Laid over route-5's routed wires, the new
M6 shapes overlap 235 signal wire pieces and vias, and the new M7 shapes
41, which the router would have to route around. Under the two edge straps
alone lie 67 M6 wire pieces of 59 nets, 19 of them in the CRC and the egress
unit.

Bad inputs
----------

``flow/ir_fix.tcl`` stopped on each of these inputs: the drop map of the
placed database with the clock tree database, a routed database without
``FIX_OVERLAY``, a missing map, the clock step on the placed database and
an unknown step::

    Error: ir_fix.tcl, 95 IR fix: build/tlr/ir_fix/before/VDD.voltage.csv names u_rewrite/wire2275, which build/route5/cts.odb lacks or leaves off VDD
    Error: ir_fix.tcl, 130 IR fix: build/route5/final.odb has 92211 routed signal nets, and the fix belongs before routing (FIX_OVERLAY=1 lays it over a copy for the IR record only)
    Error: ir_fix.tcl, 95 IR fix: no drop map build/faults_ir/none/VDD.voltage.csv
    Error: ir_fix.tcl, 591 IR fix: build/tlr/place.odb has no clock tree yet; the clock step belongs after the clock tree stage
    Error: ir_fix.tcl, 11 IR fix: FIX_STEP is straps or clock, not buffers

``make workload-activity`` on an empty activity file stopped with ``no pin
count, clk or unit in the inputs``.

What was not checked
--------------------

- The ECO's floors hold each worst slack at its figure before the fixes,
  not each endpoint: paths below the worst one may have lost slack against
  ``close-2`` or ``close-5``. Its clock-buffer swaps were judged against the
  late arrival spread at SS in the stage and against sign-off's clock
  checks after it, not against the clock latencies that the views give the
  top level (doc/integration.rst has the new ones).
- Timing with the fix was measured on ``close-3`` and on ``close-6``, each
  together with other changes of that run (sections In the main chain and
  With the new estimate in the main chain).
- ``close-6`` was signed off by a release run on its build, not by one
  clean ``make signoff``: its detailed routing was killed once by the
  machine's out-of-memory killer and ran again from the kept global route
  (runs/signoff.rst). ``close-7`` then ran one clean ``make signoff`` of
  the same flow, which ended ``SIGNOFF PASS`` with the same figures.
- In ``close-3`` the new shapes went through the router (0 violations)
  and sign-off's DRC (0 in the judged rules). They keep the grid's widths,
  track grid and via definitions, and 72 nm from other supply shapes on M6
  and M7.
- Until commit 7094aa0 the stages were not in the main chain, and the
  figures above ``close-3`` come from copies with the fix laid over them.
- Until the tree stage joined its hold buffers to VDD and VSS after repair,
  the drop map of ``cts.odb`` left out their power (0.88 mW in
  ``route-5``). ``flow/ir.tcl`` does not check for unjoined cells.
- The hot shares (80% for the straps, 90% for the clock step) were set on
  route-5 alone. At 80% the clock step moved 936 of 3,636 buffers on the
  estimate, which we judged too many.
