Hold buffers by cause
=====================

``flow/hold_report.tcl`` follows each chain of hold buffers (repair names
them ``hold*``) forward through buffers to the pins it delays and back
through buffers to the driver of its path. A path into a scan input (SI) is
a shift-mode path, one into a register's data or enable pin a functional
one, and one into other logic is counted as such. The unit is the first
level of the receiving cell's name. Run on the final database of each run::

    HOLD_DB=build/tlr/final.odb openroad -no_init -no_splash -exit flow/hold_report.tcl

``route-6``::

    hold report: /var/cache/damietta-tlr/comb-build/tlr/final.odb, 2982 hold buffers in 1060 chains
    hold report: class port -> logic input                               11 pins
    hold report: class port -> register data (func)                    1043 pins
    hold report: class port -> scan input (shift)                        12 pins

``close-1``::

    hold report: /work/release/build/tlr/final.odb, 3992 hold buffers in 1100 chains
    hold report: class port -> logic input                               77 pins
    hold report: class port -> register data (func)                    1043 pins
    hold report: class port -> scan input (shift)                        16 pins
    hold report: unit u_ahb, logic input                                76 pins
    hold report: unit u_ahb, scan input (shift)                          6 pins
    hold report: unit u_counters, scan input (shift)                     5 pins
    hold report: unit u_ingress, logic input                             1 pins
    hold report: unit u_ingress, register data (func)                 1043 pins
    hold report: unit u_ingress, scan input (shift)                      2 pins
    hold report: unit u_parser, scan input (shift)                       2 pins
    hold report: unit u_xbar, scan input (shift)                         1 pins

Every hold buffer of both final databases lies on a path from an input
port; no chain starts at a register. The 1,043 functional pins are the
ingress registers that take the ``rx_*`` data straight from their ports,
with about 3.6 buffers each in ``close-1``. The ports' minimum budget is 0
ps counted from the mean clock arrival at the registers (the reference pin
that sign-off's port budgets name), so a register clocked later than that
mean needs the difference, the 8 ps of hold uncertainty and its own hold
time in the path. In ``route-6``'s sign-off report the worst such path,
``scan_in[13]`` to ``u_ingress/in_seq[3]/SI``, had 40.8 ps of path delay,
its capture clock 39.8 ps after the reference pin, and missed by 13.7 ps
at SS. Shift-mode paths need buffers only behind the 16 scan inputs.

The 1,010 buffers that ``close-1`` has over ``route-6`` follow the 15 ps
that global-route repair now adds to the input ports' minimum budgets
(runs/route.rst), because routing took up to 18.7 ps of hold from those
paths in ``route-6``.

Not found here: where the hold buffers that the tree stage reports
(5,478 in ``route-6``'s tree stage, runs/route.rst) went before the final
database, which holds 2,982; the report reads only the final database.
The count can fall only at its cause, the ports' minimum budget, which
comes from the specification's port entries; the block does not change it.

Delay cells for hold (``close-3``)
----------------------------------

The platform's list of barred cells takes every ``*xp*`` cell, so it also
bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``, and hold repair built
its chains from ``BUFx2``. Since commit b81047d the delay cells are free
during each ``repair_timing`` call of the tree, global-route and ECO stages
and barred again before any other repair (``with_delay_cells`` in
``flow/corners.tcl``). Repair picks ``HB4xp67``, which has the pin shapes of
``BUFx2`` on seven sites in place of five.

We first ran the tree stage alone on ``close-2``'s ``scan_stitch.odb``, once
with the delay cells free and once without (1,967 endpoints with hold
misses in both)::

    without: [INFO RSZ-0032] Inserted 5478 hold buffers.   Design area 19287 um^2
    with:    [INFO RSZ-0032] Inserted 2466 hold buffers.   Design area 19140 um^2

================================ ============= =============
Figure                           ``close-2``   ``close-3``
================================ ============= =============
hold buffers, tree stage         5,478         2,466
hold buffers, global route       2,046         906
``hold*`` cells, final database  4,520 BUFx2   1,573 HB4xp67
their cell area                  329.5 um2     160.5 um2
cells, final database            93,399        89,224
utilization (tests/utilization)  47.02%        46.52%
router violations after pass 0   31,371        32,353
worst hold, FF, sign-off         +1.3 ps       +1.1 ps
================================ ============= =============

``close-3`` also carries the IR fix stages (runs/ir_fix.rst), so its
figures are not the delay cells' effect alone. The hold report of its final
database (1,573 buffers in 1,100 chains) has the same classes as
``close-1``'s: 1,043 ingress data pins behind the ``rx_*`` ports, 79 logic
inputs in ``u_ahb`` and 14 scan inputs. The router reached zero violations
in eight passes, so the delay cells left no pin-access fault behind.

Hold after the last legalisation of global routing (``close-6``)
----------------------------------------------------------------

The global-route stage repairs setup and hold on the global routes, then
repairs slew and load once more and legalises the cells that both repairs
added. In the first global route of the new IR estimate (runs/ir_fix.rst,
section The free-running tree in the estimate) hold repair ended at
+8.0 ps, its margin, and the stage's final report read -8.5 ps at FF::

    [INFO RSZ-0046] Found 1061 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 957 hold buffers.
    worst slack min -8.5
    tns min -14.3

on the path from ``u_ingress/in_data[774]`` to ``u_ingress/entry_data[9990]``,
the endpoint that ``close-3`` left at -1.7 ps at the same point and that its
ECO stage mended by swapping the launching flop. The second load repair
(41 buffers in 24 nets) and the legalisation after it moved cells and
routes that the hold repair had timed. Since commit fd50e3c the stage
therefore repairs hold alone once more after them, with the same margins,
and legalises again. On the same database::

    grt: hold after load repair and legalisation -8.5 ps
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    worst slack max 15.9
    worst slack min 8.0
    tns min 0.0

The whole stage took 1,485 s in ``close-6`` and 1,228 s in ``close-3``,
each with other jobs beside it at times, so the step's own cost was not
measured apart.
