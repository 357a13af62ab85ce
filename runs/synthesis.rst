First synthesis and the window depth
====================================

The first synthesis of the whole RTL (``synth-w8``, ``make synth`` with
``WINDOW_SECTORS`` = 8 and ``HOLD_BEATS`` = 12) gave 77,495 cells against a
planned size of about 50,000. The cell area was about 12,800 um2 and the
macros 2,985 um2. Counts by unit, from the hierarchical statistics of the
same run::

    tlr_ingress   27,195   hold buffer of 12 beats, ingress register, read select
    tlr_xbar       9,888
    tlr_window     9,396
    tlr_parser     8,659
    tlr_rewrite    7,929
    tlr_crc        7,729
    tlr_egress     2,196
    tlr_counters   1,665
    tlr_ahb          928
    tlr_lookup       890   each of two

The hold buffer is the cause. The plan counted 8 beats, and the second
review's case showed that 12 are needed for the rate, which adds 4,096 flops
and widens the read multiplexer to 12 ways. The front end alone came to about
37,500 cells against the plan's 20,000 for these units.

Because the window depth is the only setting that the specification lets us
move, we set it to the lowest value of the range, 6. ``synth-w6`` gave
74,048 cells (window 7,108 and crossbar 8,516; the other units as above
within a few cells) and 12,374 um2 of cells. The bench passes at depths 6, 8
and 12 with 7.000 cycles per flit (``tests/window_depths.sh``). The block
therefore stays about 48% over the planned size, with nothing padded or cut,
and well under the locked ceiling of 100,000 cells.

SLVT made up 29.9% of the cells in ``synth-w8``. Placement repair brought it
to 27.7% in ``place-w6`` (see placement.rst), under the 28% limit but with
little margin.
