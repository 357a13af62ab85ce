Sign-off run of close-8
=======================

``close-8`` is ``make signoff`` in a fresh clone of commit 73038ad with an
empty build folder. Against ``close-7`` the commit changes the ECO stage,
which now raises every worst slack to its figure before the IR fixes by
threshold-voltage swaps (``flow/eco.tcl``, runs/ir_fix.rst), lets
``flow/corners.tcl`` take the corner list from the stage, and holds the
views that ``make handoff`` wrote from that stage on ``close-7``'s routed
database. It ran once, from 04:18 to 08:29 UTC, without a stop. A CI run
(04:26 to 04:36) and a partial sign-off run of the views' build (04:21 to
05:03) ran beside its first stages, and a release run on its build beside
its sign-off step from 07:46. It ended::

    SIGNOFF PASS tlr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 11 passed, 0 failed, 15070 s

Rebuilt passed 4 of 4: the LEF abstract and the three Liberty models that
the run wrote equal the committed ones byte for byte. The databases of
floorplan, scan swap, grid, placement, both IR steps, stitch and tree are
byte for byte ``close-7``'s, and the netlist of synthesis differs only in
the source paths of its attributes. The global-route database is 8 bytes
shorter than ``close-7``'s, and the routed and ECO databases differ from
``close-7``'s and from the views' build in 64 bytes at one offset; their
logs, violation counts and timing are the same. Record is not applicable,
since ``--record`` writes runs/signoff.csv; the file it wrote is committed
with this record.

================ ======== ==============================================
Stage            Time     Note
================ ======== ==============================================
synthesis        159 s    beside a CI run of commit 73038ad
floorplan        11 s
scan swap        29 s
power grid       98 s
placement        491 s
IR fix, straps   343 s
scan stitch      64 s
clock tree       502 s
IR fix, clock    401 s    4 tree buffers moved, as in ``close-7``
global route     1,705 s  7 hold buffers after the last legalisation
detailed route   6,493 s  seven passes, 0 violations, peak 42.1 GB
ECO              483 s    26 threshold-voltage swaps, no routing
finish           238 s
hand-off views   585 s
sign-off         3,058 s  the command; our scripts beside and after it
total            15,070 s 4.2 hours, ``tests/signoff.sh`` from start to end
================ ======== ==============================================

The router left 32,016, 4,593, 2,904, 81, 3, 3 and 0 violations, as in
``close-7``. The ECO stage read the same hold miss of -0.6 ps at FF and made
26 swaps (runs/ir_fix.rst, section With timing floors in the ECO).

The run took 2,048 s longer than ``close-7``. Global and detailed routing
took 423 and 957 s longer with nothing else running (the partial sign-off
run had ended at 05:03, before global routing began); the cause was not
looked into. The ECO stage now times three corners and judges each swap
(483 s against 213 s).

The views' build: before the run, ``flow/eco.tcl`` of commit e5270f9 ran by
hand on a copy of ``close-7``'s routed database, and ``flow/finish.tcl`` and
``flow/handoff.tcl`` after it, in a scratch folder; ``make handoff``'s views
from there are commit 73038ad. ``signoff run signoff/tlr.toml --only
timing,rebuilt,equiv -j 4`` on that build ended ``SIGNOFF PARTIAL``, 10 checks
passed (rebuilt 4 of 4, equiv 6 of 6, slack 36 of 36, clocks 16 of 16, sdc,
constrained, exceptions, electrical, parasitics and corners), with the
slacks that ``close-8`` then gave.

Figures of the sign-off command: setup at SS in func +9.3 ps (0.009285
ns), TT +147.8, FF +192.5; shift +706.5, +774.4, +810.3; hold in both modes
+14.4 ps at SS, +7.1 at TT, +1.7 at FF; TNS 0 everywhere; port-register
skew 29.5 ps; clock slew 48.0 ps; 89,278 cells, 16,226 um2, 919.2 mm of
wire, 1,102,224 vias, 72.49 mW at TT (leakage 0.24 mW); IR at 1x 1.43%
(9.99 mV); DRC 0 in the judged rules with 48,392 markers in the 15
unjudged ones; LVS clean. Every figure but the slacks equals ``close-7``'s.
Our scripts: core skew 62.4 ps at SS (insertion 420.9 to 483.3 ps), 48.3 at
TT, 41.1 at FF; IR at 1.25 times the power virus VDD 1.78% (12.49 mV at
(22.6, 92.6) um), VSS 1.56% (10.95 mV at (80.3, 92.3) um), estimates; SLVT
12.7% (11,352 of 89,278 cells); utilization 46.53%; macro power 22.000 mW;
own faults, four-state simulation (456 core and 167 fabric edges) and scan
shift (16 of 16 chains).


Sign-off run of close-7
=======================

``close-7`` is ``make signoff`` in a fresh clone of commit 1ecbe39 (whose
flow files are those of fd50e3c, release 1.2, and whose views/ are
``close-6``'s) with an empty build folder on a newly started machine, the
router uncapped and nothing else running beside it but one CI run during
synthesis. It ran once, from 23:03 to 02:43 UTC, without a stop, and
ended::

    SIGNOFF PASS tlr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 11 passed, 0 failed, 13022 s

so a clean ``make signoff`` of release 1.2's flow signs the block off by
itself, with every one of our scripts passing. Rebuilt passed 4 of 4: the
LEF abstract and the three Liberty models that the run wrote equal the
committed views (``close-6``'s) byte for byte. Record is not applicable,
since ``--record`` writes runs/signoff.csv; the file it wrote holds the
figures of ``close-6``'s release run and is committed with this record, in
place of ``close-5``'s.

================ ======== ==============================================
Stage            Time     Note
================ ======== ==============================================
synthesis        160 s    beside a CI run of the same commit
floorplan        10 s
scan swap        19 s
power grid       98 s
placement        462 s
IR fix, straps   347 s
scan stitch      63 s
clock tree       439 s
IR fix, clock    345 s    4 tree buffers moved, as in ``close-6``
global route     1,282 s  hold after the last legalisation -8.5 ps, then
                          7 hold buffers to +8.0 ps (runs/hold.rst)
detailed route   5,536 s  seven passes, 0 violations, peak 41.0 GB
ECO              213 s    2 threshold-voltage swaps, no routing
finish           227 s
hand-off views   483 s
sign-off         2,999 s  the command; our scripts beside and after it
total            13,022 s 3.6 hours, ``tests/signoff.sh`` from start to end
================ ======== ==============================================

The router left 32,016, 4,593, 2,904, 81, 3, 3 and 0 violations, as in
``close-6``, and the ECO stage made the same two swaps
(``u_rewrite/rw_data[637]`` and ``u_ahb/tbl_wdata[31]``, SDFHx1 from L to
R) after reading the same hold miss of -0.6 ps at FF.

Every figure of the sign-off command equals ``close-6``'s release run:
setup at SS in func +5.2 ps, TT +135.7, FF +185.9; shift +699.7, +768.5,
+807.5; hold in both modes +10.8 ps at SS, +5.7 at TT, +1.6 at FF; TNS 0
everywhere; port-register skew 29.5 ps; clock slew 48.0 ps; 89,278 cells,
16,226 um2, 919.2 mm of wire, 1,102,224 vias, 72.49 mW at TT; IR at 1x
1.43% (9.99 mV); DRC 0 in the judged rules with 48,392 markers in the 15
unjudged ones; LVS clean. Our scripts read the same as well: core skew
62.4 ps at SS (insertion 420.9 to 483.3 ps), 48.3 at TT, 41.1 at FF; IR at
1.25 times the power virus VDD 1.78% (12.49 mV at (22.6, 92.6) um, route
bank 0's SRAM clock buffer in pipe A), VSS 1.56% (10.95 mV at (80.3,
92.3) um, route bank 1's in pipe B), estimates; SLVT 12.7%; utilization
46.53%; macro power 22.000 mW; own faults, four-state simulation (456 core
and 167 fabric edges) and scan shift (16 of 16 chains).

Of the databases, only the views were compared with ``close-6``'s, whose
build folder did not survive the machine's replacement; ``close-6``'s
figures above come from its release run's report (this file, next section).

Release run of close-6
======================

``close-6`` builds commit fd50e3c, which changes two flow files against
``close-5``: ``flow/ir_power.tcl`` keeps the free-running clock tree's power
unscaled in the IR estimate (runs/ir_fix.rst), and ``flow/grt.tcl`` repairs
hold once more after the last legalisation of global routing
(runs/hold.rst). It ran in a fresh clone with an empty build folder, in two
parts in the same folder:

1. From 18:21 UTC, ``make signoff`` beside ``close-5``'s sign-off: every
   stage up to global routing, then 3 minutes of detailed routing, which
   the machine's out-of-memory killer stopped at 23.6 GB, while
   ``close-5``'s sign-off command and scripts held the rest of the memory.
2. From 19:45, alone, ``make handoff``, which kept every stage up to global
   routing by its input hashes, and ran detailed routing, the ECO, the
   finish and the views (to 21:37).

Its views were committed (commit a9f8970), and ``signoff run
signoff/tlr.toml -j 7 --release --out build/signoff_release`` ran on the
same build folder from a clone of that commit, from 21:37 to 22:26, and
ended::

    SIGNOFF PASS tlr: 30 passed; not applicable: frozen, antenna, levels, faults

with rebuilt 4 of 4 and record 27 of 27 against runs/signoff.csv, which
holds ``close-5``'s figures (within 2%). This is the release run of release
1.2. The first single clean ``make signoff`` of this flow is ``close-7``
(previous section).

================ ======== ==============================================
Stage            Time     Note
================ ======== ==============================================
synthesis        165 s    beside ``close-5``'s ECO to sign-off
floorplan        9 s
scan swap        23 s
power grid       96 s
placement        483 s
IR fix, straps   353 s    identical to ``close-5``'s
scan stitch      58 s
clock tree       502 s
IR fix, clock    348 s    4 tree buffers moved
global route     1,485 s  with the new hold step
detailed route   5,780 s  alone, second start; seven passes, 0 violations
ECO              199 s    2 threshold-voltage swaps, no routing
finish           207 s
hand-off views   567 s
sign-off         2,932 s  the release run, our scripts beside and after it
================ ======== ==============================================

The stage times add up to 13,207 s (3.7 hours), without the killed first
start of routing. The router left 32,016, 4,593, 2,904, 81, 3, 3 and 0
violations and peaked at 41.6 GB. The ECO stage found one hold miss::

    eco: setup at ss worst 5.2 ps, total 0.0 ps; hold at ff worst -0.6 ps, total -0.6 ps; hold at ss worst 10.7 ps
    eco: hold swap round 0, 2 cells slower, setup at ss 5.2 ps, hold 1.6 ps

Timing by mode and corner, from the release run (worst slack; TNS 0
everywhere):

====== ====== ========== ========
Mode   Corner Setup      Hold
====== ====== ========== ========
func   SS     +5.2 ps    +10.8 ps
func   TT     +135.7 ps  +5.7 ps
func   FF     +185.9 ps  +1.6 ps
shift  SS     +699.7 ps  +10.8 ps
shift  TT     +768.5 ps  +5.7 ps
shift  FF     +807.5 ps  +1.6 ps
====== ====== ========== ========

Port-register skew 29.5 ps against 45.7; clock slew 48.0 ps. IR (sign-off,
1x): 1.43% against 2.4%. Sign-off's figures: 89,278 cells, 16,226 um2,
919.2 mm of wire, 1,102,224 vias, 72.49 mW at TT; 0 DRC violations in the
judged rules, 48,392 markers in the unjudged ones; LVS clean.

Our own scripts on the final database, run by hand in the order of
``tests/signoff.sh`` (the release run's power table for the last three):

================== ====== =====================================================
Script             Result Figures
================== ====== =====================================================
xcheck             pass   456 core and 167 fabric edges checked
clock_skew         pass   62.4 ps at SS (insertion 420.9 to 483.3 ps, mean
                          448.1), 48.3 at TT, 41.1 at FF against 80
slvt_share         pass   12.7% of 89,278 cells, limit 28%
utilization        pass   46.53% of the core
macro_power        pass   22.000 mW in the macros on sign-off's power table
ir                 pass   VDD 1.78%, VSS 1.56% at 1.25 times the power-virus
                          power against 3% (estimates)
own_faults         pass   each of our checks fails on its bad input
scan_shift         pass   16 of 16 chains
handoff            pass   views written and read back, 567 s
================== ====== =====================================================


Sign-off run of close-5
=======================

``close-5`` is ``make signoff`` in a fresh clone of commit 4c62261 (whose
flow files are those of b81047d, and whose views/ and runs/signoff.csv are
``close-3``'s) with an empty build folder and the router uncapped. It ran
once, from 15:39 to 19:37 UTC, without a stop, and ended::

    SIGNOFF PASS tlr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: 11 passed, 0 failed, 14283 s

so a clean ``make signoff`` of the landed main signs the block off by
itself, with every one of our scripts passing. Record is not applicable in
this run because ``--record`` writes runs/signoff.csv rather than
comparing with it; the file it wrote is byte-identical to the committed
one. Rebuilt passed 4 of 4: the views written in the run equal the
committed views byte for byte, and so does ``final.def`` with
``close-3``'s.

================ ======== ==============================================
Stage            Time     Note
================ ======== ==============================================
synthesis        165 s
floorplan        13 s
scan swap        19 s
power grid       97 s
placement        492 s
IR fix, straps   404 s    a global-route trial of another clone beside it
scan stitch      69 s     the same
clock tree       583 s    the same
IR fix, clock    358 s    the same
global route     1,434 s  the same
detailed route   6,105 s  the same global-route trial beside it for its
                          first 30 minutes; eight passes, 0 violations
ECO              222 s    14 threshold-voltage swaps, no routing; another
                          clone's synthesis and placement beside it from here
finish           249 s
hand-off views   591 s
sign-off         3,074 s  the command; our scripts beside and after it
total            14,283 s 4.0 hours, ``tests/signoff.sh`` from start to end
================ ======== ==============================================

Beside this run, other clones ran the global-route trial of the IR
estimate (runs/ir_fix.rst, section The free-running tree in the estimate)
and then the stages of ``close-6`` up to global routing, four to eight
threads each on the 15 cores. Every stage therefore took longer than in
``close-3``, which ran alone (detailed routing 6,105 s against 4,814 s,
the total 14,283 s against 11,871 s), but within the six hours. The router
left 32,353, 4,314, 2,759, 75, 3, 3, 2 and 0 violations, as in
``close-3``, and the ECO stage made the same 14 swaps.

Every figure of the sign-off command equals ``close-3``'s: timing by mode
and corner as in the table of the next section (setup at SS in func
+5.3 ps, hold +1.3 ps at SS and +1.1 ps at FF, TNS 0 everywhere), port-register
skew 26.4 ps, 89,224 cells, 16,221 um2, 918.9 mm of wire, 1,104,971 vias,
72.49 mW, IR at 1x 2.03% (VDD), DRC 0 in the judged rules with 48,019
markers in the unjudged ones, LVS clean. Our scripts read the same as well:
core skew 57.3 ps at SS (insertion 418.2 to 475.5 ps), 45.6 at TT, 39.1 at
FF; IR at 1.25 times the power virus VDD 2.54%, VSS 2.18% at
``clkbuf_5_10_0_clk_regs`` (estimates); SLVT 12.7%; utilization 46.52%;
macro power, own faults, four-state simulation and scan shift (16 of 16)
pass.


Sign-off run of close-3
=======================

``close-3`` is ``make signoff`` in a fresh clone of commit b81047d with an
empty build folder and the router uncapped. It ran once, from 09:26 to
12:44 UTC, without a stop. Against ``close-2`` the flow had three changes:
the IR fix stages in the main chain (runs/ir_fix.rst), hold repair with the
kit's delay cells (runs/hold.rst) and the tree's mirroring in a session of
its own (runs/repeat.rst). Beside it, ``close-4`` ran ``make grt`` from
another clone of the same commit, for the repeatability check.

================ ======== ==============================================
Stage            Time     Note
================ ======== ==============================================
synthesis        160 s
floorplan        11 s
scan swap        23 s
power grid       94 s
placement        417 s
IR fix, straps   363 s    activity estimate, two drop maps
scan stitch      57 s
clock tree       479 s    with the mirroring session
IR fix, clock    331 s    130 tree buffers moved
global route     1,228 s  two sessions, the pad trim and the repair
detailed route   4,814 s  twelve threads, eight passes, 0 violations
ECO              159 s    14 threshold-voltage swaps, no routing
finish           183 s
hand-off views   446 s
sign-off         2,703 s  the command; our scripts beside and after it
total            11,871 s 3.3 hours, ``tests/signoff.sh`` from start to end
================ ======== ==============================================

The router's passes left 32,353, 4,314, 2,759, 75, 3, 3, 2 and 0
violations, and its memory peaked at 41.5 GB. The ECO stage found one setup
and five hold misses on the extracted routed block::

    eco: setup at ss worst -14.0 ps, total -14.0 ps; hold at ff worst -4.3 ps, total -9.1 ps; hold at ss worst -2.1 ps
    eco: setup swap round 0, 9 cells faster, setup at ss 5.3 ps, hold -4.3 ps
    eco: hold swap round 0, 5 cells slower, setup at ss 5.3 ps, hold 1.1 ps
    eco: 14 threshold-voltage swaps, setup at ss 5.3 ps, hold 1.1 ps; written as build/tlr/eco.odb without routing

The sign-off command inside ``make signoff`` (``-j 4 --record``) ended::

    SIGNOFF FAIL tlr (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Rebuilt failed because views/ held ``close-2``'s views. Every other check
passed. ``tests/signoff.sh`` counted that as its one failure
(``signoff: 10 passed, 1 failed, 11871 s``).

With ``close-3``'s views and runs/signoff.csv committed (commit e786c15),
``signoff run signoff/tlr.toml -j 7 --release --out build/signoff_release``
ran on the same build folder from a clone of that commit, from 12:40 to
13:27 UTC, and ended::

    SIGNOFF PASS tlr: 30 passed; not applicable: frozen, antenna, levels, faults

with rebuilt 4 of 4 and the record check 27 of 27 against ``close-3``'s own
figures. This is the release run of release 1.1.

Timing by mode and corner, from the sign-off run's reports (worst slack; no
endpoint fails, so every TNS is 0):

====== ====== ========== ========
Mode   Corner Setup      Hold
====== ====== ========== ========
func   SS     +5.3 ps    +1.3 ps
func   TT     +145.5 ps  +4.1 ps
func   FF     +192.4 ps  +1.1 ps
shift  SS     +704.8 ps  +1.3 ps
shift  TT     +772.2 ps  +4.1 ps
shift  FF     +809.9 ps  +1.1 ps
====== ====== ========== ========

The worst setup path at SS runs from ``u_egress/tx_data[58]`` to
``u_egress/tx_crc_field[14]``. The worst hold is the scan-input path from
``scan_in[14]`` to ``u_ingress/in_seq[4]`` at SS and TT, and the path from
``u_ahb/tbl_wdata[18]`` to the write-data pin of lookup B's partition-table
macro at FF. Port-register skew of ``clk`` at SS is 26.4 ps against 45.7,
and 0 of 90,666 signal nets are open or shorted. The worst slew is 301.7 ps
against 320 and the worst load 18.6 fF against 23.0. IR (sign-off, 1x):
VDD 2.03%, VSS 1.75% against 2.4%, both at ``clkbuf_5_10_0_clk_regs``.

Our own scripts (``tests/signoff.sh``), on the final database:

================== ====== =====================================================
Script             Result Figures
================== ====== =====================================================
xcheck             pass   456 core and 167 fabric edges checked
clock_skew         pass   57.3 ps at SS (insertion 418.2 to 475.5 ps, mean
                          445.5), 45.6 at TT (305.7 to 351.3), 39.1 at FF
                          (241.4 to 280.5) against 80
slvt_share         pass   12.7% of 89,224 cells, limit 28%
utilization        pass   46.52% of the core (16,221.3 um2 of cells)
macro_power        pass   22.000 mW in the macros on sign-off's power table
ir                 pass   VDD 2.54%, VSS 2.18% at 1.25 times the power-virus
                          power against 3%, both at ``clkbuf_5_10_0_clk_regs``
                          (estimates, typical-only SRAM models)
own_faults         pass   each of our checks fails on its bad input
scan_shift         pass   16 of 16 chains
handoff            pass   views written and read back, 447 s
================== ====== =====================================================

Sign-off's figures: 89,224 cells, 16,221 um2 of cells, 918.9 mm of wire,
1,104,971 vias, 72.49 mW at TT on the power-virus run; 48,019 DRC markers in
the 15 rules that stock blocks break too (94 of 470 windows), none in the
judged rules; LVS clean. The mutation check left the four survivors of
runs/bench.rst.


Sign-off run of close-2
=======================

``close-2`` is ``make signoff`` in a fresh clone of the landed main with an
empty build folder and the router uncapped (runs/route.rst, section
Closure run ``close-2``). It ran in three parts in the same folder:

1. At commit 1089791, from 03:47 to 05:05 UTC: every stage up to global
   routing, then 14 minutes of detailed routing, which the machine's
   out-of-memory killer stopped while a memory probe ran beside it
   (runs/route.rst, section Router memory).
2. At commit 1089791, from 05:43: ``make signoff`` again, which kept every
   stage up to global routing by its input hashes, routed the block in
   detail, and began the ECO stage. That stage found setup and hold misses,
   repaired them and began to route the whole block again; it was stopped
   at 07:30.
3. At commit 325124a, from 07:48: ``make signoff`` again, with the ECO
   stage's threshold-voltage swaps. It kept every stage up to detailed
   routing and ran the ECO stage, the finish, the hand-off views, the
   sign-off command and our scripts.

The flow files that the kept stages read are the same at both commits;
between them only ``flow/eco.tcl`` changed among the stages' inputs; the
other changes were documents, new scripts and a new Makefile target.

================ ======== ==============================================
Stage            Time     Note
================ ======== ==============================================
synthesis        153 s
floorplan        10 s
scan swap        22 s
power grid       105 s
placement        541 s    with a global-route session of the previous
                          checkout beside it
scan stitch      67 s
clock tree       520 s
global route     2,309 s  two sessions, the pad trim and the repair
detailed route   6,077 s  twelve threads, seven passes, 0 violations
ECO              190 s    29 threshold-voltage swaps, no routing
finish           181 s
hand-off views   459 s
sign-off         2,800 s  the command; our scripts beside and after it
total            13,434 s 3.7 hours of stage time
================ ======== ==============================================

Not counted above: the first, killed routing (947 s) and the first ECO run
with its start of a new routing (329 s), and the two pauses between the
parts (38 and 18 minutes). From the first start to the sign-off's end the
run took about 5.2 hours on the clock (03:47 to 08:58 UTC).

The sign-off command in ``make signoff`` (``-j 8 --record``) ended::

    SIGNOFF FAIL tlr (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

Rebuilt failed on all four views, as it must: views/ still held
``close-1``'s LEF and Liberty, and ``close-2``'s block differs (more repair
buffers, other obstructions and arcs). Every other check passed,
electrical included: the load pin of ``close-1`` is gone, and no pin is over
its slew or load limit at any corner. The run wrote runs/signoff.csv.

With ``close-2``'s views committed (commit 6bd3aa1), ``signoff run
signoff/tlr.toml -j 7 --release --out build/signoff_release`` ran on the same
build folder from a clone of that commit, beside the first, and ended::

    SIGNOFF PASS tlr: 30 passed; not applicable: frozen, antenna, levels, faults

with rebuilt 4 of 4 and the record check 27 of 27 against close-1's
figures. This is the release run.

Timing by mode and corner, from the release run's reports (worst slack; no
endpoint fails, so every TNS is 0):

====== ====== ========== ========
Mode   Corner Setup      Hold
====== ====== ========== ========
func   SS     +8.7 ps    +13.4 ps
func   TT     +140.8 ps  +4.4 ps
func   FF     +190.1 ps  +1.3 ps
shift  SS     +701.2 ps  +13.4 ps
shift  TT     +769.7 ps  +4.4 ps
shift  FF     +808.3 ps  +1.3 ps
====== ====== ========== ========

The worst setup path at SS runs from ``u_rewrite/rw_keep[0]`` to
``u_egress/tx_data[251]``; the worst hold, in both modes, is the scan-shift
path from ``u_xbar/control[29]`` to the SI pin of ``u_xbar/control[32]``.
Port-register skew of ``clk`` at SS is 23.7 ps against 45.7, and 0 of 94,841
signal nets are open or shorted. IR (sign-off, 1x): VDD 2.03%, VSS 1.75%
against 2.4%, both at ``clkbuf_5_10_0_clk_regs``.

Our own scripts (``tests/signoff.sh``), on the final database:

================== ====== =====================================================
Script             Result Figures
================== ====== =====================================================
xcheck             pass   456 core and 167 fabric edges checked
clock_skew         pass   56.7 ps at SS (insertion 418.1 to 474.8 ps, mean
                          443.0), 42.8 at TT (306.2 to 349.1), 45.3 at FF
                          (241.8 to 287.1) against 80
slvt_share         pass   12.2% of 93,399 cells, limit 28%
utilization        FAIL   47.02% of the core against the target of 46% +/- 1:
                          16,428.8 um2 of cells; 773 more cells than
                          ``close-1`` from the 30% load margin and its second
                          repair, and from hold repair
macro_power        pass   on sign-off's power table
ir                 pass   VDD 2.54%, VSS 2.19% at 1.25 times the power-virus
                          power against 3%, both at ``clkbuf_5_10_0_clk_regs``
                          (estimates, typical-only SRAM models)
own_faults         pass   each of our checks fails on its bad input
scan_shift         pass   16 of 16 chains
handoff            pass   views written and read back, 459 s
================== ====== =====================================================

Sign-off's figures: 93,399 cells, 16,429 um2 of cells, 937.4 mm of wire,
73.99 mW at TT on the power-virus run; 47,344 DRC markers in the 15 rules
that stock blocks break too (94 of 470 windows), none in the judged rules;
LVS clean. ``tests/signoff.sh`` counted the sign-off command and
utilization as its two failures (``signoff: 9 passed, 2 failed, 4009 s``, the
time of the third part).


Sign-off run of close-1
=======================

``close-1`` is ``make signoff`` in a fresh clone of the landed main with an
empty build folder and the router uncapped (runs/route.rst, section Closure
run). It began at commit a8c0a79 and was stopped and resumed twice between
stages, in the same folder, to take in commits that changed no input of a
finished stage; every stage from global routing on, the sign-off command
and our scripts ran at commit f458ac9.

============== ======== ==============================================
Stage          Time     Note
============== ======== ==============================================
synthesis      132 s
floorplan      13 s
scan swap      23 s
power grid     81 s
placement      423 s
scan stitch    59 s
clock tree     418 s
global route   1,486 s  two sessions, the pad trim and the repair
detailed route 5,435 s  twelve threads, seven passes, 0 violations
ECO            159 s    extraction only: nothing missed
finish         198 s
sign-off       3,204 s  the command about 2,850 s, our scripts and the
                        hand-off views beside it
total          11,631 s about 3.2 hours
============== ======== ==============================================

The sign-off command ended::

    SIGNOFF FAIL tlr (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack failed only on its pending row: every other slack item passed and
the check reported that nothing fails under the row, so the row is removed.
Electrical has one pin open:

    fail capacitance/func/FF: 1 pins over; worst u_rewrite/_08161_/Y 23.17 fF (at most 23.04)

and the same pin in shift mode. Slew is clean at every corner, and so is
capacitance at SS and TT. The flow's own timer, with the SS and FF
Liberty loaded in one session on the ECO stage's extraction, reports the
same net at 23.173 fF (``report_net -corner ff``) but counts no capacitance
violation (``sta::max_capacitance_violation_count`` 0, ``report_check_types
-max_capacitance -violators`` empty), so neither repair nor the ECO stage
acted on it. Sign-off times one corner at a time.

Timing by mode and corner, from sign-off's reports (worst slack; no
endpoint fails, so every TNS is 0):

====== ====== ========== ========
Mode   Corner Setup      Hold
====== ====== ========== ========
func   SS     +2.1 ps    +13.6 ps
func   TT     +133.6 ps  +5.0 ps
func   FF     +182.0 ps  +0.4 ps
shift  SS     +699.6 ps  +13.6 ps
shift  TT     +768.6 ps  +5.0 ps
shift  FF     +807.6 ps  +0.4 ps
====== ====== ========== ========

Our own scripts (``tests/signoff.sh``), all on the final database:

================== ====== =====================================================
Script             Result Figures
================== ====== =====================================================
xcheck             pass   no control output unknown after reset
clock_skew         pass   57.5 ps at SS (insertion 419.2 to 476.7 ps, mean
                          446.6), 44.6 at TT (307.7 to 352.3), 45.9 at FF
                          (243.1 to 289.0) against 80
slvt_share         pass   12.3% of 92,626 cells, limit 28%
utilization        pass   46.84% of the core (target 46% +/- 1)
macro_power        pass   on sign-off's power table
ir                 pass   VDD 2.53%, VSS 2.19% at 1.25 times the power-virus
                          power against 3%, both worst at
                          ``clkbuf_5_10_0_clk_regs`` (46.7, 42.9 um); 2.02 and
                          1.75% at 1x (estimates, typical-only SRAM models)
own_faults         pass   each of our checks fails on its bad input
scan_shift         pass   16 of 16 chains
handoff            pass   views written and read back, 514 s
================== ====== =====================================================

``tests/signoff.sh`` counted the sign-off command as its one failure
(``signoff: 10 passed, 1 failed, 10482 s``, the time of the resumed part).

Sign-off's figures: 92,626 cells, 16,355 um2 of cells, 934.7 mm of wire,
73.77 mW at TT on the power-virus run; 47,676 DRC markers in the 15 rules
that stock blocks break too, none in the judged rules; LVS clean. The
figures went to runs/signoff.csv.

Second sign-off on the same build
---------------------------------

With the slack row removed, the hand-off LEF and Liberty of ``close-1``
committed in views/ and listed under ``[[rebuilt]]``, and ``make handoff``
run again at that commit (426 s, ``handoff: PASS``), ``signoff run
signoff/tlr.toml -j 8 --record`` ran again on the same final database at
commit acd3303: SIGNOFF OPEN, 28 passed, with electrical open on the same pin (23.17 fF at FF) and rebuilt passing 4 of 4 items, in 2,614 s::

    SIGNOFF OPEN tlr (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

It wrote the same figures to runs/signoff.csv as the first run.

Sign-off run of route-6
=======================

``route-6`` ran the stages of commit dcce11e (the CRC by column groups and
the clock gates by column region) one ``make`` target after another in an
empty build folder of a separate checkout: ``make grt NUM_CORES=7``, then
``make route`` alone on the router's twelve threads with no pass cap (a stop
time was set but not reached), then ``make signoff NUM_CORES=8``, which
found every stage up to routing done and ran the finish stage, ``signoff run
signoff/tlr.toml -j 8 --record`` and our own scripts. The RTL of the landed
main differs from dcce11e only in splitting ``tlr_crc.sv`` into one module
per file, which ``tests/crc_equivalence.sh`` and the function checks cover;
the flow was not run again on it.

============== ======= ==============================================
Stage          Time    Note
============== ======= ==============================================
synthesis      133 s
floorplan      9 s
scan swap      21 s
power grid     84 s
placement      407 s
scan stitch    52 s
clock tree     400 s
global route   375 s   seven threads
detailed route 5,319 s twelve threads, seven passes, 0 violations
finish         177 s
sign-off       2,953 s the command 2,427 s, our scripts beside it
total          9,930 s about 2.8 hours
============== ======= ==============================================

The sign-off command ended::

    SIGNOFF FAIL tlr (not signed off): 22 passed; failed: routing, drc, lvs, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, drc, lvs and clocks failed only on their pending rows: each of
them passed every other item and reported that nothing failed under its
row, so the rows are removed. This is the first routed block of the project
with zero router violations, zero violations in the judged DRC rules and a
clean LVS trace.

============ ====== ==========================================================
Check        Result Figures and findings
============ ====== ==========================================================
function     pass   design, bench, coverage, mutants (the same four
                    survivors); gatesim passes every bench run
size, equiv  pass   75,376 cells at synthesis; the final netlist is proved
                    equal to the synthesised one
rtl          pass   7 of 7
placement    pass   90,727 cells, 16,181 um2 of cells
routing      pass   0 router violations, 927 mm of wire (stale row only)
drc          pass   0 violations in the judged rules, 47,445 markers in the
                    15 rules that stock blocks break too (stale row only)
lvs          pass   the metal traced to the cells' pins with no short or
                    open (stale row only)
clocks       pass   core skew 85.1 ps, port register skew 28.6 ps (stale row
                    only)
slack        open   setup -10.4 ps at SS in func, 5 endpoints, from
                    ``u_egress/tx_data[318]`` through the CRC to
                    ``u_egress/tx_crc_field[22]``; hold -13.7 ps at SS,
                    -13.1 at TT, -13.6 at FF in both modes, 3, 2 and 13
                    endpoints, ``scan_in[13]`` to ``u_ingress/in_seq[3]/SI``
electrical   open   116 pins over the slew limit at SS (worst 416 ps in the
                    parser, against 320); 8, 11 and 14 pins over the
                    capacitance limit at SS, TT and FF (worst 25.9 fF
                    against 23.0)
power        pass   73.25 mW at TT on the power-virus run
ir           pass   VDD 1.99%, VSS 1.72% at the power-virus power, against
                    2.4
sdc, others  pass   sdc, constrained, exceptions, corners, parasitics,
                    macros, grid, crossings, structure, goals
============ ====== ==========================================================

Our own scripts (``tests/signoff.sh``):

================== ====== =====================================================
Script             Result Figures
================== ====== =====================================================
xcheck             pass   no control output unknown after reset
clock_skew         fail   85.1 ps at SS, 62.7 at TT, 51.5 at FF against 80;
                          insertion delay 416.3 to 501.4 ps at SS
slvt_share         pass   12.4% of 90,727 cells
utilization        pass   46.42% of the core
macro_power        pass   22.000 mW in the macros on sign-off's power table
ir                 pass   at 1.25 times the power-virus power, VDD 2.48% and
                          VSS 2.15% against 3%, both worst at
                          ``clkbuf_5_10_0_clk_regs`` (46.7, 42.9 um)
own_faults         pass   each script failed on its bad input
scan_shift         pass   16 of 16 chains
================== ====== =====================================================

The clock skew comes from the balance pads. The latest sink, a parser key
pair (501.4 ps at SS), hangs below ``u_parser/g_entry[1].u_gate``, and its
path holds two balance pads above the gate and one below it. The earliest,
a lookup result register on the free register tree, is reached in 416.3 ps.
The pads were sized on placement parasitics, where the same tree read
77.0 ps, so the parser's gated branches need less padding, or a balance on
the global routes' parasitics. The IR figures rest on the typical-only SRAM models
and are estimates. Not run on this block: the hand-off views and the IR fix
stages.

Sign-off run of route-5
=======================

``route-5`` is the first ``make signoff`` from a clean checkout: commit
9f8485d cloned into an empty folder and run as ``ROUTE_PASSES=1 make
signoff`` on twelve router threads and eight elsewhere. It rebuilt every
stage to GDS in 9,634 s (runs/route.rst), ran ``signoff run
signoff/tlr.toml -j 8 --record`` in both modes at SS, TT and FF with the
power-virus run as the power and IR input in 5,395 s, and our own scripts
beside and after it. The whole run took 15,530 s (4.3 hours) and ended::

    SIGNOFF FAIL tlr (not signed off): 19 passed; failed: rtl, sdc; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff: 8 passed, 2 failed, 15530 s

The rtl and sdc checks failed only on their pending rows. Every comparison
of the rtl check passed on the routed block, with 64 points of
``u_crc.remainder`` and ``u_egress.tx_crc_field`` resting on 64 random
runs, and the sdc check passed all its budgets. Each check then reported
that nothing failed under its row, and both rows are now removed. The lock
check was not applicable because the clone had no locked limits beside it;
``signoff lock`` in the working copy passed. The single routing pass leaves
routing, drc and lvs far from clean, and those figures describe a block
with unfinished wiring:

============ ====== ==========================================================
Check        Result Figures and findings
============ ====== ==========================================================
function     pass   design, bench, coverage, mutants (29/30 and 17/20);
                    gatesim passes every bench run on both netlists
size, equiv  pass   the final netlist is proved equal to the synthesised one
rtl          fail   every comparison passed (21,813 registers proved, 64
                    on random runs); the stale pending row failed
structure    pass   crossings pass too
placement    pass   90,777 cells, 46.20% of the core
routing      open   22,802 router violations, 3,386 shorts; 1,057 mm of
                    wire, 1,242,266 vias
drc          open   1,141 violations of 15 judged rules in 94 of 470 windows
                    (M4 spacing and bends, V4 and V5 spacing); 61,981
                    markers in rules that stock blocks break too
lvs          open   1,746 shorts
power        pass   75.61 mW at TT (macros 22.10, clock 9.28, leakage 0.18)
ir           pass   VDD 1.69% and VSS 2.05% at 1x, against 2.4%
slack        open   setup -82.9 ps at SS in func (173 endpoints); hold
                    -10.5 ps at FF (317 endpoints), -5.5 ps at SS; shift
                    mode's setup met
clocks       open   port register skew 46.6 ps against 45.7 (14 of 2,751);
                    clock slew 52.1 ps, now within 60
electrical   open   908 pins over the slew limit at SS (worst 666 ps, CRC);
                    every scan port now meets a buffer
sdc          fail   every budget passed, scan ports included; the stale
                    pending row failed
others       pass   macros, grid, corners, parasitics, constrained,
                    exceptions, goals
============ ====== ==========================================================

Our own scripts on the same database:

=================== ====== ===============================================
Script              Result Figure
=================== ====== ===============================================
clock skew          FAIL   124.4 ps at SS, 99.6 at TT, 84.2 at FF (80)
SLVT share          PASS   6.2% of 90,777 cells
utilization         PASS   46.20% of the core
macro power         PASS   22.000 mW
IR at 1.25x         PASS   VDD 2.11% at (234.5, 92.6), VSS 2.56% at
                           (255.7, 92.3), against 3%
scan shift          PASS   16 of 16 chains
four-state (xcheck) PASS   456 core and 167 fabric edges
own faults          PASS   every own check failed on its bad input
=================== ====== ===============================================

The SRAM clock pins are no longer the earliest sinks, since their nets now
keep their parasitics through the SPEF, and the skew went from 148.7 to
124.4 ps at SS. It now spans the register tree itself (runs/cts.rst).

Sign-off run of route-4
=======================

``make signoff`` ran on the build folder of ``route-4`` (commit 10b8f36's
flow; the stages up to detailed routing had run before it, so its ``make
finish`` step ran only the finish stage, 456 s). It then ran the whole
``signoff run signoff/tlr.toml -j 12 --record`` in both modes, ``func`` and
``shift``, at the slow, typical and fast corners, with the bench's
``workload`` run (the power virus) as the power and IR input. The run took
6,661 s and ended::

    SIGNOFF FAIL tlr (not signed off): 19 passed; failed: rtl, structure, routing, drc, lvs, slack, clocks, electrical, sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote its figures to runs/signoff.csv. Each failed check has a row in
signoff/pending with its figure and cause, except ``structure``, which was
a configuration matter: ``ahb_trans[0]`` is unread (the RTL tells a
transfer from NONSEQ or SEQ, which HTRANS[1] alone gives) and ``scan_in``,
listed as unread, is read by the stitched chains. With the list corrected,
``signoff run --only structure`` passed (7 of 7 items).

============ ====== ==========================================================
Check        Result Figures and findings
============ ====== ==========================================================
function     pass   design, bench, coverage, mutants; gatesim passes every
                    bench run on the synthesised and the final netlist
size, equiv  pass   the final netlist is proved equal to the synthesised one
rtl          fail   3,027 of 21,806 registers and 42 of 418 macro inputs
                    differ from the RTL; 138 RTL and 63 netlist registers
                    have no partner (cause below)
crossings    pass   both modes
placement,   pass
macros, grid
routing      fail   4,860 router violations, 399 shorts; 1,037 mm of wire,
                    1,221,851 vias
drc          fail   295 violations of 12 judged rules in 94 of the die's 470
                    windows; 62,716 markers in 14 rules that stock blocks
                    break too are not judged
lvs          fail   236 shorts (metal and vias traced to the cells' pins; the
                    kit has no LVS deck)
power        pass   75.54 mW at TT on the workload run (cells 53.45, macros
                    22.09, clock 9.23, leakage 0.18)
ir           pass   VDD 1.56% and VSS 1.77% at 1x, against 2.4%, at the same
                    points as the project's own record
corners,     pass
parasitics          0 of 92,198 loaded nets without parasitics
slack        fail   setup -76.6 ps at SS (func, 122 endpoints), hold -10.3 ps
                    at FF (both modes, 37 endpoints); shift setup +704 ps
clocks       fail   port register skew 79.4 ps against 45.7 at SS; one clock
                    pin at 80.6 ps of slew against 60 at TT
electrical   fail   934 pins over the slew limit at SS (worst 530 ps, CRC),
                    7 scan ports without a buffer
sdc          fail   scan port budgets in func
constrained, pass
exceptions
goals        pass   cycles per flit 7, first-beat latency 12
============ ====== ==========================================================

The sign-off count of the parasitics check (every loaded net annotated)
differs from the flow's own report, in which the SRAM clock nets were not
found again in the SPEF (STA-1650); the tree stage now names those nets
without slashes.

RTL check
---------

The rtl check's list of points (``build/signoff/tlr/rtl/points.txt``) holds
1,296 registers of the RTL that it could not match (``u_rewrite.rw_data``
896 bits, ``u_counters.count`` 256, ``u_ingress.g_entry[].owner`` and
``.code`` 144), 1,731 whose next state differs (``u_parser.g_entry`` 1,440 of
them, then ``u_rewrite``, ``u_ingress``, ``u_counters``), 65 undecided, 42
macro inputs that differ, and 201 registers found on one side only. The
final netlist passes every bench run in gatesim and is proved equal to the
synthesised one, so the mismatch lies between the RTL and the synthesised
netlist as the check pairs their registers. Registers that it cannot pair
leave the logic that they feed free, which would make its next states
differ too; whether that explains all 1,731 has not been checked.

The cause was found later in synthesis: the memory pass had joined the
words of four register arrays, so their flops took names that the check
paired wrongly or not at all. With the arrays mapped word by word, the
check passes on the post-synthesis netlist (runs/synthesis.rst).

DRC deck
--------

The drc check ran the kit's deck on ``build/tlr/final.gds`` in 94 of the
die's 470 windows, drawn by the check, and judged 295 violations in 12
rules (``M4.S.2`` 144, ``M4.AUX.3`` 58, ``M4.S.1`` 38, ``V4.S.1-2-3`` 28 and
eight smaller ones, on M3 to M6 and V3 to V6). It does not judge 62,716
markers in 14 rules that stock blocks break too. Its list
(``build/signoff/tlr/drc/violations.txt``) holds 63,011 markers in all::

    20024 V7.M8.AUX.2        6529 LIG.S.4-5      1373 V1.S.4
    12147 V5.M6.AUX.2        6400 V4.M5.AUX.2     811 M5.S.5
     6689 M1.S.2             5628 M4.S.5         2971 V2.M3.AUX.2

None is on M8, V8 or M9. The large classes, though not judged, say where
the layout parts from the deck:

- ``V7.M8.AUX.2``, ``V5.M6.AUX.2``, ``V4.M5.AUX.2`` and ``V2.M3.AUX.2`` (41,542
  in all): the deck wants a via exactly as wide as the metal above it,
  across that metal. The power grid's straps on M5 (0.12 um), M6 (0.288 um)
  and M8 (2 um) are wider than the cuts that pdngen puts under them, so its
  vias into them break the rule. How many of the V2 and V4 findings come
  from the grid's stacks and how many from the router's wider clock wires
  has not been counted. Stock blocks break these rules too, and sign-off
  does not judge them.
- ``LIG.S.4-5``, ``M1.S.2`` and ``V1.S.4`` (14,591): in a sample of one in
  ten, 1,422 of 1,460 lay inside an instance of ``SDFHx1_ASAP7_75t_L``, the
  scan flop (21,758 instances, in both orientations). LIG lies below any
  layer the router draws, so these come from the cell's own layout or from
  its neighbours, not from the routing; which of the two has not been
  found yet. The cell's own layout gives the LIG and M1 markers, and the
  router's via onto its CLK pin the V1 markers (scan_flop_drc.rst).
- ``M4.S.5`` and ``M5.S.5`` (6,439): parallel run length on adjacent tracks,
  mostly between x = 125 and 350 um, where its own
  violations lie as well.

The project's own scripts
-------------------------

``make signoff`` ran them on the final database of ``route-4`` after the
sign-off command:

================== ====== =====================================================
Script             Result Figure
================== ====== =====================================================
xcheck             pass   no control output unknown after reset (13 s)
clock_skew         fail   148.7 ps at SS, 119.1 at TT, 104.3 at FF, against
                          80 ps (21,777 sinks; earliest an SRAM clock pin)
slvt_share         pass   6.4% of 90,764 cells
utilization        pass   46.17% of the core (19,208.5 um²)
macro_power        pass   22.000 mW in the ten macros
ir                 pass   VDD 1.95%, VSS 2.22% at 1.25 times the power, against
                          3% (runs/ir_route.rst)
scan_shift         pass   16 of 16 chains loaded and unloaded through the final
                          netlist
own_faults         pass   each script failed on its bad input of this database:
                          SLVT 35.0%, an empty core, 52.720 mW of macro power,
                          and four broken power tables for the IR script
================== ====== =====================================================

``make signoff`` took 8,592 s from the finish stage on (``signoff: 8
passed, 2 failed``: the sign-off command and the clock skew). With the
stages before it (synthesis 208 s, floorplan 15, scan swap 30, grid 133,
placement 593, stitch 82, tree 593, global route 3,918, detailed route
10,124), the whole pass took 24,288 s, about 6.7 hours on eight threads,
with detailed routing stopped after two of its passes.
