Damietta-TLR interface specification
====================================

Damietta-TLR (top module ``tlr``) sits between the link layer of one x4
UALink port and the switch core. It takes 640-byte flits as five 1,024-bit
beats, finds the request and response fields in them, looks each field up in
a route table and a partition table, rewrites the accelerator ID, the egress
port and the tag, squeezes empty sectors out of the flit, recomputes the flit
CRC and passes the flit on to the switch core. Tables and counters are reached
over an AHB-Lite port on the fabric clock.

This document gives everything that can be seen at the ports and registers.
The testbench and the reference model are written from it.

Clocks and resets
-----------------

=========== ======== ============ ==========================================
Port        Domain   Period       Notes
=========== ======== ============ ==========================================
``clk``     core     914 ps       datapath, lookups, counters, SRAMs
``rst_n``   core     --           active low, synchronous to ``clk``
``hclk``    fabric   2.5 ns       AHB-Lite, asynchronous to ``clk``
``hresetn`` fabric   --           active low, synchronous to ``hclk``
=========== ======== ============ ==========================================

Both resets must be asserted and released synchronously to their own clock.
The block has no reset synchronizer, because its scan flops have no
asynchronous reset and every control flop is reset synchronously. The switch's
reset controller therefore drives each reset from a register on that clock.
``rst_n`` must stay low for at least 32 ``clk`` cycles, so that the fabric side
sees every core reset (see Core reset alone), and ``hresetn`` for at least one
``hclk`` cycle. Each reset is timed as an input of its own domain, ``rst_n``
with the ingress budget (366 ps) and ``hresetn`` with the AHB-Lite budget
(1.1 ns). In what follows, "while a reset is low" means from the first edge
that samples it low up to the edge that samples it high again.

Flit format
-----------

A flit is five beats, numbered 0 to 4. A beat holds four sectors of 256 bits
and a sector holds two slots of 128 bits.

================ ===================================================
Item             Position
================ ===================================================
sector *s*       beat *s* / 4, bits ``256*(s%4) +: 256``
slot 2\ *s*      low 128 bits of sector *s*
slot 2\ *s*\ +1  high 128 bits of sector *s*
kind of sector   ``rx_sector_kind[2*(s%4) +: 2]`` with its beat
CRC              slot 39 bits [127:96], that is beat 4 bits [1023:992]
================ ===================================================

Sector kinds:

===== =========== ================================================
Code  Kind        Meaning
===== =========== ================================================
0     idle        holds nothing; its data is ignored
1     transaction slots hold field headers, field data or idle slots
2     control     link-layer content, carried unparsed
3     reserved    treated as control, but leaves as kind 3
===== =========== ================================================

Sector 19 (beat 4, sector 3) is the trailer. It is never parsed and never
moved. Its kind and data are carried unchanged, except for the CRC bits.

Fields
~~~~~~

A field is a 128-bit header slot, followed by its data slots.

=========== ============= ===============================================
Bits        Name          Notes
=========== ============= ===============================================
[3:0]       type          0 marks an idle slot; 1 to 7 are requests and 8
                          to 15 responses
[7:4]       length        data slots that follow the header (0 to 15)
[13:8]      source        source ID, the partition-table index
[23:14]     accelerator   virtual accelerator ID in, physical ID out
[34:24]     tag           rebased on the way through
[39:35]     port          egress port, written by the block
[127:40]    --            carried unchanged
=========== ============= ===============================================

Parsing
~~~~~~~

The parser walks the slots of transaction sectors 0 to 18 in order (slots 0 to
37), keeping a count of data slots still owed to the last header. The count
is zero at the start of each flit.

- A slot taken while the count is not zero is a data slot of that field, and
  the count falls by one.
- Otherwise a slot whose type is 0 is an idle slot.
- Otherwise the slot is the header of a new field, and the count is loaded
  from its length.

Slots of idle and control sectors are skipped and leave the count as it is.
A count still owed at the trailer is dropped without any error, and the field
keeps the data slots it had.

Fields are numbered from 0 in slot order. Fields 0 to 13 are looked up. Field
14 and any later field are protocol errors: each is dropped with its data
slots and counted in ``DROP_OVERFLOW``.

A sector 0 to 18 is *occupied* unless its kind is idle, or it is a transaction
sector whose two slots are both idle slots at parse. A data slot counts as
occupied whatever it holds. A slot zeroed later by a drop does not change
occupancy.

Table entries
~~~~~~~~~~~~~

Route table, 1,024 entries of 32 bits, indexed by the accelerator field:

========= ============= =======================================
Bits      Name          Notes
========= ============= =======================================
[31]      valid
[30:21]   --            stored, read back, not used
[20:15]   partition     owning partition
[14:10]   port          egress port
[9:0]     physical      physical accelerator ID
========= ============= =======================================

Partition table, 64 entries of 28 bits, indexed by the source field:

========= ============= =======================================
Bits      Name          Notes
========= ============= =======================================
[27]      valid
[26:21]   partition     the source's partition
[20:10]   base          tag base
[9:8]     --            stored, read back, not used
[7:0]     permit        bit *t* allows types with ``type[2:0]`` = *t*
========= ============= =======================================

Table contents are undefined until written, and are kept across either reset.

Rewrite
~~~~~~~

A looked-up field with route entry *R* and partition entry *P* is kept when
all of these hold, and is otherwise dropped for the first reason that fails:

============================================= =====================
Condition                                     Drop counter
============================================= =====================
*R* is valid                                  ``DROP_ROUTE``
*P* is valid                                  ``DROP_PARTITION``
*R*.partition equals *P*.partition            ``DROP_MISMATCH``
*P*.permit bit ``type[2:0]`` is set           ``DROP_PERMISSION``
============================================= =====================

A kept field gets accelerator = *R*.physical, port = *R*.port and tag = (tag +
*P*.base) modulo 2,048, and is counted in ``FIELDS_KEPT``. All other header
bits and its data slots are unchanged. A dropped field's header slot and data
slots are set to zero in place, so that they read as idle slots.

Output flit
~~~~~~~~~~~

Every flit that enters leaves as exactly five beats, in arrival order, never
interleaved with another flit. Output sectors 0 to 18 hold, in order:

1. *p* pad sectors, only when the first beat was sent at its deadline (see
   Latency), with 0 <= *p* <= the number of unoccupied sectors in input beat 0;
2. the occupied sectors of the input flit, in input order, rewritten;
3. idle sectors up to sector 18.

Output sector 19 is the input trailer with the new CRC. Every occupied sector
keeps its kind code. In the occupied sectors, idle slots and every bit that
is not part of a field are carried unchanged. Pad and idle sectors have kind
0 and all data bits zero. Because pads come only ahead of the first occupied
sector, no idle sector separates a header from its data. A receiver that
skips idle sectors, as the parser above does, reads the same fields in the
same order either way.

The CRC is the remainder of *M*\ (x) · x\ :sup:`32` divided by the CRC-32
polynomial 0x04C11DB7 (with its x\ :sup:`32` term), with no initial value and
no final inversion. *M* is the 5,120-bit message {beat 0, beat 1, beat 2,
beat 3, beat 4} of the output flit, beat 0 bit 1023 being the highest power,
with beat 4 bits [1023:992] taken as zero. Bit *i* of the remainder is
written to beat 4 bit 992 + *i*. The input flit's CRC bits are not checked.

``tx_flit_seq`` carries, on all five beats, the ``rx_flit_seq`` that came
with the flit's beat 0.

Ports
-----

All outputs are driven from registers. Every input is registered before it
reaches any logic other than the first register's own next-state logic.

Ingress (link layer to block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =========================================
Port                  Dir   Width  Notes
===================== ===== ====== =========================================
``rx_valid``          in    1      a beat is offered
``rx_ready``          out   1      the block takes a beat at an edge where
                                   ``rx_valid`` and ``rx_ready`` are both 1
``rx_sof``            in    1      1 on beat 0 of a flit
``rx_data``           in    1024   the beat
``rx_sector_kind``    in    8      kinds of the beat's four sectors
``rx_flit_seq``       in    10     link-layer flit number, read on beat 0
===================== ===== ====== =========================================

The link layer may leave gaps between beats and between flits, and must not
withdraw a beat it offers until it is taken. The block counts beats itself: a
flit is the next five beats taken. A beat whose ``rx_sof`` disagrees with that
count (1 on beats 1 to 4, or 0 on beat 0) is counted in ``FRAMING`` and is
otherwise handled by the count.

``rx_ready`` is low while ``rst_n`` is low, and from reset until traffic is
enabled (``CONTROL.enable``). Clearing ``CONTROL.enable`` stops new flits. No
beat 0 is taken after the write's response, and a flit whose beat 0 has been
taken is still taken whole.

Egress (block to switch core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =========================================
Port                  Dir   Width  Notes
===================== ===== ====== =========================================
``tx_valid``          out   1      a beat, sampled by the switch core at the
                                   next edge; one cycle per beat
``tx_sof``            out   1      1 on beat 0
``tx_data``           out   1024   the beat
``tx_sector_kind``    out   8      kinds of the beat's four sectors
``tx_flit_seq``       out   10     as taken with the flit
``tx_credit``         in    1      one credit returned per cycle in which
                                   it is 1
===================== ===== ====== =========================================

The switch core grants its buffer of 8 beats (``CREDITS``) by credit pulses after the core
reset ends. The block's credit count starts at 0 in reset, rises by one for
each cycle with ``tx_credit`` at 1, and falls by one for each beat sent. A
beat is sent only while the count is above zero. A credit and a sent beat in
the same cycle leave the count unchanged. The count never exceeds 8: a
credit that would take it to 9 is a fault of the switch core, and the
testbench asserts that it never happens. ``tx_credit`` is ignored while
``rst_n`` is low. Data outputs hold no meaning while ``tx_valid`` is 0.

AHB-Lite (fabric to block)
~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== =========================================
Port                  Dir   Width  Notes
===================== ===== ====== =========================================
``ahb_sel``           in    1      HSEL
``ahb_addr``          in    16     HADDR, byte address
``ahb_trans``         in    2      HTRANS
``ahb_write``         in    1      HWRITE
``ahb_size``          in    3      HSIZE; only 2 (32 bits) is served
``ahb_burst``         in    3      HBURST; not used, every beat is served
                                   as a single transfer
``ahb_prot``          in    4      HPROT; bit 1 marks a privileged access
``ahb_wdata``         in    32     HWDATA
``ahb_ready``         in    1      HREADY
``ahb_rdata``         out   32     HRDATA
``ahb_readyout``      out   1      HREADYOUT
``ahb_resp``          out   1      HRESP, 1 for ERROR
===================== ===== ====== =========================================

A transfer is taken when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are 1
at an ``hclk`` edge. IDLE and BUSY get an OKAY response with no wait state.
An ERROR response takes two cycles, as AHB-Lite requires. A transfer gets
ERROR when its size is not 2, its address is not word aligned, its address is
not in the register map, it writes a read-only register, it writes without
``ahb_prot[1]`` set, or it reaches a core register while the core is in reset
(as the fabric sees it, ``STATUS.core_up`` = 0). An ERROR for size,
alignment, an unmapped address, a read-only register, an unprivileged write,
or ``STATUS.core_up`` at 0 at the address phase starts with no wait state.

Registers in the fabric domain answer with no wait state. A core register or
table answers after the crossing, with wait states, and its response ends at
most 17 ``hclk`` cycles after the address phase (16 wait states). The longest
case is a route access that waits the full 16 ``clk`` cycles for its bank
(see Tables) and follows another core access, so that its request must first
wait for the previous handshake to return to idle. With the paths into the
synchronizers at the 914 ps limit of the crossing, its four passes through
them give 16 wait states (the testbench measures 14 in RTL simulation, where
those paths have no delay). An access that a core reset ends with ERROR can
take up to two cycles more.

Test
~~~~

============== ===== ====== ===========================================
Port           Dir   Width  Notes
============== ===== ====== ===========================================
``scan_en``    in    1      shift enable; 0 in functional mode
``test_mode``  in    1      1 in scan modes; 0 in functional mode
``scan_in``    in    16     chain inputs; chain 15 is on ``hclk``
``scan_out``   out   16     chain outputs
============== ===== ====== ===========================================

Scan chains are stitched after synthesis. In the RTL ``scan_out`` is 0.

Registers
---------

All registers are 32 bits. Bits not listed read as 0 and ignore writes.

============= ============ ======== ====== ===================================
Address       Name         Access   Domain Notes
============= ============ ======== ====== ===================================
0x0000        ID           RO       fabric 0x544C_5201
0x0004        CONTROL      RW       core   [0] enable; [1] clear, reads 0
0x0008        STATUS       RO       fabric [0] core_up
0x0100-0x0120 counters     RO       core   nine counters, below
0x2000-0x20FC PARTITION    RW       core   64 entries, bits [27:0]
0x4000-0x4FFC ROUTE        RW       core   1,024 entries
============= ============ ======== ====== ===================================

``CONTROL.enable`` resets to 0 with the core. Writing ``CONTROL.clear`` as 1
sets every counter to 0 in one core cycle, and events in that cycle are lost.

``STATUS.core_up`` is the fabric's view of the core reset. It follows
``rst_n`` with a delay that is counted from the ``clk`` edge that samples the
new level of ``rst_n``. A STATUS read or core access whose address phase is
taken at the fifth ``hclk`` edge after that edge, or later, sees the new
state.

Counters
~~~~~~~~

Each counter is 32 bits, wraps, and is cleared by a core reset and by
``CONTROL.clear``.

======= ================== ==================================================
Address Name               Counts
======= ================== ==================================================
0x0100  FLITS_IN           flits whose beat 0 was taken
0x0104  FLITS_OUT          flits whose beat 4 was sent
0x0108  FIELDS_KEPT        fields kept
0x010C  DROP_ROUTE         fields dropped: route entry invalid
0x0110  DROP_PARTITION     fields dropped: partition entry invalid
0x0114  DROP_MISMATCH      fields dropped: partitions differ
0x0118  DROP_PERMISSION    fields dropped: type not permitted
0x011C  DROP_OVERFLOW      fields after the 14th in a flit
0x0120  FRAMING            beats whose ``rx_sof`` disagreed with the count
======= ================== ==================================================

Each event is counted no later than 8 ``clk`` cycles after the port edge that
shows it. For ``FLITS_IN`` and ``FRAMING`` that is the edge that takes the
beat, for ``FLITS_OUT`` the edge at which the switch core samples beat 4, and
for a field the edge at which it samples the output beat that carries the
field's header. A field is not counted before the input beat that carries
its header is taken.

Tables
~~~~~~

A write to ``ROUTE`` or ``PARTITION`` writes both pipes' copies of the entry
in the same core cycle. A read returns pipe A's copy. Each access, read or
write, needs a cycle in which the macro holding the entry is not read by a
lookup:

- A route access waits for a cycle in which neither pipe reads the entry's
  bank (entry *i* lies in bank *i*\ [9:8]). After 16 cycles without one, it
  takes the next lookup cycle, and no lookup is issued in that cycle.
- A partition access takes the next lookup cycle.

Each taken cycle delays every later lookup by one cycle, so under full
traffic (14 fields in every flit) each partition access, and each route
access that waited 16 cycles, costs one cycle of throughput. Traffic without
table accesses runs at one flit every seven cycles.

Timing and rates
----------------

Throughput
~~~~~~~~~~

With credits returned as fast as beats are sent, traffic enabled and no table
access, the block sustains one flit every seven ``clk`` cycles for any
packing of up to 14 fields per flit, including flits offered back to back.
Credits that come back later lower the rate, because a beat then waits for
its credit. The testbench checks the rate with each credit returned one
cycle after its beat.

Latency
~~~~~~~

Let beat 0 of a flit be taken at edge *t*\ :sub:`0`. The flit is
*uncontended* when three conditions hold. No earlier flit is still inside the
block at *t*\ :sub:`0`, meaning that the switch core has sampled beat 4 of
every earlier flit. The credit count just after edge *t*\ :sub:`0` is at
least 5. No table access is in progress at *t*\ :sub:`0`, which means that no
``ROUTE`` or ``PARTITION`` transfer has had its address phase without yet
getting its response. An uncontended flit's first beat is sampled by the
switch core (``tx_valid`` and ``tx_sof`` at 1) at edge *t*\ :sub:`0` + 12 or
earlier. A table access that starts after *t*\ :sub:`0` leaves this bound in
force.

An output beat is sent when its four sectors are ready or all the occupied
sectors that remain in the flit are. The first beat has a deadline as well:
once input beat 0 is rewritten, it is sent no later than the cycle that is
sampled at *t*\ :sub:`0` + 12, padded at its front with *p* pad sectors. A
first beat sent padded is therefore sampled at *t*\ :sub:`0` + 12 exactly
when uncontended, and no earlier under contention. Because the deadline waits
for input beat 0, *p* never exceeds the sectors that input beat 0 gave up,
and the flit still fits in five beats.

Where requests meet
-------------------

=============================================== ===========================================
Case                                            Outcome
=============================================== ===========================================
Table write and lookups of the same entry       A lookup issued before the write's cycle
                                                reads the old entry, one issued after reads
                                                the new one. The fields of a flit are looked
                                                up in field order, up to two in a cycle, and
                                                a later field never sees an older version
                                                than an earlier one.
Table read and a lookup of the same bank        The read waits or takes a cycle, as for a
                                                write; lookups return the same results.
Two table accesses                              Served one at a time, in AHB order.
Counter read and an increment in the same cycle The read returns the value before that
                                                cycle's increments.
Counter read and ``CONTROL.clear``              Served in AHB order.
Credit returned while a beat is sent            The count is unchanged.
AHB access while the core is in reset           ERROR, once ``STATUS.core_up`` is 0. An
                                                access that the core completed before the
                                                reset may end with OKAY and its data. Any
                                                other access waiting on the crossing ends
                                                with ERROR.
Fabric reset during a table access              The core completes the access with the
                                                address and data it took at the request,
                                                or the request had not been raised and
                                                nothing is written. It is never made with
                                                cleared or mixed values. The AHB transfer
                                                gets no response.
Core reset during a table access                The access is made whole or not at all.
                                                The AHB transfer ends as in the row above.
=============================================== ===========================================

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``rx_ready`` and ``tx_valid`` are 0, ``tx_credit`` is
ignored, the credit count is 0, ``CONTROL.enable`` is 0 and every counter is
0. Every flit inside the block is lost, and the link layer must start again
with a new flit. Beats of a flit that the reset cuts may already have been
sent. The switch core discards a flit that a new ``tx_sof`` interrupts before
its beat 4. Tables keep their contents. The fabric side keeps running:
fabric registers answer, and an access to a core register or table gets ERROR
once ``STATUS.core_up`` has fallen. An access already waiting on the crossing
ends as given in Where requests meet.

After ``rst_n`` rises, a credit sampled at the first edge that samples
``rst_n`` high is counted. Traffic starts when ``CONTROL.enable`` is written
as 1. Until ``STATUS.core_up`` shows the release (see Registers), an access to
a core register or table can still get ERROR.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

While ``hresetn`` is low, ``ahb_readyout`` is 1, ``ahb_resp`` is OKAY, and
transfers are ignored. Traffic, lookups and counters carry on. After
``hresetn`` rises, a transfer in the first cycle is taken. A transfer that
reaches a core register or table is held with wait states until the core side
of the crossing has been idle for 4 ``hclk`` cycles, so that an access begun
before the reset cannot meet it. The first such access takes at most 24
``hclk`` cycles more than the same access takes without the reset.
