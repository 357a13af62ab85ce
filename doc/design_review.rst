Damietta-TLR design review
==========================

The plan was reviewed independently before any design work, against the
requirements alone. The review worked concrete cases through the plan cycle
by cycle, recomputed its budgets and reported only faults that it could show
with a failing case. Those findings are R1 to R12.
A second review of the revised plan found five more (a to e). A third review,
of the plan as revised for the CRC by column groups and the clock gates by
column region, worked the same way from the requirements and the plan alone
and found seven (f to l). The fixes are part of the Damietta-TLR block plan
and the Damietta-TLR interface specification.

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 27 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Hold buffer of six beats (R1)
     - Back-to-back flits with eight fields in beat 0 and six in beat 1 hold
       five or six beats at four edges in seven. The registered ``rx_ready``
       falls and a flit takes about 7.5 cycles.
     - high
     - ``HOLD_BEATS`` is derived from the worst packing plus the ready
       reserve (now 12, see c).
     - bench run workload, ``cycles_per_flit`` at most 7.0
   * - First beat late after compaction (R2)
     - Output beat 0 waits for later input beats. One field in beat 0 and the
       rest in beat 4 gave edge 14, fields only in beats 3 and 4 gave 14, and
       a seven and seven split gave 13 with the macro-zone registers.
     - high
     - The first output beat has a deadline and leaves padded. Compaction is
       by sector.
     - bench run latency with these packings, ``first_beat_latency`` at most
       12
   * - Staging window of six or seven sectors (R3)
     - With slot compaction, a beat of seven kept slots leaves seven in a
       12-slot window and the next beat of eight finds five places. Whole-beat
       writes stop for good, and partial writes stretch a flit to 8 or 9
       cycles.
     - high
     - The crossbar takes from the window and the incoming beat together, so
       the window holds at most three leftover sectors plus the credit-stall
       backlog. A beat is admitted by its own sector count, and a flit's last
       sectors leave once beat 3 shows an empty beat 4 (block plan, Staging
       window and crossbar).
     - bench run packing_rate, at most 7.0 cycles per flit in and out, in
       tests/window_depths.sh at depths 6, 7 and 12
   * - Slot compaction mixes sector kinds (R4)
     - A request sector with one idle slot, followed by a data sector, packs a
       request slot and a data slot into one output sector, which
       ``tx_sector_kind`` cannot describe.
     - high
     - The crossbar moves whole sectors. Idle slots inside an occupied sector
       stay.
     - bench run random, with odd numbers of idle slots and each
       ``tx_sector_kind`` checked
   * - Table accesses against full-rate lookups (R5)
     - At 14 fields a flit both pipes read every cycle. A write that steals a
       cycle slips all later keys (7.33 cycles a flit at one write in 22
       cycles), and a write that waits for a free cycle never gets one under
       the power virus and hangs the AHB port.
     - medium
     - A route access waits up to 16 cycles for a free bank and then takes a
       cycle. A partition access takes one at once. The rate is specified
       without table accesses and the cost of each access is stated.
     - bench run tables, under full traffic, with each access completing
   * - Core reset alone and the credit count (R6)
     - Credits returned during a core reset are lost, or arrive on top of a
       restored count of 8 and reach 16. The switch core's buffer is overrun.
     - high
     - The count resets to 0 and ``tx_credit`` is ignored in reset. The
       switch core grants its buffer after release, and an assertion holds the
       count to 8.
     - bench run core_reset, with credits in flight and a credit in the first
       cycle after release
   * - Fabric reset alone (R7)
     - Behind a two-flop reset synchronizer the slave is still in reset when
       the first NONSEQ is sampled, and that access is lost. A reset in
       mid-access clears the held address and data while the core may still
       see the request, and 0 is written to entry 0.
     - high
     - Resets are released synchronously and timed as inputs, with no reset
       synchronizer. The held command has no reset, and the handshake is
       four-phase.
     - bench run fabric_reset, with a reset in mid-write and an access in the
       first cycle after release
   * - The kit's 256x32 model (R8)
     - It ORs each write into the old word, so a valid entry written invalid
       stays valid, and in four-state simulation X bits never clear.
     - medium
     - The project writes its own model of each macro.
     - bench run tables (valid entry overwritten with an invalid one),
       tests/xcheck.sh
   * - Bump pads on M9 (R9)
     - A 16 um M9 pad breaks the kit's 2 um maximum width on M9, and M8 has
       the same limit.
     - high
     - Each bump lands on a group of 2 um straps inside its 16 um square, and
       these segments are the supply pins.
     - signoff drc
   * - Macro power counted twice (R10)
     - The macros' Liberty carries about 3.1 mW per macro and signoff adds
       the specification's figure on top, 52.7 mW in place of 22 mW.
     - medium
     - signoff reads a run-time copy of each macro's Liberty with its power
       removed.
     - signoff power, ``macro_power_mw`` at 22.0 on the power-virus run
   * - Bump phase and stock grid (R11)
     - With columns at 24 um plus multiples of 48 um, the east end lies 43 um
       past the last column. A uniform-sheet estimate with a stock grid reads
       about 7% inside and 14% at the east corners, against 2.4%.
     - medium
     - Columns symmetric about the die's centre, M8 and M9 at about 25% per
       rail, and an IR analysis with the bump sources on the first placed
       design.
     - runs/ record of IR at placement, signoff ir
   * - Beat 4's CRC path (R12)
     - Crossbar select, broadcast, 16:1 multiplexer, nine-level XOR tree,
       fold and insertion add up to about 990 ps at SS with OCV, against
       914 ps.
     - medium
     - Beat 4 waits one cycle in the tx register with ``tx_valid`` low while
       the tree and fold run from it, and leaves with its CRC at the next
       edge. A flit takes six egress cycles of the seven the rate allows.
     - signoff timing (setup at SS), bench run workload
   * - Padding between a header and its data (a)
     - At the deadline, pads at the end of output beat 0 put idle sectors
       between a header in its last sector and the header's data in the next
       beat.
     - medium
     - Pads go at the front of output beat 0.
     - bench run latency, with that packing
   * - Deadline overflow under contention (b)
     - Under contention input beat 0 can be rewritten after t0 + 11. A
       deadline counted from t0 alone forces four pads with nothing squeezed,
       and a flit with 19 occupied sectors no longer fits in five beats.
     - high
     - The deadline waits for input beat 0 to be rewritten, so the pads never
       exceed the sectors it gave up. A bit that the deadline has passed goes
       with the flit, so a wait past the count's 64 cycles does not hold the
       padded beat back.
     - bench run credits (contention case), five beats checked for each
       flit, and bench run deadline_wrap
   * - Hold buffer of eight beats (c)
     - With eight fields in beat 0 and six in beat 1, nine beats are in
       flight after edge 11, and ten after a flit with its fields in beats 3
       and 4. The ready reserve needs two more.
     - high
     - ``HOLD_BEATS`` = 12.
     - bench run workload, ``cycles_per_flit`` at most 7.0 with both
       packings
   * - Asynchronous reset assertion (d)
     - An asynchronously asserted reset reaches synchronous-reset flops
       unsynchronized. Near an edge some flops see it a cycle before others,
       and a table write can reach one pipe's copy only.
     - high
     - Fixed by specification. Both resets are asserted and released
       synchronously to their clocks at the pins and are timed as inputs.
     - signoff timing (reset input budgets), bench runs core_reset and
       fabric_reset
   * - Fabric reset during a waiting table write (e)
     - A fabric reset while a route write waits for its bank lets the next
       access load a new command and raise a new request, which the waiting
       write then takes up or answers.
     - high
     - The core copies address and data when it accepts a request. After
       ``hresetn`` the fabric holds new core accesses until the crossing has
       been idle for 4 ``hclk`` cycles.
     - bench run fabric_reset
   * - Link-layer gaps inside a flit (later change)
     - With seven cycles between the beats of a flit, beat 0's odd field
       waited for its partner's beat, so beat 0 was rewritten late and the
       first beat left after 36 cycles (60 with 13-cycle gaps).
     - high
     - A field whose partner has not arrived goes alone in pipe A at the
       first idle cycle, and its partner later alone in pipe B. The table
       rule becomes "a later field never sees an older version".
     - bench runs latency (gapped and split-pair flits) and tables (writes
       during gapped traffic)
   * - Fabric scan chain (minor)
     - The fabric domain has about 150 flops, not enough for a balanced
       chain of 850.
     - low
     - 15 balanced core chains and one short fabric chain.
     - none needed, a corrected figure
   * - Cell area (minor)
     - The first area estimate took the low end of the kit's recorded
       growth.
     - low
     - The plan gives a range, and the measured area fixes the outline at
       RTL freeze.
     - none needed, the outline is set from the measured area
   * - The 64x28 model (minor)
     - The kit was read as shipping a 64x28 model. It ships the LEF and a
       typical Liberty, and only an empty stub for the model.
     - low
     - None needed, because the project writes a model of each macro (R8).
     - bench run tables
   * - CRC fold under a credit stall (f)
     - Beat 3 loaded at edge E with no credit until E+2. If R folded on
       every edge, beat 3 would be folded twice, and a beat 4 held after the
       insert would fold its own CRC (0xdbfbd04d instead of 0xb5d45bab on a
       random flit).
     - high
     - The plan states that R is updated only in the cycle after a load of
       the tx register, and that the CRC is written once, in the insert
       cycle.
     - bench run credits (every flit's CRC against the model); a copy that
       also folds in the insert cycle failed all nine bench runs with CRC
       mismatches
   * - Enable of the CRC field's gate (g)
     - The field must load on every beat (payload, or zero for beat 4) and
       once more to take the CRC, while the eight data gates stay shut. The
       plan gave the field a gate but no enable.
     - medium
     - The plan states the enable, a load or the insert cycle.
     - bench runs; a copy whose field gate took only the load enable failed
       all nine runs (CRC 00000000)
   * - CRC level count and stage-3 budget (h)
     - Partial bits have 17 to 41 inputs (six levels, not five) and the
       single tree up to 533 (ten, not nine). Eleven XOR levels are about 22
       simple levels against the 20 the plan allows a cycle, and the sum
       tree's root lies away from the CRC field.
     - high
     - The plan gives the counts, judges stage 3 on the timing report, and
       keeps the extra register as the fallback.
     - run ``crc-1``: tx register to CRC field 776 ps, +5.5 ps at SS on the
       global routes (runs/crc.rst); sign-off of the routed ``route-6``:
       -10.4 ps on five CRC field endpoints, still open
   * - Timing of the gate enables (i)
     - A tx register load must reach ten gates over 270 um, and each gate's
       enable is checked at its clock pin, earlier than the flops'.
     - medium
     - The enables are timed as data at every gate's ENA pin, in every
       mode and corner, like any other path.
     - run ``route-6``: ENA paths at SS on the global routes
       (runs/route.rst)
   * - CRC convention (j)
     - The plan named no polynomial, bit order, initial value or final
       inversion, and the equivalence proof compares the grouped unit only
       with the first one, so an error shared by both would pass it.
     - medium
     - The plan refers to the interface specification (Output flit), which
       gives all of them.
     - bench (every output CRC against the model's, whose self-test checks
       single-bit flits for x^32, x^33 and the ignored field first),
       tests/crc_equivalence.sh
   * - Remainder after a core reset in mid-flit (k)
     - ``rst_n`` in mid-flit after beat 2 was folded. R has no reset, so a
       stale R would enter the next flit's CRC.
     - medium
     - The fold ignores R on a flit's beat 0 (``tx_sof``), which the plan
       now states, so R needs no reset.
     - bench run core_reset (reset in mid-traffic, every later flit's CRC
       checked)
   * - IR input and limit (l)
     - The budget table totals 2.4% at 1x, while the worst drops of
       ``route-5`` were given at 1.25x (VSS 2.56%), which reads as a miss of
       2.4.
     - medium
     - The plan gives each figure with its power and its limit (2.56% at
       1.25x against 3%, 2.05% at 1x against 2.4%), and notes that the runs
       predate the two changes.
     - sign-off's ir check on ``route-6``: VDD 1.99%, VSS 1.72% at 1x
       against 2.4 (runs/signoff.rst)

Results on the routed block
---------------------------

The findings covered by layout runs were run on the first routed block,
``route-4`` (runs/route.rst), whose detailed routing stopped with 6,116
violations. What each run showed:

- R9, bump pads on M9: sign-off's drc check read the GDS of ``route-4``.
  Its deck reported no violation of any M8, V8 or M9 rule, so the 2 um
  strap groups under the bumps hold the width limit. The deck reported
  63,011 other violations (runs/signoff.rst).
- R10, macro power: ``tests/macro_power.py`` on the power table of
  sign-off's power check of ``route-4`` read 22.000 mW in the ten macros
  (8 x 2.5 mW and 2 x 1.0 mW, 0.000 mW from their Liberty).
- R11, bump phase and grid: the IR record of ``route-4`` on the power-virus
  power read VDD 1.95% and VSS 2.22% at 1.25 times the power, against 3%
  (runs/ir_route.rst; an estimate on typical-only SRAM models). The worst
  points lie on the north edge, not at the east end.
- R12, beat 4's CRC path: on the flow's own extraction of ``route-4`` the
  path from ``u_egress/tx_body`` through the CRC tree into
  ``u_egress/tx_crc_field`` is the worst setup path of the block, at
  -76.6 ps at SS; it met at global route in ``route-3`` (+5.0 ps for the
  block). Sign-off's timing of the same block is in runs/signoff.rst.
