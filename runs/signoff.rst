Sign-off run of route-4
=======================

``make signoff`` ran on the build folder of ``route-4`` (commit 10b8f36's
flow; the stages up to detailed routing had run before it, so its ``make
finish`` step ran only the finish stage, 456 s). It then ran the whole
``signoff run signoff/tlr.toml -j 12 --record`` in both modes, ``func`` and
``shift``, and the project's own scripts.

DRC deck
--------

Sign-off's drc check read ``build/tlr/final.gds`` and its deck reported
63,011 violations (``build/signoff/tlr/drc/violations.txt``)::

    20024 V7.M8.AUX.2        6529 LIG.S.4-5      1373 V1.S.4
    12147 V5.M6.AUX.2        6400 V4.M5.AUX.2     811 M5.S.5
     6689 M1.S.2             5628 M4.S.5         2971 V2.M3.AUX.2

and 437 more in 17 smaller classes. None is on M8, V8 or M9.

- ``V7.M8.AUX.2``, ``V5.M6.AUX.2``, ``V4.M5.AUX.2`` and ``V2.M3.AUX.2`` (41,542
  in all): the deck wants a via exactly as wide as the metal above it,
  across that metal. The power grid's straps on M5 (0.12 um), M6 (0.288 um)
  and M8 (2 um) are wider than the cuts that pdngen puts under them, so its
  vias into them break the rule. How many of the V2 and V4 findings come
  from the grid's stacks and how many from the router's wider clock wires
  has not been counted. The grid must be drawn from straps of via width, or
  groups of them, before this class can clear.
- ``LIG.S.4-5``, ``M1.S.2`` and ``V1.S.4`` (14,591): in a sample of one in
  ten, 1,422 of 1,460 lay inside an instance of ``SDFHx1_ASAP7_75t_L``, the
  scan flop (21,758 instances, in both orientations). LIG lies below any
  layer the router draws, so these come from the cell's own layout or from
  its neighbours, not from the routing; which of the two has not been
  found yet.
- ``M4.S.5`` and ``M5.S.5`` (6,439): parallel run length on adjacent tracks,
  from the router, mostly between x = 125 and 350 um, where its own
  violations lie as well.
