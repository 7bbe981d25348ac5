# Lillebaelt-OC

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition of an AI training GPU. It holds 512 element registers of 1,024 bits, each with a 128-bit scale row, in 32 fakeram7_64x256 and 8 fakeram7_128x64 macros, reads operand pairs A and B for microscaling matrix instructions (FP8 E4M3 and E5M2, FP4 E2M1, blocks of 32 or 16 elements), places each scale byte beside its elements, and delivers one 2,304-bit operand set per cycle to the tensor core. It is one hardened level, `lillebaelt_oc`, in ASAP7, in two parts with the same pins: the 1.05 GHz part (release 1.1) and the 1.2 GHz grade `lillebaelt_oc_1200` (release 2.1, a metal-only revision of release 2.0 that gives the grade an ID of its own).

![floorplan](doc/floorplan.png)

The picture is the floorplan of run 14 in `runs/README.rst` (commit f8d94dd), drawn from its final DEF by `flow/floorplan_picture.py` (`make picture`): the element banks by number in the north and south bands, the four slices west to east with their pin channels, the scale banks in the middle of the center band, the west and east strips, the M8 and M9 straps and the clk tree on M6 and M7. `doc/layout.png` shows the routed layout of the 1.05 GHz part with every signal layer, and `doc/layout_1200.png` that of the grade, run 22, both drawn by `make picture` and `make grade-picture`. Release 2.1 changes a few wires below M6 in the AHB corner, which a picture of the whole die does not show.

**Release 1.1 is signed off** (run 15, commit 68f8f58, SIGNOFF PASS, and its project checks pass, the view check since its comparison was corrected in release 2.0's work). **Release 2.0, the 1.2 GHz grade, is signed off** (run 22, commit ad9fa03, SIGNOFF PASS with 29 checks and with the release bars, every project check passing, `tb/pending` empty). **Release 2.1 of the grade is signed off** (run 24, commit 23b3532, SIGNOFF PASS with 29 checks and with the release bars, every project check passing, `tb/pending` empty).

## Targets and results

The 1.05 GHz part's figures are from run 15, the release 1.1 run of commit 68f8f58, the grade's from run 22, the release 2.0 run of commit ad9fa03, and release 2.1's from run 24 of commit 23b3532, each from a clean checkout (`runs/README.rst`). Where the grade's target differs, the row gives both.

| target | specification | 1.05 GHz part, run 15 | 1.2 GHz grade, run 22 | 1.2 GHz grade release 2.1, run 24 | source |
|---|---|---|---|---|---|
| clock | 1.05 GHz (0.952 ns), and 1.2 GHz (0.833 ns) for the grade, at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup +20.2 ps, hold +13.1 ps | setup +17.2 ps, hold +12.7 ps | setup +17.2 ps, hold +12.7 ps | sign-off, worst over func and shift at SS, TT and FF |
| latency, request to feed | at most 6 cycles, equal for every bank | 4 cycles on each of 8 element and 4 scale banks | 4 cycles on each bank | 4 cycles on each bank | sign-off bench |
| feed throughput | 2.4 Tb/s, and at least 2,764 Gb/s for the grade | 2,420.2 Gb/s | 2,765.9 Gb/s | 2,765.9 Gb/s | sign-off bench, workload run |
| size | about 80,000 placed cells, `NUM_COLLECTORS` 1 to 3 | N = 3: 72,553 cells after placement, 100,849 routed with the ECO's and the spare cells | N = 3: 73,776 after placement, 105,070 routed | the same cells as release 2.0, one spare in use | runs 1 to 22 |
| starting utilization | 56% | 56.0% at the floorplan, 59.4% routed | 56.0% at the floorplan in the outline of release 1.1, 59.3% routed | as release 2.0, 59.3% routed | check-utilization |
| outline | aspect ratio 1.0 to 1.25, die at most 116,000 um2; the grade 360.3 x 320.5 um | 360.3 x 320.5 um, 115,486 um2 | the same, LEF byte for byte that of release 1.1 | the same, LEF byte for byte that of release 2.0 | sign-off goals and `frozen` |
| clock insertion and skew | at most 380 ps and 60 ps | clk 358.6 / 41.9 ps at SS, 296.0 / 39.8 at TT, 266.6 / 44.9 at FF | clk 378.9 / 54.1 ps at SS, 308.2 / 50.1 at TT, 272.4 / 50.3 at FF; hclk 351.1 / 8.4 ps at SS | release 2.0's figures at every corner | check-clock |
| clock pin slew | at most 60 ps at TT | 56.1 ps | 54.3 ps | 54.3 ps | sign-off clocks |
| Vt mix | SLVT at most 32% of cells | 1.6% | 7.2% (7,577 of 105,070) | 7.2% (7,577 of 105,070) | check-vt |
| static IR drop | at most 2.5% per rail | 2.07% | 2.37% (VSS, 16.6 mV), within the plan's aim of 2.4% | 2.37% (VSS, 16.6 mV) | sign-off |
| power | | 302.4 mW at TT, 234.4 mW in the macros | 346.0 mW at TT, 267.1 mW in the macros | 346.0 mW at TT, 267.1 mW in the macros | sign-off |
| scan | 16 chains, balanced within 10% | 16 chains of 905 and 906 elements, shift simulated through all 16 | the same, shift simulated through all 16 | the same chains, shift simulated through all 16 | check-scan |
| DRC and LVS | no class of error beyond a stock block's | router clean, deck clean in the 245 windows it ran, LVS passes | the same | the same | sign-off |
| bench coverage and mutants | 90% of lines and branches | 100% of 280 lines and 94 branches, 30 of 30 and 20 of 20 mutants | the same | the same on the patched bench | sign-off |
| bank read and grant slack | table for each bank | worst read +237.3 ps, worst grant +115.7 ps (`runs/bank_slack.rst`) | worst read +118.6 ps (element bank 3), worst grant +78.7 ps (element bank 7) (`runs/bank_slack_1200.rst`) | worst read +118.6 ps, worst grant +78.7 ps, as release 2.0 | check-bank-slack |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, `frozen` among them | SIGNOFF PASS, 29 checks, `frozen` among them | SIGNOFF PASS, 29 checks, `frozen` (base layers, M6 to M9) among them | sign-off |

Every slack, power and drop figure that involves the macros rests on their typical-only view and is an estimate.

## Release 2.1: the grade's ID

Release 2.1 gives `lillebaelt_oc_1200` an ID of its own: ID[15:8] reads 0x11 (part 1, revision 1), where releases 1.0, 1.1 and 2.0 read 0x01 (doc/interface.rst). It is a metal-only change on release 2.0's routed database, which make rebuilds from the same commit: every cell keeps its master and place, fill and decaps included, one spare `AO22` of the AHB unit ANDs the inverted read data of bit 12 with the existing word-0 decode ahead of the `hresetn & phase_read` gating (DR-25), and four nets are rerouted on M2 to M5. The RTL and bench changes are patches in `eco/` (`rtl_1200.patch`, `tb_1200.patch`) that make applies to a copy, so `rtl/` and `tb/` stay those of release 2.0. The stages, their checks and the scan budget are described in doc/plan.rst (Release 2.1), what changes for the integration in doc/integration.rst (Release 2.1), the review in doc/design_review.rst (DR-25 to DR-28), and the runs in runs/README.rst (runs 23 and 24).

Its sign-off configuration, `signoff/lillebaelt_oc_1200_eco.toml`, includes the grade's locked limits, takes the patched sources, and holds base layers, pins, pin order and outline, and the shapes of M6 to M9 with V6 to V8, to release 2.0's DEF in its `frozen` table. Release 2.1's own figures, from run 24:

| figure | release 2.0, run 22 | release 2.1, run 24 |
|---|---|---|---|---|---|
| cells added, removed, resized, moved | | 0, 0, 0, 0 (sign-off `frozen`) |
| nets rerouted | | 4: the word-0 decode (a branch), the data net, the new net into the gating OR2, the cluster's tie net |
| layers whose shapes change (GDS by layer) | | M1 to M5, V1 to V4 (`make grade-eco-masks`) |
| `ahb_hrdata[12]` from the address register, setup at SS / FF | +488.3 / +793.3 ps | +444.4 / +771.0 ps (flow extraction) |
| `hresetn` to `ahb_hrdata[12]`, setup at SS / FF | +157.4 / +247.2 ps | +157.1 / +247.2 ps (flow extraction) |
| setup / hold, sign-off | +17.2 / +12.7 ps | +17.2 / +12.7 ps |
| clk insertion and skew at SS, TT, FF (clock check) | 378.9 / 54.1, 308.2 / 50.1, 272.4 / 50.3 ps | the same |
| static IR drop, power at TT | 2.37%, 346.0 mW | 2.37%, 346.0 mW |
| free spare cells | 1,134 | 1,133, every unit still within its reach of each kind |
| scan ports in func mode | 380 ps, model -5.5 ps at SS on `scan_out` | 333 ps (40% of the period), model +41.5 ps |

Release 2.0 stays buildable and signed off by run 22: `make grade-signoff` rebuilds it bit for bit (DEF checksum beb9e32b) in the same build from which release 2.1 starts.

## Release 2.0: the 1.2 GHz grade

`lillebaelt_oc_1200` runs the main clock at 0.833 ns with the function of release 1.1 cycle for cycle, from the same RTL with one option of its crossing closure (`OC_DRAIN_CROSSINGS`), and is pin compatible with release 1.1: the same outline, signal pins, pin order and M9 supply straps. It is a new layout by the same flow and scripts, with the grade's settings switched on by `make PART=lillebaelt_oc_1200` (`make grade-TARGET` for short), and its own sign-off configuration, `signoff/lillebaelt_oc_1200.toml`, with the locked limits of the grade and a `frozen` check of pins, pin order and outline against the release 1.1 DEF. The constraints take the period from one variable, so the crossing bounds follow it. The levers, the budget at 0.833 ns and the spare cells' reach are in `doc/plan.rst` (Speed grade), the review of the grade in `doc/design_review.rst` (DR-18 to DR-24), what changes for the integration in `doc/integration.rst` (Release 2.0), and the runs in `runs/README.rst` (runs 16 to 22).

The grade's run 22 (`make -j2 grade-signoff THREADS=8 SIGNOFF_ARGS=--record RUN_NAME=22` from a clean checkout of ad9fa03) ended SIGNOFF PASS with 29 checks passed, `frozen` among them, and release 1.0's and 1.1's layouts came out bit for bit as before. `signoff run signoff/lillebaelt_oc_1200.toml --release` on the same build then gave SIGNOFF PASS with 30 checks, `record` and `frozen` among them. The project's checks that the run made pass: clock insertion and skew, bank slack, utilization, Vt mix, scan shift through all 16 chains, the four-state reset runs of the RTL and the routed netlist, the spare cells, `make grade-bench-late` and equivalence, and on the same build the view check (18 of 18). `tb/pending` is empty.

Release 2.0 was first made as run 19 (ac8bd15) with release 1.1's RTL unchanged. There, after a main reset of minimum length with late-resolving synchronizers, `req_ready` rose up to 3 `clk` cycles later than the bench's 24, because the fabric held a CTRL copy that the reset had dropped until both edges of its acknowledge had crossed back. The grade's RTL option `OC_DRAIN_CROSSINGS` withdraws such a request at once and keeps the main ends closed until it has left the synchronizer (doc/plan.rst, Reset recovery), and its review raised the interface's minimum length of `hresetn`, for both parts, to 4 `clk` cycles as well as 2 `hclk` cycles, the longer bound at both parts' periods being the 2 `hclk` cycles (DR-24). Its new netlist needed the clock sizing to try each cell alone (run 20) and two spare clusters for the AHB registers (run 21). The margins are thin: 1.1 ps of clock insertion at SS, and +17.2 ps of setup.

## Release 1.1

Release 1.1 is a functional ECO on the routed layout of release 1.0, with the same limits and its own sign-off configuration, `signoff/lillebaelt_oc.toml`, whose `[frozen]` table holds pins, pin order, outline and placement to the release 1.0 DEF. It closes two races of the clock-domain crossings at a reset of minimum length (DR-17 in `doc/design_review.rst`), found by the bench's late-resolving synchronizer option (`make bench-late`), and adds 630 spare cells in 30 clusters for later metal-only changes (`doc/plan.rst`, Spare cells). Its RTL change is folded into `rtl/` and kept as `eco/rtl.patch`, and the ECO stages in `eco/` work on the database of release 1.0. What changed for the integration is in `doc/integration.rst` (Release 1.1), and run 15 in `runs/README.rst` gives the figures before and after.

## Building each release

| release | commit | command |
|---|---|---|---|---|---|
| 2.1, `lillebaelt_oc_1200` | 23b3532 or later on main | `make grade-eco-signoff THREADS=8`, or `make grade-eco-handoff` for the views alone |
| 2.0, `lillebaelt_oc_1200` | ad9fa03 or later on main | `make grade-signoff THREADS=8`, or `make grade-handoff` for the views alone |
| 1.1, `lillebaelt_oc` | 68f8f58, or main | `make signoff THREADS=8`, or `make eco-handoff` |
| 1.0 | 0570508, or main | `make handoff` (the base layout of release 1.1) |

The RTL and bench of record are those of release 1.1, in `rtl/` and `tb/`, and the grade builds the same RTL with `OC_DRAIN_CROSSINGS` defined (`RTL_DEFINES` in the Makefile, `defines` in `design_1200.json`). Release 1.0's layout is built from `rtl/` with `eco/rtl.patch` applied in reverse to a copy in `build/base/src`, through the same flow scripts, whose grade settings are off for it. On main its DEF comes out bit for bit as in run 14r, and the ECO of release 1.1 as in run 15 (DEF checksums 421bda72 and bd0414c3). Release 2.1 is built from `rtl/` and `tb/` with `eco/rtl_1200.patch` and `eco/tb_1200.patch` applied to a copy in `build/eco_1200/src`, on the database of release 2.0. Release 1.1's whole sign-off was not run again on main; its verdict is that of run 15 on 68f8f58, and release 2.0's is that of run 22 on ad9fa03.

## Documents

- `doc/plan.rst`: the plan, with the units, pipeline, floorplan, clocking, power and budgets.
- `doc/interface.rst`: the specification at the ports and registers, from which the testbench and the model are written.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/integration.rst`: notes for the SM integration team.
- `runs/README.rst`: the table of runs and their records.
- `tools/README.rst`: the tools, their versions and which one runs each step. Synthesis, place and route, simulation and equivalence run on the team's tools named there; the sign-off and the pictures use open tools.

## Building and testing

The project needs the machine's `signoff` command (the sign-off), the tools that `tools/README.rst` names, OpenROAD, Verilator and Python 3. `build/` may be a link to a cache folder; `make` rebuilds every result from the committed files.

Every target builds the 1.05 GHz part by default (`PART=lillebaelt_oc`, in `build/lillebaelt_oc/` and `build/lillebaelt_oc_eco/`). `make grade-TARGET` builds the same target for the 1.2 GHz grade (`PART=lillebaelt_oc_1200`, in `build/lillebaelt_oc_1200/`), for example `make grade-place`, `grade-handoff`, `grade-check-views` or `grade-signoff`.

| command | what it does |
|---|---|---|---|---|---|
| `make synth` | synthesis at the default `NUM_COLLECTORS` (3) |
| `make place` | floorplan, power grid and placement, each stage redone only when its inputs change |
| `make final` | then scan stitching, clock tree, global and detailed routing, the shift stage, for the grade its spare cells, the eco stage and the final netlists, DEF, SDC and LEF |
| `make views` | the GDS by the KLayout merge, and SPEF and a Liberty model for SS, TT and FF |
| `make handoff` | the views for the integration, in `build/PART/handoff/` (see `doc/integration.rst`) |
| `make check-views` | reads every hand-off view back and times the block as a cell and flat, after its bad inputs |
| `make count` | synthesis at 1, 2 and 3 collectors |
| `make model` | the reference model's self-test |
| `make bench` | `signoff run signoff/PART.toml --only lock,design,bench,coverage,mutants`, the grade's at `+period_ns=0.833` |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan`, `check-scan`, `check-route` | the project's own floorplan and chain rules, scan shift simulation and routed design check |
| `make reset-four-state` | the four-state reset simulation of the RTL |
| `make reset-four-state-netlist` | the four-state reset simulation of the final netlist from an unknown start |
| `make equivalence` | equivalence of the final netlist and the RTL (`make equivalence-fault` plants a fault that it must find) |
| `make check-clock`, `check-bank-slack`, `check-utilization`, `check-vt` | the project's checks of clock insertion and skew, bank slack (with `RUN_NAME`, the run that the table names), utilization and Vt mix on the final DEF |
| `make eco` | release 1.1: the ECO stages on the release 1.0 database, GDS and views in `build/lillebaelt_oc_eco/` |
| `make eco-handoff`, `eco-check-views` | the release 1.1 hand-off views, and their read-back |
| `make grade-eco`, `grade-eco-handoff`, `grade-eco-check-views` | release 2.1: the ID fix on the release 2.0 database, its GDS and views in `build/lillebaelt_oc_1200_eco/`, the hand-off and its read-back |
| `make grade-eco-masks` | the layers whose shapes differ between the GDS of releases 2.0 and 2.1, with M6 to M9 held, after a comparison with release 1.1's GDS that must fail |
| `make grade-check-path-classes CHECK_SPEF=FILE` | the worst path of each class of the plan's budget table at 0.833 ns |
| `make bench-late` | the crossing tests with late-resolving synchronizers on the RTL at the part's clock, and the two races on the release 1.0 RTL, which must fail; for the grade also the patched bench of release 2.1 on the RTL of releases 2.0 and 2.1, the DR-24 test at `clk` 3.3 ns, and a fabric reset under the minimum, the other release's ID and an ungated word-0 term, which must fail |
| `make check-spares` | every unit within reach of a spare of each kind (50 um, for the grade's west units 30 um), after three planted faults |
| `make eco-equivalence` | equivalence of the ECO's netlist and the 1.1 RTL, or for the grade of release 2.1's netlist and the patched RTL, which must differ from release 2.0's |
| `make signoff` | the whole sign-off of a clean build, then the project's own checks, on release 1.1's ECO layout or, as `make grade-signoff`, on the grade's layout |
| `make grade-eco-signoff` | the whole sign-off of release 2.1 (`signoff/lillebaelt_oc_1200_eco.toml`), then the project's own checks on its layout |
| `make picture` | redraws `doc/floorplan.png`, `doc/layout.png` and `flow/place.png`, and for the grade `doc/layout_1200.png` |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, then both parts side by side. For the 1.05 GHz part: the sign-off's lock, design, bench, coverage and mutants checks, the full-size flow of release 1.0 through detailed routing and the final netlist, the early sign-off on the placed DEF, the floorplan and scan checks with their planted faults, the scan shift simulation, the placed-slack and routed-design checks (which fail on a miss that `tb/pending` does not list), the equivalence proof of the final netlist with its planted fault, the ECO stages of release 1.1 with their routed-design check, the proof of the ECO's netlist against the RTL, `make bench-late`, `make check-spares`, the four-state reset simulation of the RTL and the sign-off's `frozen` check. For the grade: the same sign-off checks of the bench at 0.833 ns, its full flow through detailed routing with the same checks, equivalence, the spare cells and `make bench-late` at 0.833 ns, and then its `frozen` check against the release 1.1 layout. Last come release 2.1's ECO stages on the grade's layout, its routed-design check, the proofs against the patched RTL and against release 2.0's, and its `frozen` check against release 2.0. The whole sign-off (`make signoff`, `make grade-signoff`, `make grade-eco-signoff`) runs outside CI.
