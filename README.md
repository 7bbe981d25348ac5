# Lillebaelt-OC

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition of an AI training GPU. It holds 512 element registers of 1,024 bits, each with a 128-bit scale row, in 32 fakeram7_64x256 and 8 fakeram7_128x64 macros, reads operand pairs A and B for microscaling matrix instructions (FP8 E4M3 and E5M2, FP4 E2M1, blocks of 32 or 16 elements), places each scale byte beside its elements, and delivers one 2,304-bit operand set per cycle to the tensor core. It is hardened as one level, `lillebaelt_oc`, in ASAP7, in parts with the same pins: the 1.05 GHz part, the 1.2 GHz grade `lillebaelt_oc_1200`, and `lillebaelt_oc_lp`, a layout of the 1.05 GHz part with a clock gate at each macro.

![floorplan](doc/floorplan.png)

The floorplan of run 14 (commit f8d94dd): element banks in the north and south bands, four slices with their pin channels, scale banks in the center band, the west and east strips, the M8 and M9 straps and the clk tree. `doc/layout.png` and `doc/layout_1200.png` show the routed layouts of runs 14 and 22.

**Release 1.3 of the 1.05 GHz part is signed off** (run 36, commit 6aed2c6, SIGNOFF PASS with 29 checks, every project check passing). **Release 2.2 of the grade is signed off** (run 37, commit 6d0fe9d, SIGNOFF PASS with 29 checks, every project check passing). **Release 1.2, the power recovery of the 1.05 GHz part, passes the sign-off but is not signed off**: run 38 (commit 6d0fe9d) ended SIGNOFF PASS, at 229.6 mW against the goal of 241.9 mW, but its clock insertion at SS (391.2 ps against 380 ps) and the spare cells' reach of the AHB unit stand in `tb/pending`. The three releases are metal-only changes on the layouts of releases 1.1, 2.1 and of run 34, which make STATUS[2] read 1 whenever STATUS[0] reads 0 (`doc/plan.rst`, Releases 1.3, 2.2 and 1.2).

## Targets and results

Each column is a release run from a clean checkout (`runs/README.rst`). Where the grade's target differs, the row gives both. An ECO keeps every cell, so most figures are those of the layout below it (release 1.1's run 15, release 2.0's run 22, run 34), measured again on the release.

| target | specification | release 1.3, run 36 | release 2.2, run 37 | release 1.2, run 38 | source |
|---|---|---|---|---|---|
| clock | 1.05 GHz (0.952 ns), and 1.2 GHz (0.833 ns) for the grade, at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +20.2 ps, hold +13.1 ps | setup +17.2 ps, hold +12.7 ps | setup +80.6 ps, hold +12.3 ps | sign-off, worst over func and shift at SS, TT and FF |
| latency, request to feed | at most 6 cycles, equal for every bank | 4 cycles on each of 8 element and 4 scale banks | 4 cycles on each bank | 4 cycles on each bank | sign-off bench |
| feed throughput | 2.4 Tb/s, and at least 2,764 Gb/s for the grade | 2,420.2 Gb/s | 2,765.9 Gb/s | 2,420.2 Gb/s | sign-off bench, workload run |
| size | about 80,000 placed cells, `NUM_COLLECTORS` 1 to 3 | N = 3: 72,553 cells after placement, 100,849 routed with the ECO's and the spare cells | N = 3: 73,776 after placement, 105,070 routed | N = 3: 73,441 after placement, 102,937 routed | runs 15, 22, 34 |
| starting utilization | 56% | 56.0% at the floorplan, 59.2% routed | 56.0% at the floorplan in the outline of release 1.1, 59.3% routed | 56.1% at the floorplan in the outline of release 1.1, 59.4% routed | check-utilization |
| outline | aspect ratio 1.0 to 1.25, die at most 116,000 um2; the grade 360.3 x 320.5 um | 360.3 x 320.5 um, 115,486 um2, LEF byte for byte that of release 1.1 | the same, LEF byte for byte that of releases 2.1 and 1.1 | the same, LEF byte for byte that of release 1.1 | sign-off goals and `frozen` |
| clock insertion and skew | at most 380 ps and 60 ps | clk 358.6 / 41.9 ps at SS, 296.0 / 39.8 at TT, 266.6 / 44.9 at FF | clk 378.9 / 54.1 ps at SS, 308.2 / 50.1 at TT, 272.4 / 50.3 at FF; hclk 351.1 / 8.4 ps at SS | clk 391.2 / 53.8 ps at SS (over, in `tb/pending`), 319.3 / 47.0 at TT, 285.4 / 47.7 at FF; hclk 371.3 / 7.4 ps at SS | check-clock |
| clock pin slew | at most 60 ps at TT | 56.1 ps | 54.3 ps | 49.7 ps | sign-off clocks |
| Vt mix | SLVT at most 32% of cells | 1.6% | 7.2% (7,577 of 105,070) | 1.4% (1,443 of 102,937) | check-vt |
| static IR drop | at most 2.5% per rail | 2.07% | 2.37% (VSS, 16.6 mV), within the plan's aim of 2.4% | 1.73% (12.1 mV) | sign-off |
| power | at most 241.9 mW at TT for release 1.2 | 302.4 mW at TT, 234.4 mW in the macros | 346.0 mW at TT, 267.1 mW in the macros | 229.6 mW at TT, 162.6 mW in the macros, 24.1% below release 1.1 | sign-off |
| scan | 16 chains, balanced within 10% | 16 chains of 905 and 906 elements, shift simulated through all 16 | the same, shift simulated through all 16 | 16 chains, shift simulated through all 16 | check-scan |
| DRC and LVS | no class of error beyond a stock block's | router clean, deck clean in the windows it ran, LVS passes | the same | the same | sign-off |
| bench coverage and mutants | 90% of lines and branches | 100% of lines and branches, every mutant found | the same | the same | sign-off |
| bank read and grant slack | table for each bank | worst read +237.3 ps, worst grant +115.7 ps (`runs/bank_slack.rst`, run 15's layout) | worst read +118.6 ps, worst grant +78.7 ps (`runs/bank_slack_1200.rst`) | worst read +183.7 ps, grant +110.8 ps, macro gate enable setup +103.8 ps at SS and hold +129.7 ps at FF (`runs/bank_slack_lp.rst`) | check-bank-slack |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `frozen` against release 1.1 among them | SIGNOFF PASS, 29 checks, `frozen` against release 2.1 among them | SIGNOFF PASS, 29 checks, `frozen` and the power goal among them | sign-off |

Every slack, power and drop figure that involves the macros rests on their typical-only view and is an estimate.

## Releases

| release | part | commit | run | verdict | build command |
|---|---|---|---|---|---|
| 1.0 | `lillebaelt_oc` | 0570508 | 14r | SIGNOFF PASS | `make handoff` |
| 1.1 | `lillebaelt_oc` | 68f8f58 | 15 | SIGNOFF PASS; STATUS[2] reads 0 for one `hclk` cycle after a main reset | `make eco-handoff` (whole sign-off: `make signoff` at a27d826) |
| 1.2 | `lillebaelt_oc_lp` | 6d0fe9d | 38 | SIGNOFF PASS, not signed off: two project checks open | `make lp-signoff THREADS=8`, or `make lp-status-handoff` |
| 1.3 | `lillebaelt_oc` | 6aed2c6 | 36 | SIGNOFF PASS | `make signoff THREADS=8`, or `make status-handoff` |
| 2.0 | `lillebaelt_oc_1200` | ad9fa03 | 22 | SIGNOFF PASS; STATUS[2] as release 1.1 | `make grade-handoff` (whole sign-off: `make grade-signoff` at a27d826) |
| 2.1 | `lillebaelt_oc_1200` | 23b3532 | 24 | SIGNOFF PASS; STATUS[2] as release 1.1 | `make grade-eco-handoff` (whole sign-off: `make grade-eco-signoff` at a27d826) |
| 2.2 | `lillebaelt_oc_1200` | 6d0fe9d | 37 | SIGNOFF PASS | `make grade-signoff THREADS=8`, or `make grade-status-handoff` |

The RTL of record is in `rtl/`. The grade builds it with `OC_DRAIN_CROSSINGS` defined and release 1.2 with `OC_LOW_POWER` (`RTL_DEFINES`). Each layout below a release is built from a copy of `rtl/` with the later changes taken out: release 1.0's with `eco/rtl_status.patch` and `eco/rtl.patch` reversed, the layouts of release 2.0 and of run 34 with `eco/rtl_status.patch` reversed. Releases 1.1 and 2.1 are ECOs on releases 1.0 and 2.0 (`eco/eco.mk`, `eco/eco_1200.mk`, release 2.1 with `eco/rtl_1200.patch`), and releases 1.3, 2.2 and 1.2 are ECOs on releases 1.1, 2.1 and run 34's layout (`eco/status.mk`). On main the released DEFs must come out bit for bit as in their runs (`runs/released_defs.md5`).

## Open

- Release 1.2: the clock insertion at SS (391.2 ps in run 34, 383.8 ps before the leaf split that brought the clock pin slew at TT under 60 ps), which the tree builder's estimate of the gated macro branches sets, and the spare reach of the AHB unit (52.3 um); `tb/pending` and `runs/README.rst` (runs 25 to 35) give the causes. A new layout with the STATUS change came out 50 ps later in clock insertion (run 35), so release 1.2 stays on run 34's layout. Its FF timing model reads the feed outputs 0.4 ps short of hold (flat +10.9 ps with the clock reconvergence credit).
- ID[15:8] does not change with the STATUS change, so software cannot tell release 1.3 from 1.1, 2.2 from 2.1, or release 1.2 from run 34's layout.
- The grade's margins are thin, with 1.1 ps of clock insertion at SS and +17.2 ps of setup.
- The grade's static IR drop meets its aim of 2.4% through placement alone, since no grid lever was applied.
- Release 2.0's SS timing model reads -5.5 ps on `scan_out` against the 380 ps func budget (+13.5 ps flat). Releases 2.1 and 2.2 hold the scan ports to 333 ps.
- DRC ran in the deck's sampled windows only.
- The design's other open weaknesses are listed in `doc/design_review.rst`.

## Building and testing

The project needs the machine's `signoff` command, the tools named in `tools/README.rst` (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator and Python 3. `build/` may be a link to a cache folder, and `make` rebuilds every result from the committed files.

Targets build the 1.05 GHz part by default (`PART=lillebaelt_oc`). `make grade-TARGET` builds the same target for the grade and `make lp-TARGET` for release 1.2 (`PART=lillebaelt_oc_1200` and `PART=lillebaelt_oc_lp`).

| command | what it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis, placement, and the routed layout with its netlists |
| `make handoff`, `make check-views` | the hand-off views, and their read-back |
| `make bench` | the sign-off's bench, coverage and mutant checks |
| `make signoff` | the layouts of releases 1.0, 1.1 and 1.3, the whole sign-off of release 1.3, then the project's own checks |
| `make grade-signoff` | the same for releases 2.0, 2.1 and 2.2 |
| `make lp-signoff` | the same for run 34's layout and release 1.2, with the other released layouts rebuilt and compared with their checksums |
| `make picture` | redraws the pictures in `doc/` |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, the flows of the three parts through detailed routing with the project's checks and their planted faults, the ECO stages of releases 1.1, 1.3, 2.1, 2.2 and 1.2 with their proofs, the `frozen` checks, and a comparison of the released DEFs with their checksums of record. The whole sign-off runs outside CI. Every target and each step of CI are listed in `doc/plan.rst` (Make targets).

CI runs the three layouts side by side (`make -j3`, eight threads each, the threads that the released DEFs were made with), the ECOs of releases 2.1 and 2.2 right after the grade's layout, and the two `frozen` checks against release 1.1 side by side, and prints the time at which each part ends. `.ci/run` of ce492fb on a clean clone with an empty HOME took 49.1 minutes, beside the whole sign-off of release 2.2 and the flows and sign-off of release 1.2 on the same machine: 44 minutes for the layouts, the ECOs and their checks (the grade's layout ended after 35, the 1.05 GHz part after 38, release 2.2 after 43, release 1.2 after 44), and 5 minutes for the frozen checks and the DEF comparison. Most of the time is the three flows, each of which keeps eight threads busy only in placement and routing.

## Documents

- `doc/plan.rst`: structure, floorplan, clocking, power, budgets and each release's changes.
- `doc/interface.rst`: the specification at the ports and registers.
- `doc/design_review.rst`: review findings and the test or run that covers each.
- `doc/integration.rst`: notes for the SM integration, release by release.
- `runs/README.rst`: the runs and their records.
- `tools/README.rst`: the tools, their versions and which one runs each step.
