Scan chains on the first placement
==================================

``scan-w6`` ran ``flow/scan_stitch.tcl`` on a copy of the placed database of
the ``synth-w6`` netlist. The swap had turned all 21,846 flops into SDFH and
checked the SE pin of 85 clock gates. The stitch traced every clock pin to
``clk`` or ``hclk`` and built 16 chains::

    chains 0-14: 1,449 or 1,450 flops (clk)
    chain 15:    106 flops (hclk)
    4 synchronizer pairs stitched first stage then second stage

The chains are longer than the planned 900 because the design has 21,846
flops, not 14,000. Each core chain takes a horizontal lane of the strip and
comes back, so that both ends sit near the scan pins on the west edge. Cut
into slabs along the strip instead, the east chains' outputs ran 300 um to
the west edge and missed the functional output budget by 250 to 280 ps.
Within each lane a chain goes out through free-running flops and back
through gated ones, which cut hops between the two clock branches from 1,051
to 15.

``tests/floorplan_check.tcl`` passed 29 items on the stitched database, and
``tests/scan_shift.sh`` passed all 16 chains (17 minutes in Icarus). With one
flop skipped in chain 3 (``tests/faults/scan_chain_skip.tcl``) the shift
simulation reported ``15 passed, 1 failed``.

Not yet done: the shift simulation on a routed or final netlist. Hold repair
after the clock tree stopped with RSZ-0060 after 16,558 buffers in a trial
run, most of them on scan paths and on ``scan_en``, which is constant in both
sign-off modes; the clock tree work takes this up.
