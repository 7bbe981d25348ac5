Lillebaelt-OC integration notes
===============================

Lillebaelt-OC is delivered as one hardened block, ``lillebaelt_oc``, for each tensor sub-partition of the SM, in parts with the same pins: the 1.05 GHz part (release 1.3), the 1.2 GHz grade ``lillebaelt_oc_1200`` (release 2.2), and ``lillebaelt_oc_lp`` (release 1.2), a layout of the 1.05 GHz part with gated macro clocks. Each runs on the SM's main clock and on the 500 MHz fabric clock for its AHB-Lite registers. Its outline is 360.3 by 320.5 um, with requests and writebacks on the west edge, the tensor feed on the east edge, and the AHB-Lite, fabric clock and scan pins on the north edge. Behaviour at the ports and registers is specified in doc/interface.rst, and the structure and floorplan in doc/plan.rst.

Releases 1.3, 2.2 and 1.2: STATUS[2] after a main reset
-------------------------------------------------------

Releases 1.3 and 2.2 are metal-only revisions of releases 1.1 and 2.1, and release 1.2 is run 34's layout with the same revision. In each, STATUS[2] reads 1 whenever STATUS[0] reads 0 (doc/interface.rst, AHB-Lite registers), where the earlier layouts read 0 in bit 2 for the first ``hclk`` cycle in which bit 0 reads 0 after a main reset when no CTRL copy was in flight. One spare ``AO22`` of the AHB unit makes the change, with three nets routed anew below M6 and a branch on each of two more (doc/plan.rst, Releases 1.3, 2.2 and 1.2). The views are built by ``make status-handoff``, ``make grade-status-handoff`` and ``make lp-status-handoff`` into ``build/PART_status/handoff/`` and read back by the matching ``status-check-views`` targets.

What the integration sees:

- At the ports only ``ahb_hrdata[2]`` changes, in the data phase of a STATUS read. ID[15:8] does not change (0x01, 0x11 and 0x02), so software cannot tell these releases from the layouts below them by the ID. Software that waits for STATUS[2] low before it trusts CTRL as read over AHB no longer sees a false low in that cycle.
- The LEF abstract is byte for byte that of the release below (``cmp``), and pins, pin order, outline, the M9 straps and the blockages are unchanged. The sign-off's ``frozen`` check holds base layers, M6 to M9 and V6 to V8 of releases 1.3 and 2.2 to the release below.
- In the timing models only the AHB out group moves, by about 1 ps at SS: 235.2 ps in release 1.3 against 234.3 ps in release 1.1, 152.7 ps in release 2.2 as in release 2.1, and 148.5 ps in release 1.2 against 147.4 ps in run 34. Every view check passed 18 of 18 (runs 36, 37 and 38), and release 1.2's FF model still reads the feed outputs 0.4 ps short of hold (see Release 1.2).
- The fix's own paths to ``ahb_hrdata[2]``, flat with the flow's extraction (``status_paths.tsv``), in ps:

  ============  =================  ==================  =======================  ================
  release       address register   ``hresetn``         ``u_main_reset_seen``    worst hold
                setup at SS        feedthrough at SS   setup at SS              at FF
  ============  =================  ==================  =======================  ================
  1.3, run 36   +413.1             +239.7              +939.1                   +29.3
  2.2, run 37   +446.0             +153.7              +916.9                   +27.0
  1.2, run 38   +361.0             +161.8              +916.3                   +23.1
  ============  =================  ==================  =======================  ================

- Clock insertion and skew in the project's clock check, power and IR drop in the sign-off are those of the release below.
- The integration must take again the routed database, DEF, GDS, netlists, SPEF, clock tables and Liberty models. The LEF and the constraints are unchanged.

Release 2.1: the grade's ID
---------------------------

Release 2.1 is a metal-only revision of the grade. ID[15:8] reads 0x11 (part 1, revision 1) where release 2.0 reads 0x01, so that software and the test program can tell the grade from the 1.05 GHz part (doc/interface.rst, AHB-Lite registers). Every cell of release 2.0 keeps its master and place, fill and decaps included, and one spare ``AO22`` of the AHB unit with four rerouted nets makes the change (doc/plan.rst, Release 2.1). The views are built by ``make grade-eco-handoff`` into ``build/lillebaelt_oc_1200_eco/handoff/`` and read back by ``make grade-eco-check-views``.

What the integration sees:

- At the ports and registers only the ID changes. ``ahb_hrdata[12]`` reads 1 in the data phase of an ID read and 0 in reset and in every other data phase, as the other bits do. The function is otherwise that of release 2.0, and ``hresetn`` keeps its minimum of 4 ``clk`` and 2 ``hclk`` cycles.
- The LEF abstract is byte for byte that of release 2.0 (and so of release 1.1): ``cmp`` of the two LEF files of runs 23 and 24 found no difference. Pins, pin order, outline, the M9 supply straps and the blockages are unchanged.
- The masks that change are M1 to M5 and V1 to V4, from a comparison of the two GDS files by layer (``make grade-eco-masks`` at commit a27d826, runs 23 and 24). Base layers, M6 to M9 and V5 to V8 are unchanged, which the sign-off's ``frozen`` check holds as well (``base_layers``, and ``layers`` for M6 to M9 and V6 to V8).

  ======  ===========================  ======  ===========================
  layer   shapes changed, run 24       layer   shapes changed, run 24
  ======  ===========================  ======  ===========================
  M1      23 (via landings)            V1      23
  M2      136                          V2      45
  M3      103                          V3      12
  M4      26                           V4      4
  M5      6                            others  0
  ======  ===========================  ======  ===========================

- The constraints of release 2.1 hold the scan ports to 333 ps in func mode, 40% of the 0.833 ns period, where release 2.0's hold them to 380 ps. The scan ports carry no data while ``scan_en`` is low, so the budget only keeps the chain ends constrained, and the top may take either. At 380 ps release 2.0's SS model reads -5.5 ps on ``scan_out`` (+13.5 ps flat with the clock reconvergence credit that a model cannot hold), from chains that end in the north-east corner and reach the scan pins through about 550 um of wire and 8 to 9 repair buffers. At 333 ps release 2.1's model reads +41.5 ps. The handoff's ``func.sdc`` is release 2.1's copy, and ``shift.sdc`` is unchanged.
- Port group slack of the timing models (runs 23 and 24) against release 2.0's (run 22), in ps. The models are alike in every arc, so only the scan groups move, by the 47 ps of their new budget.

  ===============  =======  ========  =======  ========  =======  ========
  setup            SS                 TT                 FF
  ---------------  -----------------  -----------------  -----------------
  port group       2.0      2.1       2.0      2.1       2.0      2.1
  ===============  =======  ========  =======  ========  =======  ========
  request in       16.8     16.8      130.4    130.4     192.9    192.9
  request out      31.8     31.8      120.8    120.8     172.1    172.1
  writeback in     27.5     27.5      134.3    134.3     191.0    191.0
  writeback out    17.4     17.4      96.6     96.6      142.9    142.9
  feed in          17.3     17.3      88.3     88.3      128.7    128.7
  feed out         65.7     65.7      134.5    134.5     177.6    177.6
  AHB in           809.1    809.1     915.8    915.8     973.6    973.6
  AHB out          152.7    152.7     215.0    215.0     246.9    246.9
  scan in          24.5     71.5      118.7    165.7     174.2    221.2
  scan out         -5.5     41.5      92.7     139.7     150.1    197.1
  reset in         152.7    152.7     215.0    215.0     246.9    246.9
  ===============  =======  ========  =======  ========  =======  ========

  Hold slack is the same in every group and corner as in release 2.0 (worst 10.3 ps on the feed outputs at FF).

- The ID bit's own paths, timed flat with the flow's extraction (runs 23 and 24, ``id_paths.tsv``): from the address register to ``ahb_hrdata[12]`` +444.4 ps at SS and +771.0 ps at FF for setup (release 2.0: +488.3 and +793.3), and the ``hresetn`` feedthrough +157.1 and +247.2 ps (+157.4 and +247.2). The AHB out group stays set by the feedthrough.
- Clock insertion and skew are release 2.0's: the clock tables of the two hand-offs are alike, and the project's clock check reads 378.9 ps of ``clk`` insertion and 54.1, 50.1 and 50.3 ps of skew at SS, TT and FF, and 351.1 ps of ``hclk`` insertion at SS. Power at TT is 346.0 mW and the static IR drop 2.37% on VSS, as in release 2.0 (sign-off, runs 23 and 24).
- The integration must take again the routed database, DEF, GDS, netlists, SPEF, the ``func.sdc`` of the hand-off and the Liberty models. In the models the clock-to-output arc of ``ahb_hrdata[12]`` is up to 44.6 ps longer at SS, that of ``ahb_hrdata[16]``, whose read data shares the word-0 decode, up to 16.6 ps, three more pins move by 0.4 to 3.1 ps and 215 others by at most 0.1 ps (runs 23 and 24 against run 22). The LEF, the clock tables, ``shift.sdc`` and the scan chain listing are unchanged (``cmp``), and the top's floorplan, grid and clock balancing need no change.

Release 2.0: the 1.2 GHz grade
------------------------------

The grade ``lillebaelt_oc_1200`` runs ``clk`` at 0.833 ns with the function of release 1.1 cycle for cycle. It is a new layout, built by ``make grade-handoff`` into ``build/lillebaelt_oc_1200/handoff/`` and read back by ``make grade-check-views``, with the same views and file names as below. The SM floorplan and its grid take either part.

What the integration sees:

- The LEF abstract is byte for byte that of release 1.1 (``cmp`` of the two LEF files of run 22 and the rebuilt release 1.1): the outline of 360.342 by 320.490 um, the 3,620 pins with their shapes, layers and order, the M9 supply straps, which are the block's supply pins, and the routing blockages. The sign-off's ``frozen`` check holds pins, pin order and outline to the release 1.1 DEF.
- The constraints take the main clock period from the environment variable ``CLK_PERIOD_PS``, 833 for the grade and 952 for the 1.05 GHz part, and stop with an error without it. The crossing bounds follow it (833 and 1,666 ps), and the port budgets stay in ps.
- The register map, ID and the behaviour at the ports are those of release 1.1, with one difference after a reset. The grade builds its RTL with ``OC_DRAIN_CROSSINGS``: the fabric withdraws a CTRL copy or snapshot request that a main reset has made moot at once instead of waiting for its acknowledge, so ``req_ready`` rises within the 24 ``clk`` cycles of doc/interface.rst at 0.833 ns, where release 1.1's RTL could take 27 (doc/plan.rst, Reset recovery). ``hresetn`` must stay low for 4 ``clk`` cycles as well as 2 ``hclk`` cycles (DR-24), which the 2 ``hclk`` cycles already give at the nominal periods, so the SM's reset sequencing needs no change.
- Port group slack of the timing models (run 22), against release 1.1's, in ps. The grade's models are timed at 0.833 ns, so each group whose budget is one ``clk`` period has up to 119 ps less to give.

  ===============  =======  ========  =======  ========  =======  ========
  setup            SS                 TT                 FF
  ---------------  -----------------  -----------------  -----------------
  port group       1.1      2.0       1.1      2.0       1.1      2.0
  ===============  =======  ========  =======  ========  =======  ========
  request in       99.0     16.8      229.1    130.4     298.1    192.9
  request out      143.3    31.8      231.4    120.8     279.4    172.1
  writeback in     111.1    27.5      228.1    134.3     288.0    191.0
  writeback out    132.1    17.4      208.0    96.6      248.5    142.9
  feed in          95.4     17.3      187.4    88.3      237.9    128.7
  feed out         160.8    65.7      239.5    134.5     284.8    177.6
  AHB in           858.6    809.1     955.1    915.8     1007.9   973.6
  AHB out          234.3    152.7     270.1    215.0     289.5    246.9
  scan in          158.6    24.5      245.9    118.7     295.9    174.2
  scan out         135.6    -5.5      219.7    92.7      263.0    150.1
  reset in         234.3    152.7     270.1    215.0     289.5    246.9
  ===============  =======  ========  =======  ========  =======  ========

  ===============  =======  ========  =======  ========  =======  ========
  hold             SS                 TT                 FF
  ---------------  -----------------  -----------------  -----------------
  port group       1.1      2.0       1.1      2.0       1.1      2.0
  ===============  =======  ========  =======  ========  =======  ========
  request in       63.1     81.7      36.0     45.8      20.3     24.8
  request out      76.4     138.0     47.2     91.3      29.0     63.6
  writeback in     57.8     62.5      35.6     39.2      20.4     23.1
  writeback out    206.7    213.7     162.6    161.0     136.4    132.1
  feed in          117.8    82.9      70.5     47.8      44.3     31.2
  feed out         38.1     39.6      21.0     21.9      8.4      10.3
  AHB in           63.1     60.3      34.2     34.8      20.0     20.7
  AHB out          53.2     40.1      38.0     27.9      29.2     20.6
  scan in          44.9     93.8      38.3     54.3      24.4     34.9
  scan out         139.4    136.8     97.5     89.4      71.6     63.8
  reset in         53.2     40.1      38.0     27.9      25.2     20.6
  ===============  =======  ========  =======  ========  =======  ========

  Each scan input has a buffer at its pin, so the models hold no lumped wire on these pins and their scan input hold lies within 0.2 ps of flat timing (in run 18 it lay up to 7 ps above it). The scan outputs' setup at SS reads -5.5 ps on the model against +13.5 ps flat, where flat timing credits the clock reconvergence that a model cannot hold (-4.8 ps flat without that credit). The sign-off times them flat.

- Clock insertion at each corner, from the clock tables of the two hand-offs (midpoint of early and late arrival at a sharp edge, ps):

  ======  =================================  =================================  =====================
  corner  release 1.1 clk mean / range       grade clk mean / range             hclk mean, 1.1 / 2.0
  ======  =================================  =================================  =====================
  SS      316.0 / 297.1 to 337.9             329.8 / 303.0 to 356.9             99.7 / 338.3
  TT      256.7 / 242.6 to 282.2             267.4 / 243.0 to 293.1             79.8 / 256.1
  FF      226.4 / 211.5 to 256.6             234.9 / 211.2 to 261.9             69.7 / 212.6
  ======  =================================  =================================  =====================

  ``hclk`` arrives about 240 ps later than in release 1.1, since its root is delayed to match ``clk`` (doc/plan.rst, Levers). Its port budgets count from its own mean arrival, so the AHB-Lite timing at the top sees only the later clock. The project's clock check, which takes every register and macro clock pin with the input buffer of the constraints, reads 378.9 ps of ``clk`` insertion at SS and 54.1, 50.1 and 50.3 ps of skew at SS, TT and FF, within its limits of 380 and 60 ps (run 22).

- Power at TT is 346.0 mW (sign-off, run 22), 14.4% above release 1.1's 302.4 mW, 267.1 mW of it in the macros at 3.43 and 1.72 mW each. The static IR drop is 2.37% on VSS (16.6 mV, at a slew repair buffer at (287.0, 221.9) um) and 2.28% on VDD (16.0 mV), within the grade's aim of 2.4%, so the top keeps 0.13 points of the block's 2.5% in reserve. The figures rest on the macros' typical-only view and are estimates. The grid and its M9 straps are those of release 1.1.
- Everything of the layout must be taken again: the routed database, DEF, GDS, netlists, SPEF, Liberty, clock tables and the scan chain listing, whose order and lengths are new. The top's timing must be redone with the grade's models at 0.833 ns, and its clock tree balanced to the grade's clock tables. The pins, outline and supply straps need no change in the SM floorplan.


Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0. It closes the main ends of the clock-domain crossings after a reset until the fabric domain has seen them closed (DR-17 in doc/design_review.rst), and it adds 630 spare cells in 30 clusters for later metal-only changes (doc/plan.rst, Spare cells). Every placed cell of release 1.0 keeps its place, and only fillers and decaps gave way. The views below are those of release 1.1, built by ``make eco-handoff`` into ``build/lillebaelt_oc_eco/handoff/`` and read back by ``make eco-check-views``. ``make handoff`` still builds those of release 1.0.

What the integration sees:

- The LEF abstract is byte for byte that of release 1.0, so pins, pin order, the outline and the blockages are unchanged (``cmp`` of the two LEF files of run 15). The sign-off's ``frozen`` check holds pins, pin order, outline and placement to the release 1.0 DEF.
- The register map is unchanged, and ID still reads revision 0x01. STATUS[0] now reads 1 only once the main domain is out of reset and its crossing ends are open, which after a reset of either domain comes a few cycles later than before (doc/interface.rst, Resets). Software that waits for STATUS[0] before its first CTRL write needs no change.
- Clock insertion is unchanged at every corner. The clock tables give the same mean, earliest and latest arrival as release 1.0 to 0.1 ps, with 14,082 ``clk`` sinks instead of 14,078 (the four new registers). The spare flip-flops and clock gates have their clock pins tied and load no tree.
- Port group slack of the timing models moved by less than 1 ps in every group and corner, as below, so budgets and the top's timing need not be redone beyond reading the new models. The TT model's hold slack on the scan outputs lies 32.6 ps below the flat figure. The whole difference is the clock reconvergence credit that flat timing gives where the launching register shares the tree with the budget's reference register, which a cell model cannot hold, and the view check now compares each model with flat timing without that credit (97.5 against 97.3 ps).
- Power at TT is 302.4 mW against 302.5 mW for release 1.0 (sign-off, run 15); the spare cells leak about 1.4 uW.
- The routed database, DEF, GDS, netlists, SPEF and Liberty must be taken again, since cells were added. Nothing else of the integration's work needs to be redone.

===============  =======  ========  =======  ========  =======  ========
setup            SS                 TT                 FF
---------------  -----------------  -----------------  -----------------
port group       1.0      1.1       1.0      1.1       1.0      1.1
===============  =======  ========  =======  ========  =======  ========
request in       98.4     99.0      228.9    229.1     297.5    298.1
request out      142.7    143.3     231.2    231.4     278.7    279.4
writeback in     110.5    111.1     227.9    228.1     287.4    288.0
writeback out    131.5    132.1     207.8    208.0     247.8    248.5
feed in          94.8     95.4      187.2    187.4     237.3    237.9
feed out         160.2    160.8     239.3    239.5     284.1    284.8
AHB in           858.7    858.6     955.4    955.1     1008.2   1007.9
AHB out          234.3    234.3     270.7    270.1     290.1    289.5
scan in          158.0    158.6     245.7    245.9     295.3    295.9
scan out         135.0    135.6     219.5    219.7     262.3    263.0
resets in        234.3    234.3     270.7    270.1     290.1    289.5
===============  =======  ========  =======  ========  =======  ========

===============  =======  ========  =======  ========  =======  ========
hold             SS                 TT                 FF
---------------  -----------------  -----------------  -----------------
port group       1.0      1.1       1.0      1.1       1.0      1.1
===============  =======  ========  =======  ========  =======  ========
request in       62.5     63.1      35.8     36.0      19.6     20.3
request out      75.8     76.4      47.0     47.2      28.4     29.0
writeback in     57.2     57.8      35.4     35.6      19.7     20.4
writeback out    206.1    206.7     162.4    162.6     135.8    136.4
feed in          117.2    117.8     70.3     70.5      43.6     44.3
feed out         37.5     38.1      20.8     21.0      7.8      8.4
AHB in           63.1     63.1      34.5     34.2      20.3     20.0
AHB out          53.2     53.2      38.6     38.0      29.8     29.2
scan in          44.3     44.9      38.1     38.3      23.7     24.4
scan out         138.8    139.4     97.2     97.5      71.0     71.6
resets in        53.2     53.2      38.3     38.0      25.5     25.2
===============  =======  ========  =======  ========  =======  ========

Release 1.2: the 1.05 GHz part with gated macro clocks
------------------------------------------------------

Release 1.2, ``lillebaelt_oc_lp``, is a new layout of the 1.05 GHz part with the function of release 1.1 cycle for cycle and the same pins. Each of the 40 macros is clocked only in a cycle that reads or writes it, and the 1,152-bit writeback word is loaded only when a writeback is taken, to bring the power at TT over the workload from release 1.1's 302.4 mW (run 15) to at most 241.9 mW. The base layers are new, made by the same flow with the part's own settings from ``rtl/`` built with ``OC_LOW_POWER`` (doc/plan.rst). The views are built by ``make lp-handoff`` into ``build/lillebaelt_oc_lp/handoff/`` and read back by ``make lp-check-views``. Run 34 (commit d96e0a3) passes the sign-off with every check and the release bars, but the release is not handed off yet: its clock insertion at SS and the spare cells' reach of the AHB unit stand open in ``tb/pending``.

What the integration sees:

- At the ports and registers only the ID changes. ID[15:8] reads 0x02 (part 0, revision 2) where releases 1.0 and 1.1 read 0x01 (doc/interface.rst, AHB-Lite registers). Nothing else changes at the ports or in the register map, and ``hresetn`` keeps its minimum of 4 ``clk`` and 2 ``hclk`` cycles.
- The LEF abstract must be byte for byte that of release 1.1, with the same outline, pins, pin order, M9 supply straps and blockages. The sign-off's ``frozen`` check holds pins, pin order and outline to release 1.1's DEF. ``cmp`` of the LEF files of runs 32 and 34 and of release 1.1, rebuilt in the same runs, found them identical.
- Port group slack of the timing models (run 34, ``make lp-check-views``, 18 of 18 passed) against release 1.1's (run 15), in ps. The budgets and the period are those of release 1.1.

  ===============  =======  ========  =======  ========  =======  ========
  setup            SS                 TT                 FF
  ---------------  -----------------  -----------------  -----------------
  port group       1.1      1.2       1.1      1.2       1.1      1.2
  ===============  =======  ========  =======  ========  =======  ========
  request in       99.0     117.6     229.1    237.5     298.1    303.0
  request out      143.3    116.3     231.4    225.2     279.4    287.3
  writeback in     111.1    124.4     228.1    219.8     288.0    268.1
  writeback out    132.1    112.8     208.0    209.2     248.5    263.6
  feed in          95.4     82.6      187.4    170.2     237.9    216.7
  feed out         160.8    157.2     239.5    241.9     284.8    285.7
  AHB in           858.6    743.3     955.1    874.4     1007.9   945.5
  AHB out          234.3    147.4     270.1    206.1     289.5    237.9
  scan in          158.6    133.4     245.9    224.7     295.9    277.5
  scan out         135.6    107.8     219.7    209.1     263.0    265.0
  reset in         234.3    147.4     270.1    206.1     289.5    237.9
  ===============  =======  ========  =======  ========  =======  ========

  ===============  =======  ========  =======  ========  =======  ========
  hold             SS                 TT                 FF
  ---------------  -----------------  -----------------  -----------------
  port group       1.1      1.2       1.1      1.2       1.1      1.2
  ===============  =======  ========  =======  ========  =======  ========
  request in       63.1     73.9      36.0     41.4      20.3     23.3
  request out      76.4     109.5     47.2     68.7      29.0     43.6
  writeback in     57.8     47.0      35.6     29.1      20.4     17.1
  writeback out    206.7    205.0     162.6    148.4     136.4    114.0
  feed in          117.8    102.9     70.5     64.2      44.3     40.1
  feed out         38.1     26.7      21.0     11.3      8.4      -0.4
  AHB in           63.1     58.3      34.2     34.3      20.0     21.3
  AHB out          53.2     45.1      38.0     31.4      29.2     21.7
  scan in          44.9     54.2      38.3     39.2      24.4     27.6
  scan out         139.4    171.0     97.5     111.7     71.6     72.6
  reset in         53.2     45.1      38.0     31.4      25.2     21.7
  ===============  =======  ========  =======  ========  =======  ========

  The AHB and reset groups lose 87 to 115 ps of setup at SS against release 1.1, because ``hclk`` now arrives with ``clk`` at the registers (358 ps at SS where release 1.1's came at 100 ps), and the feed outputs read -0.4 ps of hold at FF on the model, where release 1.1's model kept +8.4 ps and run 32's, before the leaf split, +4.1 ps. Flat timing with the clock reconvergence credit keeps +10.9 ps there, and the sign-off's hold passes, but the model cannot carry that credit, so a top that times the block by its Liberty model sees the feed outputs 0.4 ps short of hold at FF. Every other group keeps positive slack at every corner, and the models agree with flat timing within the view check's bounds.

- Clock gating. Each macro has a clock gate of its own, an SLVT ``ICGx8DC`` that takes the place of the macro's last clock buffer at the mouth of its pin channel and is held at that size (DR-29). Its enable is the bank's read or write in that cycle. One more gate loads the writeback word when a writeback is taken. The test enable of every gate is ``scan_en``, so these gates are open in shift mode, as those of the collectors and the feed registers are. The gates add no port. The macro clock pins stay on the balanced tree behind their gates, and the clock tables count them. The project's clock check reads 391.2 ps of ``clk`` insertion at SS, over its 380 ps limit and listed in ``tb/pending``, and 53.8, 47.0 and 47.7 ps of skew at SS, TT and FF (run 34), against its limit of 60 ps. The sign-off reads 49.7 ps of clock pin slew at TT (run 34), after the eco stage split 78 wide leaves; run 32, without the split, read 60.7 ps on four scale slot registers and 383.8 ps of insertion.
- As in the grade, the root of ``hclk`` is delayed to match ``clk``, so ``hclk`` arrives later than in release 1.1. Clock insertion from the clock tables of the two hand-offs (midpoint of early and late arrival at a sharp edge, ps):

  ======  =================================  =================================  =====================
  corner  release 1.1 clk mean / range       release 1.2 clk mean / range       hclk mean, 1.1 / 1.2
  ======  =================================  =================================  =====================
  SS      316.0 / 297.1 to 337.9             338.4 / 312.6 to 366.2             99.7 / 357.9
  TT      256.7 / 242.6 to 282.2             277.0 / 256.2 to 302.6             79.8 / 271.2
  FF      226.4 / 211.5 to 256.6             245.5 / 226.2 to 273.1             69.7 / 225.3
  ======  =================================  =================================  =====================

- Power at TT over the workload is 229.6 mW (sign-off, run 34; 229.4 mW in run 32), 162.6 mW of it in the macros, against release 1.1's 302.4 and 234.4 mW (run 15), 24.1% less. The macros' clock pins draw 40.9 mW where they drew 113.0 mW, since a macro is clocked only in a cycle that accesses it, 14.5 of the 40 on average over the workload. The static IR drop is 1.73% on the worse rail (12.1 mV), against release 1.1's 2.07% and the block's 2.5%. The figures rest on the macros' typical-only view and on their Liberty, which charges the whole clock-pin energy on every edge, enabled or not. A production memory would not spend that energy in full while disabled, so these figures, and the saving against release 1.1, are estimates.
- Every view must be taken again. The LEF must match release 1.1's, but the routed database, DEF, GDS, netlists, SPEF, Liberty models, SDC, clock tables and the scan chain listing are new. The top's timing must be redone with the new models, and its clock tree balanced to the new clock tables. The pins, outline and supply straps need no change in the SM floorplan.

Hand-off views
--------------

``make handoff`` builds the views from a clean checkout into one folder, ``build/lillebaelt_oc/handoff/``, which is copied whole from the build each time so that it never mixes two runs. The views are not committed. They are those of the signed-off release build (run 14).

==================  ================================================================  ===============================================
view                content                                                           file
==================  ================================================================  ===============================================
routed database     placed and routed block, for the place-and-route tool             ``lillebaelt_oc.odb``
routed DEF          the same layout for OpenROAD and other tools                      ``lillebaelt_oc.def``
netlist             Verilog netlist with the 16 scan chains, no physical-only cells   ``lillebaelt_oc.v``
physical netlist    the netlist with taps, fillers and decaps, supplies connected     ``lillebaelt_oc_physical.v``
SDC                 ``func`` and ``shift`` modes, copies of ``constraints/``           ``func.sdc``, ``shift.sdc``
LEF abstract        outline, pins, routing and supply blockages                       ``lillebaelt_oc.lef``
Liberty             timing model at SS, TT and FF                                     ``lillebaelt_oc_ss.lib``, ``_tt.lib``, ``_ff.lib``
SPEF                parasitics for the SS, TT and FF timing                           ``lillebaelt_oc_ss.spef``, ``_tt.spef``, ``_ff.spef``
clock tables        clock insertion at SS, TT and FF                                  ``lillebaelt_oc_ss_clocks.tsv`` and so on
GDS                 block layout, macros as their LEF abstracts                       ``lillebaelt_oc.gds``
scan chains         order, clock and kind of every chain element                      ``scan_chains.txt``
checksums           SHA-256 of every file above                                       ``SHA256SUMS``
==================  ================================================================  ===============================================

The die is 360.3 by 320.5 um at ``NUM_COLLECTORS`` = 3. The worst setup slack on each bank's read and grant paths is given in runs/bank_slack.rst. The testbench measures 4 cycles from request to feed on each of the 8 element and 4 scale banks. The Liberty models come from the typical-only views of the fakeram macros, so their macro arcs are estimates.

Constraints
~~~~~~~~~~~

The SDC files are the constraints that the sign-off reads. They source its port budget helper, ``/opt/signoff/sdc.tcl``, and must be read after the parasitics with ``::clock_tree_built`` set to 1. Each budget then counts from the clock arrival at one register near the mean arrival (``-reference_pin``), the late arrival for a launch and the early one for a capture.

Parasitics
~~~~~~~~~~

The sign-off times the slow corner with maximum RC, the fast corner with minimum RC and the typical corner with typical RC. ASAP7 has one set of extraction rules, the platform's ``rcx_patterns.rules``, and the sign-off applies it unscaled at all three corners, with the via resistances of the platform's ``setRC.tcl``. The three SPEF files are extracted the same way, each in the session of its corner, and therefore carry the same parasitics. Each holds 3.7 million coupling capacitances and the same net totals, and they differ only in about 300 capacitances and resistances, by less than 0.001 fF or 1 ohm each.

=========================  ============  ==================
file                       RC corner     timing corner
=========================  ============  ==================
``lillebaelt_oc_ss.spef``  maximum       SS, 0.63 V, 100 C
``lillebaelt_oc_tt.spef``  typical       TT
``lillebaelt_oc_ff.spef``  minimum       FF
=========================  ============  ==================

The files are written by the place-and-route tool's extraction. OpenROAD's extraction, which the sign-off runs, gave 6% less capacitance in total on the same layout (16% less on the median net) and 1% more resistance. Timed flat at SS from its SPEF, the worst setup slack was 21.7 ps and the worst hold slack 32.2 ps, against 10.3 and 31.9 ps from the hand-off SPEF.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written in a session with its corner alone, with the corner's SPEF and the clocks propagated through the built tree. It is written from ``func.sdc`` without its ``set_driving_cell`` line, which would otherwise be counted into every arc. The arcs count from the ``clk`` and ``hclk`` pins and include the tree's insertion. The setup and hold arcs include the derates of ``func.sdc``. The clock-to-output arcs include none, so the model must be timed with the top's cell delay derates of 5%, as the top's own cells are.

To time the model against the port budgets, the budget reference's arrival is added to each input delay and taken from each output delay. The clock tables give the insertion for a sharp edge at the pin, as the midpoint of the early and late arrival. The earliest and latest are taken over the 14,078 clock pins of the registers and macros of ``clk``, and the mean over its registers alone. The model gives this range with the derates included as the ``min_clock_tree_path`` and ``max_clock_tree_path`` of its ``clk`` pin, 292.0 and 346.3 ps at SS for a sharp edge.

======  ==============  ==================  ================  ===============  =====================================
corner  clk mean, ps    clk earliest, ps    clk latest, ps    hclk mean, ps    clk budget reference, early / late
======  ==============  ==================  ================  ===============  =====================================
SS      316.0           297.1               337.9             99.7             308.1 / 357.8 ps
TT      256.7           242.6               282.2             79.8             248.8 / 287.5 ps
FF      226.4           211.5               256.6             69.7             217.3 / 251.5 ps
======  ==============  ==================  ================  ===============  =====================================

The budget reference is taken from the flat timing below, with the BUFx2 that the constraints put at every input, the clock pins included. That buffer adds about 17 ps to the mean at SS.

Read-back checks
~~~~~~~~~~~~~~~~

``make check-views`` reads every view of the folder back in fresh sessions of the place-and-route tool (``checks/view_check.py``, about half a minute). It fails on a missing or empty view, a checksum that does not match, a view that does not read, a session report without one of its sections, and a model port group whose slack lies more than 5 ps above or 30 ps below the flat figure, timed without clock reconvergence pessimism removal. Slack itself is judged by the sign-off. Before that, ``tests/cases/view_check_faults.sh`` requires the check to fail on a copy of the folder whose SS Liberty is cut in half, which does not read, on one without the TT SPEF, and on one whose TT model has every ``scan_out`` arc 20 ps slow. A model written with ideal clocks, tried once on run 13's layout, read -207.1 ps of setup slack on the request inputs against +109.1 ps flat and failed the comparison.

=================================================  ====================================================  ===================================================================
view                                               read back with                                        result
=================================================  ====================================================  ===================================================================
database                                           ``read_db``                                           block ``lillebaelt_oc``, 314,225 instances, die 360.342 x 320.49 um
DEF, physical netlist, LEF                         the check's parser                                    314,225 components and instances, the same die as the LEF's size
GDS                                                KLayout's Python module                               one top cell, ``lillebaelt_oc``, of the die's size
scan chains                                        the check's parser against the DEF                    16 chains of 14,493 elements, all placed
LEF and Liberty of each corner                     ``read_lef``, ``read_liberty`` and a wrapper netlist  3,618 pins alike in both, every port group timed against the
                                                   with the block as one cell, ``func.sdc`` budgets      budgets
netlist and SPEF of each corner, SDC of each mode  ``read_verilog``, ``link_design``, ``read_spef``,     every driver annotated, worst setup and hold, every port group
                                                   ``read_sdc``, one session a corner and mode           timed
clock tables                                       the check's parser                                    a row for ``clk`` and ``hclk``
=================================================  ====================================================  ===================================================================

Port group slack
~~~~~~~~~~~~~~~~

The figures below come from the release build (run 14) of commit f8d94dd. The model's slack is taken against the budgets of ``func.sdc``, and the flat figure from the netlist, the SPEF of the corner and ``func.sdc``. Both take the worst path of the clocked paths through the group's ports, in ps.

===============  =======  =======  =======  =======  =======  =======
setup            SS                TT                FF
---------------  ----------------  ----------------  ----------------
port group       model    flat     model    flat     model    flat
===============  =======  =======  =======  =======  =======  =======
request in       98.4     98.3     228.9    228.8    297.5    297.4
request out      142.7    170.5    231.2    246.5    278.7    292.0
writeback in     110.5    119.7    227.9    232.3    287.4    287.4
writeback out    131.5    159.8    207.8    223.4    247.8    261.1
feed in          94.8     94.8     187.2    187.2    237.3    237.2
feed out         160.2    188.0    239.3    254.7    284.1    297.4
AHB in           858.7    858.8    955.4    955.4    1008.2   1008.2
AHB out          234.3    234.4    270.7    270.7    290.1    290.2
scan in          158.0    158.2    245.7    245.7    295.3    295.3
scan out         135.0    154.4    219.5    235.1    262.3    282.2
resets in        234.3    234.4    270.7    270.7    290.1    290.2
===============  =======  =======  =======  =======  =======  =======

===============  =======  =======  =======  =======  =======  =======
hold             SS                TT                FF
---------------  ----------------  ----------------  ----------------
port group       model    flat     model    flat     model    flat
===============  =======  =======  =======  =======  =======  =======
request in       62.5     62.7     35.8     35.9     19.6     20.0
request out      75.8     94.8     47.0     61.7     28.4     41.0
writeback in     57.2     57.3     35.4     35.4     19.7     20.0
writeback out    206.1    233.8    162.4    177.2    135.8    148.5
feed in          117.2    117.3    70.3     70.4     43.6     43.8
feed out         37.5     56.4     20.8     35.4     7.8      27.0
AHB in           63.1     63.2     34.5     34.5     20.3     20.4
AHB out          53.2     53.2     38.6     38.4     29.8     29.7
scan in          44.3     42.1     38.1     35.2     23.7     20.9
scan out         138.8    157.8    97.2     111.9    71.0     83.8
resets in        53.2     53.2     38.3     38.3     25.5     25.6
===============  =======  =======  =======  =======  =======  =======

The inputs agree within 3 ps, apart from the setup slack of the writeback inputs, which reads 9.2 ps lower on the model at SS and 4.4 ps lower at TT. The ``clk`` outputs read 13 to 28 ps lower on the model, because flat timing credits the clock reconvergence pessimism of the path that the launching register shares with the budget reference, which a cell model cannot hold. The model is therefore the safer figure at the outputs. The set_max_delay bound from the ``hclk`` register at the end of scan chain 15 to ``scan_out[15]`` ignores clock latency, which the model includes, so it is left out of the comparison (97.4 ps flat at SS).

Over the whole block, flat timing gave these worst slacks in ps.

======  ==========  =========  ===========  ==========
corner  func setup  func hold  shift setup  shift hold
======  ==========  =========  ===========  ==========
SS      10.3        31.9       428.1        31.9
TT      187.2       25.6       582.2        25.6
FF      237.2       20.0       670.3        17.5
======  ==========  =========  ===========  ==========

Clocks and resets
-----------------

=============  =================  ================================================================
port           location           hook-up
=============  =================  ================================================================
``clk``        southwest corner   end of the SM clock spine, 1.05 GHz (0.952 ns)
``rst_n``      southwest corner   active low, may be asserted and released asynchronously
``hclk``       north edge         fabric clock, 500 MHz (2.0 ns), asynchronous to ``clk``
``hresetn``    north edge         active low, asserted and released synchronously to ``hclk``
=============  =================  ================================================================

The block builds its own ``clk`` tree from the corner pin. The SM's clock balancing should treat the ``clk`` pin as one sink whose insertion is the block's mean arrival at its registers and macros, which the Liberty models carry in their arcs:

======  ==================  ======================  ====================
corner  clk mean, ps        clk earliest to latest  hclk mean, ps
======  ==================  ======================  ====================
SS      316.0               297.1 to 337.9          99.7
TT      256.7               242.6 to 282.2          79.8
FF      226.4               211.5 to 256.6          69.7
======  ==================  ======================  ====================

The figures are those of the release build (run 14, commit f8d94dd), from the clock tables written with each corner's Liberty. ``hresetn`` is timed as an AHB input within the 800 ps budget below, and the block takes it without a synchronizer.

Either reset can be asserted alone or together with the other. The minimum length of each, in cycles of both clocks, is given in doc/interface.rst (Resets), and both clocks must run during reset. After a reset of either domain, ``req_ready`` rises only when the configuration has been copied across again, so the scheduler must wait for it.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers. An input budget is the part of the cycle that the SM side may use before the pin, and an output budget the part that the SM side needs after the pin. The block assumes a BUFx2 driving each input and a 10 fF load on each output. The ready outputs belong to the budget of their interface.

============  ===============================================  ======  ======  =================
interface     ports                                            clock   budget  edge
============  ===============================================  ======  ======  =================
request       ``req_valid``, ``req_ready``, ``req_data``       clk     380 ps  west
writeback     ``wb_valid``, ``wb_ready``, ``wb_reg``,          clk     430 ps  west
              ``wb_data``, ``wb_scale``
tensor feed   ``feed_valid``, ``feed_ready``, ``feed_data``    clk     475 ps  east
AHB-Lite      ``ahb_*``, ``hresetn``                           hclk    800 ps  north
scan          ``scan_en``, ``scan_in``, ``scan_out``           shift           north
============  ===============================================  ======  ======  =================

Each budget holds for inputs and outputs alike. The west edge carries 1,189 pins over the height of the block's center band, and the east edge 2,306 pins over its full height, both on M4 and M6. The 121 north pins stand on the western part of that edge on M5 and M7, and ``clk`` and ``rst_n`` on the south edge next to the southwest corner. Exact pin positions are in the LEF abstract. The shift-mode budgets of the scan pins are set in the shift constraints.

Scheduler duties
----------------

The scheduler and the tensor core must keep to the following rules. Each is stated fully in doc/interface.rst.

- Request: hold ``req_valid`` and ``req_data`` until the request is taken, and do not wait for ``req_ready`` before raising ``req_valid``. ``req_ready`` is a register output and does not depend on ``req_valid`` in the same cycle.
- Writeback: the same valid rule applies. ``wb_ready`` is high whenever the main domain is out of reset, and one writeback can be taken every cycle.
- Writeback against a request: a writeback to a register named by an outstanding request can change the value that the request reads until its set is taken at the feed port. A scheduler that needs the older value must hold such a writeback until that set has been taken. A scheduler that needs the newer value must present the writeback no later than one edge after the request.
- Write priority: writes win every bank conflict, so a steady stream of writebacks to one bank holds off the reads that wait on it. The scheduler must leave gaps in writebacks to banks that requests are waiting on.
- Feed: the tensor core may hold ``feed_ready`` low for any time. The block then holds ``feed_valid`` and ``feed_data`` until the set is taken, and sets leave in request order.
- Reset: requests and sets in flight are lost in a main reset and must be issued again. Writebacks accepted up to the edge at which the reset takes effect are written, and register contents are kept.

Power
-----

The grid is sized for 3 mW per 64x256 macro and 1.5 mW per 128x64 macro with all macros reading every cycle, 108 mW in all (154 mA at 0.7 V). In the release sign-off (run 14) the block drew 302.5 mW at TT over the testbench's sustained workload, 234.4 mW of it in the macros, 5.9 mW in the clock tree and 5.3 mW of leakage (about 432 mA at 0.7 V). The macro share rests on their typical-only view and is an estimate. Supply straps use M8 and M9. The block's supply pins are its M9 straps, in VSS and VDD pairs at a pitch of about 5.4 um, where the parent grid connects.

The block keeps its static IR drop within 2.5% of the supply on each rail, measured at its own supply pins (2.07% on VDD and 1.94% on VSS in run 14). Drops at the levels above add to it, so the chip's IR-drop budget must be shared out between the block, the SM and the chip grid, with the block's 2.5% counted as one share.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, of 905 or 906 elements each, with one lockup latch where chain 15 passes from the ``clk`` flip-flops to the ``hclk`` ones. ``scan_chains.txt`` in the hand-off folder lists every chain in shift order. In shift mode ``scan_en`` is high and both ``clk`` and ``hclk`` run at 200 MHz, driven in phase. ``scan_en`` must be low in functional operation. The clock gates of the collectors and the feed registers are open while it is high. The SDFH scan flip-flops have only an inverted output, so the data of a chain can arrive inverted at ``scan_out``.

Latency
-------

The testbench measures the latency from a request accepted at the port to its complete set at the feed port, with no contention, for operands in each bank. The specification allows at most 6 cycles, equal for every bank.

=============================  ============================
banks                          request to feed, clk cycles
=============================  ============================
element banks 0 to 7           4 each
scale banks 0 to 3             4 each
=============================  ============================

The figures are those of the bench in the release sign-off (run 14), ``bench_latency_*_cycles`` in runs/signoff.csv.

Estimates
---------

The fakeram macros have a typical view only, which the sign-off reads at every corner with a 10% derate. Every slack on a path through a macro (reads, grants, writes), the bank slack table, the macros' share of power and the IR drop that it causes are therefore estimates. The macro power used for the grid (3 mW and 1.5 mW per macro) is the specification's figure, not the view's.
