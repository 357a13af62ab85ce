First placement
===============

``place-w6`` ran the flow from ``synth-w6`` through floorplan, scan swap,
power grid and placement with repair at SS and FF (``make place``). The
floorplan derived a core of 406.84 x 82.08 um (4.96:1) from 12,374 um2 of
cells and 2,985 um2 of macros at 46%. After scan swap (21,846 flops to SDFH)
and repair, the placed cells reached 17,732 um2, 53% of the core, in 78,725
instances. SLVT was 21,794 cells, 27.7%.

Setup at SS with 5% OCV, the uncertainties, scan flops and ideal clocks::

    worst slack max -8.2
    tns max -8.2
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_ingress/read_select[9]$_SDFFE_PN0P_

The worst path is the core reset: 366 ps of input budget leave 548 ps for a
buffer tree that reaches flops along the whole 400 um strip. repair_timing
took the design from -290 ps to -9.3 ps. On ``hclk`` the worst path (an AHB
address into the slave's state) has +1,067 ps.

The miss is within the 46 ps (5% of the period) allowed at this stage. If
the tree does not close after clock tree synthesis, the fix is a reset
register per region of the strip, with the reset's effect on every interface
delayed by the same stage, as the plan allows.

Not run at this stage: hold (judged after the clock tree), routing, DRC.
