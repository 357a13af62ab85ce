IR drop at placement
====================

``ir-place-w6`` solved the static drop on an earlier placement of the
``synth-w6`` netlist than ``place-w6`` (made by an earlier version of
``flow/place.tcl``, 75,182 powered instances, die 411.2 x 86.4 um) with the grid
of ``flow/pdn.tcl`` and the supply fed only at the M9 strap groups under the
18 bumps (9 columns, 48 um apart, centred on the die, rows at mid-height plus
and minus 24 um, VDD at the south-west bump). The power is an estimate:
activity 0.5 on every net, scaled so that the cells take 58.0 mW and the
macros 22.0 mW (80 mW at TT), then multiplied by 1.25.

=====  ========  ========  ==========================  ==============================
Rail   Drop      Share     Location (um)               Instance
=====  ========  ========  ==========================  ==============================
VDD    10.63 mV  1.52%     (92.3, 37.2)                ``u_lookup_b/u_part/u_macro``
VSS     9.26 mV  1.32%     (81.5, 61.0)                ``u_lookup_b/place10302``
=====  ========  ========  ==========================  ==============================

The limit is 3% at 1.25 times power. The worst points sit in the macro zone:
the partition tables are crossed by only one or two M6 straps, and the 8 um
channels between facing route banks hold one M5 pair each. Halving M8 and M9
to 12.5% per rail on an earlier placement raised the drop from 1.71% to
2.66%, so the grid keeps 25% per rail.

The same activity without scaling (129.7 mW of cells and macros, analysed at
1.25 times that) read 2.01% on VDD and 1.94% on VSS. The power-virus VCD from
the bench's ``workload`` run has not yet been used, and the hot-spot fixes
and the before-and-after record wait for it.

The same analysis on the database of ``place-final`` (``ir-place-final``,
78,315 instances, the cells at 109.8 mW before scaling) gave::

    net   worst_mV worst_pct at_1x_pct average_mV  location         instance
    VDD      10.66      1.52      1.22       4.59  (  92.2,  37.2)  u_lookup_b/u_part/u_macro
    VSS       8.81      1.26      1.01       4.20  (  80.9,  59.9)  u_lookup_b/wire3334

The map below is that run's.

.. image:: ../doc/images/ir_placement.png

M5 straps every 10.8 um
-----------------------

``ir-place-m5`` repeated the estimate (``make ir-estimate``, commit 10b8f36)
on the placed database of the frozen outline after the core grid's M5 pairs
were moved from 5.4 to 10.8 um apart (83,557 powered instances, the same
scaling to 58 mW of cells and 22 mW of macros, analysed at 1.25 times)::

    net   worst_mV worst_pct at_1x_pct average_mV  location         instance
    VDD      10.30      1.47      1.18       4.99  (  16.0,  72.0)  u_lookup_a/g_bank[0].u_route/u_macro
    VSS      10.85      1.55      1.24       5.43  ( 235.2,  92.3)  load_slew3088

Against ``ir-place-final`` (other outline, M5 pairs 5.4 um apart) the worst
VDD point fell from 1.52% to 1.47% and the worst VSS point rose from 1.26%
to 1.55%; the averages are 4.99 and 5.43 mV. Both stay under the 3% limit
with the same power, so the wider M5 pitch costs the grid little. These are
estimates: the power is not the power-virus activity, and the macros have
typical-only models.
