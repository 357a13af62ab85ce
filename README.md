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

![Placed block, coloured by unit](doc/images/layout.png)

The picture is the placed block of run `place-final` (drawn by
`flow/layout_dump.tcl` and `flow/layout_picture.py`; `make picture` draws the
final database). The route banks stand
against the north edge at the west end, the ingress register and hold buffer
(blue) run along the south edge where the rx pins are, and the window,
crossbar and CRC lie along the north edge under the tx pins.

**Status: not signed off.** On the frozen outline, `make signoff` from a
clean checkout (run `route-3`) met setup and hold at global route after
repair, at 45.7% utilization, and then spent three and a half hours in three
passes of detailed routing, which left 8,015 violations. It has no GDS, no
whole `signoff run`, and `make signoff` has not run to its end. The open
misses are listed in `signoff/pending` and below.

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
| Core clock at SS 0.63 V 100 C, 5% OCV | 914 ps | global-route parasitics after repair: worst slack +5.0 ps, TNS 0 (closest: clock gating check of a window entry) | `route-3` |
| Hold at FF | met | global-route parasitics after repair: +4.4 ps | `route-3` |
| Fabric clock | 2.5 ns | placed: +1,019.5 ps | `place-final` |
| Sustained rate | 1 flit per 7 cycles | 7.000 cycles per flit | bench `workload` |
| First-beat latency, uncontended | at most 12 cycles | 12 | bench `latency` |
| Size | about 50,000 instances, 10 macros | 73,716 cells at synthesis, 88,310 and 5,020 taps after global-route repair (window depth 6) | `route-3` |
| Utilization at the outline | 46% | 45.68% after global-route repair | `route-3` |
| SLVT share | at most 28% of cells | 6.5% after global-route repair | `route-3` |
| Core clock skew | 80 ps | 41.6 ps at SS, 36.4 at TT, 34.2 at FF, placement parasitics, frozen outline (estimate) | `cts-frozen` |
| Static IR drop at 1.25x power-virus power | 3% per rail | VDD 1.52%, VSS 1.26% (estimate, at placement, activity estimated) | `ir-place-final` |
| Scan | full scan, 16 chains | 16 of 16 chains shift through the global-routed netlist | `route-2` |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 100% and 100%; 29/30 and 17/20 | CI |

Every figure comes from a run recorded in [runs/](runs/README.rst). Figures on
paths through the SRAMs rest on their typical-only models, and the IR figures
also on an activity estimate, so they are estimates. `make ci` took 20.7 minutes in
the last clean-clone run with an empty HOME (commit 93ddaff, beside a flow
run on 8 threads), with the function checks and the simulations running beside
the flow to global placement (16.3 minutes), the early run (3.7) and the
floorplan check (0.7).

## What is open

- Detailed routing, GDS, DRC and LVS on the real design, the whole `signoff
  run signoff/tlr.toml` in both modes at both corners, and one `make signoff`
  from a clean checkout to its end. Detailed routing converges too slowly
  (44,705, 9,988 and 8,015 violations after its first three passes, over an
  hour each), and the next pass changes the global-route capacities of M2 and
  M3 to relieve it (runs/route.rst).
- Timing on extracted parasitics. Setup and hold are met only at global
  route; the clock gating checks of the window entry gates are the closest
  setup paths. A timing ECO after detailed routing (`flow/eco.tcl`) exists
  but costs a whole detailed route in this router, so it is not in the flow.
- IR on the power-virus activity from sign-off's power check, the hot-spot
  fixes and the before-and-after record.
- Size: the block is about 80% over the planned 50,000 instances. The
  12-beat hold buffer that the rate needs is the main cause; the window depth
  is already at the lowest value of its range (runs/synthesis.rst).
- The hand-off views (`make handoff`) have run only on a small test block.

## Using the repository

The project needs the installed tools: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with read_slang, Verilator, Icarus Verilog and KLayout.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, mutants, coverage), the four-state and window-depth simulations, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make signoff` | every stage from synthesis to GDS, then `signoff run signoff/tlr.toml` and our own scripts (four-state simulation, clock skew, scan shift through every chain, SLVT share, utilization, macro power, the IR record and the checks' bad inputs); hours |
| `make place` | synthesis, floorplan, scan swap, power grid and placement into `build/tlr/` |
| `make scan_stitch`, `make cts`, `make grt`, `make route`, `make finish` | scan chains, clock tree with post-tree repair, global routing with repair, detailed routing, fill with the final database and GDS |
| `make handoff` | the views for integration from the final database: GDS, LEF, netlists, SPEF, SDC by mode and Liberty by corner, each read back |
| `make ir`, `make picture` | the IR drop at 1.25 times the power-virus power with its map (after sign-off's power check), the layout picture |
| `make clock-skew`, `make slvt-share`, `make utilization`, `make macro-power`, `make scan-shift` | our own checks on the final database, one at a time |
| `make own-faults`, `make handoff-faults` | each of our own checks run on its bad input, where it must fail |

A stage runs again only when the content of one of its inputs changes.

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
