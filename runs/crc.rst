CRC by column groups
====================

``crc-1`` is ``make grt NUM_CORES=8`` on commit f0a0f98, which changed only
the CRC unit against ``spread-2`` (commit dda0360). The clock gates were
still one per register in this run.

Cause
-----

The first CRC unit formed each remainder bit as one XOR tree over about 520
of the 1,024 beat bits. The placer pulled the 32 trees into one cluster at
about x = 255 to 325 um, so every tx register bit sent a net into the middle
of the strip. Those nets held the only global-route overflow of ``route-1``,
the M7 patch of the routed picture, 908 slew misses at SS in ``route-5``, and
the worst path of ``spread-2``::

    Startpoint: u_egress/tx_body[245]
    Endpoint: u_crc/remainder[8]
    BUFx16f wire buffer 99.5 ps, XNOR2 111.9 ps at a 207 ps input slew

Change
------

Beat bit 256*s + c lies in column c for each of the four sectors s, so the
unit now cuts the 256 columns into 16 groups of 16. Each group reduces its 64
bits to a 32-bit partial remainder (``tlr_crc_part``), and four levels of
32-bit XORs (``tlr_crc_sum``, a module of its own so that synthesis keeps the
order) add the partials, neighbours first. The fold is unchanged.
``tests/crc_equivalence.sh`` proves the new unit equal to the old one, kept
as ``tests/cases/crc_reference.sv``, in 16 s::

    crc equivalence: PASS rtl/tlr_crc.sv (Of those cells 128 are proven and 0 are unproven)

The same proof on a copy whose groups take their sectors in reverse order
(``tests/faults/crc_sector_order.patch``, ``make crc-equivalence``) ends
with ``ERROR: Found 32 unproven $equiv cells``. The function checks (lock,
design, bench, mutants, coverage), ``tests/xcheck.sh`` and
``tests/window_depths.sh`` passed as before, with the same four mutant
survivors.

Results
-------

Both runs on eight threads, figures from ``build/tlr/grt.log`` at SS for
setup and FF for hold, on the global routes' parasitics.

=================================== ================= =================
Figure                              spread-2          crc-1
=================================== ================= =================
placement WNS (ideal clocks)        +0.4 ps           -2.1 ps
global route overflow               0                 0
wire before repair                  1,368 mm          1,158 mm
usage M2 / M3 / M4                  59.2 / 49.6 /     57.6 / 46.0 /
                                    52.9%             48.5%
usage M5 / M6 / M7                  24.5 / 31.8 /     12.7 / 25.1 /
                                    5.9%              0.3%
before repair, setup / hold         -264.7 / -75.4 ps -29.4 / -12.8 ps
setup TNS before repair             -47.7 ns          -0.78 ns
slew repair                         439 buffers in    50 buffers in
                                    246 nets          26 nets
setup / hold buffers of repair      103 / 1,133       6 / 407
after repair, setup / hold          -63.8 / -0.1 ps   +5.5 / +4.6 ps
wire after repair                   1,152 mm          953 mm
M7 wire after repair                28.5 mm           1.5 mm
cells after repair                  92,424            91,473
global route stage                  2,937 s (a)       548 s
=================================== ================= =================

(a) on the machine of the earlier session, which took 998 s for placement
where ``crc-1`` took 548 s, so the stage times compare only roughly.

The worst path after repair still ends in the CRC, at the CRC field,
through one group and the four sum levels, and now meets timing. The sum
levels drive the long nets (input slews of 107 to 143 ps)::

    Startpoint: u_egress/tx_body[768]$_DFF_P_
    Endpoint: u_egress/tx_crc_field[26]$_DFF_P_
      59.6  u_crc/g_group[0].u_part/_548_/Y (XOR2x2_ASAP7_75t_SL)
      60.8  u_crc/g_sum_1[0].u_sum/_03_/Y (XOR2x1_ASAP7_75t_SL)
      76.0  u_crc/g_sum_2[0].u_sum/_03_/Y (XOR2x1_ASAP7_75t_SL)
      89.2  u_crc/g_sum_3[0].u_sum/_03_/Y (XOR2x2_ASAP7_75t_L)
      68.7  u_crc/u_sum_4/_03_/Y (XOR2x1_ASAP7_75t_SL)
       5.5  slack (MET)

The path meets although the clock reaches the CRC field about 105 ps before
the egress data register (494 against 599 ps at SS), since the data
register's gated branch is four buffer levels deep below its gate. The wire that
the CRC gave up is mostly on M5 to M7 and M4, where the trees' long nets
ran. The core's M2 and M3 use fell little, since those carry the pins.

Not checked in this run: slews pin by pin (the stage repairs them and
reports only counts), detailed routing and sign-off.
