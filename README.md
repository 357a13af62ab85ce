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

**Status: not signed off.** Run `route-6` (commit dcce11e, the CRC by column
groups and the clock gates by column region) is the first routed block with
zero router violations. It ran every stage from an empty build folder,
detailed routing without a pass cap (seven passes, 89 minutes), and then
`make signoff`, in 9,930 s in all (2.8 hours, runs/signoff.rst). The
sign-off command ended `SIGNOFF FAIL` with 22 checks passed. Routing, drc,
lvs and clocks failed only on their stale pending rows, which are removed:
the block has no router violation, no violation in the judged DRC rules and
a clean LVS trace. Slack and electrical stay open in `signoff/pending`, with
setup 10.4 ps short on five CRC field endpoints, hold 13.7 ps short from a
scan input, and 116 pins over the slew limit. Our clock skew script reads
85.1 ps at SS against 80. The landed main differs from dcce11e only in
splitting the CRC into one module per file, proved equal and tested, and no
`make signoff` has yet run from a clean checkout of it. Of the deck's markers
in rules that sign-off does not judge, the LIG.S.4-5 and M1.S.2 markers lie
in the kit's layout of the scan flop `SDFHx1_ASAP7_75t_L`, one of each in
every flop, and the V1.S.4 markers come from the router's via onto its CLK
pin (runs/scan_flop_drc.rst).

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
| Core clock at SS 0.63 V 100 C, 5% OCV | 914 ps | sign-off on the routed block: worst slack -10.4 ps, 5 endpoints (CRC field); +5.2 ps after repair at global route | `route-6` |
| Hold at FF | met | sign-off: -13.6 ps at FF, 13 endpoints (-13.7 ps at SS, -13.1 at TT), worst from `scan_in[13]` | `route-6` |
| Fabric clock | 2.5 ns | flow's own extraction: +1,007.5 ps (sign-off's slack check gives the worst path of both clocks together) | `route-4` |
| Sustained rate | 1 flit per 7 cycles | 7.000 cycles per flit | bench `workload` |
| First-beat latency, uncontended | at most 12 cycles | 12 | bench `latency` |
| Size | about 50,000 instances, 10 macros | 75,376 cells at synthesis; 90,727 cells and 10 macros routed (window depth 6) | `route-6` |
| Utilization at the outline | 46% | 46.42% of the core (`tests/utilization.tcl`) | `route-6` |
| SLVT share | at most 28% of cells | 12.4% of 90,727 cells (`tests/slvt_share.tcl`) | `route-6` |
| Routing, DRC, LVS | clean | 0 router violations, 0 violations in the judged DRC rules, LVS trace clean | `route-6` |
| Core clock skew | 80 ps | 85.1 ps at SS, 62.7 at TT, 51.5 at FF on extracted parasitics (`tests/clock_skew.tcl`), from `u_lookup_a/result_type[2]` to `u_parser/g_entry[1].pair[8]`; port register skew 28.6 ps | `route-6` |
| Power on the power virus | -- | 73.25 mW at TT (sign-off's power check) | `route-6` |
| Macro power | 22.0 mW | passes (`tests/macro_power.py` on sign-off's power table) | `route-6` |
| Static IR drop at 1.25x power-virus power | 3% per rail | VDD 2.48%, VSS 2.15% (`flow/ir.tcl`); sign-off's ir: 1.99% and 1.72% at 1x against 2.4% (estimates: typical-only SRAM models) | `route-6` |
| Scan | full scan, 16 chains | 16 of 16 chains load and unload a pattern through the final netlist (`tests/scan_shift.sh`) | `route-6` |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 17/20 | CI |

Every figure comes from a run recorded in [runs/](runs/README.rst). Figures on
paths through the SRAMs rest on their typical-only models, and the IR figures
also on an activity estimate, so they are estimates. `make ci` passed 7 of 7
checks in a clean clone with an empty HOME (commit ebc82d1) in about eight
minutes: the flow to global placement took 379 s, the early sign-off run 82 s
and the floorplan check 14 s, with the function checks (157 s), the
four-state simulation (6 s), the window-depth simulations (152 s) and the
CRC equivalence proof with its fault (20 s) beside them.

## What is open

In the order of the next pass (signoff/pending has each figure):

- A `make signoff` from a clean checkout of the landed main, with the
  router uncapped. `route-6` took 2.8 hours stage by stage on commit
  dcce11e, so it fits the six-hour bound with room.
- The last timing misses of `route-6`: setup -10.4 ps on five CRC field
  endpoints, hold -13.7 ps from `scan_in[13]`, 116 slew pins in the parser
  and 8 to 14 capacitance pins in the rewrite unit. Repair at global route
  had met all of them on the global routes' parasitics. A timing ECO on the
  routed database (`flow/eco.tcl`) is the fix, and it is not yet a stage of
  the flow: in this router it reroutes from the guides, which on this block
  costs about as much as the first detailed route.
- Core clock skew of 85.1 ps at SS against 80 on extracted parasitics. The
  latest sinks are parser key pairs whose gated branches carry balance pads
  sized on placement parasitics (runs/signoff.rst).
- IR hot-spot fixes: the drop on the power-virus power is within the limit.
  The fix stages `ir_fix` (straps and via stacks after placement) and
  `ir_clock` (clock buffers out of the hot tiles after the tree) exist and
  were measured on copies of `route-5`'s and `route-6`'s databases
  (runs/ir_fix.rst; on `route-6` the worst point is one register-tree
  buffer in the macro zone, 2.48% at 1.25x before and 2.08% after both
  steps, estimates), but the main chain does not read their databases yet.
  The hand-off views of `route-6` are written and read back (runs/route.rst),
  from a block that is not yet signed off.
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
