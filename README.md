# Damietta-TLR

Damietta-TLR is the transaction-layer rewrite engine of one x4 UALink switch
port. It takes 640-byte flits from the link layer as five 1,024-bit beats,
looks every request and response field up in a route table and a partition
table (two lookup pipes, ten SRAM macros), rewrites the accelerator ID, the
egress port and the tag, squeezes empty sectors out of the flit, recomputes
the CRC and hands the flit to the switch core under credit flow control. It
runs at 1.09375 GHz in ASAP7, one flit every seven cycles, and its tables and
counters are reached over AHB-Lite on a 400 MHz fabric clock. The block is
implemented flat, as one level (`tlr`), so its flat timing is its own timing.

![Routed block, signal layers M2 to M7](doc/images/routed.png)

The picture is run `close-9`'s block (the layout of the current RTL, commit
6813d9d), drawn from its GDS (`make routed-picture`, `flow/gds_picture.py`):
M2 blue, M3 red, M4 green, M5 amber, M6 magenta and M7 cyan, each over the
one below, with the supply straps of M5 to M7 among them. The route banks
stand against the north edge at the west end. The placement by unit is in
doc/images/layout.png (`make picture`, `flow/layout_dump.tcl` and
`flow/layout_picture.py`).

**Status: signed off (`SIGNOFF PASS`); release 1.3 tagged.** Commit 6813d9d
changes the RTL: the window admits a beat by its own sector count and a
flit's last sectors leave once beat 3 shows an empty beat 4, so the rate
holds at every window depth; a sticky bit keeps a passed deadline through
the six-bit age's wrap; and lookup pipe B builds no table-read register
(doc/plan.rst, runs/bench.rst). The bench's packing_rate and deadline_wrap
runs fail on the earlier RTL and pass on this one. Its deadline_stall run
holds the last beats of a flit for a credit while the next flit's sparse
beat 0 waits behind them, and requires that flit's padded first beat no
earlier than t0 + 12; it fails on a planted fault in the rw register's
deadline bit that the other eleven runs pass, and sign-off's faults check
plants that fault in a copy and requires the run to fail (runs/bench.rst,
run `bench-10`). Run `close-9` laid it
out from an empty build with the committed flow and then ran `make signoff`
of main on that build (runs/signoff.rst, section Sign-off run of close-9):
`SIGNOFF PASS`, 29 checks passed, the rebuilt views byte for byte the
committed ones and all our scripts passing: zero router violations in eight
passes, 7 threshold-voltage swaps in the ECO, DRC clean in the judged
rules, LVS clean, setup met at every corner (+13.0 ps at SS in func, +139.2
at TT, +189.5 at FF), hold met in both modes (+1.8 ps at FF), core clock
skew 66.3 ps at SS, utilization 46.43%, and the worst IR drop at 1.25 times
the power-virus power 1.74% (VDD) and 1.91% (VSS). Run `close-10` rebuilt
commit 4f497b7 from an empty build on a new machine and gave the same
layout, its views byte for byte the committed ones; the release run on that
build passed 30 checks under the release bars (`SIGNOFF PASS`), record 38
of 38 against `close-9`'s figures (runs/signoff.rst, section Rebuild and
release run of close-9). Tag `v1.3` marks the commit that holds that
record. Those runs had the bench's eleven earlier runs. Run `close-11`
rebuilt the layout once more from an empty build, again the same, and the
release run of commit 5d46271, with deadline_stall and its planted fault,
passed 31 checks (`SIGNOFF PASS`): faults 1 of 1, gatesim 24 of 24 and
record 42 of 42 (runs/signoff.rst, section Rebuild and release run with
deadline_stall). Of the deck's markers in rules that sign-off does not judge, the LIG.S.4-5 and
M1.S.2 markers lie in the kit's layout of the scan flop
`SDFHx1_ASAP7_75t_L`, one of each in every flop, and the V1.S.4 markers come
from the router's via onto its CLK pin (runs/scan_flop_drc.rst).

## Release 1.3

Release 1.3 is commit 6813d9d's RTL with `close-9`'s layout and views,
signed off by the release run of `close-10` and tagged `v1.3` with its
records. It differs from release 1.2 in the ECO stage and in the RTL.

The ECO stage (`flow/eco.tcl`) now times the routed block at SS, TT and FF
and raises each worst slack of setup, of the fabric crossing and of hold to
a floor, its figure before the IR fixes plus 0.2 ps, by threshold-voltage
swaps that keep every wire (runs/ir_fix.rst, section With timing floors in
the ECO). In `close-8` it made 26 swaps. Against release 1.2's flow
(`close-7`) setup rose at every corner (func +5.2 to +9.3 ps at SS, +135.7
to +147.8 at TT, +185.9 to +192.5 at FF; shift +699.7 to +706.5, +768.5 to
+774.4, +807.5 to +810.3) and hold at SS and TT (+10.8 to +14.4, +5.7 to
+7.1; +1.6 to +1.7 at FF). Every figure is at or above its figure before the
IR fixes, so the IR record shows timing no worse. Power (72.49 mW), IR drop,
clock skew, port skew, area, wire and the SLVT share (12.7%) did not change.

Commit 6813d9d then changed the RTL (section Status), and run `close-9`
laid it out again with the same flow. Against `close-8` setup rose at SS
(+9.3 to +13.0 ps) and fell at TT (+147.8 to +139.2) and FF (+192.5 to
+189.5), hold rose at every corner (+1.7 to +1.8 ps at FF), the cell count
fell from 89,278 to 89,066, power from 72.49 to 72.11 mW, and the worst IR
drop at 1.25 times the power-virus power went from 1.78% to 1.74% on VDD and
from 1.56% to 1.91% on VSS, whose worst now lies at a clock leaf buffer
beside a partition-table macro (runs/signoff.rst, section Sign-off run of
close-9).
The ECO stage made 7 swaps, and every figure is at or above its figure
before the IR fixes.

## Release 1.2

Release 1.2 is commit fd50e3c's flow with `close-6`'s views, signed off by
the release run of `close-6`, tagged `v1.2` with its records. Against
release 1.1 (tag `v1.1`, runs `close-3` and `close-5`) the IR estimate that
drives the clock step keeps the free-running clock tree's power unscaled, so
the step now finds the power virus's hot spot and moved the register-tree
buffer there (runs/ir_fix.rst), and global routing repairs hold once more
after its last legalisation (runs/hold.rst). Hold rose at every corner
(+1.1 to +1.6 ps at FF); setup fell by 0.1 ps at SS and by up to 9.8 ps at
TT, all met.

Closed: function, bench, coverage and mutants; equivalence of RTL, netlist
and layout; every routing, DRC, LVS, timing, electrical, clock, IR, power and
SDC check of the sign-off command; core clock skew, scan shift through
every chain, SLVT share, utilization, macro power and the four-state
simulation; the hand-off views, read back (doc/integration.rst).

Open in release 1.2: setup lower than before the IR fixes at every corner
(by 0.1 ps at SS and up to 9.8 ps at TT against release 1.1), so its IR
record did not show timing no worse (met in release 1.3, section Release
1.3); the router's memory; and the four mutant survivors.

**RTL freeze** is declared at `WINDOW_SECTORS` = 6 and `HOLD_BEATS` = 12: from
here on an RTL change needs a reason from a report, a review finding or a
failing test. The outline is frozen with it, at 46% of the first routed area
and 5:1: core 458.568 x 90.720 um, die 462.888 x 95.040 um (43,993 um²), ten
bump columns (doc/plan.rst, section RTL freeze). Runs before `cts-frozen`
used the earlier outline, core 406.944 x 82.080 um.

The block is one level (`tlr`), implemented flat, so its flat timing is the
level's own timing and there is no separate flat-timing step.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C, 5% OCV | 914 ps | sign-off on the routed block: worst slack +13.0 ps at SS in func, TNS 0 (+139.2 at TT, +189.5 at FF) | `close-9` |
| Hold at FF | met | sign-off: +1.8 ps at FF, +8.5 at TT, +18.9 at SS, in both modes | `close-9` |
| Fabric clock | 2.5 ns | flow's own extraction: +1,007.5 ps (sign-off's slack check gives the worst path of both clocks together) | `route-4` |
| Sustained rate | 1 flit per 7 cycles | 7.000 cycles per flit | bench `workload` |
| First-beat latency, uncontended | at most 12 cycles | 12 | bench `latency` |
| Size | about 50,000 instances, 10 macros | 75,547 cells at synthesis; 89,066 cells and 10 macros routed (window depth 6) | `close-9` |
| Utilization at the outline | 46% | 46.43% of the core routed (`tests/utilization.tcl`, band 46% +/- 1) | `close-9` |
| SLVT share | at most 28% of cells | 12.9% of 89,066 cells (`tests/slvt_share.tcl`) | `close-9` |
| Routing, DRC, LVS | clean | 0 router violations, 0 violations in the judged DRC rules, LVS trace clean | `close-9` |
| Core clock skew | 80 ps | 66.3 ps at SS, 53.9 at TT, 48.2 at FF on extracted parasitics (`tests/clock_skew.tcl`); insertion delay 375.0 to 441.3 ps at SS | `close-9` |
| Power on the power virus | -- | 72.11 mW at TT (sign-off's power check) | `close-9` |
| Macro power | 22.0 mW | passes (`tests/macro_power.py` on sign-off's power table) | `close-9` |
| Static IR drop at 1.25x power-virus power | 3% per rail | VDD 1.74%, VSS 1.91% (`flow/ir.tcl`), worst at route bank 3's SRAM clock driver on the north edge (VDD) and at a clock leaf buffer beside a partition-table macro at the south side of the macro zone (VSS) (2.54% and 2.18% before the IR change, `close-5`); sign-off's ir: 1.53% at 1x against 2.4% (estimates: typical-only SRAM models) | `close-9` |
| Scan | full scan, 16 chains | 16 of 16 chains load and unload a pattern through the final netlist (`tests/scan_shift.sh`) | `close-9` |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 17/20 | CI |

Every figure comes from a run recorded in [runs/](runs/README.rst). Figures on
paths through the SRAMs rest on their typical-only models, and the IR figures
also on the specification's macro power, so they are estimates. `make ci`
passed 7 of 7 checks in a clean clone of commit 582c638 with an empty HOME
in 590 s at the lowest priority, beside the first stages of a rebuild of
`close-9`: the flow to global placement took 481 s, the early sign-off run
95 s and the floorplan check 14 s, with the function checks and the planted
fault (273 s), the four-state simulation (8 s), the window-depth simulations
at depths 6, 7 and 12 (349 s) and the CRC equivalence proof with its fault
(25 s) beside them.

## What is open

- Router time: detailed routing of `close-9` took 14,864 s against 6,493 s
  in `close-8`, with a similar first pass (32,498 violations against
  32,016). The same passes took 6,937 s in `close-10` and 6,184 s in
  `close-11` on another machine, where every other stage also ran faster
  (runs/signoff.rst); the cause of the router's larger ratio was not
  looked into.
- Router memory: detailed routing holds about 1 GB for each 1% of its first
  pass and peaks at 41.5 GB (42.1 GB in `close-8`), whatever the thread
  count or allocator setting (runs/route.rst, section Router memory); what
  it keeps is inside the router. Routing must run alone on this machine.
- Hold buffers: all lie on paths from input ports or on scan-shift paths,
  most on the ingress registers behind `rx_*` (runs/hold.rst); their cause
  is the ports' minimum budget.
- Size: the block is about 78% over the planned 50,000 instances. The
  12-beat hold buffer that the rate needs is the main cause; the window depth
  is already at the lowest value of its range (runs/synthesis.rst).
- Mutants: four survivors stay listed; none shows at the ports or registers
  in a legal run of bench length (runs/bench.rst).

## Using the repository

The project needs the installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage, and faults: the planted RTL fault that the bench must catch), the four-state and window-depth simulations, the CRC equivalence proof and its fault, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make signoff` | every stage from synthesis to GDS, the hand-off views, then `signoff run signoff/tlr.toml` and our own scripts (four-state simulation, clock skew, scan shift through every chain, SLVT share, utilization, macro power, the IR record and the checks' bad inputs); hours |
| `make place` | synthesis, floorplan, scan swap, power grid and placement into `build/tlr/` |
| `make scan_stitch`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | scan chains, clock tree with post-tree repair, global routing with the balance-pad trim and repair, detailed routing, the timing ECO on the extracted routed block (it reroutes only if something misses), fill with the final database and GDS |
| `make handoff` | the views for integration from the final database: GDS, LEF, netlists, SPEF, SDC by mode and Liberty by corner, each read back |
| `make ir`, `make picture` | the IR drop at 1.25 times the power-virus power with its map (after sign-off's power check), the layout picture |
| `make clock-skew`, `make slvt-share`, `make utilization`, `make macro-power`, `make scan-shift` | our own checks on the final database, one at a time |
| `make route-violations` | the router's violations by layer and type, at pins or in the wiring, and by 10 um column |
| `make cell-drc` | the kit's DRC deck on the scan flop's own layout, alone and in abutted rows |
| `make crc-equivalence` | the proof that the CRC by column groups equals the single-tree CRC, and the same proof failing on a copy with a fault put in |
| `make ir_fix`, `make ir_clock`, `make ir-fix-routed` | the IR fix stages on the placed and tree databases, and both laid over a copy of the final database for the record |
| `make ir-hotspots` | the hot spots of the IR map on each rail: place, distance to the nearest bump, power density and the cells that draw most (`flow/ir_hotspots.py`) |
| `python3 flow/lef_pin_table.py views/tlr.lef` | the pin positions by edge in doc/integration.rst, from the LEF abstract |
| `make workload-activity` | the power-virus run's annotated-pin share, toggle rates by unit and lookup read rates, from sign-off's power check |
| `make own-faults`, `make handoff-faults` | each of our own checks run on its bad input, where it must fail |

A stage runs again only when the content of one of its inputs changes.
Detailed routing runs pass by pass: `ROUTE_PASSES=N` caps the passes, and
`ROUTE_STOP_AT` (seconds since the epoch) ends the stage before a pass that
would not finish by then; either way it writes `route.odb` and its DRC
report. `make routed-picture` draws the routed block from the GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model and the SRAM behavioural models |
| `tb/` | the self-checking testbench (`design.json` at the root lists its runs) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages from floorplan to GDS |
| `signoff/` | the sign-off configuration and the locked limits |
| `tests/` | the project's own checks, their bad inputs, and the CI script |
| `doc/` | the plan, the interface specification, the review table and integration notes |
| `runs/` | the table of runs and their records |
