# Lillebaelt-OC

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition of an AI training GPU. It holds 512 element registers of 1,024 bits, each with a 128-bit scale row, in 32 fakeram7_64x256 and 8 fakeram7_128x64 macros, reads operand pairs A and B for microscaling matrix instructions (FP8 E4M3 and E5M2, FP4 E2M1, blocks of 32 or 16 elements), places each scale byte beside its elements, and delivers one 2,304-bit operand set per cycle to the tensor core. It is one hardened level, `lillebaelt_oc`, in ASAP7 at 1.05 GHz.

![placed layout](doc/layout.png)

The picture is the placed layout of run 4 in `runs/README.rst` (commit db88737 for the RTL): element banks in the north and south bands, four slices west to east with their pin channels, the scale banks in the middle of the center band, and the feed output stage in the east strip.

**This design is not signed off.** The flow stops at placement, and no whole sign-off run has been made.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.05 GHz (0.952 ns) at SS, 0.63 V, 100 C | placed setup WNS -247.9 ps, ideal clocks (open) | run 4, db88737 |
| latency, request to feed | at most 6 cycles, equal for every bank | 4 cycles on each of 8 element and 4 scale banks | run 3, bench, 0fdaf33 |
| feed throughput | 2.4 Tb/s at two collectors | 2,420.2 Gb/s | run 3, workload run, 0fdaf33 |
| size | about 80,000 placed cells, `NUM_COLLECTORS` 1 to 3 | 59,244 placed cells at 2; 3 would be nearer (open) | runs 4 and 5 |
| starting utilization | 56% | 56.0% | run 4, floorplan check |
| outline | aspect ratio 1.0 to 1.25 | 360.3 x 308.9 um, 1.17 | run 4 |
| bench coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 29 of 30 and 17 of 20 | run 3 |
| clock insertion and skew | at most 380 ps and 60 ps | not yet run (no clock tree) | |
| static IR drop | at most 2.5% per rail | placement estimate only: macros 1.5%, cells up to 3.4% at clock gates before the tree | run 7 |
| Vt mix | SLVT at most 32% of cells | not yet measured after repair | |
| scan | 16 chains | scan flops swapped in, chains not stitched (open) | run 4 |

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
| `make synth` | synthesis at `NUM_COLLECTORS` = 2 |
| `make place` | floorplan, power grid and placement, each stage redone only when its inputs change |
| `make count` | synthesis at 1, 2 and 3 collectors |
| `make model` | the reference model's self-test |
| `make bench` | `signoff run signoff/lillebaelt_oc.toml --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed DEF |
| `make check-floorplan` | the project's own floorplan and scan check |
| `make picture` | redraws `doc/layout.png` from the placed DEF |

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs the model's self-test, the sign-off's lock, design, bench, coverage and mutants checks, the full-size flow through placement, the early sign-off on the placed DEF, the floorplan and scan check with its planted faults, and the placed-slack check, which fails on negative slack that `signoff/pending` does not list.
