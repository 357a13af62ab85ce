Bench, coverage and mutants
===========================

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

Four mutants survive. No test from the specification has caught them yet,
and each stays listed here:

- ``tlr_counters``, bit 20 of a counter sum stuck at 0. A counter reaches
  2^20 only after about 75,000 full flits, far beyond the bench's time.
- ``tlr_lookup``, ``read_pending`` stuck at 1. The table read register then
  reloads every cycle, but its only reader samples it with ``tbl_ack``,
  when the value is still right.
- ``tlr_ahb``, ``!req_seen`` stuck at 1. It shows only when a crossing
  request is still high as the core leaves reset, which needs a core reset
  shorter than the 32 cycles the specification requires.
- ``tlr_xbar``, ``can`` stuck at 0 in the flit-room term. It delays a third
  flit's beat into the window by a cycle only while two whole flits wait
  there, when egress is the bottleneck. The workload, credits and
  mixed-packing rates are unchanged under it.
