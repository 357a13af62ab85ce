Clock tree and post-tree repair
===============================

Three runs of ``flow/cts.tcl`` on the placed design decided the scan order
and the place of the ``rst_n`` pin. Figures are at SS for setup and FF for
hold, with placement parasitics, as the stage reports them.

Chains across clock branches
----------------------------

``cts-old-stitch`` ran the stage on a scratch copy of ``place-final`` with the
earlier chain order, in which each chain went out east through the free
flops of its lane and back west through the gated ones, in location order.
Hold repair stopped at the buffer limit::

    [INFO RSZ-0046] Found 16431 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

With the limit raised to 40% in the scratch copy, it added 17,452 hold
buffers and still ended at -30.2 ps. A count on the tree before repair
showed the cause. Of the 21,800 chain hops, 17,583 joined flops under
different clock gates (or a gate and the free tree), and 15,874 of those
failed hold at FF by up to 94.5 ps. Such a hop pays the 5% derates on both
branches below their common point, about 450 ps of insertion each. Hops
under one gate failed in 64 cases of 4,246.

``flow/scan_stitch.tcl`` now takes the gated flops of a lane one clock gate
after the other. The chains change branch 640 times in all, and each chain
grew from about 2 mm to 5 to 8 mm of wire. In ``cts-gate-stitch`` the same
placement gave 2,253 hold endpoints, and 6,187 buffers closed them
(+0.8 ps).

``cts-leaf-stitch`` tried to keep the short chains of the location order
and still change branch rarely, by stitching after the tree, one leaf buffer
after the other along each lane. It gave chains of 4.6 to 8.8 mm with 6,090
leaf changes, of which 5,298 changed clock gate::

    scan stitch: clk chains change leaf 6090 times and clock gate 5298 times

The leaves of one gate are as spread out as the gate, because every entry
of the hold buffer and the window is bit-sliced across the same columns, so
any order that stays on one branch runs the lane once for each branch. The
gate order was kept and this run was stopped before repair.

Core reset from the west edge
-----------------------------

``cts-gate-stitch`` left 17 endpoints short of setup, all reached from
``rst_n``, which then entered on the west edge::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_ingress/read_select[1]$_SDFFE_PN0P_
                          366.0  849.8 v input external delay
                                 1358.4   data arrival time
                                 1297.0   data required time
                                  -61.3   slack (VIOLATED)

After the 366 ps budget, the reset's buffer chain had to cross the whole
407 um strip. The pin now sits beside ``clk`` at mid-length of the south
edge (``flow/floorplan.tcl``), so the tree reaches each end over half the
strip. The plan and the integration notes give the new pin side.

Results
-------

======================= ================ ================ ===============
Run                     cts-old-stitch   cts-gate-stitch  cts-final
======================= ================ ================ ===============
Hold endpoints          16,431           2,253            2,285
Hold buffers            17,452 (40%)     6,187            6,048
Setup WNS (SS)          -57.6 ps         -61.3 ps         +9.0 ps
Setup TNS               --               -708.3 ps        0
Hold WNS (FF)           -30.2 ps         +0.8 ps          -9.8 ps
Balance pads            1,337            1,380            2,444
Area, utilization       19,858 um2, 59%  19,052 um2, 57%  19,161 um2, 57%
Run time (8 threads)    16 min (4)       13.4 min         13.6 min
======================= ================ ================ ===============

The one hold miss left in ``cts-final`` is a window hop whose balance pad
moved 5 um in detailed placement after repair. Routing repairs hold again.

``tests/clock_skew.tcl`` on the ``cts-gate-stitch`` database, with placement
parasitics, read a core-domain skew of 37.0 ps at SS, 29.7 at TT and 26.7 at
FF (limit 80), with insertion delays of 436 to 473 ps at SS.

Not yet checked: skew and hold on routed parasitics, which the routed runs
give.

Frozen outline
--------------

``cts-frozen`` ran placement, the stitch and the tree at commit 9dd4b31, with
the frozen outline (core 458.568 x 90.720 um) and routability-driven global
placement, on six threads. Global placement's own estimate saw 144 tiles
over capacity (total overflow 8.4), against 411 (28.8) on the old outline.
Placement closed at -1.4 ps with ideal clocks, at 42.7% of the core and 7.2%
SLVT. The tree needed 592 balance pads instead of 2,444, and its late
arrival at SS spread from 434.2 to 465.3 ps. After repair:

======================= ================
Run                     cts-frozen
======================= ================
Hold endpoints          1,640
Hold buffers            5,238
Setup WNS (SS)          +3.5 ps
Setup TNS               0
Hold WNS (FF)           -0.0 ps
Area, utilization       18,900 um2, 45%
Run time (6 threads)    12.7 min
======================= ================

``tests/clock_skew.tcl`` on the ``cts-frozen`` database, with placement
parasitics, read 41.6 ps at SS, 36.4 at TT and 34.2 at FF, with insertion
delays of 393 to 435 ps at SS. The latest sink at every corner is an SRAM
clock pin (``u_lookup_b/g_bank[0]``).

Skew on routed parasitics
-------------------------

On the routed block of ``route-4`` the core skew at SS grew from 41.6 ps to
148.7 ps. The arrivals of the 21,777 clock pins at SS (``tests/clock_skew.tcl``
on the extracted SPEF) are bunched, with 17,880 of them between 400 and
440 ps, and the skew comes from the two tails::

    356.9  u_lookup_a/g_bank[0..3].u_route/u_macro/clk   (the earliest, SRAM clock pins)
    505.6  u_ingress/head_owner[30]$_DFF_P_/CLK           (the latest)
    476 pins later than 470 ps: 311 u_ingress/in_data, 78 u_parser/parsed_key,
           37 u_ingress/group_select, 47 u_ingress/head_owner and head_code

The late pins are on the far branch of the register tree, whose long stage
(``clkbuf_1_1_1_clk_regs``, 83.2 ps at SS) was longer once routed. Only 13 of
the 476 sit behind a balance pad of their own, so the pads did not make them
late. The port registers among them (``in_data``) are also what fails
sign-off's port skew.

We timed the same pins on ``route-4``'s global routes (SS only, after
repair) to see whether the global routes can predict the routed clock.
They can: the two agree with a correlation of 0.96, and the routed arrival
is 18.1 ps earlier on average with a spread of 4.4 ps. The SRAM clock pins
are the exception, 67 ps earlier when routed. Their buffers' nets then kept
the macros' hierarchical names, which the SPEF read-back did not find
(STA-1650), so they were timed without wires. The tree stage names them
without the hierarchy since commit ec3ba0f, which ``route-5`` is the first
routed run to use. On the global routes the skew was 98.2 ps, from an SRAM
clock pin (413.6 ps) to ``head_owner[30]`` (511.9 ps).

A second balance pass on the global routes, with the tree stage's own pad
procedure, has not worked yet. On ``route-4``'s global routes it placed
1,411 pads, and the late arrival at SS went from 440.0 to 543.4 ps to 471.5
to 684.1 ps, with setup at -147.6 ps (was -27.3) and hold at -67.9 ps (was
+4.6). Incremental routing of the pads stopped with GRT-0183 (heap
underflow in the maze router), so the trial routed the whole block again.
That reroute alone, on the same database without pads, gave 440.0 to
591.5 ps, -82.5 ps of setup and -59.6 ps of hold, so the trial mixes the
pads with a different set of global routes and says little about the pads
themselves. Nothing of it is in the flow.

Gates by column region
----------------------

Each wide data register used to have one clock gate: every hold buffer
entry, every window sector, the rw register and the tx register. These
registers are bit-sliced across all 256 columns of the datapath, so each
gate drove a subtree of its own over the whole 270 um of data columns, and
the builder put the gates themselves near the root. A gated register then
shared little of its clock path with its neighbours under other gates. On
the routed block of ``route-5`` the core skew at SS was 124.4 ps, and the
latest pin was ``u_rewrite/rw_data[635]``, under the rw register's gate.

The RTL now gives each wide register one gate per group of 32 bit columns,
eight in all, on the register's own enable. Bit j of a sector lies in
column j, so a group's registers fill one band of about 34 um across the
strip, and its gate is placed among them. The narrow fields beside the data
(kinds, beat and sequence numbers) keep one gate each. The block has 245
gates instead of 85. Register names are unchanged, and the function checks,
the four-state run and the window-depth runs pass as before.

The tree builder still makes one tree for the gates and one for the free
registers, and the gated subtrees are now two or three levels deep::

    [INFO CTS-0011]  Clock net "clk" for macros has 245 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2642 sinks.
    [INFO CTS-0098] Clock net "u_ingress\/g_entry\[0\].g_group\[1\].data_clock"
    [INFO CTS-0099]  Sinks 128
    [INFO CTS-0102]  Path depth 2 - 2

Every tree, each gated net's included, starts with the root buffer type. With
BUFx24 there (``cts-region-gates``) the tree had 936 BUFx24 and 906.7 um² of
buffers, against 715.6 um² in ``cts-one-gate``, and its registers were no
earlier. With BUFx12 (``cts-region-x12``, now in ``flow/cts.tcl``) the tree
has 3,156 buffers and 716.3 um², and its arrivals came 9 ps earlier. Both
runs used the same placement and chains, on six threads. ``cts-one-gate`` is
main at commit 75e9b71, built with the same flow beside them::

    cts-one-gate:    clock balance: second pass, clk late arrival at SS 505.6 to 544.1 ps, 1511 pads
    cts-region-x12:  clock balance: second pass, clk late arrival at SS 462.1 to 496.6 ps, 1475 pads
    cts-region-x12:  clock skew: SS, estimated parasitics, 21777 sinks, insertion delay 431.2 to 468.5 ps (mean 447.2), skew 37.4 ps against 80

============================== ============== ================ ===============
Run                            cts-one-gate   cts-region-gates cts-region-x12
============================== ============== ================ ===============
Clock gates                    85             245              245
Late arrival after the tree    404.3 to 532.2 403.4 to 498.3   394.7 to 489.7
Late arrival after balancing   505.6 to 544.1 469.4 to 502.8   462.1 to 496.6
Balance pads                   1,511          823              1,475
Tree buffers (area)            3,287 (716)    3,153 (907)      3,156 (716)
Setup endpoints, buffers       1,017, 56      396, 22          392, 23
Hold endpoints, buffers        2,142, 6,697   2,077, 5,971     1,957, 5,542
Setup WNS (SS)                 +6.9 ps        +1.4 ps          +2.2 ps
Hold WNS (FF), TNS             -3.3, -6.6 ps  -1.9, -2.2 ps    +0.5 ps, 0
Cells, area                    90,773, 19,257 89,656, 19,373   89,882, 19,217
Skew at SS, TT, FF             47.7, 35.6,    36.6, 30.4,      37.4, 29.8,
                               33.2 ps        29.1 ps          30.6 ps
Insertion delay at SS (mean)   469.0 to 516.7 436.7 to 473.3   431.2 to 468.5
                               (485.7)        (452.7)          (447.2)
============================== ============== ================ ===============

Arrivals are late arrivals of ``clk`` at SS in ps, as the stage prints them.
Skew and insertion delay come from ``tests/clock_skew.tcl`` on ``cts.odb``
with placement parasitics, area is in um².

After the tree, the gated registers lay within 47 ps of each other (414 to
461 ps in ``cts-region-gates``). Most of the spread came from the free
register tree, whose west end past the macro zone (the AHB slave and
pipe A) was reached 95 ps after the free registers near the root. The
balance passes still pad the rest of the tree up to those.

Trials of the tree alone on the same placement changed little.
``-balance_levels`` gave the same arrivals to the tenth of a ps. Gate clusters of 8 within
40 um, with level balancing, gave 403.4 to 498.4 ps. Register clusters of 20
within 60 um made the west end 17 ps later (414.3 to 515.0 ps).

The scan stitch needed no change. It sorts a lane's gates by their centre,
which now takes them group by group from east to west, so most changes of
gate are between neighbours in the gate tree. The chains change gate 1,415
times (497 before) and take 110.7 mm of scan wire, 4.4 to 8.5 mm a chain
(130.5 mm and 6.0 to 9.6 mm in ``cts-one-gate``). ``tests/scan_shift.sh``
on the ``cts-region-x12`` database loads and unloads all 16 chains::

    scan-shift: 16 passed, 0 failed

A trial stitch took each group's flops in location order, whatever their
gate. It halved the wire (61.7 mm) but made many more hops fail hold.
Counted on the ``cts-region-gates`` tree before repair:

=========================== ======================== ========================
Hop                         Gate after gate          Location in a group
=========================== ======================== ========================
Under one gate              17,710, 13 fail, -2.6 ps 5,867, 5 fail, -3.4 ps
Between gates of one group  939, 186 fail, -14.2 ps  12,789, 4,319 fail,
                                                     -18.0 ps
Between other gates         461, 70 fail, -15.3 ps   454, 65 fail, -11.3 ps
=========================== ======================== ========================

Not checked: the tree on global or detailed routes, so the routed skew
against the 80 ps limit is still open, and sign-off's timing, port skew and
IR checks on this tree. Verilator's lint warns (MULTIDRIVEN) that the data
registers are now written from several processes with different clocks;
the bench and the window-depth runs are not affected.

Balance pads trimmed on the global routes
-----------------------------------------

On the extracted parasitics of ``route-6`` the core skew was 85.1 ps at SS
against 80 (``tests/clock_skew.tcl``). The latest 40 registers were all
parser key pairs under the gates of entries 1, 19 and 22, and each sat
behind balance pads that the tree stage had sized on placement
parasitics: 13 registers lay more than 73 ps after the earliest one, 30
more than 68 ps (``u_parser/g_entry[1].pair[8]`` at 501.4 ps, with a pad
of its own, ``clock_pad_940``). The earliest registers are the free ones of
pipe A near the root (``u_lookup_a/result_type[2]`` at 416.3 ps).

The global-route stage now runs in two sessions. The first routes the tree
stage's database, walks the tree from the root on the global routes'
parasitics (``flow/clock_trim.tcl``) and takes out each balance pad under
which every register is over 60 ps later than the earliest register of the
tree and would still be 5 ps later without the pad's measured delay. The
second session routes the trimmed database again and repairs. With both in
one session, ``repair_design`` stopped on ``EST-0104`` (inconsistent
parasitics state), even after a second full global route.

On the tree database of ``route-6`` (commit dcce11e), the first session
printed::

    clock trim: clk late arrival at SS 478.5 to 573.5 ps
    clock trim: 55 pads removed

and the second, on its own global routes::

    clock trim: clk late arrival at SS after the trim 480.1 to 546.7 ps

so the late spread at SS on the global routes fell from 95.0 to 66.6 ps.
Late arrivals carry the 5% late derate and are counted from the clock
source, so they read higher than the midway arrivals of
``tests/clock_skew.tcl``. The skew on extracted parasitics after the trim
comes from the closure run (runs/route.rst).

The ECO stage after detailed routing (``flow/eco.tcl``) uses the same
procedure on extracted parasitics: a late spread over 80 ps at SS starts
it, and it then takes out pads above 72 ps. On the routed database of
``route-6`` the spread there was 92.1 ps and the trim took out three pads.
