Runs of lillebaelt_oc
=====================

Every run below was made on the full-size design with ``NUM_COLLECTORS`` = 2 unless the row says otherwise. Slack is at the SS corner with the full constraints of ``constraints/func.sdc`` (5% derates, 30 ps setup uncertainty) and ideal clocks, from placement-stage wire estimates. Timing through the macros rests on their typical-only view with a 10% derate, so every slack here is an estimate. Overflow is global-routing overflow in tracks. Up to run 8 slack is from placement with ideal clocks. From run 9 on, the figure is that of the last stage reached, on extracted wires after detailed routing. The DRC column counts the router's markers after detailed routing.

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
   * - 9 first full flow at N = 3
     - 51d3b0c / flow scripts as first committed in 9de145e
     - GDS
     - +126.9 (routed, extracted)
     - 0
     - +0.9
     - 0
     - 20
     - cells not counted, 245 scan enable slew misses
   * - 10 full flow at N = 3, rows apart, tree retuned
     - RTL of 446ac54 / 6183dbe
     - GDS
     - +97.3 (routed, extracted)
     - 0
     - +3.3
     - 0
     - 0
     - 91,484 cells, 13,252 um2, SLVT 4.0%
   * - 11 feed stage register (latency 5), synthesis only
     - 6fb13b3, withdrawn in 446ac54
     - synthesis
     - -0.2 (ideal)
     -
     -
     -
     -
     - 65,957 cells against 58,893
   * - 12 shift hold stage, port buffers kept, slew margins, west pair of M9 straps
     - RTL of 446ac54 / cf988db
     - GDS and views
     - +104.7 (sign-off slack check)
     - 0
     - +8.5 (sign-off, func and shift)
     - 0
     - 0 (router); 6 V1.S.3 in the deck's sampled windows
     - 90,256 cells, 13,215 um2, SLVT 3.4%
   * - 13 port buffers, second setup repair, paired M9 straps, flop moves and V1 obstructions, half density at channel mouths
     - RTL of 446ac54 / the commit that records this run
     - GDS, views and the whole sign-off
     - +67.9 (whole sign-off, layout 13d)
     - 0
     - +2.7 (whole sign-off, func and shift, layout 13d)
     - 0
     - 0 (router); V1.S.3 in the sampled windows: 12, 30, 89 and 0 on layouts 13a to 13d
     - 90,426 cells with a function, 13,220 um2, SLVT 3.8% (layout 13d)
   * - 14 clock tree with BUFx24 upper levels and a 75 ps slew aim, clock check with the sign-off's cut resistances, hold delay cells, wider flop search, BUFx6f on weak drivers of wide nets
     - RTL of 446ac54 / the commit that records this run
     - GDS, views and the whole sign-off from a clean checkout
     - +22.0 (whole sign-off)
     - 0
     - +13.1 (whole sign-off, func and shift)
     - 0
     - 0 (router); deck clean in its sampled windows
     - 100,164 placed cells, 13,916 um2 of cells, 59.3% utilization, SLVT 1.6%
   * - 14r release verdict: run 14 rebuilt with ``--release``
     - RTL of 446ac54 / cc22fed
     - GDS, views, hand-off and the whole sign-off from a clean checkout
     - +22.0 (whole sign-off)
     - 0
     - +13.1 (whole sign-off, func and shift)
     - 0
     - 0 (router); deck clean in its sampled windows
     - 100,164 placed cells, 13,916 um2 of cells, 59.3% utilization, SLVT 1.6%
   * - 15 release 1.1: functional ECO on the layout of release 1.0, with spare cells
     - 1.1 patch on 446ac54 / 68f8f58
     - ECO stages, GDS, views and the whole sign-off from a clean checkout
     - +20.2 (whole sign-off)
     - 0
     - +13.1 (whole sign-off, func and shift)
     - 0
     - 0 (router); deck clean in its sampled windows
     - 100,849 placed cells, 13,998 um2 of cells, 59.4% utilization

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

Placement adds buffers and repair cells to the synthesized count: 45,032 became 59,244 cells at N = 2 (run 4) and 33,270 became 48,389 at N = 1 (run 5), factors of 1.32 and 1.45. The N = 3 trial placement ran on a floorplan whose power grid stage failed (64 vias of the M1 to M9 stacks obstructed at the north edge of the taller N = 3 core), so the placement was run without a grid and stopped at the grid check before it printed its count. Scaled by the N = 2 factor, N = 3 comes to about 78,000 placed cells (an estimate), against about 59,000 at N = 2 and 48,000 at N = 1. N = 3 is therefore the value nearest the planned 80,000 cells. The default in ``rtl/lillebaelt_oc.sv`` is still 2 in this commit, because the power grid does not yet build at the N = 3 outline; the change is listed in ``tb/pending`` as ``num_collectors``.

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

Only the feed path misses. In run 6 its worst path leaves ``u_feed.slice[0].head[1]`` at 63 ps, reaches the select gate at 279 ps after a buffer tree of fanout 576, and then spends 780 ps on the way to the output register, most of it in two BUFx2 cells driving long wires (263 ps and 202 ps each). The select is placed beside the collector slots and the output register in the east strip, so the set crosses the center band after its select. The same flow gave -247.9 ps in run 4 and -145.6 ps in run 4b, so placements of this netlist differ by about 100 ps from run to run. Against that spread, leaving out the fence of the east strip (run 6, -155.6 ps) and adding setup repair at placement (run 7, -208.0 ps) decided nothing, and neither was adopted. Sixteen copies of the head register in place of four (run 8, -207.7 ps) did not help either, so the select's buffer tree is not the cause; the time goes into the wire after the select. Global routing of run 4b overflowed on 10,208 edges (0.1% of the die above capacity, worst spot 109%). The cause is structural: the slice 0 and 1 data must cross most of the center band after the select in the same cycle. The next step is to place the output stage of each slice along its path rather than all in the east strip, or to give the set a register stage on its way east at the cost of one cycle of latency (5 against the limit of 6). The miss is listed in ``tb/pending`` as ``place_setup_slack``.

What was not run: clock tree, routing, the whole sign-off, gate-level simulation, equivalence and the scan shift simulation. The bench was run once under the four-state simulator, where every run fails because the CTRL crossing starts unknown (doc/design_review.rst, open weaknesses).

Run 9: the first routed design
------------------------------

The flow ran through every stage at N = 3 for the first time, with setup repair added to the placement stage. Placement then met timing with ideal clocks (+115.6 ps), so the feed select path that runs 4 to 8 missed by 146 to 248 ps closes by repair alone, on the netlist without any further register. Global routing ended with no overflow after four rounds (the first routes were short of tracks on about 39,000 edges). The first detailed route of the clock tree stage's database left 514 markers, 494 of them cuts of V8 and shapes of M8 at x = 26 um: an M9 strap lay across the west edge of slice 0, where the rails' via stacks beside the macro met the macro grids' M8 straps that run out to that strap. The power grid stage now picks the M9 offset that keeps the straps furthest from every macro edge that faces rows (3.57 um at N = 3), and the run was made with it. It left 20 markers, all M4 spacing at the topmost pin of the 16 outer-row macros, whose address ends abut the inner row. Timing on extracted wires met (+126.9 ps setup, +0.9 ps hold at FF), but 245 scan enable pins of the feed output stage broke the 320 ps slew limit: repair buffers join no fence group, so the scan enable tree could not reach into the east strip.

Run 10: rows apart, clock tree retuned
--------------------------------------

Three changes went into the next run. The outer and inner macro rows of each band stand four rows (1.08 um) apart. The clock tree is rooted on a BUFx24, may use BUFx16f, aims at a 90 ps leaf slew, and the east strip fence is removed before the tree so that clock, scan enable and hold buffers can stand beside the output stage. ``repair_design`` runs behind the tree.

=====================================  ===============  ===============
figure                                 run 9            run 10
=====================================  ===============  ===============
clock tree latency, tree builder       354 to 419 ps    335 to 363 ps
clock tree skew, tree builder          64.7 ps          27.8 ps
router markers                         20               0
slew limit misses                      245              0
routed setup slack (SS, extracted)     +126.9 ps        +97.3 ps
routed hold slack (FF, extracted)      +0.9 ps          +3.3 ps
=====================================  ===============  ===============

The tree builder's latency is measured to the register and macro clock pins on its own wire model. The project's clock check reads it at each corner on extracted wires. The routed design has 91,484 cells besides taps, fillers and decaps (13,252 um2), of which 3,646 (4.0%) are SLVT. Synthesis gave 58,893 and placement 72,122, so the clock tree, hold repair (about 5,700 buffers, mostly at the macros' inputs) and setup repair added about 19,000. The trial placement rule set N = 3 (72,122 placed cells against 59,244 at N = 2), and N = 3 stays the default.

Run 11: a feed stage register, withdrawn
----------------------------------------

Before run 9 showed that setup repair closes the feed path, the feed was given a stage register per slice and a second skid entry (latency 5 cycles, still within the limit of 6). Synthesis at N = 3 then gave 65,957 cells and 19,104 flops against 58,893 and 14,492, and the bench expected 4 cycles. With placement meeting timing without it, the change was withdrawn, so the two spare cycles stay as margin and the design stays nearer its planned size. Its placed timing was never measured.

Sign-off of run 10
------------------

The whole sign-off (``signoff run signoff/lillebaelt_oc.toml``) ran on run 10's final DEF and GDS in 72 minutes, beside other runs. It ended SIGNOFF FAIL with 23 checks passed. The function, logic, placement, grid, macro, routing, power, corner, clock, constraint and LVS checks passed, among them setup at SS, TT and FF in both modes. The first attempt of that run had failed the structure and crossings checks, which were met by listing the crossings, the unread inputs and the constant ``ahb_hresp`` with their reasons (0eae04e). The misses, as the report gives them:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 7 pins over; worst u_feed.slice[2].head[1]$_SDFF_PP0_/SE 0.3677 ns (at most 0.32)
         fail port_buffers: 14 ports meet logic with no buffer or pad between: ahb_haddr[10], ...
   FAIL  slack        30 of 36 items passed
         fail hold/shift/SS: -0.22754 ns, u_snapshot_return.u_request_sync.q$_DFF_P_/QN to
              u_snapshot_return.u_acknowledge_sync.first_stage$_DFF_P_/D; 9 of 38054 endpoints miss
         fail output_hold/shift/SS: -0.047918 ns, u_snapshot_return.destination_data[281]$_DFFE_PP_/QN to scan_out[15]
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.3: 6 of 'Min. corner-to-corner spacing between two V1 instances' ...; stock blocks have none
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 8.3597 % (at most 2.5), 58.5 mV at hold24922 (2.457, 111.51)
         fail drop/VSS: 6.836 % (at most 2.5), 47.9 mV at load_slew22297 (61.452, 221.94)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL lillebaelt_oc (not signed off): 23 passed; failed: ir, drc, slack, electrical, record

No stage timed the shift mode, so hold on the crossings' first stages and at the chain end was never repaired. The slew misses were scan enable pins that the flow's extraction read just under the limit. The port buffers were never inserted for these AHB inputs and the two ready outputs, which the block also reads. The drop was worst in the west strip, whose rails ran 10 to 16 um past the first M9 strap of each net, and at short row pieces beside the macros.

Run 12 and its partial sign-off
-------------------------------

Run 12 adds a stage that repairs hold on the routed design under the shift constraints (``flow/eco_shift.tcl``), keeps 20% of the slew and 10% of the load limits in hand during repair, keeps the port buffers that exist, and puts a pair of M9 straps at the west side of the core. ``signoff run --only slack,electrical,drc,ir`` on its final DEF gave:

======================  ==================  ==================
item                    run 10              run 12
======================  ==================  ==================
setup slack             met                 +104.7 ps
hold slack, shift mode  -227.5 ps           met (+8.5 ps over all items)
slew                    7 pins over         met
port buffers            14 ports            16 ports
DRC V1.S.3              6 markers           6 markers
IR drop VDD / VSS       8.36% / 6.84%       6.38% / 4.82%
======================  ==================  ==================

The project's own checks on run 12's final DEF all pass: clk insertion 370.0 ps and skew 36.5 ps at SS (304.3 and 31.1 ps at TT, 273.8 and 36.3 ps at FF), no port register beyond 30 ps of its mean, SLVT 3.4%, utilization 58.5% routed against 56.0% at the floorplan, and the bank slack table in ``runs/bank_slack.rst`` (worst read +217.9 ps at element bank 7, worst grant +160.6 ps at element bank 4). The clock check extracts with the place-and-route tool, whose capacitance runs about 16% above OpenROAD's. On run 10 its figure was 394.6 ps at SS against 369.5 ps with OpenROAD's extraction, and the more pessimistic one is the one the check uses.

Placement of run 12 missed timing with ideal clocks (-142.7 ps on the feed select path) where run 10 met it (-2.6 ps) on the same RTL. The clock tree stage closes it in both runs. The miss is listed as ``place_setup_slack``.

Not run on run 12: the whole sign-off (only the four checks above), gate-level simulation and LVS, which passed on run 10. The sign-off's DRC deck ran on a sample of 245 of the die's 1,221 windows in both runs.

Run 13: port buffers, placement repair, power grid and V1 spacing
-----------------------------------------------------------------

Run 13 took the items that run 12 left open one by one, on four layouts of the same RTL, each
judged by ``signoff run --only slack,electrical,drc,ir``. The machine had been replaced, so run
12 was first rebuilt from its commit. It came out identical (placement -142.7 ps, routed hold
+10.1 ps), and its sign-off drop was 44.7 mV on VDD and 33.7 mV on VSS again.

Placement. After setup repair the legaliser moved cells up to 117 um: global placement leaves
some cells of the feed select inside the east strip's fence, to which they do not belong, and
the legaliser puts them and the repair buffers beside them back outside the strip, in the
centre band. Joining them to the strip's group did not help (-144.6 ps, with cells
still moved up to 96 um), and its cause was not found. A second setup repair on the legal
places did: the feed path went from -142.7 ps to +185.6 ps on run 12's netlist, and to
+100.4 ps and then +115.4 ps on the layouts of run 13, whose second legalisation moves no
cell. The placement goal of -48 ps is met, and ``place_setup_slack`` leaves
``tb/pending``.

Port buffers. The floorplan stage now gives 1,225 ports a BUFx2 of their own; the sign-off's
port buffer item passes from layout 13a on.

Power grid. The voltage files of the sign-off showed two causes. A VDD rail ran 9.5 um past its
last stack beside the scale bank cluster (44.7 mV at its end), because the former offset
chooser kept only the VSS straps clear of the macro edges and so set VDD straps right across
them. And the first rows at the channels' mouths, crowded with the repair buffers of the read
data, drew about 33 uA/um, so that even a span between two stacks 10.8 um apart dropped
33.7 mV on VSS. Laid out again on run 12's placement with the sign-off's instance powers
(analyze_power_grid with the kit's resistances), the former grid read 45.3 and 35.1 mV, which
matched the sign-off within 1.5 mV, and candidate grids could be judged there in minutes.
Pairs of straps at 7.2 um gave 19.7 and 17.1 mV, runs of pairs at 5.4 um with 0.4 um gaps
14.4 and 15.8 mV, but M9 wants 1.0 um between straps that wide (68 router markers on layout
13b's first try), and with 1.0 um gaps and the pairs just over the rows' halo 14.7 and
13.1 mV. On the routed layouts the sign-off read:

================  ===========  ===========  ===========
rail              run 12       layout 13b   layout 13c
================  ===========  ===========  ===========
VDD               6.38%        2.30%        1.98%
VSS               4.82%        2.45%        1.83%
================  ===========  ===========  ===========

Layout 13b's worst points were again the first rows at the channels' mouths, so layout 13c
places ten rows there at half density. Both drop rows leave ``tb/pending``.

V1.S.3. The deck's markers lie at the ends of the rails' V1 arrays. On layout 13b, whose router
was kept away from the arrays by V1 obstructions, the markers inspected in the GDS were all
between an array cut and one of the two V1 cuts that the SDFH layout holds 27 nm from its rail
(30 markers). Layout 13c moved those flops clear (1,342 of them, one left) but dropped the
obstructions, and then showed 89 markers, all between an array cut and a signal VIA12 of the
router. Layout 13d keeps both.

Hold. On layout 13b the sign-off read -1.0 ps at FF from scan_in[11] to a writeback flop's SI,
in both modes, where the flow's own timing met by more than 10 ps. The shift stage now keeps
20 ps in hand, and layout 13c met hold by +15.0 ps over both modes and all corners. Setup
went from +104.7 ps (run 12) to +28.0 ps on layout 13b, whose denser grid took more routing
tracks, and back to +76.3 ps on layout 13c.

Layout 13d kept both the flop moves and the obstructions. One flop found no clear place within
four rows and 120 sites and stays beside a stack, so one V1.S.3 marker may stand outside the
deck's sampled windows. The obstructions hindered the shift stage's hold repair, which stopped
at +4.0 ps of its 20 ps aim, and layout 13d has 90,426 cells against 99,223 on layout 13c,
whose hold repair reached the aim.

The whole sign-off of layout 13d (``signoff run signoff/lillebaelt_oc.toml --record``) took
about 43 minutes and recorded ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed        (VDD 1.97%, VSS 1.82%)
   PASS  drc          3 of 3 items passed        (245 of 1221 windows)
   PASS  lvs          7 of 7 items passed
   FAIL  clocks       14 of 16 items passed, 2547 s
         fail slew/func/TT: 65.066 ps (at most 60), collector[0].u_collector.operand[1].slice[3].element_data[251]$_DFF_P_/CLK; 125 of 14493 pins over
         fail slew/shift/TT: 65.066 ps (at most 60), ...
   SIGNOFF FAIL lillebaelt_oc (not signed off): 27 passed; failed: clocks

Setup slack is +67.9 ps and hold +2.7 ps, the worst over both modes and three corners, and the
power is 301.9 mW at TT. The tree is built for a 90 ps slew at SS, about 63 ps at TT, and
runs 10 and 12 stayed under the 60 ps that the sign-off holds at TT. The project's clock
check reads 386.7 ps of insertion and 61.2 ps of skew at SS (370.0 and 36.5 ps in run 12):
the tree has the same stages as before, and its wires now run among twice as many rail stacks
on M6 and M7. A trial of the tree stage with BUFx24 in its buffer list made the builder's own
latency worse (392 against 380 ps) and was not kept. The slew and the two clock figures are
listed in ``tb/pending``; a tighter slew target for the tree is the next step.

The project's other checks on layout 13d pass: utilization 58.5% routed, SLVT 3.8%, the bank
slack table (worst read +254.9 ps at element bank 3, worst grant +147.8 ps at element bank 4),
the floorplan and chain rules, the scan shift simulation through all 16 chains, and the routed
design check. Not run on run 13: gate-level four-state simulation from random starts, and
the deck's windows outside its sample.

Run 14: clock tree, hold margin and the last flop beside a rail stack
---------------------------------------------------------------------

Run 14 closes the clock items that run 13 left open: insertion 386.7 ps and skew 61.2 ps at SS by the project's check, and 125 clock pins over 60 ps of slew at TT in the sign-off. Each clock tree below was built on run 13's placement; the first four were judged at the clock tree stage on estimated wires, in one session at SS (figures are midpoints of early and late arrival, from the builder's session, so they compare with each other but not with the routed check).

===========================================================================  ==============  ==========
tree                                                                         latest pin, ps  spread, ps
===========================================================================  ==============  ==========
the builder's own tree, 75 ps slew aim, estimates from the extraction rules  351.6           29.5
hand trunk (1), the builder over the whole clock with the trunk kept         365.0           46.9
hand trunk (1), the builder on each tap and gate net alone, delay cells (2)  381.7           33.3
as above with the gates moved to their registers' centroid                   406.8           26.6
===========================================================================  ==============  ==========

(1) BUFx24 on double width M6 and M7 from the corner up the west strip and along the center band, with a register tap and a clock gate tap in each slice and strip. (2) Taps and gates evened out by delay cells at their inputs (44 points).

With the whole clock to build, the builder balanced its subtrees by adding delay chains on the trunk's nets (130 ps ahead of the east taps), so the trunk gained nothing. Built net by net, the trees under the clock gates took 110 to 140 ps from the gate's output, against 85 to 95 ps in the builder's own tree, and the gates themselves were reached no earlier than in that tree, because each region still needs a tree from its tap to its five to ten gates. Neither trunk was kept.

Three trees were then routed through the whole flow. The figures below are from the project's clock check as it stood, whose extraction left out the platform's cut resistances:

================================================================  =============  ========
tree                                                              insertion, ps  skew, ps
================================================================  =============  ========
run 13 (90 ps slew aim, averaged wire values)                     386.7          61.2
75 ps slew aim, estimates from the extraction rules               391.5          43.3
the same with its upper levels on double width and spacing        418.7          39.7
the same with its upper-level drivers sized to BUFx24 afterwards  397.9          63.0
the builder given BUFx24 for every level above the leaves         376.6          49.9
================================================================  =============  ========

The extraction rules made the routed tree follow the estimate (skew 61.2 to 43.3 ps). Double width made the upper levels 27 ps slower once routed, although the estimate promised 25 ps less: the builder had put BUFx8 on those levels, and over 100 to 150 um the wider wire loads them more than it saves in resistance. Sizing the drivers up after the builder left the tree unbalanced. BUFx24 given to the builder itself brought the latest pin down by 15 ps, and that tree is kept (``flow/cts.tcl``).

The sign-off's own clock figures on run 13 (``signoff run --only clocks``) read a latency of 348.8 ps where the project's check read 386.7 ps, and 65.1 ps of slew at TT on the pin where the check's extraction gave 72.2 ps. The check extracted without the platform's cut resistances (``setRC.tcl``), which the sign-off uses. With them the check reads 352.2 ps and 63.3 ps on run 13. ``checks/extract.tcl`` now reads them, and the routed trees above move by 35 to 40 ps (the kept tree from 376.6 to 336.9 ps, skew 49.9 to 37.8 ps).

Hold. In runs 13 and 14 the shift stage's repair reached +4.3 ps after its first round and won nothing in the second (2,061 buffers brought the worst end no nearer to the 20 ps aim). The worst ends were chain links from one collector's slot flop to the next's, directly wired, with 33 ps of clock skew between the two slots. The stage now gives each register or macro input still under the aim a delay cell and routes them, up to six passes. In run 14 the repair itself reached the aim in both modes, and the new pass had nothing to do (0 cells). On a trial layout with the same tree settings, whose shift repair again stopped at +4.3 ps, the pass added 10,550 cells and reached +17.8 ps, short of the aim, because the delay cells' own wires are not yet routed when each pass is timed. The repair's outcome thus varies between layouts of one tree, and the pass is a safety net rather than a fix of its cause.

Flop beside a rail stack. The route stage now searches eight rows either side and 400 sites along them, and stops if a flop is still beside a stack. Run 14 moved 1,349 flops and left none.

First whole sign-off. ``make signoff`` on a clean clone of commit da4d0d6 passed every check that it reached except two: electrical (131 pins over the 320 ps slew limit at SS, all on eight scan enable nets of 18 to 25 loads driven by a BUFx2) and slack (hold -1.5 ps at FF in shift mode from ``u_ctrl_crossing.held_data[2]`` to ``destination_data[2]``, a path from ``hclk`` to ``clk``, which shift mode times in phase). The flow's own extraction read 142 ps on the worst of those nets, where the sign-off read 408 ps, and 20 ps of hold on the crossing path. The sign-off's parasitics give that net 4.7 kOhm in all against 2.8 kOhm in the flow's, and the cause of the difference was not found. The shift stage now sizes every BUFx2 and BUFx3 that drives more than 11 loads to BUFx6f (854 cells), aims at 40 ps of hold on paths between the two clocks (14 delay cells), and legalises only the cells that it adds or resizes, since a first try moved five scan flops back beside the rail stacks. ``signoff run --only electrical,slack`` on the result passed both, with setup +22.0 ps (the reset path into ``u_ctrl_crossing.destination_data[2]``, behind the new delay cells) and hold +13.1 ps. Its figures moved beyond the record check's 2% from run 13's, so the final clean run renews ``runs/signoff.csv`` with ``make signoff SIGNOFF_ARGS=--record``.

Release run. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of commit f8d94dd (build folder empty, 49 minutes for the flow, the views and the sign-off, then the project's checks) ended:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed        (245 of 1221 windows)
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS lillebaelt_oc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone without the locked copy beside it, and CI runs it. ``record`` is not applicable in a run that renews ``runs/signoff.csv``. The project's checks that ``make signoff`` runs after it all passed: clock insertion and skew, bank slack, utilization, Vt mix, scan shift through the 16 chains, the four-state reset simulation of the RTL and of the routed netlist, and the equivalence of the routed netlist and the RTL.

=====================================  ==============  ==============  ===============
figure                                 run 13 (13d)    run 14          limit or aim
=====================================  ==============  ==============  ===============
clk insertion at SS, clock check       386.7 ps        336.1 ps        380 (aim 365)
clk skew at SS, clock check            61.2 ps         37.7 ps         60 (aim 45)
clock latency, sign-off figure         348.8 ps        332.2 ps
clock skew, sign-off figure            42.6 ps         45.6 ps
clock pin slew at TT, sign-off         65.1 ps         56.1 ps         60 (aim 55)
setup slack, sign-off                  +67.9 ps        +22.0 ps        0
hold slack, sign-off                   +2.7 ps         +13.1 ps        0
hold slack in the flow, both modes     +4.0 ps         +20.1 ps        aim 20
static IR drop VDD / VSS, sign-off      1.97% / 1.82%   2.07% / 1.94%   2.5%
DRC markers in the sampled windows     0               0               0
scan flops beside a rail stack         1               0               0
power at TT                            301.9 mW        302.5 mW
=====================================  ==============  ==============  ===============

The clock check figures of run 13 are from the check as it was, without the cut resistances. The TT clock slew misses its 5 ps aim by 1.1 ps, where the project's own measure had read 51.7 ps, and the sign-off's hold is 7 ps short of the flow's 20 ps aim. Setup fell from +67.9 to +22.0 ps: the worst path now runs from the reset synchronizer into ``u_ctrl_crossing.destination_data[2]``, through the delay cells that its crossing hold path took. Not run: the deck outside its sampled windows.

Release verdict (run 14r). The flow's scripts did not change after commit f8d94dd, so run 14 was rebuilt from a clean clone of commit cc22fed, with the locked limits beside the clone, by ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. Every stage, view and figure came out equal to run 14's, and the record check compared them with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 773 s
   PASS  clocks       16 of 16 items passed, 2425 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS lillebaelt_oc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's report marks the run as a release run, with no check left unrun. The project's checks that ``make signoff`` runs after it passed again with the figures of run 14 (clk insertion 336.1 ps and skew 37.7 ps at SS, worst read slack +291.2 ps and worst grant slack +134.5 ps, SLVT 1.6%, 16 chains shifted, the four-state reset simulation of the RTL and of the routed netlist, equivalence). ``make handoff check-views`` on that build passed its 18 checks, with the port group slacks of ``doc/integration.rst`` unchanged. Not run: the deck outside its sampled windows.

Run 15: release 1.1, a functional ECO with spare cells
------------------------------------------------------

Two races of the crossings at a main reset of minimum length had stood as open weaknesses since release 1.0. The bench's new late-resolution option (``tb/oc_late_sync.sv``, bound to every ``oc_sync`` by ``tools/bench_late.sh``) and the minimum-reset sweeps of ``test=reset_min`` and ``test=reset_main`` showed both on the 1.0 RTL: 113 of 330 runs failed, none at 0% or 10% late resolution (DR-17 in doc/design_review.rst, with the failing runs). A SNAPSHOT or CTRL request that the fabric sent at the ``hclk`` edge at which it saw the reset reached the main end after a reset of 7 or 8 cycles had ended and was taken as new, so the snapshot registers took cleared counts, counting ran under a disabled CTRL value, or ``req_ready`` rose before the fabric's repeated send.

The fix (``eco/rtl.patch``) holds the main ends of the crossings closed after a reset until the main domain has seen, through a second synchronizer, that the fabric sees them closed, and two edges more. The fabric sees the closure instead of the main reset and sends only when it sees the ends open. A first version closed the ends after a main reset alone, and its routed netlist failed the four-state reset simulation when ``hresetn`` came before ``rst_n`` at power-up: the fabric sent CTRL on an unknown view of the main domain, and its request stayed unknown through the main reset. The closure is now set by the fabric reset as well, and the fabric's view is held closed while ``hresetn`` is low. All 330 late-resolution runs pass on the 1.1 RTL, the 44 of ``make bench-late`` in CI, and the sign-off bench, coverage (100%) and mutants (30 of 30, 20 of 20) pass as before.

The ECO starts from the release 1.0 database, which make rebuilt bit for bit (the same DEF checksum as run 14r). ``eco/fix.tcl`` found by query the gate of the released netlist that forms the crossings' clear, the arrival gates of the CTRL and snapshot request crossings and the two gates of the snapshot return's send, and added 4 registers and 13 gates in fill sites beside the crossings in the west strip. ``eco/hold.tcl`` put 8 delay cells ahead of the new register inputs, for the shift-mode hold aims. ``eco/spares.tcl`` added 630 spares and 30 tie cells. The fillers and decaps that gave way were 795 (21 for the fix, 5 for the delay cells, 211 fillers and 558 decaps for the spares), and the sites left over were filled again. Each stage routed only the nets that it changed. The synthesized 1.1 RTL is the reference of the proofs, and the ECO's netlist proved equal to it, and not to the 1.0 RTL.

Extraction. Run 14 had found scan-enable nets at 142 ps and 2.8 kOhm in the flow and 408 ps and 4.7 kOhm in the sign-off (net1501, then driven by a BUFx2). The 142 ps came from the project's checks, whose extraction sourced the platform's ``setRC.tcl`` before any library, so every cut was taken in ohms and extracted 1000 times too low (2.78 kOhm, 4.70 with the cuts right). The stages' own extraction had the cuts right (4.62 kOhm), but read 222 ps, because the case analysis on ``scan_en`` gives its buffer tree no driver slew in the timer. With ``scan_en`` free the stage reads 424 ps, the same eight nets over 320 ps as the sign-off, and 4% above its figure from 11% more capacitance, which errs on the safe side and was not pursued. ``checks/extract.tcl`` now reads a library first, and the ECO's limit count frees ``scan_en``. The flow of release 1.0 keeps its scripts, so its stages still read that tree with the case set. A trial of a limit repair with ``scan_en`` free on run 14's routed layout added 36 buffers and resized 6 cells instead of the 854 BUFx6f of the shift stage, and left no pin over the limit in the sign-off's timing.

The sign-off's ``frozen`` check against the release 1.0 DEF (pins, pin order, outline, placement) passed with 685 cells added (17 of the fix, 8 delay cells, 630 spares and 30 tie cells), 0 removed, 0 resized, 0 moved and 231 nets rerouted, of which 168 existing nets the router moved aside for the tie nets.

==========================================  ==============  ==============  ===============
figure                                      run 14 (1.0)    run 15 (1.1)    limit
==========================================  ==============  ==============  ===============
setup slack, sign-off                       +22.0 ps        +20.2 ps        0
hold slack, sign-off                        +13.1 ps        +13.1 ps        0
clock latency, sign-off figure              332.2 ps        332.2 ps
clock skew, sign-off figure                 45.6 ps         45.6 ps
clock pin slew at TT, sign-off              56.1 ps         56.1 ps         60
clk insertion at SS, clock check            336.1 ps        358.6 ps        380
clk skew at SS, clock check                 37.7 ps         41.9 ps         60
static IR drop, worst rail, sign-off        2.07%           2.07%           2.5%
power at TT, sign-off                       302.5 mW        302.4 mW
placed cells                                100,164         100,849
registers                                   14,492          14,496
DRC markers in the sampled windows          0               0               0
router violations                           0               0               0
==========================================  ==============  ==============  ===============

The clock check's figures of run 15 are higher because its extraction now takes the cuts at their resistance (see Extraction above): on the same tree, the check of release 1.0's layout had read 336.1 ps with the cuts 1000 times too low. The bank slack table (runs/bank_slack.rst) moved for the same reason, to a worst read slack of +237.3 ps (element bank 2) and a worst grant slack of +115.7 ps (element bank 4). Setup fell by 1.8 ps on the path from the reset synchronizer into ``u_ctrl_crossing.destination_data``, beside the fix's gates. The release run's sign-off: SIGNOFF PASS with 29 checks passed, ``frozen`` among them, and the project's checks of ``make signoff`` passed (clock insertion and skew at three corners, bank slack, utilization, Vt mix 1.6% SLVT, all 16 chains shifted, the four-state reset simulation of the 1.1 RTL and of the ECO's netlist in nine power-up orders and phases, the spare cells with their three planted faults, the late-resolution runs, equivalence of the ECO's netlist and the 1.1 RTL).

Not run or open: the TT model's hold slack on the scan outputs lies 32.6 ps below the flat figure against the view check's 30 ps (``tb/pending``), and its cause was not examined. DRC ran in the deck's sampled windows only. The late-resolution option holds a transition for one cycle at most. Every macro figure rests on the typical-only SRAM view and is an estimate.


Release bars (run 15). ``signoff run signoff/lillebaelt_oc.toml --release`` on the same build of 68f8f58, with the renewed ``runs/signoff.csv``, ended SIGNOFF PASS with 30 checks passed, ``record`` and ``frozen`` among them (not applicable: antenna, rebuilt, levels, faults).
