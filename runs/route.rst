Global routing
==============

The first global routes ran on the database of ``cts-final``, with the signal
layers M2 to M7 and the clock on M4 to M7.

Congestion over the CRC trees
-----------------------------

With the layer adjustments of the first route script (0.5 on M2, 0.25 on M3
to M7), the router was still running extra rounds after 30 minutes. A probe
with three rounds and congestion allowed (``grt-probe``) showed where::

    M2              512014        288085           56.27%             4 /  0 / 601
    M4              864874        462486           53.47%             4 /  0 / 407
    M6              578361        234551           40.55%             3 /  0 / 234
    Total          4540779       1752418           38.59%            14 /  4 / 1262

All 717 gcells over capacity lay between x 260 and 310 um, and the nets
through them belong mostly to ``u_crc`` (7,698 mentions in the report), then
``u_xbar`` and ``u_window``. The CRC trees gather bits from every column of
the strip, and their XOR cells sit packed at the placement density, so their
horizontal wires crowd M2, M4 and M6 over a 50 um stretch. The vertical
layers and M6 and M7 have room over the rest of the block. With 0.15 on M4
to M7, ten rounds left 7 overflows, and the route stage's 50 rounds reached
none (``route-1``)::

    M2              512015        303293           59.24%             0 /  0 /  0
    M4              964956        502437           52.07%             0 /  0 /  0
    Total          4912686       1773658           36.10%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1251177 um

Timing on the global routes
---------------------------

On the parasitics of the global routes, before repair, ``route-1`` read
-446.5 ps of setup slack at SS and -134.9 ps of hold at FF, against +9.0 and
-9.8 ps on placement parasitics after the tree. Setup repair took the worst
path, from ``u_egress/tx_body`` into ``u_crc/remainder``, from -214 ps to
-40 ps in its first 1,665 moves; hold repair then began at -135 ps with
50 ns of negative slack in all.

The hold misses come from the clock. The egress register's gated tree has a
level that runs through the congested stretch, and the router took it round
the CRC area instead of across: the net ``clknet_3_4_0_u_egress/data_clk``,
whose driver and twelve leaf buffers lie within 55 by 11 um, has guides
down to y = 8 um and about 380 um of wire, mostly on M4 and M5. Its far
leaves then arrive 110 ps late at FF, and a scan hop from a flop on an
earlier leaf misses hold by 116 ps::

    12   48.6   10.3   17.6  300.5 ^ clkbuf_3_4_0_u_egress/data_clk/Y (BUFx12_ASAP7_75t_L)
    12    8.8   19.4  129.8  430.3 ^ clkbuf_leaf_78_u_egress/data_clk/Y (BUFx8_ASAP7_75t_L)
                            -116.5   slack (VIOLATED)

So the setup misses into the CRC and the hold misses on its neighbours share
one cause: the density of the CRC cells.

Routability-driven global placement
-----------------------------------

``place-routability`` repeated placement, the stitch and the tree with
``global_placement -routability_driven`` on a scratch checkout. Its own
estimate saw little to do (411 tiles over, a weighted congestion of 1.022
against a target of 1.01) and inflated only 16 um2 of cells, but the
placement it settled on routed far better. The same global route, without
pin access, with congestion allowed and before repair, read:

=========================== ============== ===================
Run                         ``cts-final``  ``place-routability``
=========================== ============== ===================
Setup WNS at SS             -397.1 ps      -202.5 ps
Hold WNS at FF              -116.5 ps      -32.6 ps
Setup WNS after the tree    +9.0 ps        +7.4 ps
Hold buffers in the tree    6,048          5,726
Placement WNS (ideal)       +0.9 ps        -3.2 ps
=========================== ============== ===================

The first pass to GDS goes on with the committed placement; the second uses
the routability-driven mode.

Routing of the first pass
-------------------------

``route-1`` routed the committed placement (commit 5f2e9f8). Global routing
took 50 rounds to reach zero overflow, and repair at global route then spent
its time in hold repair: after an hour it was still working through 3,952
endpoints. It was stopped twice, once by mistake and once to give its cores
to ``route-2``, and never reached detailed routing.

``route-2`` is the routability-driven placement of ``place-routability``
carried on through the route stage (commit 1669982 with two local changes:
``-routability_driven`` in ``flow/place.tcl``, which was committed later, and
six threads in ``flow/route.tcl``, with ``NUM_CORES`` = 6). Global routing
reached zero overflow on 1,203 mm of wire::

    M2              511999        297528           58.11%             0 /  0 /  0
    M4              964956        484107           50.17%             0 /  0 /  0
    M6              660633        210189           31.82%             0 /  0 /  0
    Total          4912670       1724108           35.10%             0 /  0 /  0

================================ ============= =============
Global route parasitics          before repair after repair
================================ ============= =============
Setup WNS at SS                  -155.2 ps     -102.2 ps
Setup TNS                        -22.7 ns      -1.88 ns
Hold WNS at FF                   -39.9 ps      -19.6 ps
Hold TNS                         --            -92 ps
================================ ============= =============

Repair added 443 buffers for slew and capacitance, 27 for setup and 2,136
for hold (4,020 endpoints), and resized 221 cells. The design then holds
90,684 cells, 4,360 taps and 10 macros, 19,136.3 um² in all, 57.3% of the
pre-freeze core, and SLVT is 7.9% of the cells (``tests/slvt_share.tcl``).

The worst setup path left is a clock gating check. The window's entry gates
sit near the root of the tree, so their clock arrives about 210 ps before
that of the registers that compute the enable, and the enable logic has a
weak cell driving a long net::

    Endpoint: u_window/g_entry[0].u_gate/u_icg (rising clock gating-check end-point clocked by clk)
     7   54.6  310.5   91.1  721.5 ^ u_window/_5980_/Y (OA21x2_ASAP7_75t_SL)
    10    9.3   83.0  294.9 1016.3 ^ u_window/_5981_/Y (BUFx2_ASAP7_75t_R)
                            -102.2   slack (VIOLATED)

Detailed routing of ``route-2`` started at 05:14 on six threads. Its first
pass took 99 minutes and 38.5 GB at its peak, and left 47,878 violations on
1,020 mm of wire, most of them on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      825   1120      0   2247      0   1622      0    154
    Short                0   3350    191   1349     56   2075     40    205
    eolKeepOut           0  11559      0   1956      0   2737      0    213
    [INFO DRT-0199]   Number of violations = 47878.

The second pass began at 07:05. No later pass is recorded, so ``route-2``
has no final database and no DRC or LVS count. At 57% utilization of the old
outline the detailed router needs well over two hours on six threads; the
frozen outline is at 45% after the tree.

The netlist written from the database could not be read by Icarus: the scan
enable tree of placement named each buffer and its output net alike (1,092
times). ``flow/place.tcl`` now names the nets apart, and ``route-2``, placed
before that fix, gets its nets renamed at its finish stage. With the names
fixed on a copy of the global-route database, ``tests/scan_shift.sh`` loaded
and unloaded every chain: ``scan-shift: 16 passed, 0 failed`` (1,451 or
1,452 flops in each core chain, 106 in the fabric chain).

Global route on the frozen outline
----------------------------------

``grt-frozen`` routed the database of ``cts-frozen`` globally in the same way
as ``place-routability`` (no pin access, congestion allowed, no repair). It
read -116.3 ps of setup at SS, on a crossbar path
(``u_xbar/control[30]`` to ``u_egress/tx_body[619]``), and -51.2 ps of hold
at FF, from ``u_rewrite/rw_data`` into the window's gated entries. The CRC
paths no longer lead. The same probe on the old outline read -202.5 and
-32.6 ps, so the frozen outline helps setup, and hold between the free and
the gated branches of the tree is the larger task there.

Routing of the frozen outline
-----------------------------

``route-3`` is the clean-checkout ``make signoff`` run of commit 93ddaff,
on eight threads. Synthesis, placement and the tree repeated ``cts-frozen``
exactly (placement -1.4 ps with ideal clocks, 5,238 hold buffers, +3.5 ps
after the tree). Global routing now runs in a stage of its own, and repair
no longer sits inside incremental routing: only the legalization after each
repair does. The stage took 47 minutes in all, of which repair about 20,
where ``route-1`` had spent over an hour in hold repair alone.

Global routing reached zero overflow on 1,187 mm of wire, with M2 the
busiest layer::

    M2              666018        313129           47.02%             0 /  0 /  0
    M3             1408283        493622           35.05%             0 /  0 /  0
    M4             1215447        504355           41.50%             0 /  0 /  0
    Total          6178023       1706475           27.62%             0 /  0 /  0

================================ ============= =============
Global route parasitics          before repair after repair
================================ ============= =============
Setup WNS at SS                  -96.5 ps      +5.0 ps
Setup TNS                        -4.94 ns      0
Hold WNS at FF                   -59.5 ps      +4.4 ps
Hold TNS                         --            0
================================ ============= =============

Repair added 324 buffers for slew (186 nets), 8 for setup and 469 for hold
(479 endpoints), and resized 99 cells. The closest setup path is again the
clock gating check of a window entry gate (``u_rewrite/rw_keep[0]`` into
``u_window/g_entry[2].u_gate/u_icg``), now met by 5.0 ps, and the closest
hold path an rx input into the ingress register.

Detailed routing started at 09:36 on eight threads and converged slowly.
Each of the first three passes swept the whole die in over an hour, with
the memory at 38 to 42 GB of the machine's 47::

    pass  violations  time      peak memory
    0     44,705      73.5 min  38.1 GB
    1      9,988      76.1 min  41.7 GB
    2      8,015      68.9 min  41.7 GB

The count after the first pass is close to ``route-2``'s 47,878 at 57%
utilization, so the lower utilization of the frozen outline did not make
routing easier. Most violations are end-of-line and spacing on M2 to M4, and
313 spacing violations on M1, which the router does not use for wires, were
still there after the third pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0    455      0    131      0    159      0     15
    Metal Spacing      313    149      0    864      0    218      0     23
    Short                0    379      6    244      4    228      2     18
    eolKeepOut           0   2286      0    458      0    728      0     81

The run was in its fourth pass when the session ended, so ``route-3`` too
has no final database, GDS, DRC or LVS count, and ``make signoff`` has not
reached the sign-off command. On the database of its global route, which
the later stages only add wires and fillers to, ``tests/utilization.tcl``
read 45.68% (19,001.9 um², 88,310 cells, 5,020 taps, 10 macros) and
``tests/slvt_share.tcl`` 6.5% SLVT.

The next pass changes the router's input rather than its passes. M2 and M3
are to give up more of their capacity at global route (0.65 and 0.45 in
place of 0.5 and 0.25), so that fewer wires are planned on the layers that
hold most violations, and the M1 spacing violations are to be looked up in
the DRC report of a short routing run before the long one. ``route-4``
(below) ran the first with the wider M5 pitch, and looked up the M1
violations in the report of its own routing.

Global route with M5 straps every 10.8 um
-----------------------------------------

``route-4`` is ``make`` from an empty build folder at commit 10b8f36: the
M5 pairs of the core grid 10.8 um apart in place of 5.4, and global-route
adjustments of 0.65 on M2 and 0.45 on M3 in place of 0.5 and 0.25.
Synthesis, placement and the tree gave the same figures as ``route-3`` (placement
-1.4 ps with ideal clocks, 5,238 hold buffers, +3.5 ps after the tree).
The M2 to M5 stacks halved (40,290 V2 shapes in the detailed router's
region query).

Global routing reached zero overflow, with less of the wire on M2 and M3
and more on M4 and M5, but 4% more of it::

    M2              432742        210587           48.66%             0 /  0 /  0
    M3              976805        410240           42.00%             0 /  0 /  0
    M4             1229070        577312           46.97%             0 /  0 /  0
    M5             1227770        272234           22.17%             0 /  0 /  0
    Total          5560959       1763434           31.71%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1229988 um

================================ ============= =============
Global route parasitics          before repair after repair
================================ ============= =============
Setup WNS at SS                  -194.2 ps     -27.3 ps
Setup TNS                        -36.06 ns     -0.17 ns
Hold WNS at FF                   -63.5 ps      +4.6 ps
================================ ============= =============

The longer routes cost timing: before repair the slack was twice as bad as
``route-3``'s. Repair added 522 buffers for slew (292 nets), 12 for setup and
183 for hold (1,156 endpoints), and resized 248 cells. Its own estimate
after setup repair was +5.1 ps, and the legalization and rerouting after hold
repair took that to -27.3 ps, on a path from ``u_ingress/in_data[387]`` into
``u_parser/parsed_more[0]`` whose launch clock arrives about 100 ps after
the capture clock, through a tree branch of 80 ps on one buffer
(``clkbuf_1_1_1_clk_regs``). The stage took 65 minutes.

Detailed routing of ``route-4``
-------------------------------

The route stage ran pass by pass on eight threads with a stop time
(``ROUTE_STOP_AT`` at 18:00, started at 15:27). Its first pass was faster
and left fewer violations than ``route-3``'s; the second took longer::

    pass  violations  time      peak memory   route-3
    0     36,149      63.4 min  38.1 GB       44,705 in 73.5 min
    1      6,116      96.5 min  41.5 GB        9,988 in 76.1 min

The stage then stopped before the third pass, since the longest pass so
far would have ended after the stop time, and wrote ``route.odb`` with
6,116 violations (``route: stopped before pass 2 by ROUTE_STOP_AT``).
``ROUTE_PASSES=2`` repeats it. The violations after the second pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    230      0    118      0
    EOL                  0    297      0     37      0    178      0      9
    Metal Spacing      350     86      0    421      0    186      0     22
    Recheck             25    662      0    380      0     30      0      0
    Short                0    165      2     87      2    153      0     11
    eolKeepOut           0   1668      0    155      0    724      0     54

End-of-line keep-out on M2 and M4 is still the largest class. From the DRC
report (``build/tlr/route_drc.rpt``), 5,853 of the 6,116 lie between x = 125
and 400 um, where the crossbar, CRC and ingress sit, and the nets named are
mostly those units' (u_xbar 1,679 mentions, u_ingress 1,329, u_parser 844,
u_crc 731, u_rewrite 707), with 670 mentions of VDD or VSS. All 350 M1
spacing violations are between two signal nets, 303 of them 0.17 um above a
rail, so they sit between the pins of neighbouring cells rather than at the
grid. The same check on the unrouted cells of the global-route database
(``drt::check_drc`` over x = 200 to 260 um) wrote an empty report; its
log ends without an error but also without a summary, so that does not show
the placed cells clean.

Detailed-routed wire came to 1,037 mm (M2 120, M3 250, M4 340, M5 152, M6
144, M7 31 mm). The finish stage (fill, final database, GDS, extraction)
took 452 s. On its own extraction the flow read, at SS and FF::

    worst slack max -76.6
    worst slack min -10.3
    tns max -2405.6
    tns min -117.0

The worst setup path is beat 4's CRC (``u_egress/tx_body[282]`` through
nine XNOR levels of ``u_crc`` into ``u_egress/tx_crc_field[15]``), with
slews up to 232 ps on nets of about 20 fF that were short at global route.
The worst hold path runs from ``u_rewrite/rw_keep[1]`` into the window's
write pointer. Both come from the routed wires being longer than the global
routes: repair at global route saw -27.3 ps and +4.6 ps.

``route-5``: make signoff in one piece
---------------------------------------

``route-5`` is the first ``make signoff`` from a clean checkout (commit
9f8485d, cloned into an empty folder, ``ROUTE_PASSES=1``). Against
``route-4`` it has the word-by-word mapping of register arrays in
synthesis, a buffer on every scan port, the scan port budgets by mode in
the configuration, the router on twelve threads and the sign-off scripts
that read only the database running beside the sign-off command. Detailed
routing was capped at one pass so that the whole run would end within the
working day, so this run measures the flow and the sign-off on a block
with many routing violations. A first attempt with a 20 ps hold margin at
global route was stopped after 50 minutes of hold repair (17,089 endpoints
inside the margin) and is not counted.

The stages took, in seconds::

    synth 294, floorplan 21, scan swap 36, pdn 146, place 785,
    scan stitch 135, cts 637, grt 4,354, route 2,882, finish 343

The stitch added the 32 scan port buffers and 115 repair buffers. The tree
needed 568 pads and 5,271 hold buffers and ended at +10.1 ps of setup and
-0.3 ps of hold on placement parasitics. Global routing again reached
zero overflow, on 1,246 mm:

================================ ============= =============
Global route parasitics          before repair after repair
================================ ============= =============
Setup WNS at SS                  -253.2 ps     -31.3 ps
Setup TNS                        -28.24 ns     -0.04 ns
Hold WNS at FF                   -69.9 ps      +4.1 ps
================================ ============= =============

Repair added 644 buffers for slew (347 nets), 25 for setup and 2,430 for
hold (985 endpoints). The one pass of detailed routing took 40.5 minutes
on twelve threads (63.4 on eight in ``route-4``), with a peak of 39.6 GB,
and left 37,592 violations, 4,220 of them shorts::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    882      0    447      0
    EOL                  0   1184      0    235      0    493      0     60
    Metal Spacing      858    662      0    991      0   1214      0    175
    Recheck             60   6426      0   4486      0   1551      0    591
    Short                0   1659     81    384     19   1524     38    229
    eolKeepOut           0   9015      0    866      0   2435      0    291

That is close to ``route-4``'s 36,149 after its first pass, so the pass
count, not the changes above, sets the count. The routed wire came to
1,057 mm with 1,242,266 vias. On its own extraction the finish stage read
-82.9 ps of setup at SS (TNS -3.96 ns) and -8.5 ps of hold at FF (TNS
-0.46 ns). The whole flow step of ``make signoff`` took 9,634 s.

Where the first pass leaves its violations
------------------------------------------

``flow/route_violations.tcl`` (``make route-violations``) sorts the router's
report by layer and type, counts a violation as pin access when it lies
within 0.1 um of a pin of one of the signal nets it names, and counts it by
column of 10 um. The router writes at most 10,000 entries of a type, so on
route-5's first pass it read 31,631 of the 37,592::

    layer  type                              pin     wire
    M1     Metal_Spacing                     858        0
    M2     Lef58EolKeepOut                  6833      426
    M2     Recheck                          2661     2347
    M2     Short                            1469      190
    M3     Recheck                          1847     1534
    M4     Lef58EolKeepOut                   334     1503
    M4     Short                             153     1371
    M4     Metal_Spacing                     111     1103
    route violations: 31631, 17809 (56.3%) within 0.1 um of a pin of their nets

On M1 and M2 the violations are nearly all at pins. On M4 and above they lie
in the wiring. By column, 29,788 (94%) lie between x = 125 and 400 um, with
1,000 to 2,000 in each 10 um from x = 150 to 320 um, and under 260 in each
column east of x = 400 um. The cell area per column on route-5's
global-route database follows the same shape::

    x (um)          0-120    130-320    330-390    400-440
    cells / rows    1-16%    55-70%     48-57%     23-28%
    pins / um2      0.1-7    18-23      16-18      7-8

The macro zone takes a quarter of the core and holds few cells, so the core's
46% says little about the datapath. At a bin density of 0.60 the placer
filled the rows over the middle of the data pins to 60% and more before the
tree and repair, and left the east end of the strip at a quarter.

Spread placement (``spread-1``)
-------------------------------

``spread-1`` is ``make grt`` and then ``make route`` (``ROUTE_PASSES=2``) on
the RTL and flow of commit 47b132e with the placement change below, which
was committed afterwards unchanged. Global placement runs at a bin density of
0.50 instead of 0.60, and every cell keeps one free site on its right in
global and every detailed placement (``set_placement_padding -global -right
1``), so that no two cells abut. The datapath then fills its rows evenly:

=============================== ============== ==============
Placed database                 route-5        spread-1
=============================== ============== ==============
cells / rows, x = 140 to 390 um 45 to 62%      41 to 50%
cells / rows, x = 400 to 440 um 21 to 26%      27 to 41%
placement WNS at SS (ideal)     -0.6 ps        +0.4 ps
=============================== ============== ==============

The tree and global route, against route-5:

=================================== ============== ==============
Figure                              route-5        spread-1
=================================== ============== ==============
clk late arrival at SS, after tree  392.6-463.9 ps 404.3-532.2 ps
pads after balancing                568            1,511
hold buffers in the tree stage      5,271          6,697
after the tree, setup / hold        +10.1 / -0.3   +6.9 / -3.3
global route overflow               0              0
wire before repair                  1,246 mm       1,366 mm
M2 / M3 / M4 usage                  48 / 42 / 47%  59 / 50 / 53%
before repair, setup / hold         -253.2 / -69.9 -262.1 / -66.2
repair buffers, slew / setup / hold 644 / 25 /     448 / 70 /
                                    2,430          1,544
after repair, setup / hold          -31.3 / +4.1   -13.8 / +4.3
wire after repair                   1,040 mm       1,150 mm
global route stage                  4,354 s        3,397 s
=================================== ============== ==============

Spreading costs 10% more wire, most of it on M2 to M4, and widens the
tree's arrival range, since every gated subtree now spans more of the
strip. Repair then has fewer slew and hold misses to mend, and the stage
ends 17.5 ps closer to setup in 16 minutes less.

The first routing pass ran on twelve threads beside other jobs. The global
out-of-memory killer stopped it after 90% of the pass at 39.4 GB, so there
is no final count. The router's progress lines against route-5's at the
same points::

    done            30%     60%     80%     90%
    route-5         8,662  16,695  20,713  20,713
    spread-1        7,860  15,332  18,982  18,982

That is 8 to 9% fewer, so the pin density is not the main cause of the
first pass's count. The pass kept route-5's memory profile (29.1 GB at
30% against 27.7, 38.1 GB at 90% against 37.3). A run with
``MALLOC_ARENA_MAX=2``, to see whether the growth is the allocator's, was
still in pin access after 25 minutes (6 minutes without it) and was
stopped, so the cause of the router's memory is not known. Detailed
routing must run alone on this machine.

Repeat of the spread placement (``spread-2``)
---------------------------------------------

``spread-2`` is ``make grt NUM_CORES=8`` on commit dda0360, the flow of
``spread-1`` plus the supply connection of the tree's and global route's new
buffers before each database is written. Synthesis, placement and the tree
gave the same figures as ``spread-1`` (late arrival at SS 404.3 to 532.2 ps
after the tree and 505.6 to 544.1 ps after the second balance pass, 1,511
pads, 56 setup and 6,697 hold buffers). Global routing also reached zero
overflow on the same wire, but repair ended elsewhere:

=================================== ============== ==============
Figure                              spread-1       spread-2
=================================== ============== ==============
wire before repair                  1,366 mm       1,368 mm
M2 / M3 / M4 usage                  59 / 50 / 53%  59 / 50 / 53%
before repair, setup / hold         -262.1 / -66.2 -264.7 / -75.4
repair buffers, slew / setup / hold 448 / 70 /     439 / 103 /
                                    1,544          1,133
after repair, setup / hold          -13.8 / +4.3   -63.8 / -0.1
setup TNS after repair              --             -599.5 ps
cells after repair                  --             92,424
global route stage                  3,397 s        2,937 s
=================================== ============== ==============

The worst path after repair runs from the egress register into the CRC
remainder, through the single-tree CRC of that commit::

    Startpoint: u_egress/tx_body[245]
    Endpoint: u_crc/remainder[8]
    BUFx16f wire buffer 99.5 ps, XNOR2 111.9 ps at a 207 ps input slew

So at this flow the result of repair at global route moves by some 50 ps
from run to run on nearly the same routes, and the CRC's long nets decide
it. Wire after repair, by layer: M2 145.0, M3 277.5, M4 376.6, M5 167.5,
M6 156.7 and M7 28.5 mm. No antenna violations were left. Detailed routing
was not started on this run.

Grouped CRC and gates by column region (``route-6``)
----------------------------------------------------

``route-6`` is ``make grt NUM_CORES=7`` and then ``make route`` on commit
dcce11e, the first commit with both the CRC by column groups (runs/crc.rst)
and the clock gates by column region (runs/cts.rst). It ran from an empty
build folder. Stage times: synthesis 133 s, floorplan 9, scan swap 21, grid
84, placement 407, stitch 52, tree 400 and global route 375.

================================= ================= =================
Figure                            crc-1             route-6
================================= ================= =================
placement WNS (ideal clocks)      -2.1 ps           -0.6 ps
clk late arrival at SS, after the 456.9-570.8 ps    392.5-502.1 ps
tree
after the second balance pass     545.4-585.0 ps    476.1-510.4 ps
balance pads                      1,937             1,823
hold buffers in the tree stage    6,637             5,478
after the tree, setup / hold      -2.8 / -5.3 ps    +0.9 / -11.1 ps
global route overflow             0                 0
wire before repair                1,158 mm          1,118 mm
usage M2 / M3 / M4                57.6 / 46.0 /     57.0 / 47.2 /
                                  48.5%             45.3%
before repair, setup / hold       -29.4 / -12.8 ps  -37.7 / -11.1 ps
slew repair                       50 buffers in     58 buffers in
                                  26 nets           33 nets
setup / hold buffers of repair    6 / 407           3 / 196
after repair, setup / hold        +5.5 / +4.6 ps    +5.2 / +5.0 ps
wire after repair                 953 mm            913 mm
cells after repair                91,473            90,737
================================= ================= =================

The worst setup path after repair starts at ``rst_n`` and ends in the event
counters. The clock gates' enables, which now cross the strip to eight gates
a register, are timed at each gate's ENA pin. On the global-route database,
with parasitics estimated from placement in a session of its own, the worst
of the 245 gates had +8.1 ps of setup at SS (a window entry's gate, from
``u_rewrite/rw_keep[2]``) and +91.1 ps of hold at FF.

``tests/clock_skew.tcl`` on the same parasitics read 77.0 ps at SS after
the tree and 76.6 ps on the global-route database (55.5 ps at TT, 42.6 ps
at FF), with insertion delays of 437.8 to 514.4 ps at SS. That is twice the
37.4 ps that ``cts-region-x12`` gave with the single-tree CRC. The earliest
sink is ``u_ingress/group_select[3][11]``, a free-running register of the
hold buffer's read select, and the latest a parser key pair
(``u_parser/g_entry[1].pair[10]``), so the spread here lies between the
free tree and the parser's gates, not within the regional gates.

Detailed routing of ``route-6`` ran alone on twelve threads and reached
zero violations after seven passes, in 5,319 s for the stage, with a peak of
41.4 GB::

    route: pass 0 {7  0 3  8   0  8 0.95 1 true} 32065 violations, 23.4 min
    route: pass 1 {7 -2 3  8   8  8 0.95 1 true} 4209 violations, 31.3 min
    route: pass 2 {7 -5 3  8   8  8 0.95 1 true} 2662 violations, 18.3 min
    route: pass 3 {7 0 8 8 32 8 0.95 0 false} 93 violations, 9.1 min
    route: pass 4 {7 -1 8 8 32 8 0.95 0 false} 2 violations, 2.4 min
    route: pass 5 {7 -2 8 8 32 8 0.95 0 false} 2 violations, 0.7 min
    route: pass 6 {7 -3 8 8 32 8 0.95 0 false} 0 violations, 2.6 min
    route: 7 passes, 0 violations

=============================== ============== ==============
Figure                          route-5        route-6
=============================== ============== ==============
violations after pass 0         37,592         32,065
violations after pass 1         --             4,209
passes, violations at the end   1, 37,592      7, 0
antenna violations              --             0
wire (a)                        1,057 mm       927 mm
vias (a)                        1,242,266      1,112,908
=============================== ============== ==============

(a) ``route-5`` from sign-off's routing check, ``route-6`` from the
router's own summary.

Pass 0 left 15% fewer violations than in ``route-5``, and the passes that
rip up every net (1 and 2) now bring the count down to a few thousand, where
``route-3`` stood at 9,988 and 8,015. The passes that rework only the
workers with violations then clear the rest in minutes. The CRC's nets no
longer cross the stretch of x = 255 to 325 um where most of the earlier
violations lay, and the wire is 12% shorter. Wire by layer: M2 135.9, M3 275.0, M4 319.6, M5 88.2, M6 105.0
and M7 3.2 mm. The stage times on this machine are not comparable with
those of ``route-3`` to ``route-5``, whose placement took about twice as
long.

Hand-off views of ``route-4``
-----------------------------

``make handoff`` wrote the views from the final database of ``route-4`` in
1,154 s (one session a corner) and read each back (``handoff: PASS``):
``tlr.lef`` with 2,227 pins and 80 M9 supply shapes, ``tlr.v`` and
``tlr_pg.v`` with 90,774 instances (fill and taps left out), SPEF and
Liberty for SS, TT and FF, and the SDC of both modes. The Liberty models
give the core clock a latency of 507.9 ps at SS, 381.6 at TT and 312.9 at FF, and the
fabric clock 67.9, 50.2 and 41.4 ps. ``make handoff-faults`` then ran the
check on seven broken copies of these views, and it refused each of them
with the expected message (an empty netlist, a filler in the netlist, no
VDD pin in the LEF, the slow model in place of the fast one, a sourced
script in an SDC, a truncated Liberty and an untimed output).

Hand-off views of ``route-6``
-----------------------------

``make handoff NUM_CORES=4`` wrote the views from the final database of
``route-6`` in 482 s and read each back (``handoff: PASS``): ``tlr.lef``
with 2,227 pins and 80 M9 supply shapes, ``tlr.v`` and ``tlr_pg.v`` with
90,737 instances, SPEF and Liberty for SS, TT and FF, and the SDC of both
modes. The Liberty models give the core clock a latency of 495.7 ps at SS,
364.9 at TT and 291.4 at FF, and the fabric clock 67.3, 48.7 and 38.8 ps.
The views come from a block that still misses setup, hold and slew by the
figures of its sign-off run (runs/signoff.rst), so they are not a release.

Timing ECO after detailed routing
---------------------------------

``flow/eco.tcl`` is a timing ECO on the routed database: it extracts the
input in a separate session (``flow/extract.tcl``, because extraction
rewrites the wires and drops the router's patches), repairs on the SPEF,
legalizes only the new and resized cells, routes again and extracts the
result. It is not part of the flow yet, because its detailed route is a full
one. On the small test block (20,957 nets, 4 threads) we found:

- ``detailed_route`` run again on an unchanged routed database kept every
  net's geometry but took 39.7 minutes, as long as the first routing, and
  reported 59 violations on a database that had none.
- With the wires of untouched nets kept, the ECO's routing stopped after
  46 minutes with ``DRT-1231 Pin g_hold[0].entry[342]$_DFF_P_/SI does not
  have access point``, on a flop that the ECO had not touched. The script
  therefore removes every signal wire and routes from the saved guides.
- With the core clock's uncertainty raised (``tests/cases/eco_tight_clock.sdc``)
  the input read -20.4 ps of setup (11 endpoints) and -10.0 ps of hold (882
  endpoints). Repair's own estimate after 3 minutes was +11.0 and +5.0 ps.
  The routing after it was stopped in its second pass to free memory for
  ``route-3``, so no extracted figure after the ECO exists.
- On the database of ``tests/faults/eco_unrouted_net.tcl`` (the wires of the
  ``tx_valid`` net removed) the stage stopped with ``eco: unrouted nets``.

On the full block an ECO therefore costs a whole detailed route, over three
and a half hours on eight threads in ``route-3``, so closure at this size
rests on repair at global route.

Closure run (``close-1``)
-------------------------

``close-1`` is ``make signoff`` in a fresh clone of the landed main, in an
empty build folder, with the router uncapped. It began at commit a8c0a79
and was stopped twice between stages to take in commits that changed only
files no finished stage reads (the ECO stage's trigger and ``tests/signoff.sh``'s
hand-off step): after placement (78734b4) and after the tree (f458ac9).
Each time ``make signoff`` ran again in the same folder and kept the
finished stages, whose input hashes were unchanged. Every stage from global
routing on, the sign-off command and our scripts ran at f458ac9.

Against ``route-6`` it brings three changes, each from that run's misses:

- The global-route stage trims balance pads on the global routes' parasitics
  (runs/cts.rst): 52 pads came out, and the late arrival of ``clk`` at SS
  spread over 65.8 ps (479.4 to 545.2 ps) instead of 101.0 ps (477.9 to
  578.9 ps).
- Repair at global route aims at 20 ps of setup, 8 ps of hold, 15 ps more
  on the input ports' minimum budgets, and slew and load 30% and 15% under
  the limits (``flow/grt.tcl``), from ``route-6``'s losses between its
  global routes and its extraction: setup +5.2 to -10.4 ps, hold between
  registers +5.0 to -5.2 ps, hold from the scan inputs to -13.7 ps, and 116
  slew pins where the global routes had none.
- A timing ECO stage after detailed routing (``flow/eco.tcl``) extracts the
  routed block and times it at SS and FF. Only if setup, hold, slew, load or
  the late clock spread miss does it trim pads, repair, and route the block
  again with the route stage's passes.

Global route, against ``route-6``:

================================= ================= =================
Figure                            route-6           close-1
================================= ================= =================
wire before repair                1,118 mm          1,118 mm
before repair, setup / hold       -37.7 / -11.1 ps  -38.9 / -10.7 ps
                                                    (after the trim)
slew and load repair              58 buffers in     631 buffers in
                                  33 nets           310 nets, 200
                                                    resized
setup endpoints, cells resized    151, 40           145, 133
hold endpoints, buffers           252, 196          1,552, 1,578
after repair, setup / hold        +5.2 / +5.0 ps    +20.1 / +6.6 ps
wire after repair                 913 mm            920 mm
cells after repair                90,737            92,626
stage time                        375 s (7 thr.)    1,486 s (8 thr.)
================================= ================= =================

Hold repair took most of the stage: with a 12 ps margin on the same tree
it found 2,944 endpoints and had not ended after 28 minutes, so the margin
is 8 ps and the ECO stage is left to mend what routing still opens.

Detailed routing ran alone on twelve threads, seven passes, in 5,435 s, with
a peak of 41.5 GB::

    route: pass 0 {7  0 3  8   0  8 0.95 1 true} 32022 violations, 22.7 min
    route: pass 1 {7 -2 3  8   8  8 0.95 1 true} 4483 violations, 32.6 min
    route: pass 2 {7 -5 3  8   8  8 0.95 1 true} 2769 violations, 20.5 min
    route: pass 3 {7 0 8 8 32 8 0.95 0 false} 72 violations, 10.0 min
    route: pass 4 {7 -1 8 8 32 8 0.95 0 false} 16 violations, 1.1 min
    route: pass 5 {7 -2 8 8 32 8 0.95 0 false} 9 violations, 0.5 min
    route: pass 6 {7 -3 8 8 32 8 0.95 0 false} 0 violations, 2.3 min
    route: 7 passes, 0 violations

The router's summary gives 934.7 mm of wire (M2 136.2, M3 278.2, M4 324.3,
M5 87.0, M6 105.9, M7 3.1 mm), 1,131,942 vias and no antenna violation.

The ECO stage extracted the routed block and found nothing to mend, so it
passed the routed database on unchanged in 159 s::

    eco: setup at ss worst 2.1 ps, total 0.0 ps; hold at ff worst 0.4 ps, total 0.0 ps; hold at ss worst 13.6 ps
    eco: clk late arrival at SS 448.5 to 507.5 ps, spread 59.1 ps against 80.0
    eco: misses setup 0, hold 0, slew 0, load 0, skew 0
    eco: nothing misses, build/tlr/route.odb kept as build/tlr/eco.odb

Its repair and rerouting path therefore did not run in ``close-1``. On
``route-6``'s routed database the repair step ran (3 pads trimmed, 389 cells
added, 18 resized) and its detailed routing started from the saved guides;
that routing was stopped in its first pass to free the memory for this run,
so no routed result of the ECO's repair path exists yet.

Closure run (``close-2``)
-------------------------

``close-2`` is ``make signoff`` in a fresh clone of the landed main at
commit 1089791, in an empty build folder, with the router uncapped. Its
first routing was stopped by the out-of-memory killer (section Router
memory) and ran again from the same global route in the same folder. Its
ECO stage found a setup and a hold miss and began to route the whole block
again; that was stopped, the threshold-voltage swaps of commit 325124a were
added to the ECO stage, and ``make signoff`` went on in the same folder at
that commit, keeping every stage up to detailed routing by its input
hashes (runs/signoff.rst).

Against ``close-1`` the global-route stage aims 30% under the load limit
instead of 15%, and repairs slew and load once more after timing repair
(commit ece2aae), since ``close-1`` failed sign-off on one pin at FF,
``u_rewrite/_08161_/Y``, whose wire grew 34% from the global routes to the
extraction (14.58 to 19.54 fF). The ECO stage counts slew and load misses by
the worst slack against the limit: the timer's violation counts read 0 on
that pin, while ``report_check_types -verbose`` showed it at -0.13 fF.

================================= ================= =================
Figure                            close-1           close-2
================================= ================= =================
before repair, setup / hold       -38.9 / -10.7 ps  -38.9 / -10.7 ps
(after the trim)
slew and load repair              631 buffers in    888 buffers in
                                  310 nets, 200     462 nets, 200
                                  resized (59 load  resized (222 load
                                  misses at 15%)    misses at 30%)
setup endpoints, cells resized    145, 133          70, 102
hold endpoints, buffers           1,552, 1,578      1,542, 2,046
second slew and load repair       --                47 buffers in 26 nets
                                                    (14 slew, 13 load)
after repair, setup / hold        +20.1 / +6.6 ps   +19.6 / +8.0 ps
worst slew and load               --                30.1% and 30.0% under
                                                    the limits
cells after repair                92,626            93,399
global wire after repair          920 mm            923 mm
stage time                        1,486 s (8 thr.)  2,309 s (8 thr., with
                                                    a second global-route
                                                    session beside it)
================================= ================= =================

Detailed routing, twelve threads, seven passes, 6,077 s, peak 41.4 GB,
937.4 mm of wire::

    route: pass 0 {7  0 3  8   0  8 0.95 1 true} 31371 violations, 26.6 min
    route: pass 1 {7 -2 3  8   8  8 0.95 1 true} 4443 violations, 35.5 min
    route: pass 2 {7 -5 3  8   8  8 0.95 1 true} 2853 violations, 21.8 min
    route: pass 3 {7 0 8 8 32 8 0.95 0 false} 58 violations, 10.1 min
    route: pass 4 {7 -1 8 8 32 8 0.95 0 false} 8 violations, 2.1 min
    route: pass 5 {7 -2 8 8 32 8 0.95 0 false} 8 violations, 1.8 min
    route: pass 6 {7 -3 8 8 32 8 0.95 0 false} 0 violations, 2.2 min

The ECO stage's extraction of the routed block read::

    eco: setup at ss worst -9.2 ps, total -9.2 ps; hold at ff worst -1.9 ps, total -4.1 ps; hold at ss worst 9.0 ps
    eco: clk late arrival at SS 446.5 to 506.9 ps, spread 60.4 ps against 80.0
    eco: misses setup 1, hold 5, slew 0, load 0, skew 0

Load and slew were clean. The setup miss was one path at SS, from
``u_rewrite/rw_keep[2]`` through the crossbar to
``u_egress/tx_sector_kind[2]``, mostly of RVT cells; the hold misses at FF
were five scan-shift paths into SI pins (``u_parser/head_pair[55]`` worst),
each a register's QN through at most two RVT hold buffers. At commit
1089791 the stage repaired them (1 buffer for slew, 5 cells resized, 31 hold
buffers) and began routing the whole block again from its guides, as it
did on ``route-6``'s test block; a full routing pass costs over 20 minutes
and moves every net, so the setup and hold it mends can open again
elsewhere. That routing was stopped in its first pass. At commit 325124a
the stage first tries threshold-voltage swaps, which keep every wire:

    eco: setup swap round 0, 21 cells faster, setup at ss 8.7 ps, hold -1.9 ps
    eco: hold swap round 0, 8 cells slower, setup at ss 8.7 ps, hold 1.3 ps
    eco: 29 threshold-voltage swaps, setup at ss 8.7 ps, hold 1.3 ps; written as build/tlr/eco.odb without routing

The 21 faster cells are the setup path's RVT cells to LVT and three LVT
buffers to SLVT; the eight slower are the launching registers of the hold
paths, SDFHx1 from LVT to RVT, whose hold buffers were RVT already. These
figures are from a run of the stage on ``close-2``'s routed database
outside the flow; the flow's own run is in runs/signoff.rst.

Router memory (``route-memory``)
--------------------------------

Two probes ran the first routing pass of ``close-1``'s global-route
database alone (``flow/route_memory_probe.tcl``, three threads), each in a
memory control group of its own with a cap of 16 GB, one after the other,
while ``close-2`` routed its own database on twelve threads: one with the C
library's allocator as installed, one with a single allocator arena and no
trim threshold
(``GLIBC_TUNABLES=glibc.malloc.arena_max=1:glibc.malloc.trim_threshold=0``).
The cap kept each probe under 16 GB, but not the sum under the machine's
47 GB: 14 minutes into its first pass, at 35.8 GB, ``close-2``'s router was
stopped by the machine's out-of-memory killer while the first probe
neared its cap (the probe itself was stopped by its cap 73 s later, at
16.7 GB). ``close-2``'s routing was then started again from its global
route (runs/signoff.rst), and no probe ran beside it. The router's own
progress lines, against ``close-2``'s killed routing::

    run                      before the pass   at 10% of the pass      at 20%
    probe, allocator as is   2.0 GB            10.1 GB after 3.1 min   (stopped by the cap at 16 GB, 400 s)
    probe, one arena         2.1 GB            10.1 GB after 4.5 min   (stopped at 559 s, 12.8 GB at most)
    close-2, 12 threads      2.6 GB            11.9 GB after 0.9 min   23.9 GB after 2.3 min
    close-1, 12 threads      2.6 GB            11.9 GB after 0.9 min   23.7 GB after 2.0 min

The memory grows with the share of the block routed, not with the threads
(three or twelve) and not with the allocator's arenas or trimming: one
arena and trimming at every free gave the same 10.1 GB at 10%. So the
router holds about 1 GB for each 1% of the first pass's workers done, and
that growth slows later in the pass (close-1: 28.6 GB at 5.4 minutes,
36.1 GB at 14.7, peak 41.5 GB). What the router keeps per worker is inside
the router, whose source is not installed here, so the cause below that
level is not found. Detailed routing must run alone on this machine.
