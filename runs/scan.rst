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

Hold repair after the clock tree then stopped with RSZ-0060 in a trial run,
because most chain hops joined flops under different clock gates. The chains
now take the gated flops of a lane one gate after another (cts.rst), which
cut those hops from 17,583 to 640 and made the chains 5 to 8 mm long.

On the netlist of ``route-2`` after global routing and repair, with the scan
enable nets renamed as described in route.rst, ``tests/scan_shift.sh`` passed
all 16 chains in Icarus::

    scan-shift: chain  0  listed  1451  measured  1451  inverting      errors 0  PASS
    scan-shift: chain 15  listed   106  measured   106  non-inverting  errors 0  PASS
    scan-shift: 16 passed, 0 failed

Detailed routing changes no connection, so the final netlist of that run
holds the same chains. The simulation has not yet run on a final database.
