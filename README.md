# Lucanid-TME tag-matching slice

`tme` is one of the four identical MPI tag-matching slices of an HPC NIC. It matches network message headers against
the host's posted receives per communicator, in a relaxed engine (hashed bins, overtaking allowed) and a strict engine
(ordered lists with ANY_SOURCE and ANY_TAG), returns matches to receive DMA and sends everything else to firmware. It
is hardened flat in ASAP7 with 17 SRAM macros, for core_clk at 1.30 ns and, by a scripted timing ECO, 1.25 ns.

![Placed layout](doc/layout.png)

The picture is the placed base database of run route-3 (RTL 032016d, flow of 4d54e31), drawn by
`scripts/layout_picture.py`: way RAMs in four columns around the spine, the strict pool and its links in the west
zone with four rows between stacked RAMs, the FIFO RAMs in the north-west corner, and the M8 and M9 supply mesh every
21.6 um.

The block is **not signed off**. Its third route (route-3) went to GDS and views at 1.30 ns, and the full sign-off of
that database (run signoff-3, recorded in `runs/signoff.csv`) ended in SIGNOFF FAIL with 27 checks passed and one
failed: slack, on hold alone, at three scan input paths (-8.9 ps at SS, -2.2 ps at FF, in both modes). That miss
stands in `signoff/pending`. The RTL is frozen as of commit 9b80a46.

## Targets and results

Figures name the run that made them. Runs are described in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| core_clk, base, setup | 1.30 ns, no negative slack | met: +35.7 ps at SS, +198.4 ps at TT, +256.6 ps at FF, both modes | run signoff-3 (database of route-3) |
| core_clk, base, hold | no negative slack | **missed**: -8.9 ps at SS (scan_in[2]), -2.2 ps at FF (scan_in[0]), 3 endpoints, both modes; +2.4 ps at TT | run signoff-3 |
| core_clk, after ECO | 1.25 ns | not run; placed at 1.25 ns with scan: +1.0 ps | run place-5, commit 92d416f |
| RTL freeze rule | placed slack at least -62 ps at 1.25 ns | +1.0 ps with scan, ideal clocks | run place-5 |
| relaxed throughput | at least 500 ops per 1000 cycles | 500.0 | run signoff-3, bench run workload |
| relaxed latency | at most 7 cycles | 6 | run signoff-3, bench run latency |
| strict walk | at most 2 cycles per entry | 2.00 | run signoff-3, bench run strict |
| routing | no marker | passed (0 in route-3's detailed route and its ECO route) | run signoff-3 |
| DRC | no class beyond a stock block's | passed, 0 judged markers (131 of 651 windows) | run signoff-3 |
| static IR drop | 3% per rail | 2.05% (14.4 mV) | run signoff-3 |
| slew, port buffers | Liberty's 320 ps; a buffer at every port | passed | run signoff-3 |
| power on the workload | reported | 119.5 mW at TT (SRAM estimate 91.0 mW, clock 10.9, leakage 2.3) | run signoff-3 |
| idle power ratio | at most 15% | 4.85% | `make idle_power` on the final database of route-3 |
| SLVT share | at most 32% (base about 24%) | 0.59% | `make slvt` on the final database of route-3 |
| utilization | 48%, about 1.5:1 | 47.2%, core 302 x 203 um | run signoff-3 |
| clock tree | sign-off clocks check | passed; 62.3 ps skew, 335 ps latency at SS | run signoff-3 |
| cells | about 50,000 (ceiling 100,000) | 84,970 synthesized, 88,516 placed | run signoff-3 |
| coverage | 90% of lines and branches | passed | run signoff-3 |
| mutants | 85% of 30, and 70% of 20 in control | 26 of 30, 20 of 20 | run signoff-3 |

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review table (`doc/design_review.rst`), the
protocol models (`make model`), the full RTL with WAYS = 4 and all 17 macros, the reference model and the
self-checking testbench with its figures, mutants, the func and shift constraints, synthesis, floorplan, power grid,
scan insertion with 16 stitched chains and buffered scan ports, placement, the clock tree, routing, the ECO stage on
extracted wires, the finish stage, GDS and the views (LEF, Liberty per corner, netlist, SPEF, SDC), and the full
sign-off of the routed base in both modes at every corner (signoff-3, recorded). In that run every check but slack
passed: function, logic, equivalence, gate-level simulation, crossings, lvs, grid, power, static drop, placement,
routing, DRC, electrical, parasitics, corners, clocks, sdc, constraints, exceptions and goals. The own checks passed
on the same database (`make own_checks`): the four-state reset simulation, the scan shift through every chain, the
SLVT share, the idle power ratio and the clock report. RTL freeze is declared at 9b80a46.

Open: hold at three scan input paths (pending in `signoff/pending`). The port budgets count from the mean clock
arrival, and the ECO and finish stages read the SDC before the extracted parasitics, so they took that mean
without the extracted wires and saw these paths at +6.9 to +8.0 ps; with the SPEF read first, OpenROAD shows -8.4 ps on the worst
path, as sign-off does. The fix, not yet made or run, is for the ECO stage to read the SDC after the SPEF. `make signoff` has not
yet been run end to end from a clean checkout: signoff-3 ran the sign-off command and `make own_checks` side by side
on the database that `make gds views` built. The timing ECO to 1.25 ns has not started. CI (`.ci/run`, which runs `make check`) passed in a fresh clone at a25549d. The four surviving mutants
change only clock gating or the wake-up of the FIFO read side by one cycle, which no port shows.

## Tools

The project needs the `signoff` command (its verdict SIGNOFF PASS is the only sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and rumur for the protocol models.

## Use

| command | what it does |
|---|---|
| `make check` | the test command: lock, design, bench, coverage and mutants by `signoff`, the four-state reset check, the flow through placement, the floorplan check and its bad-input test, the scan shift check, and `signoff --early` on the placed database |
| `make` | synthesis, floorplan, power grid and placement in `build/tme`, then the floorplan check |
| `make gds views` | the clock tree, routing, the ECO stage, the finish stage, the GDS and the Liberty views |
| `make signoff` | everything above, then `signoff run signoff/tme.toml` and the own checks (about five hours from a clean checkout: flow about three, sign-off one, own checks about 40 minutes) |
| `make own_checks` | the own checks on the final database: four-state reset, scan shift, SLVT share, idle power ratio, clock report |
| `make idle_power DB=...` | the idle power ratio of a database |
| `make model` | the Murphi models (outside CI, about 5 minutes) |
| `make CORE_PERIOD_PS=1250 BUILD_DIR=build/p1250 place` | the same flow at 1.25 ns |

`build/` holds every result. Make it a link to a cache folder if you keep results between checkouts. A stage reruns
only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `macros/` | behavioural models of the four SRAM macros and of the clock-gate cell, for simulation |
| `model/` | transaction-level reference model and the Murphi protocol models |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one Yosys or OpenROAD script per stage |
| `scripts/`, `tests/` | own checks and their bad inputs |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | table and records of the runs |
| `doc/` | specification, plan and review |

The figures above come from the runs named in the table, made with the commits named there; this README was last
brought up to date after commit e84d6b7, and runs route-3 and signoff-3 were made from the flow of that commit.
