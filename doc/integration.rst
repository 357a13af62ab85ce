Damietta-TLR integration notes
==============================

Damietta-TLR is delivered as a hard block, one copy per x4 port of the
switch. It sits between the port's link layer, on its south edge, and the
switch core, on its north edge, and it is configured over AHB-Lite from the
west edge. It sustains one flit every seven ``clk`` cycles, and an
uncontended flit's first beat reaches the switch core within 12 cycles. The
ports and registers are specified in the Damietta-TLR interface
specification, and the implementation in the Damietta-TLR block plan. These
notes give what the top level must provide.

========================== ===============================================
Item                       Value
========================== ===============================================
outline                    die 462.888 x 95.040 um (43,993 um²), core
                           458.568 x 90.720 um, frozen at RTL freeze
power, power virus, TT     72.11 mW per copy, 22.09 mW of it in the macros
                           (run ``close-9``, sign-off's power check; the
                           macros' share is the specification's 2.5 and
                           1.0 mW a macro, so it is an estimate)
signal layers              M1 to M7
supply layers              M8 and M9, supply pins on M9 only
========================== ===============================================

Placement and supply
--------------------

The block's only supply pins are groups of 2 um M9 straps inside 16 um
squares, one square under each bump. The squares lie on a 48 um grid in two
rows, at mid-height plus and minus 24 um, in columns symmetric about the
block's centre. VDD and VSS alternate in a checkerboard, with VDD at the
south-west square. The top level must place each copy so that the chip's
bumps fall on these squares, each on a square of the same net. The LEF gives
the squares' exact positions. The block needs no top-level grid over it, and
the top routes no signal across it.

An orientation is allowed only if it maps each VDD square onto a VDD bump.
That depends on the number of bump columns. The frozen outline has ten
columns, 48 um apart, in two rows at y = 23.52 and 71.52 um: ten VDD and ten
VSS squares, so R0 and R180 keep the nets.

=============== ===============================
Bump columns    Orientations that keep the nets
=============== ===============================
even            R0, R180
odd             R0, MY
=============== ===============================

Pins
----

================= ============================================ ===============================
Edge              Pins                                         Order
================= ============================================ ===============================
south (ingress)   ``rx_valid``, ``rx_ready``, ``rx_sof``,      ``rx_data[256*k + b]`` at
                  ``rx_sector_kind``, ``rx_flit_seq``,         position 4b + k from the west
                  ``rx_data``, ``clk``, ``rst_n``              end of the data pins, the
                                                               other ``rx_`` pins west of
                                                               them, ``clk`` at mid-length
                                                               and ``rst_n`` next to it
north (egress)    ``tx_valid``, ``tx_sof``,                    ``tx_data`` in the same order
                  ``tx_sector_kind``, ``tx_flit_seq``,         as ``rx_data``, the other
                  ``tx_credit``, ``tx_data``                   ``tx_`` pins west of it
west              ``ahb_*``, ``scan_en``, ``test_mode``,
                  ``scan_in``, ``scan_out``, ``hclk``,
                  ``hresetn``
================= ============================================ ===============================

With this order, bit 256k + b of the ingress and egress buses lies in one
column of the block. The link layer and the switch core should bring their
buses to the block in the same order, so that the top-level wiring runs
straight into the pins.

The positions below are the pins' centres in the committed LEF abstract
(views/tlr.lef), taken along their edge from the die's south-west corner;
``python3 flow/lef_pin_table.py views/tlr.lef`` writes this table. Each
signal pin is a 24 nm wide, 200 nm deep shape on the edge. Bit ``b`` of a
bus lies at the position of its order above; the exact shape of every pin is
in the LEF.

Outline 462.888 x 95.040 um.

====== ================== ========= ===== =========================================
Edge   Pins               Count     Layer Centres (um)
====== ================== ========= ===== =========================================
south  ``rx_flit_seq``    10        M5    x = 118.332 to 121.260
south  ``rx_ready``       1         M5    x = 121.548
south  ``rx_sector_kind`` 8         M5    x = 121.884 to 124.188
south  ``rx_sof``         1         M5    x = 124.476
south  ``rx_valid``       1         M5    x = 124.812
south  ``rx_data``        1024      M5    x = 125.148 to 460.380
south  ``clk``            1         M5    x = 231.468
south  ``rst_n``          1         M5    x = 232.092
north  ``tx_credit``      1         M5    x = 118.332
north  ``tx_flit_seq``    10        M5    x = 118.668 to 121.548
north  ``tx_sector_kind`` 8         M5    x = 121.884 to 124.188
north  ``tx_sof``         1         M5    x = 124.476
north  ``tx_valid``       1         M5    x = 124.812
north  ``tx_data``        1024      M5    x = 125.148 to 457.788
west   ``ahb_write``      1         M4    y = 3.180
west   ``ahb_wdata``      32        M4    y = 3.804 to 24.492
west   ``ahb_trans``      2         M4    y = 25.164 to 25.836
west   ``ahb_size``       3         M4    y = 26.508 to 27.852
west   ``ahb_sel``        1         M4    y = 28.524
west   ``ahb_resp``       1         M4    y = 29.196
west   ``ahb_readyout``   1         M4    y = 29.820
west   ``ahb_ready``      1         M4    y = 30.492
west   ``ahb_rdata``      32        M4    y = 31.164 to 52.524
west   ``hclk``           1         M4    y = 35.868
west   ``ahb_prot``       4         M4    y = 53.196 to 55.212
west   ``ahb_burst``      3         M4    y = 55.836 to 57.180
west   ``ahb_addr``       16        M4    y = 57.852 to 67.884
west   ``hresetn``        1         M4    y = 68.556
west   ``test_mode``      1         M4    y = 69.180
west   ``scan_out``       16        M4    y = 69.852 to 79.884
west   ``scan_in``        16        M4    y = 80.556 to 90.540
west   ``scan_en``        1         M4    y = 91.212
M9 top ``VDD``            40 straps M9    y = 23.52 and 71.52, x = 8.444 to 454.444
M9 top ``VSS``            40 straps M9    y = 23.52 and 71.52, x = 8.444 to 454.444
====== ================== ========= ===== =========================================

Clocks
------

========== ========= ================ =====================================
Clock      Period    Shift period     Entry
========== ========= ================ =====================================
``clk``    914 ps    10 ns            mid-length of the south edge
``hclk``   2.5 ns    10 ns            west edge, asynchronous to ``clk``
========== ========= ================ =====================================

The block contains its clock trees and clock gates. Its Liberty model carries
the insertion delay to the registers behind its ports, and the top balances
the registers that face the block to it. There are no generated or divided
clocks.

Resets
------

============ ======== ==================== ============== =====================
Reset        Clock    Assert and release   Input budget   Minimum low time
============ ======== ==================== ============== =====================
``rst_n``    ``clk``  synchronous          366 ps         32 ``clk`` cycles
``hresetn``  ``hclk`` synchronous          1.1 ns         one ``hclk`` cycle
============ ======== ==================== ============== =====================

The switch's reset controller must drive each reset from a register on its
clock, for assertion as well as release. The block has no reset
synchronizer, so an asynchronously asserted reset is not allowed. Each
domain can be reset alone; the interface specification (section Resets)
gives the full rules, in short:

- ``rst_n`` alone: ``rx_ready`` and ``tx_valid`` are 0, ``tx_credit`` is
  ignored and the credit count, ``CONTROL.enable`` and every counter are 0.
  Flits inside the block are lost and the tables keep their contents. The
  fabric side keeps answering, with ERROR for core registers and tables
  once ``STATUS.core_up`` has fallen. After release, credits are counted as
  given under Credits, and traffic starts when software writes
  ``CONTROL.enable``.
- ``hresetn`` alone: ``ahb_readyout`` is 1 and ``ahb_resp`` OKAY, transfers
  are ignored, and traffic, lookups and counters carry on. After release a
  transfer in the first cycle is taken, and the first access to a core
  register or table takes at most 24 ``hclk`` cycles more than the same
  access takes without the reset.

Port timing
-----------

Each input goes straight to a register, and each output comes straight
from one. The budgets below are the part of each clock period that is spent
outside the block. Every budget counts from the clock's mean arrival at the
block's registers (``-reference_pin`` on the register whose clock pin lies
nearest that mean, chosen by the sign-off command's ``at_mean_arrival``), so
the top level that balances its facing registers to the block's clock
latency (section Hand-off views) meets them as written. The minimum budgets
are 0 ps: an input may change at the mean clock arrival and must stay
stable until the hold time of the capturing register, which the block's
hold buffers on the input paths provide (run records, Hold buffers by cause).

=========================== ====== ======== =========== ============ =================== ======
Ports                       Mode   Clock    Input delay Output delay Driver assumed      Load
=========================== ====== ======== =========== ============ =================== ======
``rx_*``, ``tx_*``          func   ``clk``  366 ps      457 ps       BUFx2_ASAP7_75t_L   5 fF
``rst_n``                   func   ``clk``  366 ps                   BUFx2_ASAP7_75t_L
``ahb_*``                   func   ``hclk`` 1.1 ns      1.1 ns       BUFx2_ASAP7_75t_L   10 fF
``hresetn``                 func   ``hclk`` 1.1 ns                   BUFx2_ASAP7_75t_L
``scan_in``, ``scan_out``   func   ``clk``  366 ps      457 ps       BUFx2_ASAP7_75t_L   10 fF
[0] to [14]
``scan_in``, ``scan_out``   func   ``hclk`` 1.1 ns      1.1 ns       BUFx2_ASAP7_75t_L   10 fF
[15]
all of the above            shift  as func  as func     as func      BUFx2_ASAP7_75t_L   as func
``scan_in``, ``scan_out``   shift  ``clk``  3 ns        3 ns         BUFx2_ASAP7_75t_L   10 fF
[0] to [14]
``scan_in``, ``scan_out``   shift  ``hclk`` 3 ns        3 ns         BUFx2_ASAP7_75t_L   10 fF
[15]
``scan_en``, ``test_mode``  both   --       --          --           --                  --
=========================== ====== ======== =========== ============ =================== ======

``scan_en`` and ``test_mode`` are held at 0 in func and at 1 in shift by case
analysis.

In shift mode both clocks run at 10 ns, so the functional ports keep their
func budgets with a wide margin. Paths between ``clk`` and ``hclk`` are
bounded at 914 ps in both modes and carry no hold check; every crossing is
inside the block. The constraints are constraints/tlr_func.sdc and
constraints/tlr_shift.sdc, which ``make handoff`` copies as the SDC views.

Credits
-------

The switch core's buffer for this port holds 8 beats. The block's credit
count is 0 while ``rst_n`` is low, and ``tx_credit`` is ignored then. After
the core reset ends, the switch core grants its buffer with one credit pulse
per beat. A credit sampled at the first edge that samples ``rst_n`` high is
counted. The switch core must never return a credit that would raise the
count above 8.

Back-to-back flits carry up to nine beats in ten consecutive cycles. The rate
holds when the switch core returns each credit within seven cycles of
sampling its beat. The 12-cycle latency bound applies only to an uncontended
flit (interface specification, section Latency), which among other
conditions finds at least 5 credits when its beat 0 is taken.

AHB-Lite
--------

Connect ``ahb_sel`` to HSEL, ``ahb_ready`` to the bus's HREADY and
``ahb_readyout`` to the slave's HREADYOUT. The slave serves 32-bit accesses
only, treats each beat of a burst as a single transfer, and accepts writes
only with ``ahb_prot[1]`` set. ID and STATUS answer with no wait state.
Accesses to the control register, the counters and the tables cross to
``clk`` and hold the bus with wait states. A bus time-out must allow for the
longest of them, 17 ``hclk`` cycles from the address phase to the response
with the wait for a route bank included. An access that a core reset ends
with ERROR, and the first core access after ``hresetn``, can take longer
(interface specification, sections AHB-Lite and Fabric reset alone). While
the core is in reset those accesses get ERROR, and ``STATUS.core_up`` tells
software when the core is up again. The register map and the ERROR cases
are in the interface specification (sections AHB-Lite and Registers).

Test
----

====== ============ ============= ===================================
Mode   ``scan_en``  ``test_mode`` Clocks
====== ============ ============= ===================================
func   0            0             ``clk`` 914 ps, ``hclk`` 2.5 ns
shift  1            1             ``clk`` and ``hclk`` at 10 ns
====== ============ ============= ===================================

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 14 are on ``clk`` and balanced at about 1,200 flops each
(estimate), and chain 15 is on ``hclk`` with about 150. Both clocks run
during shift, and all clock gates are open while ``scan_en`` is 1. The
measured chain lengths are in the run records.

Hand-off views
--------------

=========== =================================================== ================
View        Content                                             File
=========== =================================================== ================
GDS         final layout                                        ``tlr.gds``
LEF         abstract with outline, pins, M9 supply pins and     ``tlr.lef``
            obstructions (committed in views/)
Liberty     timing model at SS, TT and FF, one corner per       ``tlr_SS.lib``
            session (committed in views/)                       and so on
netlist     final Verilog netlist without and with supplies,    ``tlr.v``,
            scan chains stitched, fillers and taps left out     ``tlr_pg.v``
SPEF        parasitics extracted from the final layout, one     ``tlr_SS.spef``
            file per corner                                     and so on
SDC         constraints of the func and shift modes             ``tlr_func.sdc``
=========== =================================================== ================

``make handoff`` writes them into build/tlr/handoff/ from the final database
(``flow/handoff.tcl``), each step in an OpenROAD session of its own, and
reads every view back: the LEF against the block's ports and supply shapes,
both netlists by instance count, and each Liberty model for a latency and
output arc at every clock, slower corners later. The Liberty models are
written from the constraints without ``set_driving_cell``, so that the
clock port's driver is not counted into every arc. Sign-off's rebuilt
check compares the committed LEF and Liberty with the ones just built.

From run ``close-9`` (run records, Sign-off run of close-9; views/ holds its models), the
models give:

====== =========== =========== ============ ============
Corner clk latency clk to out  hclk latency hclk to out
====== =========== =========== ============ ============
SS     426.7 ps    622.2 ps    69.9 ps      204.8 ps
TT     319.0 ps    448.0 ps    50.8 ps      142.5 ps
FF     259.1 ps    353.1 ps    40.8 ps      108.3 ps
====== =========== =========== ============ ============

The latency is each model's largest clock-tree path
(``max_clock_tree_path``), that is the latest clock arrival at the
registers behind the ports; the port budgets count from the mean arrival
(section Port timing). ``make handoff`` read these figures back from each
model (build/tlr/handoff.log). Paths through the
SRAM macros rest on their typical-only timing model, so their arcs are
estimates.

The power-virus IR map goes with these views. ``make ir`` draws it from the
final database and the instance power of sign-off's power check, at 1.25
times the power-virus power: ``ir.png`` shows the drop of both rails over
the die, and ``VDD.voltage.csv`` and ``VSS.voltage.csv`` give the voltage at
every instance. Figures that rest on the SRAM macros' typical timing model
are estimates.

IR drop budget
--------------

The block's limit is the specification's: a static drop of at most 3% of the
supply on each rail at 1.25 times the power-virus power, which is 2.4% at
the power-virus power itself (``ir_drop_pct`` = 2.4 in the locked limits).
It holds for this block, whose grid is fed directly by the bumps over it.
The project has one level, so the budget is not divided inside it. The
analysis starts at the M9 strap segments under the bumps, so the drop in the
package and the bumps lies outside it.

====== ====================================== ==============================
Rail   Worst drop at 1.25x, final block       Sign-off's ir at 1x
       (run ``close-9``)
====== ====================================== ==============================
VDD    1.74% at (107.1, 92.6) um              1.53% against 2.4% (worst
VSS    1.91% at (82.5, 45.4) um               rail)
====== ====================================== ==============================

VDD's worst lies at the BUFx12 driver of route bank 3's clock pin in pipe B
on the north edge of the macro zone, 48.5 um from the nearest VDD bump,
where the power density is 0.4 times the die's average. VSS's worst lies at
a clock leaf buffer beside the west end of pipe B's partition-table macro,
29.0 um from the nearest VSS bump, in a tile at 1.3 times the die's average
power density (``make ir-hotspots`` on run ``close-9``; run records,
Sign-off run of close-9). The figures rest on the typical-only SRAM models
and the specification's macro power, so they are estimates.
