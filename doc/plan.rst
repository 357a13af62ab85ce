Damietta-TLR block plan
=======================

Damietta-TLR (top module and sign-off level ``tlr``) rewrites the
transaction layer of one x4 UALink port. A 640-byte flit arrives from the
link layer as five 1,024-bit beats. We find the request and response fields
in it, look each one up in a route table and a partition table, substitute
the physical accelerator ID, the egress port and the rebased tag, squeeze the
empty sectors out, recompute the flit CRC and pass the flit on to the switch
core. The switch carries 32 of these blocks, one per port.

What can be seen at the ports and registers is specified in the Damietta-TLR
interface specification. This document describes the implementation behind
it. The block is built flat in ASAP7 as one level, with ten SRAM macros and
about 50,000 placed instances. Figures that no run has measured yet are
estimates and are marked as such.

Rate and clock
--------------

An x4 port carries 800 Gb/s, which is one 640-byte flit at 156.25 MHz
(100 GB/s). We give each flit seven core cycles, so ``clk`` runs at
1,093.75 MHz and its period is 914 ps. Five of the seven cycles carry beats,
which leaves two spare cycles in each flit period at ingress and at egress.

The lookups set the field limit. Two lookup pipes each take one field a
cycle, so seven cycles serve 14 fields. A 15th field in a flit is dropped and
counted (interface specification, section Parsing).

Pipeline
--------

=================== ========================= ====================================
Unit                Module                    Function
=================== ========================= ====================================
ingress             ``tlr_ingress``           rx handshake, ingress register, hold
                                              buffer, free-running cycle count
parser              ``tlr_parser``            slot kinds, field numbering, keys
lookup pipe A and B ``tlr_lookup``            key queue, four route banks
                                              (256x32), partition table (64x28),
                                              bank select, result, table read
                                              data (pipe A only)
rewrite             ``tlr_rewrite``           applies results slot by slot,
                                              zeroes dropped fields
staging window      ``tlr_window``            ``WINDOW_SECTORS`` rewritten sectors
crossbar            ``tlr_xbar``              next four occupied sectors into an
                                              output beat
CRC                 ``tlr_crc``               CRC-32 of the output flit, inserted
                                              in beat 4
egress              ``tlr_egress``            tx register, credit count
registers           ``tlr_ahb``,              AHB-Lite slave on ``hclk``, clock
                    ``tlr_counters``          crossing, counters on ``clk``
wrappers            ``tlr_route_ram``,        SRAM macros, clock gate,
                    ``tlr_part_ram``,         two-flop synchronizer
                    ``tlr_clock_gate``,
                    ``tlr_sync``
=================== ========================= ====================================

A beat is captured in the ingress register and then waits in the hold buffer
while its fields are looked up. The parser numbers the fields of a flit in
slot order and issues them in pairs, field 2i to pipe A and field 2i+1 to
pipe B in the same cycle. A flit with an odd number of fields issues its last
field alone in pipe A, and a pair never mixes two flits. When the link layer
leaves a gap inside a flit, an even field whose partner has not arrived goes
ahead alone in pipe A at the first idle cycle, and its partner later goes
alone in pipe B, so that the gap does not hold up the field's own beat. Both
pipes hold identical copies of both tables, written in the same cycle, so a
later field never sees an older version of an entry than an earlier one.
A route lookup enables only the bank that holds its
entry.

A beat leaves the hold buffer once all its slots have their results. The
rewrite applies the results and hands the beat on with its dropped fields
already zeroed. The crossbar takes the next four occupied sectors from the
staging window and from the beat that the rewrite delivers in the same cycle,
and loads them into the tx register as one output beat. It moves whole
sectors, so each output sector keeps a single kind. Egress sends a beat
whenever the switch core has returned a credit for it.

Table accesses from the AHB port share the single-port macros with the
lookups. A route access waits for a cycle in which neither pipe reads its
bank and takes the next lookup cycle after 16 cycles without one. A partition
access takes the next lookup cycle. Both copies are written in the same
cycle. The interface specification (section Tables) states what each access
costs under full traffic. The rate holds for traffic without table accesses.

Hold buffer
-----------

The hold buffer has ``HOLD_BEATS`` = 12 entries of 1,024 bits. It must hold
every beat that has been taken and not yet rewritten (we count the beat in the
ingress register too) and still have room for two more. The two are the ready
reserve. ``rx_ready`` is a register, and the block reads ``rx_valid`` only
after registering it, so when it decides at an edge whether to offer ready
for the next cycle, it does not yet know whether a beat is being taken at that
same edge. It needs room for that beat and for the next one.

The case that sets the depth puts eight fields in beat 0 and six in beat 1,
with a flit every seven cycles. We count edges from the one that takes beat 0
of flit A. From the latency table below, beat 0 of flit A leaves the hold
buffer at edge 9. Beat 1's three pairs follow beat 0's four, so beat 1 leaves
at edge 12 and beats 2 to 4, which hold no fields, at edges 13 to 15. Flit B
is taken at edges 7 to 11.

====== ======= ========= ========================
Edge   Taken   Leaves    Beats in flight after it
====== ======= ========= ========================
7      B0                A0 to A4, B0 (6)
8      B1                7
9      B2      A0        A1 to A4, B0 to B2 (7)
10     B3                8
11     B4                A1 to A4, B0 to B4 (9)
12             A1        8
13             A2        7
====== ======= ========= ========================

Nine beats are in flight after edge 11. The count reaches ten when an earlier
flit carried its fields in beats 3 and 4 (eight and six). That flit keeps the
pipes busy until edge 4, so flit A's lookups start three cycles late, its
beat 0 leaves at edge 12, and all ten beats of flits A and B are held after
edge 11. At 14 fields a flit the pipes are busy in each cycle, so such a
backlog never drains. It cannot grow either, because no packing makes a
flit's lookups start more than three cycles late, and no flit needs more than
seven lookup cycles.

Ten beats plus the reserve of two gives ``HOLD_BEATS`` = 12. Six entries lost
the ready reserve at four edges out of seven and gave about 7.5 cycles per
flit. Eight, the first estimate, is still below the nine beats of the plain
case. The workload run of the bench carries both packings and requires at most
7.0 cycles per flit.

Latency
-------

Let t0 be the edge at which beat 0 of a flit is taken. The switch core must
sample the first output beat of an uncontended flit at t0 + 12 or earlier.
For a first beat that holds eight fields, the path runs as follows.

=============== ========================================================
Edge            Stage
=============== ========================================================
t0              beat 0 in the ingress register, stamp of the flit taken
t0 + 1          slots parsed, keys of the four pairs in the key queues
t0 + 2 to 5     one pair a cycle registered in the macro zone
t0 + 3 to 6     addresses captured by the SRAMs
t0 + 4 to 7     SRAM read and bank select into the result registers
t0 + 5 to 8     results registered back in the datapath
t0 + 9          last pair applied, input beat 0 in the rewrite register
t0 + 10         crossbar output in the tx register
t0 + 11         switch core samples output beat 0
=============== ========================================================

That leaves one cycle. The keys and the results each cross a register at the
edge of the macro zone, which costs two cycles. We keep both because the
macro zone lies up to 100 um from the parser, and the SRAM cycle (218 ps clock
to output, derated by 10%, then the four-way bank select) has no room for
those wires.

Squeezing idle sectors makes output beat 0 wait for later input beats whenever
input beat 0 has fewer than four occupied sectors. The first output beat
therefore has a deadline. Once input beat 0 has been rewritten, output beat 0
is loaded into the tx register at edge t0 + 11 at the latest. If four occupied
sectors are not there yet, it leaves with p pad sectors (kind 0, data 0) at
its front and the sectors that are there behind them. The stamp is the value
of a six-bit free-running cycle count at t0, and the back end finds the
deadline from the difference between the count and the stamp.

As an example, let input beat 0 hold a request in sector 0 and, in sector 3, a
header whose two data slots follow in sector 16, with all sectors in between
idle. Sectors 17 and 18 hold four more headers. Input beat 0 is rewritten at
t0 + 6. Beat 4 is taken at t0 + 4 and its two pairs return in time for it
to be rewritten at t0 + 11, so without a deadline output beat 0 would be
sampled only at t0 + 13.
At the deadline, output beat 0 leaves as two pads, sector 0 and sector 3, and
output beat 1 starts with sector 16. Pads go at the front because padding at
the end would have put two idle sectors between the header in sector 3 and its
data.

The deadline waits for input beat 0. Under contention, input beat 0 can be
rewritten after t0 + 11, for instance behind the lookup backlog of an earlier
flit. A deadline counted from t0 alone would then send four pads while input
beat 0 had given up no sector, and a flit with all 19 sectors occupied would
need 23 places in the 19 that five beats offer. Once input beat 0 is in, p is
at most the number of sectors that input beat 0 gave up, so a flit always fits
in five beats. Under contention a padded first beat leaves as soon as egress
can send it.

The age wraps after 64 cycles, and a credit stall can hold a flit longer
than that. Each place that keeps the stamp (the flit's record in ingress, the
rw register and the crossbar's flit tags) therefore also keeps a bit that is
set once the deadline has passed and stays set. The deadline run of the bench
returns the credits 20 to 200 cycles after a flit's beat 0 and requires its
padded first beat one cycle after the flit ahead. The bit must not be set
early either: a first beat that waits in the rw register for room while its
deadline is still ahead would otherwise leave padded before t0 + 12. The
deadline_stall run of the bench makes that wait happen. It holds the last one
or two beats of a flit for a credit while the next flit's beat 0, with one to
three occupied sectors, waits behind them, returns the credit at t0 + 2 to
t0 + 14, and requires that flit's first beat padded and sampled no earlier
than t0 + 12.

Staging window and crossbar
---------------------------

The window holds ``WINDOW_SECTORS`` sectors, a parameter from 6 to 12 with 8
as default. The crossbar builds each output beat from the window and the
incoming beat together. While the tx register takes a beat each cycle, a
full beat leaves whenever the two hold four occupied sectors of the flit, so
at most three sectors stay behind. When they hold fewer, all of them stay,
again at most three. Without a credit stall the window therefore holds three
leftover sectors at most, apart from the end of each flit.

At that point the last beats of the previous flit (idle output beats, and beat
4 on its way through the CRC stages below) keep the tx register while the next
flit's first beats arrive. The window then holds the previous flit's trailer
until its beat 4 leaves, the next flit's beat 0 if it cannot leave yet, and
the beat coming in. The crossbar admits a beat when the window has room for
that beat's own occupied sectors and trailer, counting the entries that the
next cycle is sure to free. It reads the sector count a cycle ahead, from the
beat held on the rw interface or else from the oldest hold buffer entry.

The case that sets the depth has eight headers in beat 0 and six in beat 1,
the rest idle. Beat 0's four sectors wait behind the previous trailer, so at
depth 6 beat 1's three sectors find room only when beat 0 leaves, a cycle
late, and beats 2 to 4 follow a cycle late as well. Output beat 1 holds the
flit's last three sectors, and if it waited for beat 4 the flit would take
eight cycles. Beat 3 therefore carries a flag, set when the rewrite takes it
from the hold buffer, that beat 4 is classified and holds no occupied sector.
The flit's last sectors then leave with beat 3, and the lost cycle is made
up. A short beat 0 (six headers in sectors 0 to 2) with nothing after it
needs only the room rule, since its later beats add no sector.

The packing run of the bench streams both cases, the plan's packings of the
hold buffer below and 60 random occupancy patterns, each back to back with
credits one cycle after each beat, and requires 7.0 cycles per flit in and
out. It runs at depths 6, 7 and 12 (tests/window_depths.sh).

The crossbar sets the upper end. Each output sector chooses among the sectors
of the window and the four incoming ones, and a window of 12 makes that a 16:1
multiplexer, the width that the CRC timing below assumes. Between 6 and 12,
function and the seven-cycle rate are the same. A deeper window stores more of
the backlog during a credit stall, so the hold buffer drains longer before
``rx_ready`` falls.

CRC
---

The CRC unit keeps a running remainder R over the output beats of a flit. For
each beat it forms the 32-bit contribution T of the beat, and the fold
``R' = (R * x^1024 mod G) xor T`` updates the remainder. The fold is the only
loop in the unit that must close in one cycle.

T is linear in the beat bits, so it is formed in pieces where the bits lie.
Bit b of every sector sits in column b of the strip, and the 256 columns are
cut into 16 groups of 16. Each group reduces its 64 bits (16 columns of four
sectors) to a 32-bit partial remainder under its own columns, with each
partial bit an XOR of 17 to 41 inputs (six levels). A tree of 32-bit XORs
then adds the partials in four levels, neighbours first, so only 32 wires
per level run along the strip. As an example, bit 0 of group 3 is beat bit
48, and it enters the partial rows of x^80 mod G. With the last XOR against
the fold term (up to 21 inputs, in parallel) that makes eleven XOR levels,
as many as one tree over the whole beat (up to 533 inputs, ten levels, and
the last XOR), but no net fans out across the strip. The first layout used one
tree per remainder bit over all 1,024 bits. The placer pulled those trees
into one cluster in the middle of the strip, where they held the only
global-route overflow and the slowest nets of the block (run records,
Global routing, Congestion over the CRC trees).
``tests/crc_equivalence.sh`` proves the grouped unit equal to that first
one, registers included. The polynomial, bit order and the zero CRC field
are those of the interface specification (Output flit).

The remainder is updated in the cycle after each load of the tx register and
in no other, so a beat that waits for a credit is folded once. The fold
ignores R when the loaded beat is a flit's beat 0 (``tx_sof``), so R needs
no reset and a core reset in mid-flit leaves no stale remainder for the next
flit. The CRC field has a clock gate of its own, enabled on a load (to take
the beat's bits, or zero for beat 4) and on the insert cycle (to take the
CRC), so it is written once per flit while the data gates stay shut.

The first plan formed beat 4 in the crossbar and inserted its CRC in the same
cycle. That path adds up the crossbar select, its broadcast along the strip,
the 16:1 sector multiplexer, the nine-level tree, the fold and the insertion,
about 990 ps at SS with OCV against the 914 ps period. We split it into three
stages:

1. The crossbar loads each beat into the tx register. Beat 4 comes in with
   its CRC field at zero and ``tx_valid`` low.
2. From the tx register, the tree and the fold update R at the next edge.
3. For beat 4 the tree and the fold finish with the remainder of beat 3, and
   the result is written into bits 992 to 1023 of the tx register at the
   next edge, when beat 4 is sent.

Beat 4 is therefore sent two edges after beat 3, and a flit takes six egress
cycles of its seven. We allow a cycle about twenty levels of simple gates
(about 550 ps of logic), the rest of the period going to the 27 ps
uncertainty, the 5% OCV derate, the scan flops' clock to output and setup,
and wire. Stages 2 and 3 are eleven XOR levels and the field's multiplexer,
and an XOR counts about as two simple gates, so the CRC is over that rule of
thumb and is judged on the timing report instead. At global route (run
``crc-1``) the worst path from the tx register to the CRC field took 776 ps
from the launching clock pin to the D pin and met with 5.5 ps to spare. The
partial sums run along the datapath, 32 bits wide between levels, and their
wires are the risk. If stage 3 does not close after routing, the result of
the tree takes a register too and beat 4 leaves one edge later. A flit then
takes all seven egress cycles and the back end has no spare cycle left.

Clocks, resets and modes
------------------------

=========== ============= ========== =============== ===============================
Clock       Port          Period     Uncertainty     Notes
                                     (setup, hold)
=========== ============= ========== =============== ===============================
core        ``clk``       914 ps     27 ps, 8 ps     datapath, lookups, counters,
                                                     SRAMs, core half of the
                                                     crossing
fabric      ``hclk``      2.5 ns     75 ps, 8 ps     AHB-Lite slave, fabric half of
                                                     the crossing, asynchronous
                                                     to ``clk``
shift       both          10 ns      as above        scan shift
=========== ============= ========== =============== ===============================

Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Skew among the registers of the core domain stays within 80 ps.

Both resets, ``rst_n`` and ``hresetn``, are active low and are asserted and
released synchronously to their clocks. The switch's reset controller drives
each from a register on that clock, and we time each as an input of its
domain, ``rst_n`` with the 366 ps of the core inputs and ``hresetn`` with the
1.1 ns of the AHB inputs. The block has no reset synchronizer, because the
scan flops of ASAP7 (SDFH) have no asynchronous reset and all control flops
are reset synchronously. An asynchronously asserted reset would reach those
flops unsynchronized. Arriving close to an edge, it can be seen by some flops
at that edge and by others a cycle later, and a table write in that cycle
could then reach one pipe's copy and not the other's. Data registers (hold
buffer, window, tx data, the held command of the crossing) have no reset.

``rst_n`` must stay low for at least 32 ``clk`` cycles. The fabric sees the
core reset only through a synchronizer on ``hclk``, and a low level shorter
than one ``hclk`` period (under three ``clk`` cycles) could fall between two
samples. Thirty-two cycles (29 ns, nearly twelve ``hclk`` periods) leave ample
margin, so that a waiting access always ends with ERROR. ``rst_n`` reaches
control flops along the whole strip within the cycle that remains after its
input budget. Its pin therefore sits next to ``clk`` at mid-length of the
south edge, so that the tree spans half the strip each way. From the west
edge, the first clock tree run left the east end of the ingress 61 ps short.
If that tree does not close, we register ``rst_n`` once near its
pin and pass ``tx_credit`` through the same number of stages, so that a credit
in the first cycle after release is still counted. ``hresetn`` is never
delayed this way, because the AHB address phase is sampled directly at the
first edge after release.

Accesses to the control register, the counters and the tables cross from
``hclk`` to ``clk`` by a four-phase request and acknowledge through
``tlr_sync``. The fabric side holds the command in registers without reset and
raises the request. The core side takes a copy of the command in the cycle it
accepts the request, so a later change of the held command cannot reach an
access in progress. It then makes the access, raises the acknowledge with the
read data held, and drops it after the request has fallen.

A fabric reset drops the request at once, while the core may still be taking
the access from its copy, for instance a route write that waits for its bank.
The core side therefore reports a busy level from the cycle in which it sees a
request until it is idle again. After ``hresetn`` rises, the fabric raises no
new request until that level, seen through a synchronizer, has been low for 4
``hclk`` cycles. Without the wait, the next access could take the old
acknowledge as the answer to it. A request withdrawn by the reset can still be
accepted by the core up to three ``clk`` cycles later, so the busy level rises
within about 2 ns of the reset edge. The fourth idle cycle is counted at the
fourth ``hclk`` edge after the reset edge at the earliest, and to stop it the
first stage of the synchronizer on the fabric side must take the busy level by
the second edge (5 ns). That leaves about 3 ns of margin, more than one
``hclk`` period. The longest core access, a route access that waits 16 cycles
for its bank, takes 22 ``clk`` cycles on the core side (20 ns, about 8
``hclk`` cycles). With the
synchronizers and the idle count, the first access after a fabric reset waits
well within the 24 ``hclk`` cycles that the interface specification allows.

====== ============ ============= ==============================
Mode   ``scan_en``  ``test_mode`` Clocks
====== ============ ============= ==============================
func   0            0             ``clk`` 914 ps, ``hclk`` 2.5 ns
shift  1            1             ``clk`` and ``hclk`` at 10 ns
====== ============ ============= ==============================

Scan is full. Synthesis maps the flops to DFFHQN, which we swap for SDFH
before placement and stitch after it, in our own Tcl. The block
has 16 chains. Chains 0 to 14 are on ``clk`` and balanced, and chain 15 is on
``hclk`` (about 150 flops). With about 18,100 flops in all (estimate), each
core chain holds about 1,200, and a load takes 12 us at 100 MHz. A chain never
mixes the two domains and never ends on a synchronizer's first stage.

Each core chain takes a horizontal lane of the strip, out east through the
lane's free-running flops and back west through its gated flops, so that both
ends lie near the scan pins. The gated flops are taken one clock gate after
the other. A hop between flops of two gates pays the on-chip variation derates
on both branches of the tree below their common point. When each register had
a single gate, most hops in location order failed hold at FF by up to 95 ps.
With a gate for each group of 32 bit columns (below), a lane meets the gates
group by group, and most changes of gate are between neighbours in the gate
tree. The chains then change gate about 1,400 times and take about 110 mm of
scan wire, 4 to 9 mm a chain. Location order within a group would nearly halve
that wire, but on a trial tree it made fifteen times as many hops fail hold
before repair.

Clock gating uses ``tlr_clock_gate`` (ICG) on the wide data registers, and
gating them saves a hold multiplexer in front of each of their flops. Its SE
pin is tied to ``scan_en``, so all gates are open during shift. A wide
register has one gate per group of 32 bit columns, all on the register's
enable, and the narrow fields beside it keep one gate of their own:

==================== ========================== =========================
Register             Gates                      Flops per data gate
==================== ========================== =========================
hold buffer entry    8 data, 1 for kind, beat   128
                     and flit, 1 for the slot
                     classes
window sector        8 data, 1 for the kind     32
rw register          8 data, 1 for the rest     128
tx register          8 data, 1 for kind and     128 (96 in the last
                     sequence, 1 CRC field      group)
==================== ========================== =========================

The parser's key pairs and the rewrite's result store are narrow and keep one
gate an entry, so the block has 245 gates. Bit j of a sector lies in column
j, so the registers of one group fill a band of about 34 um across the strip
(an eighth of the 270 um of data columns), and the gate is placed among them.
Its subtree never leaves the band, while a single gate per register drove a
subtree over the whole datapath from near the root. Eight groups make a band
narrower than the 50 um clusters in which the tree builder gathers the free
registers, and they are the same groups for which the hold buffer keeps a copy
of its read select. Sixteen would add 160 gates, each one more load on an
enable net that crosses the strip, for little shorter subtrees.

Memories
--------

=================== ================= ============================= =====
Instance            Macro             Size                          Count
=================== ================= ============================= =====
route bank          fakeram7_256x32   8.36 x 42.0 um, pins on the   8
                                      left edge (M4)
partition table     fakeram7_64x28    14.63 x 6.0 um, pins on the   2
                                      left edge (M4)
=================== ================= ============================= =====

We write a behavioural model of each macro, because the kit's 256x32 model
ORs a write into the old word and its 64x28 model is an empty stub. Both
macros have typical timing only (218 ps clock to output), so the figures
that rest on them are estimates and carry signoff's 10% derate. Their
Liberty files carry placeholder power of about 3.1 mW per macro at full rate.
The flow gives signoff a run-time copy of each Liberty file with that power
removed, so that macro power is the specification's 2.5 mW per 256x32 and
1.0 mW per 64x28 macro, 22 mW in all.

Floorplan
---------

The block is a strip with an aspect ratio of 5:1, at 46% utilization (cells,
taps and macros over the core) at RTL freeze. Its outline follows from the
area.

============================================ ============================
Item                                         Estimate
============================================ ============================
cell area, scan, tree and repair included    10,300 to 12,500 um²
macro area (8 x 351.1 + 2 x 87.8 um²)        2,985 um²
core area, (cells + macros) / 0.46           28,900 to 33,700 um²
height, square root of (area / 5)            76 to 82 um
length                                       380 to 410 um
core outline, first placement                406.84 x 82.08 um (run ``place-w6``)
============================================ ============================

The cell area is the first estimate (8,500 to 10,400 um²) plus the four extra
hold buffer entries. Their 4,096 SDFH flops (0.36 um² each) and multiplexers
add about 1,750 um² at the low end, and about 2,100 um² with the growth that
the high end allows for.

Ingress pins and ``rst_n`` sit on the south edge, egress pins on the north
edge, and the AHB-Lite, test, ``hclk`` and ``hresetn`` pins on the west edge. From west to east,
the strip holds the AHB slave and the counters, then the macro zone, then the
datapath.

The macro zone is about 105 um long. The eight route banks stand upright
against the north edge in four facing pairs. One bank of each pair is
mirrored, so that both face their pins into a common channel of about 8 um.
Pipe A's two pairs lie west of pipe B's. The two partition macros sit in the
band below, beside their pipes' channels, together with the key queues, the
macro-zone registers and the bank selects. Only narrow buses leave the zone,
about 16 key bits out and 60 result bits back per pipe.

The datapath takes the rest of the length at full height, with no macro over
it. Data crosses the strip from south to north in bit-sliced columns. Pins
are ordered so that bit b of all four sectors of a beat shares one column.
``rx_data[256*k + b]`` sits at position 4b + k along the south edge, counted
from the west end of the data pins, and ``tx_data`` takes the same order on
the north edge. The hold buffer entries, the window, the crossbar and the tx
register of bit b then lie in one column about 1 um wide, and the wires of the
crossbar stay short. The 1,024 data pins spread over about 270 um, one every
0.26 um. The header bits that the parser and rewrite use are columns 0 to 39
(low slot of each sector) and 128 to 167 (high slot). The first group lies
next to the macro zone, and the second lies about 130 um further east, so the
rewrite reaches it over the result buses. The valid, start, kind and sequence
pins of each long edge sit at the west end of its data pins. The west edge
carries about 130 pins, one every 0.6 um.

``clk`` enters at mid-length of the south edge, and its trunk runs along the
centre line of the strip to both ends. The tree builder makes one tree for the
clock gates and one for the free-running registers, and balances the two by
their latency. Each gate of a wide register sits among its own registers
(section Clocks, resets and modes), so it hangs at the end of the gate tree,
and its subtree is two or three buffers deep. The flow then pads the early
parts of the tree up to its latest register, which lies at the west end past
the macro zone. The tree builder would put the SRAMs on a separate tree, so we
take their clock pins off before CTS and join them to the register tree
afterwards, which keeps them in step with the key and result registers.
``hclk`` enters on the west edge and serves the fabric half of the crossing,
about 150 flops next to it.

Power grid and bumps
--------------------

Signals route on M1 to M7, and M8 and M9 carry power only. The rails are on M1
and M2. Straps run vertically on M5, horizontally on M6, vertically on M7
(used by signals too), horizontally on M8 and vertically on M9. M5 straps over
the macros reach their M4 supply pins.

Supply enters from bumps on a 48 um grid, in two rows at mid-height plus and
minus 24 um. The bump columns lie 48 um apart and symmetric about the centre
line of the die, either with one column on the centre line or with two columns
24 um either side of it. We take whichever phase leaves the end columns nearer
the ends while keeping the square of each bump inside the die, so the ends
overhang the last column by 8 to 32 um. VDD and VSS alternate in a
checkerboard, with VDD at the south-west bump. At 380 x 76 um, for example,
the rows lie 14 and 62 um above the south edge, and eight columns leave 22 um
at each end, 16 bumps in all.

The kit limits M9 (and M8) to 2 um of width, so a bump cannot land on one wide
pad. Each lands instead on a group of 2 um M9 straps of the bump's net inside a
16 um square (four on a 4 um pitch keep twice the kit's 1 um spacing for wide
M9). These strap segments are the block's only supply pins. Outside the
squares, VDD and VSS straps alternate on M8 and M9 at about 25% of each layer
per rail.

The specification limits static IR drop to 3% of the supply at 1.25 times the
power-virus power. Static drop is linear in current, so the limit is 2.4% at
the power-virus power itself, 16.8 mV of the 0.7 V typical supply at which the
analysis runs. Our estimate of that power is 80 mW (22 mW of it in the
macros), or about 114 mA and 4 A/mm² over the core, some 14 mA for each of the
eight bumps of a rail at the smaller outline. The four extra hold buffer
entries are clock gated and written no more often than before, so they add
little to it. We divide the 2.4% between the layers as a budget for each rail.

====================== ======== ============================================
Part of the grid       Budget   Reason
====================== ======== ============================================
bump straps, V8 and V9 0.3%     a bump's whole current crowds into its 16 um
                                square, and thin M9 makes the width of the
                                strap group count
M8 and M9              1.0%     the longest paths, between columns 48 um
                                apart, up to 32 um past the end columns and
                                about 15 um from a row to a long edge
M5 to M7               0.6%     a few um between M8 straps, M7 used by
                                signals too, M5 the only route to the macros
rails (M1, M2) and     0.5%     short runs between M5 straps, but the most
vias up to M5                   resistive layers, under the crossbar and CRC
                                columns where every bit switches at once
total                  2.4%     the specification's limit at 1x power
worst drop, each rail           on the routed block with the power-virus
                                power taken 1.25 times, VDD 2.11%, VSS
                                2.56% against 3% (run ``route-5``), that
                                is 1.69% and 2.05% at 1x against 2.4%;
                                VDD 1.75%, VSS 1.76% at 1.25x with the
                                hot-spot fix laid over a copy of it
                                (estimate, run ``ir-fix-route-5``). Both
                                runs predate the grouped CRC and the
                                gates by column region.
====================== ======== ============================================

The M8 and M9 share takes the largest part because a one-dimensional estimate
of the end overhang alone, with 4 A/mm² and M8 at 25% of a layer of about 0.4
ohm a square, gives J R e² / 2 = 3.2 mV (0.5%) at e = 32 um. A stock-density
grid reads several times the limit at the ends and corners, so we size the
grid from an IR analysis with these bump sources on the first placed design,
before routing, and keep that record in runs/. Hot spots are expected at the
ends, over the crossbar and CRC columns and along the clock trunk.

The power in the analysis is that of the bench's workload run over its
steady window, the power virus. Every flit carries 14 fields, the flits
follow each other with no gap, both lookup pipes read a route bank in every
cycle, and the payload is random. Each 256x32 macro draws 2.5 mW and each
64x28 macro 1.0 mW on top of the cells. On ``route-5`` that activity
annotated every cell pin. The data ports toggled 0.356 times a cycle, which
is what random beats in five cycles of seven give (5/7 x 1/2), and the CRC
outputs 0.367 times.

On ``route-5`` the drop gathered along the north edge over the egress
register and the CRC, which sit under the tx pins and draw about five times
the average power density. pdngen lays the M6 pairs from the south edge at
5.4 um, so the last pair stops 3.2 um short of the north edge, and the top
twelve rows reach M6 only through the thin M5 straps. The next worst points
were clock buffers: the BUFx12 that clocks each route bank stands in the top
row of its channel and draws as much as 34 average cells. We clear these
spots in two steps of ``flow/ir_fix.tcl``, each driven by the drop map of the
database it changes. A cell counts as hot at 80% of the worst drop on its
rail.

- After placement (stage ``ir_fix``), the outermost M6 pair is repeated next
  to the north edge over each hot stretch of that band, with vias to the M5
  and M7 straps of its net, and a stack of vias joins M8 to M5 wherever the
  two cross within one M8 pitch (8 um) of a hot cell. This takes 0.17% of
  the core's area on M6 and 0.13% on M7.
- After the clock tree (stage ``ir_clock``), tree buffers within 2 um of a
  cell at 90% of the worst drop move to the nearest free sites outside,
  but never onto a rail end that reaches past the last M5 strap of its net.
  A few buffers move, a few um each.

The maps come from an activity estimate, since the bench's power-virus power
exists only for the final netlist. The free-running clock tree, which runs
in every cycle of the power virus, keeps the power that the estimate
computes for it, and only the other cells are scaled to the estimated
total; with that, the tree map's worst point on both rails is the power
virus's worst point of the routed block (runs/ir_fix.rst).

On a copy of ``route-5`` the two steps lower the worst drop from 2.11% to
1.75% on VDD and from 2.56% to 1.76% on VSS at 1.25 times the power-virus power
(estimate, run ``ir-fix-route-5``). Both stages are part of the main flow.
In ``close-3``, the first routed block with them, the maps of the activity
estimate did not mark the power virus's worst point, a register-tree buffer
in the macro zone, so its drop stayed at 2.54% (VDD) and 2.18% (VSS), and
timing stayed met at every corner (runs/ir_fix.rst).

The limit, ``ir_drop_pct`` = 2.4 in the locked limits, is the
specification's 3% at 1.25 times the power-virus power, for this block,
whose grid is fed directly by the bumps over it. The project has one level,
so the budget is not divided inside it. The drop in the package and the bumps
lies outside the block's analysis, which starts at the M9 strap segments
under the bumps.

Size
----

The cell estimates are taken before CTS and hold repair, at
``WINDOW_SECTORS`` = 8 and ``HOLD_BEATS`` = 12.

The measured column is the synthesis at ``WINDOW_SECTORS`` = 6 (run
``synth-w6``), and the placed instances come from run ``place-w6``.

====================================== ================== =====================
Unit                                   Cells (estimate)   Cells (measured)
====================================== ================== =====================
ingress and hold buffer                19,800             27,196
window and crossbar                    12,300             15,624 (depth 6)
CRC                                    11,000             7,682
parser and rewrite                     4,500              16,850
lookups                                1,600              1,780
egress                                 1,900              2,196
registers, crossings and counters      2,400              2,592
total                                  53,500             74,048
flops                                  18,100             21,846
placed instances                       57,000 to 60,000   78,725
====================================== ================== =====================

The ingress estimate grew from 13,700 with eight entries. The four extra
entries add 4,096 flops, and the read multiplexer of each bit grows by four
inputs, about two cells a bit, so the unit gains about 6,100 cells. CTS,
repair and the hold buffers on the scan paths add several thousand placed
instances (taps, fill and decap are not counted).

Each window sector moves the count by about 1,300 cells. We choose
``WINDOW_SECTORS`` after the first synthesis, as the depth from 6 to 12 that
brings placed instances nearest 50,000. The window is the only size we tune,
and we neither pad nor cut function to reach the figure. By these estimates
even a depth of 6 leaves about 51,000 cells before CTS, so the choice will
probably be the shallowest depth, with the block somewhat above 50,000.

RTL freeze
----------

The RTL is frozen at ``WINDOW_SECTORS`` = 6 and ``HOLD_BEATS`` = 12. From
now on an RTL change needs a reason from a report, a review finding or a
failing test, and the reason goes into the commit and the run record.

The outline is frozen with it. The first design routed to the end of global
route (run ``route-2``, the routability-driven placement) holds 19,136.3 um²
of cells, taps and macros, against 15,361 um² synthesized. At 46% and 5:1
that gives:

=============== ==================== ===============
Outline         Width x height (um)  Area (um²)
=============== ==================== ===============
core            458.568 x 90.720     41,601.3
die             462.888 x 95.040     43,992.9
=============== ==================== ===============

The core-to-die margin stays 2.16 um on each side. The bumps sit in ten
columns at x = 15.444 + 48k um (k = 0 to 9) and two rows at y = 23.52 and
71.52 um, measured from the die's lower left corner, with VDD at the
south-west bump and the supplies alternating in a checkerboard. That makes
ten VDD and ten VSS bumps, each over a 16 um group of M9 straps.

The first pass to GDS ran on the earlier outline (core 406.944 x 82.080 um,
46% of the synthesized area), at 57% utilization once routed. The next pass
uses the frozen outline, which ``tests/floorplan_check.tcl`` holds in CI.
