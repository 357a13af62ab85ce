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

Final placement of this session
-------------------------------

``place-final`` ran ``make place`` from the committed scripts on the RTL
with the split-pair lookup change (73,716 cells and 21,873 flops at
synthesis, core 406.94 x 82.08 um, die 411.26 x 86.40 um). Placement now
swaps every SLVT cell whose outputs keep more than 250 ps of slack to LVT
after detailed placement and repairs again. The first version did the swap
before the first repair and ended at -70.3 ps (TNS -960 ps), with two
datapath paths failing as well (``u_ingress/head_context`` through the
rewrite, -35 ps, and ``u_rewrite/rw_keep[0]`` through the crossbar select to
``tx_sector_kind``, -23.5 ps). With the swap after repair::

    worst slack max -13.2
    tns max -13.2
    Design area 17677 um^2 53% utilization.
    SLVT: 6130 of 78305 cells (7.8%)
    place: 653 s

The one failing endpoint is again the core reset into
``u_ingress/read_select[1]``, and ``hclk`` has +1,019.5 ps. A second run on
the same inputs gave identical figures.
