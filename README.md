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

The picture is the routed block of run `route-6`, drawn from its GDS
(`make routed-picture`, `flow/gds_picture.py`): M2 blue, M3 red, M4 green, M5
amber, M6 magenta and M7 cyan, each over the one below, with the supply
straps of M5 to M7 among them. The route banks stand against the north edge
at the west end. The CRC's partial sums leave only a few short M7 wires near
the middle, where the single-tree CRC of earlier runs had a wide M7 patch
(runs/crc.rst). The placement by unit is in
doc/images/layout.png (`make picture`, `flow/layout_dump.tcl` and
`flow/layout_picture.py`).

**Status: not signed off.** Run `route-5` is the first `make signoff` from a
clean checkout (commit 9f8485d, `ROUTE_PASSES=1 make signoff`): it rebuilt
every stage to GDS, ran the whole `signoff run signoff/tlr.toml` in both
modes at three corners, and ran our own scripts, in 15,530 s (4.3 hours;
the flow 9,634 s, the sign-off command 5,395 s). Detailed routing was
capped at one pass to fit that time, so 37,592 routing violations remain
(6,116 after two passes in `route-4`). The sign-off run ended `SIGNOFF FAIL`
with 19 checks passed, routing, drc, lvs, slack, clocks and electrical open
in `signoff/pending`, and rtl and sdc failed only because their pending
rows were no longer needed: both checks passed every comparison, and the
rows are removed (runs/signoff.rst). Of the deck's markers in rules that
sign-off does not judge, the LIG.S.4-5 and M1.S.2 markers lie in the kit's
layout of the scan flop `SDFHx1_ASAP7_75t_L`, one of each in every flop, and
the V1.S.4 markers come from the router's via onto its CLK pin
(runs/scan_flop_drc.rst).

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
| Core clock at SS 0.63 V 100 C, 5% OCV | 914 ps | sign-off on the routed block (one routing pass, 37,592 violations left): worst slack -82.9 ps, 173 endpoints; -31.3 ps after repair at global route | `route-5` |
| Hold at FF | met | sign-off: -10.5 ps, 317 endpoints (-5.5 ps at SS, -2.1 ps at TT) | `route-5` |
| Fabric clock | 2.5 ns | flow's own extraction: +1,007.5 ps | `route-4` |
| Sustained rate | 1 flit per 7 cycles | 7.000 cycles per flit | bench `workload` |
| First-beat latency, uncontended | at most 12 cycles | 12 | bench `latency` |
| Size | about 50,000 instances, 10 macros | 73,809 cells at synthesis; 90,777 cells and 10 macros routed (window depth 6) | `route-5` |
| Utilization at the outline | 46% | 46.20% of the core (`tests/utilization.tcl`) | `route-5` |
| SLVT share | at most 28% of cells | 6.2% of 90,777 cells (`tests/slvt_share.tcl`) | `route-5` |
| Core clock skew | 80 ps | 124.4 ps at SS, 99.6 at TT, 84.2 at FF on extracted parasitics (`tests/clock_skew.tcl`), from `u_lookup_b/result_type[1]` to `u_rewrite/rw_data[635]`; 41.6 ps at SS on placement parasitics in `cts-frozen` | `route-5` |
| Power on the power virus | -- | 75.61 mW at TT (sign-off's power check, 22.10 mW of it in the macros) | `route-5` |
| Macro power | 22.0 mW | 22.000 mW (`tests/macro_power.py` on sign-off's power table) | `route-5` |
| Static IR drop at 1.25x power-virus power | 3% per rail | VDD 2.11%, VSS 2.56% (`flow/ir.tcl`); sign-off's ir: 1.69% and 2.05% at 1x against 2.4% (estimates: typical-only SRAM models) | `route-5` |
| Scan | full scan, 16 chains | 16 of 16 chains load and unload a pattern through the final netlist (`tests/scan_shift.sh`; 15 core chains of 1,451 or 1,452 flops, the fabric chain of 106) | `route-5` |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 17/20 | CI |

Every figure comes from a run recorded in [runs/](runs/README.rst). Figures on
paths through the SRAMs rest on their typical-only models, and the IR figures
also on an activity estimate, so they are estimates. `make ci` passed 7 of 7
checks in a clean clone with an empty HOME (commit 6884342) in about 9.5
minutes: the flow to global placement took 435 s, the early sign-off run 79 s
and the floorplan check 15 s, with the function checks (168 s), the
four-state simulation (7 s), the window-depth simulations (165 s) and the
CRC equivalence proof with its fault (25 s) beside them.

## What is open

In the order of the next pass (signoff/pending has each figure):

- Detailed routing: 37,592 violations after the one pass of `route-5`
  (6,116 after two passes in `route-4`), most of them end-of-line keep-out
  and spacing on M2 and M4 between x = 125 and 400 um (the crossbar, CRC
  and ingress), with M1 spacing between the pins of neighbouring cells.
  They make sign-off's routing, drc and lvs checks fail. Of the 31,631
  that the router's report lists, 56% lie at a pin of their own nets, nearly
  all on M1 and M2, and those on M4 and above lie in the wiring
  (`make route-violations`, runs/route.rst). A spread placement (`spread-1`,
  now the flow's) cut the first pass's count by 8 to 9% at the points where
  it could be compared, for 10% more wire. The first pass takes 40 minutes
  and about 40 GB on twelve threads; why the router needs that much memory
  is not known, and nothing large can run beside it.
- Timing on the routed block: -82.9 ps of setup and -10.5 ps of hold,
  908 pins over the slew limit at SS (CRC), port register skew of 46.6 ps
  against 45.7, and core clock skew of 124.4 ps at SS against 80
  (`tests/clock_skew.tcl`). The routed wires are longer than the global
  routes that repair saw. A timing ECO (`flow/eco.tcl`) costs a whole
  detailed route in this router, so it is not in the flow yet.
- IR hot-spot fixes: the drop on the power-virus power is within the
  limit (runs/ir_route.rst). The fix stages `ir_fix` (straps and via stacks
  after placement) and `ir_clock` (clock buffers out of the hot tiles after
  the tree) exist and were measured on copies of `route-5`'s databases
  (runs/ir_fix.rst), but the main chain does not read their databases yet,
  because their new M6 and M7 shapes have not been routed around.
- Size: the block is about 80% over the planned 50,000 instances. The
  12-beat hold buffer that the rate needs is the main cause; the window depth
  is already at the lowest value of its range (runs/synthesis.rst).

## Using the repository

The project needs the installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state and window-depth simulations, the CRC equivalence proof and its fault, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make signoff` | every stage from synthesis to GDS, then `signoff run signoff/tlr.toml` and our own scripts (four-state simulation, clock skew, scan shift through every chain, SLVT share, utilization, macro power, the IR record and the checks' bad inputs); hours |
| `make place` | synthesis, floorplan, scan swap, power grid and placement into `build/tlr/` |
| `make scan_stitch`, `make cts`, `make grt`, `make route`, `make finish` | scan chains, clock tree with post-tree repair, global routing with repair, detailed routing, fill with the final database and GDS |
| `make handoff` | the views for integration from the final database: GDS, LEF, netlists, SPEF, SDC by mode and Liberty by corner, each read back |
| `make ir`, `make picture` | the IR drop at 1.25 times the power-virus power with its map (after sign-off's power check), the layout picture |
| `make clock-skew`, `make slvt-share`, `make utilization`, `make macro-power`, `make scan-shift` | our own checks on the final database, one at a time |
| `make route-violations` | the router's violations by layer and type, at pins or in the wiring, and by 10 um column |
| `make cell-drc` | the kit's DRC deck on the scan flop's own layout, alone and in abutted rows |
| `make crc-equivalence` | the proof that the CRC by column groups equals the single-tree CRC, and the same proof failing on a copy with a fault put in |
| `make ir_fix`, `make ir_clock`, `make ir-fix-routed` | the IR fix stages on the placed and tree databases, and both laid over a copy of the final database for the record |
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
