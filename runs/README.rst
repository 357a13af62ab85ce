Runs
====

Each row is a run that decided something. Figures at SS come from the flow's
own reports with ideal clocks before the clock tree. IR figures rest on the
typical-only SRAM models and on an activity estimate, so they are estimates.

============================= ========== =========== ========= ======= ======== ====== ========== ==========================
Run                           Stage      WNS clk     TNS clk   Hold    Overflow DRC    Cells      Area (cells, um2)
============================= ========== =========== ========= ======= ======== ====== ========== ==========================
``synth-w8``                  synthesis  --          --        --      --       --     77,495     12,800
``synth-w6``                  synthesis  --          --        --      --       --     74,048     12,374
``place-w6``                  placement  -8.2 ps     -8.2 ps   n/r     n/r      n/r    78,725     17,732 (53% of the core)
``place-final``               placement  -13.2 ps    -13.2 ps  n/r     n/r      n/r    78,305     17,677 (53% of the core)
``ir-place-w6``               placement  --          --        --      --       --     75,182     --
``scan-w6``                   scan       --          --        --      --       --     --         --
``ir-place-final``            placement  --          --        --      --       --     78,315     --
``bench-gaps``                RTL bench  --          --        --      --       --     --         --
``bench-final``               RTL bench  --          --        --      --       --     --         --
``cts-old-stitch``            CTS        -57.6 ps    --        -30.2   n/r      n/r    --         19,858 (59% of the core)
``cts-gate-stitch``           CTS        -61.3 ps    -708.3 ps +0.8    n/r      n/r    --         19,052 (57% of the core)
``cts-final``                 CTS        +9.0 ps     0         -9.8    n/r      n/r    --         19,161 (57% of the core)
``grt-probe``                 global rt. --          --        --      1,262    n/r    --         --
``route-1``                   global rt. -446.5 ps   -67.1 ns  -134.9  0        n/r    --         --
``place-routability``         global rt. -202.5 ps   --        -32.6   n/r      n/r    --         --
``cts-frozen``                CTS        +3.5 ps     0         -0.0    n/r      n/r    --         18,900 (45% of the core)
``grt-frozen``                global rt. -116.3 ps   --        -51.2   n/r      n/r    --         --
``route-2``                   global rt. -102.2 ps   -1.88 ns  -19.6   0        n/r    90,684     19,136 (57% of the core)
``route-3``                   global rt. +5.0 ps     0         +4.4    0        n/r    88,310     19,002 (46% of the core)
``ir-place-m5``               placement  --          --        --      --       --     83,557     --
``route-4``                   detailed   -76.6 ps    -2.41 ns  -10.3   0        6,116  90,764     19,209 (46% of the core)
``ir-route-4``                final      --          --        --      --       --     846,927    --
``route-5``                   detailed   -82.9 ps    -3.90 ns  -10.5   0        37,592 90,777     19,220 (46% of the core)
``scan-flop-drc``             DRC deck   --          --        --      --       --     --         --
``ir-fix-place``              IR fix     --          --        --      --       --     --         --
``ir-fix-cts``                IR fix     --          --        --      --       --     --         --
``ir-fix-route-5``            IR fix     --          --        --      --       --     --         --
``spread-1``                  global rt. -13.8 ps    --        +4.3    0        n/r    --         --
``spread-2``                  global rt. -63.8 ps    -0.60 ns  -0.1    0        n/r    92,424     --
``crc-1``                     global rt. +5.5 ps     0         +4.6    0        n/r    91,473     --
``cts-one-gate``              CTS        +6.9 ps     0         -3.3    n/r      n/r    90,773     19,257 (46% of the core)
``cts-region-gates``          CTS        +1.4 ps     0         -1.9    n/r      n/r    89,656     19,373 (47% of the core)
``cts-region-x12``            CTS        +2.2 ps     0         +0.5    n/r      n/r    89,882     19,217 (46% of the core)
``route-6``                   detailed   -10.4 ps    -0.03 ns  -13.7   0        0      90,727     46.4% of the core
``close-1``                   detailed   +2.1 ps     0         +0.4    0        0      92,626     46.8% of the core
``route-memory``              detailed   --          --        --      --       --     --         --
``close-2``                   detailed   +8.7 ps     0         +1.3    0        0      93,399     47.0% of the core
``close-3``                   detailed   +5.3 ps     0         +1.1    0        0      89,224     46.5% of the core
``close-4``                   detailed   +5.3 ps     0         +1.1    0        0      89,224     46.5% of the core
``close-5``                   detailed   +5.3 ps     0         +1.1    0        0      89,224     46.5% of the core
``close-6``                   detailed   +5.2 ps     0         +1.6    0        0      89,278     46.5% of the core
``close-7``                   detailed   +5.2 ps     0         +1.6    0        0      89,278     46.5% of the core
``close-8``                   detailed   +9.3 ps     0         +1.7    0        0      89,278     46.5% of the core
``close-9``                   detailed   +13.0 ps    0         +1.8    0        0      89,066     46.4% of the core
``close-10``                  detailed   +13.0 ps    0         +1.8    0        0      89,066     46.4% of the core
``close-11``                  detailed   +13.0 ps    0         +1.8    0        0      89,066     46.4% of the core
============================= ========== =========== ========= ======= ======== ====== ========== ==========================

n/r: not reached. Hold is not judged before the clock tree. CTS figures use
placement parasitics, ``route-1``, ``place-routability`` and ``grt-frozen``
the global routes' before repair, ``route-2`` and ``route-3`` after repair,
``route-4`` the flow's own extraction of the routed block and ``route-5``
sign-off's (DRC: the router's violations; ``route-5`` had one routing pass),
``route-6`` and the ``close`` runs sign-off's, with no pass cap
(``close-1`` to ``close-3``: hold at FF in both modes; ``close-2`` and
``close-3`` after the ECO stage's threshold-voltage swaps). ``close-4``
repeated ``close-3`` through the views in a second clone, and its final
database is identical, so its figures are ``close-3``'s. ``close-5`` is
``make signoff`` of commit 4c62261 in a third clone, which ended
``SIGNOFF PASS`` by itself with the same figures. ``close-6`` is commit fd50e3c (the
IR estimate with the free-running tree unscaled, and the global-route hold
step), signed off by a release run on its build. ``close-7`` is ``make
signoff`` of commit 1ecbe39 (fd50e3c's flow, ``close-6``'s views) in a
fresh clone on a new machine, which ended ``SIGNOFF PASS`` by itself with
``close-6``'s figures. ``close-8`` is ``make signoff`` of commit 73038ad (the
ECO stage with timing floors, and its views) in a fresh clone, which ended
``SIGNOFF PASS`` by itself. ``close-9`` is ``make handoff`` of commit 6813d9d
(the mended RTL) from an empty build, then ``make signoff`` of commit
aba58a7 (its views) on that build, which ended ``SIGNOFF PASS`` by itself.
``close-10`` is ``make handoff`` of commit 4f497b7 from an empty build on
a new machine, which gave ``close-9``'s layout and views, then the release
run of commit 9e886c5 on that build, which ended ``SIGNOFF PASS`` by itself
with ``close-9``'s figures. ``close-11`` is ``make handoff`` of commit
3a30b78 from an empty build, which gave the same layout and views, then the
release run of commit 5d46271 (the bench with deadline_stall and its planted
fault) on that build, which ended ``SIGNOFF PASS`` by itself with
``close-9``'s figures.
``bench-9`` is the function checks of that RTL (bench.rst), and ``bench-10``
the same checks with the bench's deadline_stall run and its planted fault.
The runs are described in synthesis.rst, placement.rst (``place-w6`` and
``place-final``), ir_placement.rst, scan.rst, latency_gaps.rst, bench.rst,
cts.rst (the CTS runs, and the clock gates by column region), route.rst
(also ``spread-1`` and ``spread-2``, after repair), ir_route.rst, ir_fix.rst,
crc.rst, signoff.rst (``route-4``, ``route-5``, ``route-6``, ``close-1``
to ``close-3`` and ``close-5`` to ``close-11``; ``route-memory`` in
route.rst), repeat.rst (``close-4``, ``close-5`` and ``close-7``),
hold.rst and scan_flop_drc.rst.
