Repeatability of the flow
=========================

Sign-off's rebuilt check compares the committed LEF abstract and Liberty
models with the ones that ``make handoff`` writes from the run's own final
database, and lets Liberty figures differ by 1% or 0.5 ps at most. A
``make signoff`` from a clean checkout can therefore only pass if every
stage gives the same result as the run whose views were committed. The
``make signoff`` of ``close-2`` failed that check alone, against the views
of ``close-1``: 5,245 to 5,460 entries differed in each model, for example
the ``clk`` pin capacitance (12.956 against 12.815 fF at FF).

Where the runs parted
---------------------

Both runs started from an empty build folder, and their stage checksums
(``build/tlr/NAME.sha256``, the hash of each stage's inputs) were the same
up to the clock tree. The databases agreed bit for bit up to the scan
stitch and differed from the clock tree stage on. The two tree logs differ
in two lines only, at the end of the stage::

    close-1: [INFO DPL-0020] Mirrored 32743 instances
    close-2: [INFO DPL-0020] Mirrored 32742 instances

We ran the tree stage twice more from ``close-2``'s ``scan_stitch.odb``,
writing the database before detailed placement and before mirroring. Both
copies agreed at both points, and then mirrored 32,744 and 32,742
instances. Six fresh sessions that read the database from before mirroring
and ran ``optimize_mirroring`` at once, three of them with address-space
randomisation off, all mirrored 32,743. The mirroring result depends on
what the session did before it (repair with several threads), not on its
input.

The fix
-------

The tree stage now writes its database after detailed placement, and
``flow/mirror.tcl`` mirrors it in a session of its own (commit 7094aa0).
The placement stage keeps its own mirroring, whose database was the same
in ``close-1`` and ``close-2``.

Check
-----

``close-3`` (``make signoff``) and ``close-4`` (``make grt``) ran side by
side from two clean clones of commit b81047d, both with the make default of
four threads, into empty build folders. Their databases compare as follows:

==================== ================================================
Stage database       ``close-3`` against ``close-4``
==================== ================================================
``synth.v``          same but for the clone's path in ``src`` attributes
``floorplan.odb``    identical
``scan_swap.odb``    identical
``pdn.odb``          identical
``place.odb``        identical (and identical to ``close-2``'s)
``ir_fix.odb``       identical
``scan_stitch.odb``  identical
``cts.odb``          identical
``ir_clock.odb``     identical
``trim.odb``         identical
``global_route.odb`` files differ, DEF and route guides identical
==================== ================================================

The global-route database also differed as a file when we ran that stage
again from ``close-2``'s own ``cts.odb``, with a log equal to ``close-2``'s
but for run times, while the DEF and the guides written from the two
databases were identical. We did not find which stored field differs.

The rest of the flow
--------------------

Once ``close-3`` had finished, ``close-4`` ran ``make handoff`` in its own
clone, from its own global route: detailed routing (the same eight passes,
32,353 down to 0 violations), the ECO (the same 14 swaps), the finish and
the views. ``route.odb``, ``eco.odb``, ``final.odb`` and ``final.def`` are
identical to ``close-3``'s, and so are the netlist, the SDC, the LEF
abstract and the three Liberty models, which are therefore byte for byte
the ones in views/. Only ``final.gds`` differs as a file; its cells and
shapes come from the same database.

A third clone: ``close-5``
--------------------------

``close-5``, ``make signoff`` in a fresh clone of commit 4c62261 with other
jobs beside it (runs/signoff.rst), wrote ``ir_fix.odb``, ``cts.odb``,
``ir_clock.odb`` and ``trim.odb`` identical to ``close-3``'s, routed in the
same eight passes (32,353 down to 0 violations) to the same 1,104,971 vias,
made the same 14 ECO swaps, and wrote ``final.def`` and the four views
identical to ``close-3``'s, so its sign-off command passed rebuilt and
ended ``SIGNOFF PASS``. Its ``route.odb`` and ``eco.odb`` differ from
``close-3``'s as files (in size too), which ``close-4``'s did not; the DEF
written from the final database is identical, so the difference lies in
what the database stores beside the design, which we did not identify.

A clone of release 1.2's flow: ``close-7``
------------------------------------------

``close-7``, ``make signoff`` in a fresh clone of commit 1ecbe39 on a newly
started machine (runs/signoff.rst), runs the flow of fd50e3c, whose views
``close-6`` wrote. Its router left the same violations after each of the
same seven passes as ``close-6``'s (32,016 down to 0), its ECO made the
same two swaps, every figure of its sign-off command equals ``close-6``'s,
and its LEF abstract and three Liberty models equal the committed ones byte
for byte, so rebuilt passed and the run ended ``SIGNOFF PASS``. The stage
databases themselves were not compared: ``close-6``'s build folder was lost
with the machine.

What was not checked
--------------------

We did not look into which bytes of the GDS files, or of ``close-5``'s
routed database, differ from ``close-3``'s.
