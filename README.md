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

The picture is release 1.2's block, run `close-6`, drawn from its GDS
(`make routed-picture`, `flow/gds_picture.py`); `close-8`'s abstract differs
from it only on the threshold-voltage layers, so its metal is the same: M2 blue, M3 red, M4 green, M5
amber, M6 magenta and M7 cyan, each over the one below, with the supply
straps of M5 to M7 among them. The route banks stand against the north edge
at the west end. The placement by unit is in doc/images/layout.png
(`make picture`, `flow/layout_dump.tcl` and `flow/layout_picture.py`).

**Status: RTL changed and laid out again, sign-off not yet run; release 1.2
tagged.** Commit 6813d9d changes the RTL: the window admits a beat by its own
sector count and a flit's last sectors leave once beat 3 shows an empty beat
4, so the rate holds at every window depth; a sticky bit keeps a passed
deadline through the six-bit age's wrap; and lookup pipe B builds no
table-read register (doc/plan.rst, runs/bench.rst). The bench's new
packing_rate and deadline_wrap runs fail on the earlier RTL and pass on this
one. Run `close-9` laid it out from an empty build with the committed flow,
to GDS and the hand-off views in views/ (runs/signoff.rst, section Layout of
commit 6813d9d): zero router violations in eight passes, and the ECO stage's
own timing on the extracted block reads setup +13.0 ps at SS, +146.5 at TT
and +196.2 at FF and hold +1.8 ps at FF, every figure at or above its floor.
The sign-off command has not been run on this layout, so it is not signed
off, and the sign-off figures below are those of the earlier RTL.

**Layout of the earlier RTL: signed off (`SIGNOFF PASS`).** Release 1.2
is commit fd50e3c's flow with run `close-6`'s views, signed off by its
release run (`signoff run signoff/tlr.toml --release`, 30 checks passed) and
tagged `v1.2`. Main adds an ECO stage that raises every worst slack to its
figure before the IR fixes by threshold-voltage swaps, without new routing
(commit e5270f9, runs/ir_fix.rst), and the views that it gives. Run `close-8`
is one clean `make signoff` of main (commit 73038ad) in a fresh clone with
an empty build folder, in 4.2 hours: `SIGNOFF PASS`, 29 checks passed, the
rebuilt views byte for byte the committed ones and all our scripts passing
(runs/signoff.rst): zero router violations in seven passes, 26
threshold-voltage swaps, DRC clean in the judged rules, LVS clean, setup met
at every corner (+9.3 ps at SS in func, +147.8 at TT, +192.5 at FF), hold
met in both modes (+1.7 ps at FF), each at or above its figure before the
IR fixes, core clock skew 62.4 ps at SS, utilization 46.53%, and the worst
IR drop at 1.25 times the power-virus power down from 2.54% to 1.78% (VDD)
and from 2.18% to 1.56% (VSS). A release run on `close-8`'s build failed
sign-off's rtl check in the item that only `--release` makes, a comparison
with an optimised elaboration of the RTL (33 registers of lookup pipe B
without partner), so main is not yet a release. Of the deck's
markers in rules that sign-off does not judge, the LIG.S.4-5 and M1.S.2
markers lie in the kit's layout of the scan flop `SDFHx1_ASAP7_75t_L`, one
of each in every flop, and the V1.S.4 markers come from the router's via
onto its CLK pin (runs/scan_flop_drc.rst).

## Since release 1.2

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
record did not show timing no worse (met on main since, section Since
release 1.2); the router's memory; and the four mutant survivors.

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
| Core clock at SS 0.63 V 100 C, 5% OCV | 914 ps | sign-off on the routed block: worst slack +9.3 ps at SS in func, TNS 0 (+147.8 at TT, +192.5 at FF) | `close-8` |
| Hold at FF | met | sign-off: +1.7 ps at FF, +7.1 at TT, +14.4 at SS, in both modes | `close-8` |
| Fabric clock | 2.5 ns | flow's own extraction: +1,007.5 ps (sign-off's slack check gives the worst path of both clocks together) | `route-4` |
| Sustained rate | 1 flit per 7 cycles | 7.000 cycles per flit | bench `workload` |
| First-beat latency, uncontended | at most 12 cycles | 12 | bench `latency` |
| Size | about 50,000 instances, 10 macros | 75,376 cells at synthesis; 89,278 cells and 10 macros routed (window depth 6) | `close-8` |
| Utilization at the outline | 46% | 46.53% of the core routed (`tests/utilization.tcl`, band 46% +/- 1) | `close-8` |
| SLVT share | at most 28% of cells | 12.7% of 89,278 cells (`tests/slvt_share.tcl`) | `close-8` |
| Routing, DRC, LVS | clean | 0 router violations, 0 violations in the judged DRC rules, LVS trace clean | `close-8` |
| Core clock skew | 80 ps | 62.4 ps at SS, 48.3 at TT, 41.1 at FF on extracted parasitics (`tests/clock_skew.tcl`); insertion delay 420.9 to 483.3 ps at SS | `close-8` |
| Power on the power virus | -- | 72.49 mW at TT (sign-off's power check) | `close-8` |
| Macro power | 22.0 mW | passes (`tests/macro_power.py` on sign-off's power table) | `close-8` |
| Static IR drop at 1.25x power-virus power | 3% per rail | VDD 1.78%, VSS 1.56% (`flow/ir.tcl`), worst at the route banks' clock drivers along the north edge of the macro zone (2.54% and 2.18% before the IR change, `close-5`); sign-off's ir: 1.43% at 1x against 2.4% (estimates: typical-only SRAM models) | `close-8` |
| Scan | full scan, 16 chains | 16 of 16 chains load and unload a pattern through the final netlist (`tests/scan_shift.sh`) | `close-8` |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 17/20 | CI |

Every figure comes from a run recorded in [runs/](runs/README.rst). Figures on
paths through the SRAMs rest on their typical-only models, and the IR figures
also on the specification's macro power, so they are estimates. `make ci`
passed 7 of 7 checks in a clean clone with an empty HOME (commit 20c2a12, the
new RTL and its tests) in 850 s at the lowest priority, beside the layout run
`close-9`: the flow to global placement took 701 s, the early sign-off run
127 s and the floorplan check 22 s, with the function checks (271 s), the
four-state simulation (16 s), the window-depth simulations at depths 6, 7
and 12 (544 s) and the CRC equivalence proof with its fault (44 s) beside
them.

## What is open

- Sign-off of commit 6813d9d's layout (`close-9`): `make signoff` of main,
  which reuses an unchanged build, and then a release run. The release run
  on `close-8`'s build had failed the rtl check's comparison with an
  optimised elaboration of the RTL, naming the 33 read registers of lookup
  pipe B (now removed) and `u_parser.parsed_rank[1][1]`, which by the RTL
  always equals `parsed_header[0]`, so synthesis may have merged the two
  (not checked); whether that item passes on this RTL is
  not known yet (runs/signoff.rst).
- Detailed routing of `close-9` took 14,864 s against 6,493 s in `close-8`,
  with a similar first pass (32,498 violations against 32,016); the cause
  was not looked into.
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
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state and window-depth simulations, the CRC equivalence proof and its fault, the flow through global placement, `signoff run --early` on it, and the floorplan check |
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
