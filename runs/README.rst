Runs of lillebaelt_oc
=====================

Every run below was made on the full-size design with ``NUM_COLLECTORS`` = 2 unless the row says otherwise. Slack is at the SS corner with the full constraints of ``constraints/func.sdc`` (5% derates, 30 ps setup uncertainty) and ideal clocks, from placement-stage wire estimates. Timing through the macros rests on their typical-only view with a 10% derate, so every slack here is an estimate. Overflow is global-routing overflow in tracks. No run has reached clock tree synthesis or detailed routing yet, so the DRC column is empty.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL / flow)
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - 1 synthesis at N = 1, 2, 3
     - af37df7 / 808d285
     - synthesis
     - +20, +14, +1 (estimate)
     -
     -
     -
     -
     - 5,087 / 7,154 / 9,234 um2 of cells
   * - 2 trial placement, density 0.45
     - c9a62e5 / working copy
     - placement
     - -463
     - -5,397
     - -7
     - 10,519
     -
     -
   * - 3 sign-off function checks
     - db88737 / -
     - RTL checks
     -
     -
     -
     -
     -
     -
   * - 4 flow through placement, feed stage fenced in the east strip
     - db88737 / 86569fa
     - placement
     - -247.9
     - -1,489
     - -7.3
     - not measured
     -
     - 59,244 cells, 9,185 um2, 56.0% starting utilization
   * - 5 trial placement at N = 1 and 3
     - af37df7 / 86569fa
     - placement (N = 3 stopped at the grid check)
     - -213.4 (N = 1)
     - -1,463 (N = 1)
     - -7.3
     -
     -
     - 48,389 cells at N = 1
   * - 4b as run 4, in a separate build folder
     - db88737 / 86569fa
     - placement
     - -145.6
     - -2,420
     - -7.3
     - 10,208
     -
     - 61,218 cells, 9,262 um2
   * - 6 as run 4 without the east strip fence
     - db88737 / 86569fa less the fence
     - placement
     - -155.6
     - -801
     - -7.3
     - not measured
     -
     - 58,680 cells, 9,405 um2
   * - 8 as run 4 with one copy of the feed head register per lane
     - db88737 plus a working-copy change of oc_feed / 86569fa
     - placement
     - -207.7
     - -3,145
     - -7.3
     - not measured
     -
     - 60,902 cells, 9,295 um2
   * - 7 as run 6 with setup repair after design repair
     - db88737 / 86569fa less the fence, plus repair_timing
     - placement
     - -208.0
     - -491
     - -7.3
     - not measured
     -
     - 59,087 cells, 9,210 um2

Run 1: synthesis at each collector count
----------------------------------------

The first synthesis counted cells at each allowed value of ``NUM_COLLECTORS``, with registers kept by name for the equivalence checks. Macros are not counted.

===============  ========  ========  ===========  ================
NUM_COLLECTORS   cells     flops     clock gates  cell area (um2)
===============  ========  ========  ===========  ================
1                33,270    9,591     18           5,087
2                45,032    12,039    28           7,154
3                58,898    14,492    38           9,234
===============  ========  ========  ===========  ================

Each collector adds about 13,800 cells, mostly the 8:1 element select of its two slots (1,024 bits each) and the 2,360 slot flip-flops. The shared part is about 19,500 cells, of which the writeback registers (1,171 flops) and the feed output and skid registers (4,640 flops) are most.

Run 2 and run 5: trial placement and the collector count
---------------------------------------------------------

Placement adds buffers and repair cells to the synthesized count: 45,032 became 59,244 cells at N = 2 (run 4) and 33,270 became 48,389 at N = 1 (run 5), factors of 1.32 and 1.45. The N = 3 trial placement ran on a floorplan whose power grid stage failed (64 vias of the M1 to M9 stacks obstructed at the north edge of the taller N = 3 core), so the placement was run without a grid and stopped at the grid check before it printed its count. Scaled by the N = 2 factor, N = 3 comes to about 78,000 placed cells (an estimate), against about 59,000 at N = 2 and 48,000 at N = 1. N = 3 is therefore the value nearest the planned 80,000 cells. The default in ``rtl/lillebaelt_oc.sv`` is still 2 in this commit, because the power grid does not yet build at the N = 3 outline; the change is listed in ``signoff/pending`` as ``num_collectors``.

Run 2, on the first RTL, showed the feed select as the worst path (-463 ps at a target density of 0.45). A density of 0.35 cut overflow from 10,519 to 7,361 tracks, and the RTL then registered the feed select per slice and the arbiter's eligibility per scale bank.

Run 3: function checks of the sign-off
--------------------------------------

``signoff run signoff/lillebaelt_oc.toml --only lock,design,bench,coverage,mutants`` passed every check. All ten bench runs pass; the figures are 4 cycles of latency on each of the eight element banks and four scale banks (``bench_latency_max_cycles`` 4) and 2,420.2 Gb/s in the workload run (``bench_feed_gbps``). Coverage is 100% of 273 lines and 91 branches. The mutants check caught 29 of 30 mutants over all modules and 17 of 20 in control logic. The survivors are listed in doc/design_review.rst under open weaknesses.

Run 4 and run 6: placement at N = 2
-----------------------------------

The flow ran from a clean build folder in six minutes on eight threads: synthesis, floorplan, power grid, placement, then ``signoff run --early`` on the placed DEF (lock, placement taps, sdc, constrained and exceptions all pass) and the floorplan check (14 items pass, scan chains open).

Worst path of each group in run 4:

==============================  ==========
group                           slack (ps)
==============================  ==========
element bank read               337.6
scale bank read                 525.5
grant to address and enable     158.2
writeback to macro data         211.0
feed to output registers        -247.9
request port in / out           191.1 / 102.6
writeback port in / out         206.2 / 86.0
feed port in / out              66.6 / 58.2
AHB port in / out               79.4 / 193.1
reset in                        362.6
==============================  ==========

Only the feed path misses. In run 6 its worst path leaves ``u_feed.slice[0].head[1]`` at 63 ps, reaches the select gate at 279 ps after a buffer tree of fanout 576, and then spends 780 ps on the way to the output register, most of it in two BUFx2 cells driving long wires (263 ps and 202 ps each). The select is placed beside the collector slots and the output register in the east strip, so the set crosses the center band after its select. The same flow gave -247.9 ps in run 4 and -145.6 ps in run 4b, so placements of this netlist differ by about 100 ps from run to run. Against that spread, leaving out the fence of the east strip (run 6, -155.6 ps) and adding setup repair at placement (run 7, -208.0 ps) decided nothing, and neither was adopted. Sixteen copies of the head register in place of four (run 8, -207.7 ps) did not help either, so the select's buffer tree is not the cause; the time goes into the wire after the select. Global routing of run 4b overflowed on 10,208 edges (0.1% of the die above capacity, worst spot 109%). The cause is structural: the slice 0 and 1 data must cross most of the center band after the select in the same cycle. The next step is to place the output stage of each slice along its path rather than all in the east strip, or to give the set a register stage on its way east at the cost of one cycle of latency (5 against the limit of 6). The miss is listed in ``signoff/pending`` as ``place_setup_slack``.

What was not run: clock tree, routing, the whole sign-off, gate-level simulation, equivalence and the scan shift simulation. The bench was run once under the four-state simulator, where every run fails because the CTRL crossing starts unknown (doc/design_review.rst, open weaknesses).
