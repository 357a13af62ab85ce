Scan flop markers in the kit's DRC deck
=======================================

Sign-off's drc check runs the flow's KLayout deck
(``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``) with its ``deep``,
``tiles`` and ``threads`` lines removed, so the deck runs flat on one thread.
It cuts 94 of the die's 470 windows of about 10 um out of
``final.gds``, each with every shape within 0.6 um of the window and the
nearest tap, and counts a marker when it touches its window. Rules that
stock blocks break too are counted and not judged. In ``route-5`` (commit
9f8485d) they held 61,981 of the 63,122 markers. Three of those rules
concern layers that the cells draw:

=========== ============================================== =======
Rule        What the deck asks                             Markers
=========== ============================================== =======
LIG.S.4-5   31 nm between LIG edges of 24 nm or less         6,141
M1.S.2      25 nm between M1 edges when one is over 36 nm    6,322
V1.S.4      27 nm corner to corner between a V1 with a       1,401
            5 nm M2 end cap and one without
=========== ============================================== =======

In ``route-4`` the same three rules held 14,591 markers, nearly all inside
the scan flop ``SDFHx1_ASAP7_75t_L``, and we did not know whether they come
from the cell itself or from its neighbours.

The run
-------

``scan-flop-drc`` is ``tests/cell_drc.py`` (commit e1e9df7), which builds
two layouts from the kit's GDS in ``build/cell_drc`` and runs the deck
on them the same way: one flop with a tap beside it, and four rows of five
abutted flops, alternately N and FS as in the block, shifted against each
other by zero to two sites and closed by fillers and taps. The tap is there
because the latch-up rule flags a lone cell, and the block's windows carry
one too. It then reads route-5's marker list and DEF, places each marker in
the coordinates of the flop that holds it, and finds route-5's windows
again from the cell outlines in their cuts::

    make cell-drc CELL_DRC_BLOCK=<route-5>/build/signoff/tlr/drc \
        CELL_DRC_DEF=<route-5>/build/tlr/final.def

Here ``<route-5>`` is the clean checkout in which route-5 ran. The run took
24 s and printed::

    cell SDFHx1_ASAP7_75t_L (1.350 x 0.270 um) from asap7sc7p5t_28_L_220121a.gds, deck /opt/orfs/flow/platforms/asap7/drc/asap7.lydrc, 258 rules
    rule              alone   rows of 20  per copy
    LIG.S.4-5             1           20      1.00
    M1.S.2                1           20      1.00
    alone: LIG.S.4-5 at (0.7475, 0.0935) to (0.7805, 0.1275) um in the cell
    alone: M1.S.2 at (0.5948, 0.1803) to (0.6033, 0.1890) um in the cell

    block: 21754 instances of SDFHx1_ASAP7_75t_L; 5079 lie wholly inside the 93 windows placed on the grid (1 of the 94 cuts fit several squares, for want of cells)
    rule              markers  in cell  own place  elsewhere instances in windows       main place elsewhere (um in the cell)
    LIG.S.4-5            6141     6117       6117          0 5079 with 1
    M1.S.2               6322     6074       6074          0 5079 with 1
    V1.S.4               1401     1303          0       1303 3995 with 0, 1084 with 1   (0.108, 0.16, 0.126, 0.182) x 1303

Rows for GATE.ACTIVE.S.4, M1.S.6 and V0.S.1, none of which lies in the flop,
are left out above.

Findings
--------

=========== ============ ============ ================= ===================
Rule        Flop alone   Rows of 20   Route-5, per flop Cause
=========== ============ ============ ================= ===================
LIG.S.4-5   1            20           1 in each of      the kit's cell
                                      5,079
M1.S.2      1            20           1 in each of      the kit's cell
                                      5,079
V1.S.4      0            0            1 in 1,084 of     the router's via on
                                      5,079             the CLK pin
=========== ============ ============ ================= ===================

The LIG.S.4-5 and M1.S.2 markers are the cell's own. The kit's flop breaks
each rule once on its own, in the same place in every copy, and abutment
adds nothing, since twenty flops in rows give twenty of each. In the
block, all 6,117 LIG.S.4-5 and 6,074 M1.S.2 markers inside a flop sit at
that same place, and each of the 5,079 flops that lie wholly inside a
checked window has exactly one of each. The LIG marker is a corner-to-corner
gap between two LIG shapes near the middle of the cell, and the M1 marker a
notch of about 8 nm in one M1 shape. A deck run over the whole die would
therefore find one of each per flop, 21,754, and no change to placement or
routing can remove them. Sign-off does not judge these rules.

V1.S.4 comes from routing. The flop alone has no such marker, and in the
block all 1,303 lie at one place, between a V1 of the cell at (0.126,
0.144) to (0.144, 0.162) um and a via that the router puts at (0.090,
0.180) to (0.108, 0.198) um. That via lands on the CLK pin, and its corner
is 25.5 nm from the cell's via. A KLayout query of route-5's ``final.gds``
around the 1,303 markers found that via cell (``VIA_VIA12``) at this place
beside every one of them. The router chose this access point on 1,084
of the 5,079 flops in the windows and another point on the rest. Sign-off
does not judge this rule either.

The rest of the markers in these rules lie in other cells. With
``--cell``, the same script finds one LIG.S.4-5 and two M1.S.2 markers in
``SDFHx2_ASAP7_75t_R`` alone, and the 20 and 37 markers inside its 93
instances in route-5 all sit at those places. ``OR3x1_ASAP7_75t_R`` alone
has none, yet 88 lie inside its instances in route-5, all at one place near
its right edge. Those come from a neighbour or from the routing, and we
did not look further.

What failed or was not checked
------------------------------

- Sign-off checked 94 of 470 windows, so the block's figures cover a fifth
  of the die. One cut (``window91``) lies over the route macros and holds
  no cell but its tap, so it fits several squares of the grid and the
  script leaves it out. It holds no flop, so none is missing from the 5,079.
- The rows hold only flops, taps and fillers. Other neighbours were not
  tried, though the same place of the marker in all 5,079 flops of the block
  covers them.
- The via on the CLK pin was found with a one-off KLayout query, which the
  script does not repeat. Its position and count match the script's
  figures.
- The first run of the script stopped on the deck. KLayout wrote the report
  relative to the deck's folder, printed ``ERROR: RuntimeError: Unable to
  open file`` and still exited 0. The script also demands the report file
  and the deck's last line, so it failed as it should, and it now passes
  absolute paths.

The script's two bad inputs are part of ``make own-faults``. We ran those
lines by hand, because the rest of the target needs a final database::

    cell drc: FAIL /opt/orfs/flow/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds has no cell SDFHx9_ASAP7_75t_L
    ERROR: NameError: undefined local variable or method `m1' for DRCEngine(...):DRC::DRCEngine in Executable::execute
    cell drc: FAIL the deck did not run to its end on .../faults/cell_drc/single.gds (exit 1, log .../faults/cell_drc/single.log)

In the second one, the deck's ``m1 = input(19, 0)`` line is removed.
