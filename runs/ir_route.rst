IR drop of the routed block
===========================

``ir-route-4`` is ``make ir`` (``flow/ir.tcl``) on the final database of
``route-4``, with the instance power of sign-off's power check of the same
run (``build/signoff/tlr/power/instances.tsv``, the bench's ``workload`` run
over its steady window, the power virus) and the supply fed only at the M9
strap groups under the 20 bumps::

    Static IR drop of tlr in build/tlr/final.odb, 846927 instances
    Power: build/signoff/tlr/power/instances.tsv
      cells 53.45 mW, macros 22.09 mW (0.09 mW of it from their Liberty), total 75.54 mW at TT
    Analysed at 1.25 times that, 94.4 mW, with the supply at 0.70 V

    net   worst_mV worst_pct at_1x_pct average_mV  location         instance
    VDD      13.68      1.95      1.56       4.92  (  26.5,  92.6)  u_lookup_a/g_bank[1].u_route/clkbuf_sram_u_lookup_a/g_bank[1].u_route/u_macro3829
    VSS      15.53      2.22      1.77       5.27  ( 256.9,  91.3)  u_egress/tx_body[775]$_DFF_P_

Both rails are within the 3% limit at 1.25 times the power. The instance
count includes the 751,133 fill cells. The routed block has 6,116 routing
violations, which the grid analysis does not see; the figures rest on the
typical-only SRAM models, so they are estimates.

.. image:: ../doc/images/ir_route.png

The map shows where the drop gathers: along the north and south edges,
outside the two bump rows (at 23.5 and 71.5 um), and most over the middle
third of the north edge, where the window, crossbar and CRC registers sit
under the tx pins. The worst VDD point is a clock buffer at an SRAM's pin,
in the top rows of the macro zone. The plan's budget gave the rails and
the straps up to M7 1.1% and M8 and M9 1.0%; the edge rows take their
current along M8 and M9 from the nearest bump row, about 20 um away.

No hot-spot fix has been made yet, so there is no before-and-after record:
the drop is within the limit, and the fixes that the plan names (more M8
straps near the long edges, spreading the clock buffers) wait for the routing
to be clean.
