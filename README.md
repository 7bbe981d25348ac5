# Lillebaelt-OC

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition of an AI training GPU. It holds 512 element registers of 1,024 bits, each with a 128-bit scale row, in 32 fakeram7_64x256 and 8 fakeram7_128x64 macros, reads operand pairs A and B for microscaling matrix instructions (FP8 E4M3 and E5M2, FP4 E2M1, blocks of 32 or 16 elements), places each scale byte beside its elements, and delivers one 2,304-bit operand set per cycle to the tensor core. It is one hardened level, `lillebaelt_oc`, in ASAP7 at 1.05 GHz.

![routed layout](doc/layout.png)

The picture is the routed layout of run 13 in `runs/README.rst` (RTL of commit 446ac54, flow of the commit that records it) at `NUM_COLLECTORS` = 3: element banks in the north and south bands, four slices west to east with their pin channels, the scale banks in the middle of the center band, and the feed output stage in the east strip.

**This design is not signed off.** The flow runs from RTL to GDS and the hand-off views. The whole sign-off of run 13 ended SIGNOFF FAIL with 27 checks passed and one failed: 125 of the 14,493 clock pins exceed the 60 ps clock slew limit at TT (65.1 ps). Setup, hold, IR drop, DRC, LVS, electrical rules, equivalence, the bench, coverage and mutants all pass. The project's own clock check also finds the clk insertion delay 6.7 ps and the skew 1.2 ps over their limits at SS. These misses stand in `signoff/pending` with their figures.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | sign-off setup slack +67.9 ps, hold +2.7 ps, the worst over func and shift at SS, TT and FF | run 13, whole sign-off |
| placed timing | within about 5% of the period (-48 ps) at placement | met: worst slack +115.4 ps with ideal clocks | run 13 |
| latency, request to feed | at most 6 cycles, equal for every bank | 4 cycles on each of 8 element and 4 scale banks | bench, run 13 whole sign-off |
| feed throughput | 2.4 Tb/s | 2,420.2 Gb/s | bench workload run, run 13 whole sign-off |
| size | about 80,000 placed cells, `NUM_COLLECTORS` 1 to 3 | N = 3: 72,553 cells after placement (trial placements 48,389 / 59,244 / 72,122 at N = 1, 2, 3), 90,426 routed | runs 1, 4, 5, 10, 13 |
| starting utilization | 56% | 56.0% at the floorplan, 58.5% routed | run 13, check-utilization |
| outline | aspect ratio 1.0 to 1.25 | 360.3 x 320.5 um die, core aspect 1.13 | run 12 |
| bench coverage and mutants | 90% of lines and branches | 100% and 100%; 30 of 30 and 20 of 20 mutants caught | run 13, whole sign-off |
| clock insertion and skew | at most 380 ps and 60 ps | clk 386.7 ps and 61.2 ps at SS (open), 310.7 / 42.2 at TT, 274.4 / 42.6 at FF; hclk 120.6 ps and 13.5 ps | run 13, check-clock |
| Vt mix | SLVT at most 32% of cells | 3.8% (3,397 of 90,426) | run 13, check-vt |
| static IR drop | at most 2.5% per rail | VDD 1.97%, VSS 1.82% | run 13, whole sign-off |
| scan | 16 chains, balanced within 10% | 16 chains of 905 to 906 flops, one lockup latch, shift simulated through all 16 | run 13, check-scan |
| DRC and LVS | no class of error beyond a stock block's | router clean; deck clean in the 245 windows it ran; LVS passes | run 13, whole sign-off |
| bank read and grant slack | table for each bank | worst read +254.9 ps (element bank 3), worst grant +147.8 ps (element bank 4), in `runs/bank_slack.rst` | run 13, check-bank-slack |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks passed, clocks failed on clock slew at TT | run 13, whole sign-off |

Every slack and drop figure rests on the macros' typical-only view and is an estimate. The open items are listed in `signoff/pending`.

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
| `make reset-four-state` | the four-state reset simulation |
| `make equivalence` | equivalence of the final netlist and the RTL (`make equivalence-fault` plants a fault that it must find) |
| `make check-clock`, `check-bank-slack`, `check-utilization`, `check-vt` | the project's checks of clock insertion and skew, bank slack, utilization and Vt mix on the final DEF |
| `make signoff` | the whole sign-off of a clean build, then the project's own checks |
| `make picture` | redraws `doc/layout.png` and `flow/place.png` |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, the sign-off's lock, design, bench, coverage and mutants checks, the four-state reset simulation, the full-size flow through detailed routing and the final netlist, the early sign-off on the placed DEF, the floorplan and scan checks with their planted faults, the scan shift simulation, the placed-slack and routed-design checks (which fail on a miss that `signoff/pending` does not list), and the equivalence proof of the final netlist with its planted fault. The whole sign-off (`signoff run signoff/lillebaelt_oc.toml`) runs outside CI.
