# Lillebaelt-OC

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition of an AI training GPU. It holds 512 element registers of 1,024 bits, each with a 128-bit scale row, in 32 fakeram7_64x256 and 8 fakeram7_128x64 macros, reads operand pairs A and B for microscaling matrix instructions (FP8 E4M3 and E5M2, FP4 E2M1, blocks of 32 or 16 elements), places each scale byte beside its elements, and delivers one 2,304-bit operand set per cycle to the tensor core. It is one hardened level, `lillebaelt_oc`, in ASAP7 at 1.05 GHz.

![routed layout](doc/layout.png)

The picture is the routed layout of run 10 in `runs/README.rst` (RTL of commit 446ac54, flow of 6183dbe; run 12 differs only in the power straps and the repairs) at `NUM_COLLECTORS` = 3: element banks in the north and south bands, four slices west to east with their pin channels, the scale banks in the middle of the center band, and the feed output stage in the east strip.

**This design is not signed off.** The flow runs from RTL to GDS and the hand-off views. The whole sign-off of run 10 ended SIGNOFF FAIL on IR drop, DRC, shift-mode hold, slew and port buffers; run 12 fixed hold and slew, and its partial sign-off (slack, electrical, drc, ir) still misses IR drop, one DRC rule and 16 port buffers. These misses stand in `signoff/pending` with their figures.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | sign-off setup slack +104.7 ps, hold +8.5 ps over func and shift at SS, TT and FF | run 12, sign-off slack check |
| placed timing | within about 5% of the period (-48 ps) at placement | -142.7 ps with ideal clocks (open; -2.6 ps in run 10 on the same RTL) | run 12 |
| latency, request to feed | at most 6 cycles, equal for every bank | 4 cycles on each of 8 element and 4 scale banks | bench, 118cbc3 |
| feed throughput | 2.4 Tb/s | 2,420.2 Gb/s | bench workload run, 118cbc3 |
| size | about 80,000 placed cells, `NUM_COLLECTORS` 1 to 3 | N = 3: 72,122 cells after placement (nearest of 48,389 / 59,244 / 72,122), 90,256 routed | runs 1, 4, 5, 10, 12 |
| starting utilization | 56% | 56.0% at the floorplan, 58.5% routed | run 12, check-utilization |
| outline | aspect ratio 1.0 to 1.25 | 360.3 x 320.5 um die, core aspect 1.13 | run 12 |
| bench coverage and mutants | 90% of lines and branches | 100% and 100%; 30 of 30 and 20 of 20 mutants caught | sign-off function checks, 118cbc3 |
| clock insertion and skew | at most 380 ps and 60 ps | clk 370.0 ps and 36.5 ps at SS (304.3 / 31.1 at TT, 273.8 / 36.3 at FF), hclk 117.7 ps and 14.5 ps | run 12, check-clock |
| Vt mix | SLVT at most 32% of cells | 3.4% (3,087 of 90,256) | run 12, check-vt |
| static IR drop | at most 2.5% per rail | VDD 6.38%, VSS 4.82% (open) | run 12, sign-off ir check |
| scan | 16 chains, balanced within 10% | 16 chains of 905 to 906 flops, one lockup latch, shift simulated through all 16 | run 12, check-scan |
| DRC and LVS | no class of error beyond a stock block's | router clean; deck: 6 V1.S.3 markers in the windows it ran (open); LVS passes | run 12 and run 10 sign-off |
| bank read and grant slack | table for each bank | worst read +217.9 ps (element bank 7), worst grant +160.6 ps (element bank 4), in `runs/bank_slack.rst` | run 12, check-bank-slack |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (run 10: 23 checks passed, failed ir, drc, slack, electrical, record) | sign-off of run 10 |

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
| `make final` | then scan stitching, clock tree, global and detailed routing, ECO and the final netlist, DEF, SDC, SPEF and LEF |
| `make views` | the GDS by the KLayout merge and a Liberty model for SS, TT and FF |
| `make count` | synthesis at 1, 2 and 3 collectors |
| `make model` | the reference model's self-test |
| `make bench` | `signoff run signoff/lillebaelt_oc.toml --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `check-scan`, `check-route` | the project's own floorplan and chain rules, scan shift simulation and routed design check |
| `make reset-four-state` | the four-state reset simulation |
| `make eqcheck` | equivalence of the final netlist and the RTL |
| `make check-clock`, `check-bank-slack`, `check-utilization`, `check-vt` | the project's checks of clock insertion and skew, bank slack, utilization and Vt mix on the final DEF |
| `make signoff` | the whole sign-off of a clean build, then the project's own checks |
| `make picture` | redraws `doc/layout.png` and `flow/place.png` |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, the sign-off's lock, design, bench, coverage and mutants checks, the four-state reset simulation, the full-size flow through detailed routing and the final netlist, the early sign-off on the placed DEF, the floorplan and scan checks with their planted faults, the scan shift simulation, the placed-slack and routed-design checks (which fail on a miss that `signoff/pending` does not list), and the equivalence proof of the final netlist with its planted fault. The whole sign-off (`signoff run signoff/lillebaelt_oc.toml`) runs outside CI.
