# Lillebaelt-OC

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition of an AI training GPU. It holds 512 element registers of 1,024 bits, each with a 128-bit scale row, in 32 fakeram7_64x256 and 8 fakeram7_128x64 macros, reads operand pairs A and B for microscaling matrix instructions (FP8 E4M3 and E5M2, FP4 E2M1, blocks of 32 or 16 elements), places each scale byte beside its elements, and delivers one 2,304-bit operand set per cycle to the tensor core. It is one hardened level, `lillebaelt_oc`, in ASAP7 at 1.05 GHz.

![floorplan](doc/floorplan.png)

The picture is the floorplan of run 14 in `runs/README.rst` (commit f8d94dd), drawn from its final DEF by `flow/floorplan_picture.py` (`make picture`): the element banks by number in the north and south bands, the four slices west to east with their pin channels, the scale banks in the middle of the center band, the west and east strips, the M8 and M9 straps and the clk tree on M6 and M7. `doc/layout.png` shows the routed layout with every signal layer.

**Release 1.0 is signed off.** `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit f8d94dd (run 14) ended SIGNOFF PASS with 27 checks passed, and the project's own checks that it runs all passed. `signoff/pending` is empty.

## Targets and results

All figures are from run 14, the release run, unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +22.0 ps, hold +13.1 ps, the worst over func and shift at SS, TT and FF | sign-off |
| latency, request to feed | at most 6 cycles, equal for every bank | 4 cycles on each of 8 element and 4 scale banks | sign-off bench |
| feed throughput | 2.4 Tb/s | 2,420.2 Gb/s | sign-off bench, workload run |
| size | about 80,000 placed cells, `NUM_COLLECTORS` 1 to 3 | N = 3: 72,553 cells after placement (trial placements 48,389 / 59,244 / 72,122 at N = 1, 2, 3), 100,164 routed | runs 1, 4, 5, 10, 14 |
| starting utilization | 56% | 56.0% at the floorplan, 59.3% routed | check-utilization |
| outline | aspect ratio 1.0 to 1.25, die at most 116,000 um2 | 360.3 x 320.5 um, 115,486 um2, core aspect 1.13 | sign-off goals |
| clock insertion and skew | at most 380 ps and 60 ps | clk 336.1 ps and 37.7 ps at SS, 269.4 / 32.9 at TT, 238.1 / 34.5 at FF; hclk 110.7 ps and 6.8 ps at SS | check-clock |
| clock pin slew | at most 60 ps at TT | 56.1 ps | sign-off clocks |
| Vt mix | SLVT at most 32% of cells | 1.6% (1,590 of 100,164) | check-vt |
| static IR drop | at most 2.5% per rail | VDD 2.07%, VSS 1.94% | sign-off |
| power | | 302.5 mW at TT, 234.4 mW of it in the macros | sign-off |
| scan | 16 chains, balanced within 10% | 16 chains of 905 and 906 elements, one lockup latch, shift simulated through all 16 | check-scan |
| DRC and LVS | no class of error beyond a stock block's | router clean, deck clean in the 245 windows it ran, LVS passes | sign-off |
| bench coverage and mutants | 90% of lines and branches | 100% of 273 lines and 91 branches; 30 of 30 and 20 of 20 mutants caught | sign-off |
| bank read and grant slack | table for each bank | worst read +291.2 ps (element bank 7), worst grant +134.5 ps (element bank 4), in `runs/bank_slack.rst` | check-bank-slack |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | sign-off |

Every slack, power and drop figure that involves the macros rests on their typical-only view and is an estimate.

## Release 1.0

Release 1.0 is the commit that records run 14r, the release verdict on run 14, which was built from the flow of commit f8d94dd (RTL of commit 446ac54). Its sign-off verdict is SIGNOFF PASS, and `signoff/pending` is empty. The hand-off views are built by `make handoff` and described in `doc/integration.rst`. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit cc22fed, with the locked limits beside it, rebuilt run 14 with equal figures and ended SIGNOFF PASS with 29 checks passed, `lock` and `record` among them (run 14r in `runs/README.rst`).

## Documents

- `doc/plan.rst`: the plan, with the units, pipeline, floorplan, clocking, power and budgets.
- `doc/interface.rst`: the specification at the ports and registers, from which the testbench and the model are written.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/integration.rst`: notes for the SM integration team.
- `runs/README.rst`: the table of runs and their records.
- `tools/README.rst`: the tools, their versions and which one runs each step. Synthesis, place and route, simulation and equivalence run on the team's tools named there; the sign-off and the pictures use open tools.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools that `tools/README.rst` names, OpenROAD, Verilator and Python 3. `build/` may be a link to a cache folder; `make` rebuilds every result from the committed files.

| command | what it does |
|---|---|
| `make synth` | synthesis at the default `NUM_COLLECTORS` (3) |
| `make place` | floorplan, power grid and placement, each stage redone only when its inputs change |
| `make final` | then scan stitching, clock tree, global and detailed routing, ECO and the final netlists, DEF, SDC and LEF |
| `make views` | the GDS by the KLayout merge, and SPEF and a Liberty model for SS, TT and FF |
| `make handoff` | the views for the integration, in `build/lillebaelt_oc/handoff/` (see `doc/integration.rst`) |
| `make check-views` | reads every hand-off view back and times the block as a cell and flat, after its bad inputs |
| `make count` | synthesis at 1, 2 and 3 collectors |
| `make model` | the reference model's self-test |
| `make bench` | `signoff run signoff/lillebaelt_oc.toml --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `check-scan`, `check-route` | the project's own floorplan and chain rules, scan shift simulation and routed design check |
| `make reset-four-state` | the four-state reset simulation of the RTL |
| `make reset-four-state-netlist` | the four-state reset simulation of the final netlist from an unknown start |
| `make equivalence` | equivalence of the final netlist and the RTL (`make equivalence-fault` plants a fault that it must find) |
| `make check-clock`, `check-bank-slack`, `check-utilization`, `check-vt` | the project's checks of clock insertion and skew, bank slack, utilization and Vt mix on the final DEF |
| `make signoff` | the whole sign-off of a clean build, then the project's own checks |
| `make picture` | redraws `doc/floorplan.png`, `doc/layout.png` and `flow/place.png` |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, the sign-off's lock, design, bench, coverage and mutants checks, the four-state reset simulation, the full-size flow through detailed routing and the final netlist, the early sign-off on the placed DEF, the floorplan and scan checks with their planted faults, the scan shift simulation, the placed-slack and routed-design checks (which fail on a miss that `signoff/pending` does not list), and the equivalence proof of the final netlist with its planted fault. The whole sign-off (`signoff run signoff/lillebaelt_oc.toml`) runs outside CI.
