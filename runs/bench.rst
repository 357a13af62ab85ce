Bench, coverage and mutants
===========================

Run ``bench-10`` is the function step of ``make ci`` (``signoff run
signoff/tlr.toml --only lock,design,bench,mutants,coverage,faults``) in a
clean clone of commit 582c638, the bench with its deadline_stall run and the
RTL of commit 6813d9d, unchanged. The lock check had no lock to compare in
the clone (N/A); ``signoff lock`` in the working checkout passed.

====================================== ================================ ============
Figure                                 Result                           Bar
====================================== ================================ ============
design                                 14 of 14
bench                                  16 of 16 items, 12 runs pass
deadline_stall, cases                  234, 0 early, earliest t0 + 12   none early
lines                                  100% (721 of 721)                90%
branches                               100% (277 of 277)                90%
mutants, all modules                   29 of 30 (2 more proved equal)   26 of 30
mutants, control                       17 of 20                         14 of 20
faults                                 1 of 1 (rw_late_inverted caught)
====================================== ================================ ============

The other bench figures are those of ``bench-9``. The survivors are the same
four, numbered 7, 99, 102 and 104.

deadline_stall and the fault it catches
---------------------------------------

The rw register's deadline bit, set while its beat is young instead of once
its deadline has passed (the condition at line 284 of rtl/tlr_rewrite.sv
inverted), is the fault in tests/faults/rw_late_inverted.patch. It changes
an output only when a first beat with fewer than four occupied sectors waits
in the rw register for room while its deadline is ahead, and then becomes
the head flit before the deadline: the crossbar then sends it padded at
once. In the new run room runs out because the flit ahead still holds its
last sectors for want of a credit, and the waiting beat's sectors with that
flit's remainder and trailer exceed the window's six entries. No earlier
run made such a wait with a sparse beat 0 whose later beats were still out.
With the eleven earlier runs the fault passes every one, both by hand
(Verilator, depth 6) and in sign-off's faults check, which runs all twelve
on the planted copy.

deadline_stall starts each of 234 cases from a core reset with the credits
held. It sends a flit of control sectors (16 to 18 of them, no field) and
then a flit with 1 to 3 control sectors in beat 0 and a header in each of
sectors 4 to 7, its beat 1 40 cycles after beat 0. Three or four credits
come back as the first flit's beat 0 is taken, and the next one is sampled
at t0 + 2 to t0 + 14, t0 being the edge that takes the second flit's beat 0.
The second flit's first beat must be padded (its beat 1 is 40 cycles away)
and sampled at t0 + 12 or later. In every case the first flit's last beat
was sampled after t0 (held cases 234 of 234), so every case is contended
and the bench's latency bound does not apply to it.

On the RTL the second flit's first beat was sampled in every case at t0 + 12
or one edge after the first flit's last beat, whichever is later (that beat
at t0 + 6 to t0 + 19; printed with +verbose, Verilator, depth 6). On the
fault, 9 cases sent it early:

=================================== ==================== ====================
Case (credits/sectors in beat 4 of  First beat, RTL      First beat, fault
the first flit/sectors in beat 0 of
the second/delay)
=================================== ==================== ====================
3/1/1/4, 3/1/2/4, 3/1/3/4           t0 + 12              t0 + 10
3/1/1/5, 3/1/2/5, 3/1/3/5           t0 + 12              t0 + 11
4/3/3/4                             t0 + 12              t0 + 9
4/3/3/5                             t0 + 12              t0 + 10
4/3/3/6                             t0 + 12              t0 + 11
=================================== ==================== ====================

Sign-off's faults check (``[[fault]]`` in signoff/tlr.toml) plants the patch
in a copy and requires ``run/test=deadline_stall`` to go from pass to fail:
in ``bench-10`` it did, with the other eleven runs passing on the copy.
tests/window_depths.sh runs deadline_stall at depths 6, 7 and 12, where it
passes. By hand (Verilator) the fault also fails it at depth 7, in 10 cases;
at depth 12 the window never runs out of room with these flits, so there the
run checks the deadline without reaching the fault's case.

The bench now has twelve runs, the most that the sign-off command takes; a
further case has to join an existing run.

Run ``bench-9``
---------------

Run ``bench-9`` is ``signoff run signoff/tlr.toml --only
lock,design,bench,mutants,coverage,rtl -j 4`` on commit 6813d9d, the RTL with
the room rule by the incoming beat's sectors, the empty-beat-4 flag, the
sticky deadline bit and no read register in pipe B, and the bench with its
packing_rate and deadline_wrap runs. The rtl check needs the routed
database and did not run there.

====================================== ================================ ============
Figure                                 Result                           Bar
====================================== ================================ ============
design                                 14 of 14
bench                                  15 of 15 items, 11 runs pass
``cycles_per_flit``                    7.000                            at most 7.0
``first_beat_latency``                 12                               at most 12
packing_rate, worst of every packing   7.000 in and out                 at most 7.0
deadline_wrap, late cases              0 of 181                         0
lines                                  100% (721 of 721)                90%
branches                               100% (277 of 277)                90%
mutants, all modules                   29 of 30 (2 more proved equal)   26 of 30
mutants, control                       17 of 20                         14 of 20
====================================== ================================ ============

The survivors are the four mutations reviewed below, numbered 7, 99, 102 and
104 in this run's report (99 now names ``u_lookup_a.g_read.read_pending``).
The probes below were made on the earlier RTL and were not repeated on this
one. Before the repair, with the same bench, packing_rate read 8.000 cycles
per flit for six headers, for eight and six headers and as the worst random
pattern, and deadline_wrap found 30 late cases (+1 to +10 cycles), both at
depth 6 (Verilator). tests/window_depths.sh passes at depths 6 and 12 on this
RTL, and the two new runs also pass at depth 7.

Earlier runs
------------

``bench-final`` is ``signoff run signoff/tlr.toml --only
design,bench,mutants`` and ``--only coverage`` on the RTL with the split-pair
change and the bench with its gapped cases.

====================== ================================ ============
Figure                 Result                           Bar
====================== ================================ ============
design                 14 of 14
bench                  13 of 13 items, 9 runs pass
``cycles_per_flit``    7.000                            at most 7.0
``first_beat_latency`` 12                               at most 12
lines                  100% (689 of 689)                90%
branches               100% (267 of 267)                90%
mutants, all modules   29 of 30 (2 more proved equal)   26 of 30
mutants, control       17 of 20                         14 of 20
====================== ================================ ============

The runs take 1.7 s of simulation together. Coverage has no exclusions.

Survivors
---------

Four mutants survive, the same four as in ``bench-final``. We checked
each against the Damietta-TLR interface specification and applied each by
hand to a scratch copy of the RTL, where probe cases that are not part of the
bench ran beside the unmodified RTL. None of them changes what the
specification defines at the ports or registers in a run of the bench's
length, so the bench has no new case for them.

====== ========================================== ==================================
Mutant Change                                     What would show it
====== ========================================== ==================================
7      ``tlr_counters``, bit 20 of the sum of     ``DROP_MISMATCH`` past 2^20, at
       ``DROP_MISMATCH`` stuck at 0               least 2^19 cycles of traffic
99     ``tlr_lookup``, pipe A's ``read_pending``  HRDATA of a table write, which
       stuck at 1                                 is not specified
103    ``tlr_ahb``, ``!req_seen`` stuck at 1      a core reset of 9 cycles or less,
                                                  where 32 is the minimum
105    ``tlr_xbar``, ``can`` stuck at 0 in the    the edge at which a beat is taken
       held outcome's flit-room term              under credit back-pressure, which
                                                  is not specified
====== ========================================== ==================================

The numbers are those of ``bench-final``'s report; in ``bench-9`` and
``bench-10`` the same four are 7, 99, 102 and 104.

Counter (7). The mutated adder is that of ``count[5]``, which is
``DROP_MISMATCH``. A legal case can reach it. Every counter is 32 bits wide
and wraps (section Counters), and the two lookup pipes drop at most two
mismatching fields a cycle, which full traffic of 14 fields every seven
cycles reaches. A probe sent 74,900 flits of 14 mismatching fields back to
back and read the counters. The unmodified RTL read 1,048,600 and the mutant
24. The probe took 600,054 cycles, 549 us of simulated time and 7 s on the
RTL, against about 53 us for all nine bench runs together. The sign-off's
gate-level runs simulate about 0.79 us a second, so the case would add about
12 minutes to each of the eight netlist runs of its test (two netlists, four
starts each). We left it out.

Table read data (99). Pipe A's read data register then loads in every cycle,
not only in the cycle after a granted read. The crossing copies it only with
``tbl_ack``, two cycles after the grant, and the entry's bank is held for the
whole access, so every read returns the same word. A table write copies the
register as well, and the fabric shows that copy on HRDATA for the write. A
probe that printed HRDATA at the end of every transfer in the registers,
tables, core_reset and fabric_reset runs found 140 differences, every one on
a table write and none on a read. The specification, like AHB-Lite, defines
read data for reads only.

Core acceptance (103). The core's edge detector resets to "seen", so that a
request still high as the core leaves reset is not taken. The fabric drops
its request once it sees ``core_up`` fall, within 4 ``hclk`` cycles (about 11
``clk`` cycles), and the core's synchronizer follows two cycles later. With
``rst_n`` low for the specified minimum of 32 cycles the request is low long
before release. A probe put core resets of 1 to 16 cycles on a route write
just raised on the crossing. From 10 cycles up the mutant and the RTL behaved
the same. With 9 cycles or fewer the mutant made writes that the RTL
dropped, which the specification allows either way for a core reset during
a table access. With 1 or 2 cycles the unmodified RTL left some transfers
without a response, which is what the minimum is for.

Crossbar flit room (105). In the held outcome, the flit-room term no longer
counts the head flit's beat 4 as leaving in the next cycle. That matters only
when beat 4 waits with no credit left, a whole second flit of at most three
occupied sectors waits behind it, and a credit arrives. The window then
refuses the next flit's beat for one cycle. A probe sent 80 flits back to
back for each of five packings (no field, one, three, dense and random) and
each credit return delay from 1 to 16 cycles, 6,400 flits in all. Under the
mutant 249 flits had a beat taken a cycle earlier or later, all at delays of
7 cycles or more, but the first beat of every flit left at the same edge and
every rate was the same.

The specification times ingress in two places only, and neither reaches this
case. The throughput rule assumes credits returned as fast as beats are sent.
With the bench's return, one cycle after each beat, the credit count never
fell below 6 in the probe. It comes near zero only at delays of 7 cycles or
more, where the unmodified RTL also runs slower than seven cycles a flit (7.267 for
random packings at 7 cycles, 7.617 for dense ones at 8). The latency bound
covers uncontended flits only, and a flit taken behind two whole flits is
contended. So the cycle at which its beat is taken has no specified value to
check.

Runs of the survivor review, on the unchanged bench and RTL:

=============================================== ==================================
Run                                             Result
=============================================== ==================================
``--only design,bench,coverage -j 2``           design 14 of 14, bench 13 of 13
                                                items with 9 runs passing, lines
                                                100% (696 of 696), branches 100%
                                                (267 of 267)
``--only mutants -j 2``                         29 of 30 (2 more proved equal),
                                                control 17 of 20, survivors 7,
                                                99, 103 and 105, in 419 s
probes on hand-mutated copies                   as above, each mutant seen only
                                                where described
=============================================== ==================================

Gate-level runs were not made for this review.
