# Lillebaelt-OC

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition of an AI training GPU. It holds 512 element registers of 1,024 bits, each with a 128-bit scale row, in 32 fakeram7_64x256 and 8 fakeram7_128x64 macros, reads operand pairs A and B for microscaling matrix instructions (FP8 E4M3 and E5M2, FP4 E2M1, blocks of 32 or 16 elements), places each scale byte beside its elements, and delivers one 2,304-bit operand set per cycle to the tensor core. It is one hardened level, `lillebaelt_oc`, in ASAP7 at 1.05 GHz.

![floorplan](doc/floorplan.png)

The picture is the floorplan of run 14 in `runs/README.rst` (commit f8d94dd), drawn from its final DEF by `flow/floorplan_picture.py` (`make picture`): the element banks by number in the north and south bands, the four slices west to east with their pin channels, the scale banks in the middle of the center band, the west and east strips, the M8 and M9 straps and the clk tree on M6 and M7. `doc/layout.png` shows the routed layout with every signal layer.

**Release 1.1 is signed off.** `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of commit 68f8f58 (run 15) ended SIGNOFF PASS with 29 checks passed, `frozen` among them, and the project's own checks that it runs all passed. `tb/pending` lists one miss of the project's view check (see Release 1.1).

## Targets and results

All figures are from run 15, the release 1.1 run, unless the row says otherwise. Release 1.0 (run 14) is in `runs/README.rst`.

| target | specification | measured | source |
|---|---|---|---|
| clock | 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup slack +20.2 ps, hold +13.1 ps, the worst over func and shift at SS, TT and FF | sign-off |
| latency, request to feed | at most 6 cycles, equal for every bank | 4 cycles on each of 8 element and 4 scale banks | sign-off bench |
| feed throughput | 2.4 Tb/s | 2,420.2 Gb/s | sign-off bench, workload run |
| size | about 80,000 placed cells, `NUM_COLLECTORS` 1 to 3 | N = 3: 72,553 cells after placement (trial placements 48,389 / 59,244 / 72,122 at N = 1, 2, 3), 100,849 routed with the ECO's 25 cells and 660 spare and tie cells | runs 1, 4, 5, 10, 14 |
| starting utilization | 56% | 56.0% at the floorplan, 59.4% routed | check-utilization |
| outline | aspect ratio 1.0 to 1.25, die at most 116,000 um2 | 360.3 x 320.5 um, 115,486 um2, core aspect 1.13 | sign-off goals |
| clock insertion and skew | at most 380 ps and 60 ps | clk 358.6 ps and 41.9 ps at SS, 296.0 / 39.8 at TT, 266.6 / 44.9 at FF, hclk 117.1 ps and 7.5 ps at SS (cuts now extracted at their resistance, run 15) | check-clock |
| clock pin slew | at most 60 ps at TT | 56.1 ps | sign-off clocks |
| Vt mix | SLVT at most 32% of cells | 1.6% (1,620 of 100,849) | check-vt |
| static IR drop | at most 2.5% per rail | 2.07% on the worst rail | sign-off |
| power | | 302.4 mW at TT, 234.4 mW of it in the macros | sign-off |
| scan | 16 chains, balanced within 10% | 16 chains of 905 and 906 elements, one lockup latch, shift simulated through all 16 | check-scan |
| DRC and LVS | no class of error beyond a stock block's | router clean, deck clean in the 245 windows it ran, LVS passes | sign-off |
| bench coverage and mutants | 90% of lines and branches | 100% of 280 lines and 94 branches, 30 of 30 and 20 of 20 mutants caught | sign-off |
| bank read and grant slack | table for each bank | worst read +237.3 ps (element bank 2), worst grant +115.7 ps (element bank 4), in `runs/bank_slack.rst` | check-bank-slack |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, `frozen` among them | sign-off |

Every slack, power and drop figure that involves the macros rests on their typical-only view and is an estimate.

## Release 1.1

Release 1.1 is a functional ECO on the routed layout of release 1.0, with the same limits and its own sign-off configuration, `signoff/lillebaelt_oc.toml`, whose `[frozen]` table holds pins, pin order, outline and placement to the release 1.0 DEF. It closes two races of the clock-domain crossings at a reset of minimum length (DR-17 in `doc/design_review.rst`), found by the bench's late-resolving synchronizer option (`make bench-late`), and adds 630 spare cells in 30 clusters for later metal-only changes (`doc/plan.rst`, Spare cells). The RTL change and the bench's additions are patches in `eco/`, which make applies to a copy in `build/eco/src`, and the ECO stages in `eco/` work on the database of release 1.0. What changed for the integration is in `doc/integration.rst` (Release 1.1), and run 15 in `runs/README.rst` gives the figures before and after.

Release 1.0 is still built by the same commit: `rtl/`, `tb/`, `flow/` and `constraints/` are those of release 1.0, and `make views` or `make handoff` builds its layout and views unchanged (the DEF of run 15's base build has run 14r's checksum). Its own sign-off configuration and records are those of commit 0570508, whose `make signoff` gave SIGNOFF PASS (run 14r).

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
| `make bench` | `signoff run signoff/lillebaelt_oc.toml --only lock,design,bench,coverage,mutants` on the release 1.1 RTL and bench |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `check-scan`, `check-route` | the project's own floorplan and chain rules, scan shift simulation and routed design check |
| `make reset-four-state` | the four-state reset simulation of the RTL |
| `make reset-four-state-netlist` | the four-state reset simulation of the final netlist from an unknown start |
| `make equivalence` | equivalence of the final netlist and the RTL (`make equivalence-fault` plants a fault that it must find) |
| `make check-clock`, `check-bank-slack`, `check-utilization`, `check-vt` | the project's checks of clock insertion and skew, bank slack, utilization and Vt mix on the final DEF |
| `make eco` | release 1.1: the patched RTL and bench, the ECO stages on the release 1.0 database, GDS and views in `build/lillebaelt_oc_eco/` |
| `make eco-handoff`, `eco-check-views` | the release 1.1 hand-off views, and their read-back |
| `make bench-late` | the crossing tests with late-resolving synchronizers on release 1.1, and the two races on the release 1.0 RTL, which must fail |
| `make check-spares` | every unit within 50 um of a spare of each kind, after three planted faults |
| `make eco-equivalence` | equivalence of the ECO's netlist and the 1.1 RTL |
| `make signoff` | release 1.1: the whole sign-off of a clean build, then the project's own checks on the ECO's layout |
| `make picture` | redraws `doc/floorplan.png`, `doc/layout.png` and `flow/place.png` |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, the sign-off's lock, design, bench, coverage and mutants checks on release 1.1, the full-size flow of release 1.0 through detailed routing and the final netlist, the early sign-off on the placed DEF, the floorplan and scan checks with their planted faults, the scan shift simulation, the placed-slack and routed-design checks (which fail on a miss that `tb/pending` does not list), and the equivalence proof of the final netlist with its planted fault. It then runs the ECO stages of release 1.1 with their routed-design check, the equivalence proof of the ECO's netlist against the 1.1 RTL, `make bench-late`, `make check-spares`, the four-state reset simulation of the 1.1 RTL and the sign-off's `frozen` check. The whole sign-off (`make signoff`) runs outside CI.
