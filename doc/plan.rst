Lillebaelt-OC design
====================

Lillebaelt-OC is the block-scaled operand collector of one tensor sub-partition. It stores 512 element registers of 1,024 bits, each with a 128-bit scale row, reads operand pairs A and B with their scales, and delivers complete operand sets of 2,304 bits to the tensor core. It is hardened as one level, ``lillebaelt_oc``, in ASAP7 with a main clock of 1.05 GHz (period 0.952 ns), and contains about 80,000 placed cells and 40 SRAM macros.

The behaviour at the ports and registers is specified in doc/interface.rst and is not repeated here. This document describes the structure that implements it, the floorplan, the clocking, power and test, and the derivation of the main sizes and budgets. Unless a run is named, the figures below are hand estimates, and macro timing rests on the typical-only view of the SRAM macros.

The collectors stay in the same level as the banks. The crossbar outputs converge on them, so a separate collector partition would carry the 4,608 crossbar output bits and the 2,304 feed bits as pins at ``NUM_COLLECTORS`` = 2.

Units
-----

Each unit is one module, in a file of the same name under ``rtl/``. N stands for ``NUM_COLLECTORS``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - unit
     - count
     - content
   * - ``oc_request_queue``
     - 1
     - two-entry request buffer, so that ``req_ready`` is a register output
   * - ``oc_dispatch``
     - 1
     - stage D: assigns each request to the next enabled collector in order, decodes bank one-hots and rows, compares its registers with those of waiting requests
   * - ``oc_writeback``
     - 1
     - writeback input registers, with ``wb_reg`` decoded into bank one-hots ahead of its register and the data registers split by slice
   * - ``oc_arbiter``
     - 1
     - stage G: grants banks to the write and the operands, drives address and enables of all twelve banks, registers the crossbar selects
   * - ``oc_element_bank``
     - 8
     - four ``fakeram7_64x256`` behind ``oc_sram_64x256`` wrappers, 64 rows of 1,024 bits
   * - ``oc_scale_bank``
     - 4
     - two ``fakeram7_128x64`` behind ``oc_sram_128x64`` wrappers, 128 rows of 128 bits
   * - ``oc_read_crossbar``
     - 1
     - any element bank to any of 2N element slots (1,024 bits) and any scale bank to any of 2N scale slots (128 bits), with one-hot selects
   * - ``oc_collector``
     - N
     - element and scale slots of A and B, slot state, clock gates
   * - ``oc_feed``
     - 1
     - order record, set selection, scale placement and lane order, output and skid registers
   * - ``oc_conflict_counters``
     - 1
     - twelve bank conflict counters and the delivered-set counter, with the copy taken for a snapshot
   * - ``oc_ahb_regs``
     - 1
     - AHB-Lite slave and configuration registers in the fabric domain
   * - ``oc_sync``
     -
     - two-flop synchronizer
   * - ``oc_reset_sync``
     -
     - reset synchronizer of two plain flip-flops
   * - ``oc_handshake``
     -
     - four-phase request and acknowledge crossing with held data
   * - ``oc_clock_gate``
     -
     - integrated clock gate with a test enable

Pipeline
--------

A request passes five stages. Edge q is the ``clk`` edge at which it is accepted.

=====  ==========  ==========================================================================
stage  ends at     action
=====  ==========  ==========================================================================
Q      edge q      request taken into ``oc_request_queue``
D      edge q+1    assigned to a collector, bank one-hots, rows and scale placement decoded
G      edge q+2    arbitration, granted address and enables sampled by the banks, selects registered
R      edge q+3    macro access, crossbar, operand captured in its collector slot
C      edge q+4    oldest complete set chosen, scales placed, feed output register loaded
=====  ==========  ==========================================================================

``feed_valid`` rises at edge q+4 and the set can be taken from edge q+5. The latency is therefore 4 cycles against the specification's limit of 6, and it is the same for all twelve banks because all reads pass the same stages. The two spare cycles are kept as margin for timing closure and are not used by the design.

A writeback accepted at edge w waits in the writeback input registers, arbitrates in the next cycle with top priority, and is written at edge w+1.

An operand slot is eligible for a grant again only in the cycle in which its collector hands its set to the feed stage. One collector is therefore granted every other cycle and delivers half a set per cycle. Two collectors alternate and deliver one set per cycle, 2,304 bits × 1.05 GHz = 2.42 Tb/s. One collector reaches half of that, so the throughput target needs ``NUM_COLLECTORS`` of at least 2. A third collector adds no peak bandwidth, because the feed stage takes one set per cycle, but it can hide some of the cycles lost to conflicts.

Registers and banks
-------------------

The mapping of a register to its banks and rows is given in doc/interface.rst (Register file). The low register bits select the banks, so consecutive registers fall in different element banks and different scale banks. Macro m of an element bank holds element bits [256m+255:256m] of its 64 rows. The two macros of a scale bank hold scale bits [63:0] and [127:64] of its 128 rows.

Element banks e and e+4 share scale bank e mod 4. The floorplan places those two element banks opposite each other across the center band, with the scale banks between them.

Operands and formats
--------------------

The request word, the writeback and the feed word are given bit by bit in doc/interface.rst. Two properties of the feed format shape the logic. The lane order is a fixed wiring of element chunks to lanes and costs no cells. The scale byte of lane j is scale byte j, j/2 or j/4 (rounded down), chosen by the number of blocks in a row (16, 8 or 4), so scale placement is one 3:1 multiplexer of 8 bits per lane and operand, 32 in all. Dispatch decodes the format and block size into that three-way select. Lane j comes from slice j/4, so slice m needs scale bytes 4m to 4m+3, 2m and 2m+1, and m.

Arbitration
-----------

The grant rules are stated in doc/interface.rst (Arbitration). The arbiter works on one-hot values prepared a stage ahead. Dispatch decodes each operand's element bank and scale bank into one-hots of 8 and 4 bits, and compares the new request's registers with those of the requests still waiting in other collectors. The grant stage then compares no register numbers. The writeback's register is decoded into the same form before its input register.

In stage G the write takes its two banks first. The eligible operands follow in a chain, oldest request first and A before B, in which each granted operand removes its banks from a 12-bit free mask. An operand whose two banks are not both free is granted only when an operand granted before it in the same cycle names the same register, and it then shares that read. The chain has 2N+1 steps (five at ``NUM_COLLECTORS`` = 2). It is the deepest logic of the block and sets the arbitration budget.

Eligibility is kept per operand slot. A slot is eligible when it is empty with no read in flight, or when its collector hands its set to the feed stage in that cycle. A refused operand is eligible again in the next cycle, so a conflict costs whole cycles and changes nothing else.

Writes win all conflicts. Reads of a bank are held off for as long as writebacks to it keep arriving, and the block's users must leave gaps in that traffic. The value that a read returns when a writeback to its register comes close is stated by event in doc/interface.rst (Writeback and read of one register). A scheduler that needs the older value must hold a writeback to a register named by an outstanding request until that request's set is taken at the feed port. No bound in cycles can replace that rule, because a request can wait for its read behind a stalled feed for any length of time.

Collectors and feed
-------------------

A collector holds an element slot and a scale slot for A and for B, 2,304 data flip-flops in all, with a state bit per slot. It also keeps its waiting request as bank one-hots, rows and the scale placement select. The slot bits of slice m (element bits [256m+255:256m] of A and B) are placed in the center band under slice m, beside the crossbar slice that loads them. The scale slots are placed near the scale banks.

Slot data flip-flops load through clock gates and carry no reset. State and valid flip-flops are not gated and take the synchronous reset, so a reset reaches them whatever the gates do.

The feed stage records the collector of each dispatched request in order and takes the set of the oldest one once it is complete. The 2N:1 set selection is made in each slice, and the selected lanes run east to the output register in the east strip. A skid register beside it takes the set already on its way when the tensor core lowers ``feed_ready``. The feed stage accepts a set only when its registered space flag allows, so ``feed_ready`` reaches the feed registers and that flag but not the arbiter.

Configuration and counters
--------------------------

``oc_ahb_regs`` holds CTRL, STATUS and the snapshot registers in the fabric domain. The main domain works from a copy of CTRL, which arrives through one ``oc_handshake``. The 13 counters count in the main domain. A SNAPSHOT write asks the main domain, through a second ``oc_handshake``, to copy all counters at one ``clk`` edge into a held register, and the snapshot registers load that copy when the acknowledgement returns.

The handshake is four-phase (request up, acknowledge up, request down, acknowledge down). The data are held stable until the receiving side has taken them. A CTRL or SNAPSHOT write that meets an earlier transfer still in flight holds ``ahb_hreadyout`` low until that transfer completes, so successive writes are neither lost nor merged. While the main domain is in reset, both writes complete at once.

Resets
------

What is seen at the ports during and after each reset, and the minimum reset lengths, are specified in doc/interface.rst (Resets). No flip-flop of the block has an asynchronous clear, and both clocks run during reset.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - synchronizer
     - clock
     - input
     - use
   * - ``oc_reset_sync``
     - ``clk``
     - ``rst_n``
     - main synchronous reset, and the gate that holds ``req_ready``, ``wb_ready`` and ``feed_valid`` low
   * - ``oc_sync``, main closure to fabric
     - ``hclk``
     - ``crossing_closed``
     - STATUS[0], fabric ends of both crossings to idle
   * - ``oc_sync``, closure echo to main
     - ``clk``
     - the fabric's view of ``crossing_closed``
     - opens the main ends of the crossings again
   * - ``oc_sync``, fabric reset to main
     - ``clk``
     - ``hresetn``
     - main copy of CTRL dropped, main ends of both crossings to idle
   * - ``oc_sync`` in each ``oc_handshake``
     - both
     - request, acknowledge
     - the crossing itself

``rst_n`` reaches only the first stage of ``oc_reset_sync``, whose two plain flip-flops delay both its assertion and its release. Every main-domain register and port therefore enters and leaves reset at one ``clk`` edge. ``hresetn`` is synchronous to ``hclk`` and drives the fabric's synchronous reset directly, so a transfer in the first ``hclk`` cycle after its release is served.

Each domain sees the other's reset through an ``oc_sync`` and returns its end of both crossings to idle. Either reset therefore leaves both crossings idle. After either release the fabric sends CTRL once it sees both domains out of reset, and ``req_ready`` stays low until that copy has arrived. The minimum lengths cover the synchronizer on each clock, so each domain has seen the other's reset before that reset ends.

The main domain does not send its reset itself to the fabric. The register ``crossing_closed`` is set by either reset, as the main domain sees them, and holds the main ends of the crossings closed, and the fabric sees it through its ``oc_sync``. It is cleared two ``clk`` edges after a second ``oc_sync`` returns the fabric's view of it to the main domain, and not before the main reset ends. The fabric can send a CTRL copy or a snapshot request up to the ``hclk`` edge at which it sees the closure, and the request's synchronizer and the echo's resolve within one ``clk`` edge of each other, so every such request reaches the main end while it is still closed and is dropped there. The fabric sends again only once it sees the ends open, so nothing that it sends after the reset can meet a closed end and be lost. In release 1.0 the main reset went to the fabric directly, and a reset of minimum length could end before such a request arrived (DR-17 in doc/design_review.rst). The rule holds for any ratio of the two clocks, since it rests on the order of events and not on a count of cycles. The fabric's view is also held closed while ``hresetn`` is low, and the fabric reset sets ``crossing_closed`` as well, so that after a fabric reset the fabric acts only on a view that it took after that reset. Without this a four-state simulation of the ECO's netlist left the fabric's CTRL request unknown when ``hresetn`` came before ``rst_n`` at power-up (run 15, first try).

Sizing
------

``NUM_COLLECTORS`` (1 to 3) is set once, from the first synthesis and trial placement, to the value whose placed cell count comes nearest 80,000. It is never overridden at instantiation. The outline, the crossbar slices and the budgets are then derived again for that value. The figures in this document are for ``NUM_COLLECTORS`` = 2.

Two hand estimates exist, about 52,000 cells in all with one collector, and about 12,000 shared cells plus 14,000 per collector before buffering. Both point to 3 rather than 2, so the choice is left to the counts below.

==============  =================  =============  ==============  ==========================
NUM_COLLECTORS  synthesized cells  placed cells   cell area um2   run (runs/README.rst)
==============  =================  =============  ==============  ==========================
1               33,270             48,389         5,087           runs 1 and 5
2               45,032             59,244         7,154           runs 1 and 4
3               58,898             72,122         9,234           runs 1 and 10
==============  =================  =============  ==============  ==========================

Placed cells are counted after the placement stage, before the clock tree. N = 3 comes nearest 80,000 and is the default. The outline is derived again from its cell area by the floorplan stage (356 by 316 um of core at N = 3). After the clock tree, hold and setup repair, the routed design of run 10 has 91,484 cells, taps, fillers and decaps aside. The figures elsewhere in this document that name ``NUM_COLLECTORS`` = 2 are the first estimates.

Floorplan
---------

Outline
~~~~~~~

Data flows from west to east. Requests and writebacks enter on the west edge, operands are read from the banks in the north and south bands into the center band, and sets leave on the east edge.

The element macros take 32 × 33.25 × 46.8 = 49,795 um2 and the scale macros 8 × 16.72 × 21.6 = 2,889 um2, 52,684 um2 in all. With about 13,000 um2 of cells at ``NUM_COLLECTORS`` = 2, scan included, and a starting utilization of 56% counted over cells and macros, the die needs (52,684 + 13,000) / 0.56 = 117,300 um2. The four slices and two strips of at least 25 um need 356 um of width, and the two bands with a center band of at least 130 um need 317 um of height. The first estimate, a die of 365 by 320 um, meets both with 116,800 um2 (56.2%) and an aspect ratio of 1.14.

When the first synthesis gives the cell area, the outline is derived again from the same conditions. At a width of 365 um the aspect ratio limit of 1.0 to 1.25 lets the height grow to 365 um, which covers cell areas up to about 21,900 um2, and the extra height goes into the center band. Below about 10,600 um2 of cells the minimum outline of 356 by 317 um sets the size, and the starting utilization falls below 56%.

==============  ================  ======================================================================
region          size              content
==============  ================  ======================================================================
west strip      29.5 um wide      request queue, dispatch, and ``oc_ahb_regs`` at its north end
north band      93.6 um high      element banks 0 to 3 in two rows
center band     132.8 um high     arbiter and write control, scale banks, crossbar slices, collector slots, write data registers, feed set selection, counters
south band      93.6 um high      element banks 4 to 7 in two rows
east strip      29.5 um wide      feed output and skid registers beside their pins
==============  ================  ======================================================================

Slices and macros
~~~~~~~~~~~~~~~~~

The element macros form four slices, numbered 0 to 3 from west to east. Slice m holds macro m of all eight banks and carries element bits [256m+255:256m] of all registers. In each slice two macro columns face a shared pin channel of 10 um, which gives a slice width of 33.25 + 10 + 33.25 = 76.5 um. The slices abut, so four of them take 306 um. The two strips take 50 um, and the remaining 9 um of the 365 um widen the strips equally. Each band holds two rows of macros, so a band is 2 × 46.8 = 93.6 um high and the center band 320 − 2 × 93.6 = 132.8 um. The two rows of a band stand four cell rows (1.08 um) apart, because the outer row's address end faces the inner row and its topmost pins need room for their wires (run 9), and the outer rows keep half a row from the core edge.

The unrotated fakeram has its pins on its west edge on M4, with the read data at the bottom end and the address, enables and clock at the top end. Each macro is turned so that its pins face the slice channel and its address end faces the center band.

==========  ==============  ==============
band        western column  eastern column
==========  ==============  ==============
north       S               FS
south       FN              N
==========  ==============  ==============

The address end faces the center band because the grant path is the tightest of the block. The read data pins are then at the far end of each macro, about 34 um further from the center band, and the read path has the slack to take that.

A bank's four macros lie side by side in one row, one in each slice.

===========================  ===============  ===============
row                          western columns  eastern columns
===========================  ===============  ===============
north, far row               bank 2           bank 3
north, next to center band   bank 0           bank 1
south, next to center band   bank 4           bank 5
south, far row               bank 6           bank 7
===========================  ===============  ===============

Banks e and e+4 mirror each other across the center band. The row changes only the wire length, and the far rows (banks 2, 3, 6 and 7) have the longest read and grant paths.

Rows in the 10 um channels would be too short to take a tap cell (a row beside a macro needs about 14 um), so the channels carry a placement blockage and no rows. Each blockage reaches a few rows into the center band so that no sliver of row is left at the channel mouth. Hold buffers for macro inputs are placed in the center band. The macros block M1 to M4 only, so M5 to M7 cross them.

Center band
~~~~~~~~~~~

The crossbar slice for element bits [256m+255:256m] and the slot bits that it loads lie in the center band between the two halves of slice m. Read and write data then run vertically, and the 4,096 element outputs of the crossbar at ``NUM_COLLECTORS`` = 2 are spread over four slices instead of converging on one spot. Each slice's write data registers sit under that slice.

The four scale banks (eight macros) stand near the middle of the band, between slices 1 and 2, so that the scale rows are close to the scale slots and to the feed lanes of all four slices. Like the element macros, they form two pairs of columns that face 10 um pin channels. The arbiter and the write control flip-flops sit beside them, at similar distance from the address pins of all four slices.

The busiest boundaries are where the bands meet the center band and where the center band meets the east strip.

.. list-table::
   :header-rows: 1
   :widths: 30 26 12 12 20

   * - boundary
     - nets at NUM_COLLECTORS = 2
     - length
     - density
     - share of tracks
   * - one band into the center band, one slice
     - 1,024 read, 256 write, 36 macro control
     - 76.5 um
     - 17.2 per um
     - 47% of M5 and M7 (36.5 per um)
   * - center band into the east strip
     - 2,304 feed
     - 132.8 um
     - 17.3 per um
     - 48% of M4 and M6 (36.5 per um)

The remaining tracks are left for the power via stacks, the clock and local wiring. M2 and M3 add tracks outside the macros, and the feed nets can also pass over the bands on M6.

Pins
~~~~

Pins are placed by script from the port lists, and macros by query from their bank and slice numbers. On the west and east edges pins alternate between M4 and M6, and on the north edge between M5 and M7.

=================  =====================================  =====  ========  ============  =================
edge               ports                                  pins   length    mean spacing  tracks per pin
=================  =====================================  =====  ========  ============  =================
west               request (26), writeback (1,163)        1,189  132.8 um  0.112 um      4.6 M4 or 3.5 M6
east               tensor feed                            2,306  320 um    0.139 um      5.8 M4 or 4.3 M6
north              ``hclk``, ``hresetn``, AHB (86), scan  121    62 um     0.52 um       22 M5 or 16 M7
south              ``clk``, ``rst_n``                     2      4 um
=================  =====================================  =====  ========  ============  =================

Tracks per pin are counted on one layer, which carries every other pin of its edge. The west pins are confined to the height of the center band, where the writeback data registers and the write control sit, so writeback wires run straight east without crossing a macro band. That makes the west edge the densest, with a pin every 0.22 um on each layer. The east pins use the full height and climb the edge in slice order. The north pins stand on the western part of the edge, over the west strip and the first macro column of slice 0, above ``oc_ahb_regs``. ``clk`` and ``rst_n`` stand on the south edge within 4 um of the southwest corner.

Signals use M1 to M7 and power uses M8 and M9 with the cell rails below.

Clocking
--------

``clk`` enters at the southwest corner, where the SM clock spine ends. The northeast corner is 360 + 320 = 680 um away, and a balanced tree brings all sinks to about that length. The tree builder balances the whole tree, gated branches included, with SLVT buffers and clock gates and with clock wires on M6 and M7 under a double-spacing rule. The builder is given BUFx24 for every level above the leaves (it sizes some down again when it evens out the tree), and its estimates follow the extraction rules. Macro clock pins are balanced with the flip-flops on the same tree. The builder aims at 75 ps of slew at SS, which keeps the clock pins near 52 ps at TT against the sign-off's 60 ps.

A hand-placed trunk (large buffers up the west strip and along the center band on double-width M6 and M7, with a register tap and a clock-gate tap in each slice and strip) was built and judged before routing in run 14. The builder then either padded the trunk to balance its own subtrees, or, building each tap and gate net alone, made the trees under the clock gates 25 to 45 ps slower than in one tree, so both trunks ended 15 to 30 ps later than the builder's own tree. Wide wires on the builder's upper levels were slower once routed, because they load the drivers more than they save in resistance over 100 to 150 um. The tree is therefore the builder's, with larger buffers on its upper levels.

Insertion delay must stay within 380 ps and skew within 60 ps over all registers and macro clock pins, measured by the project's clock script with the cut resistances that the sign-off extracts with. Port registers (in the strips, and the write data registers of the slices) must lie within 30 ps of their mean arrival, because the port budgets are counted from that mean.

The insertion budget at SS follows the latest pin of run 14, the clock pin of element bank 3 in slice 0 (figures are midpoints of early and late arrival, with the 5% derates):

=================================================  ============  ===========
part                                               length        delay, ps
=================================================  ============  ===========
pin and root BUFx24 at the corner                  5 um          37
upper levels to the die center, two buffers        about 300 um  106
branch and leaf levels back to slice 0, four       about 310 um  179
last wire to the macro clock pin                   about 50 um   14
total                                                            336 of 380
=================================================  ============  ===========

The builder's tree first reaches the die center and then branches out, so the path is about 660 um long. The upper levels cost about 0.35 ps per um and the branch and leaf levels about 0.6 ps per um, since their buffers drive 11 to 22 loads each. The 44 ps in hand cover the spread between runs, which moved the latest pin by up to 17 ps between runs 12 and 13.

Clock gates are placed on the collector slots and on the feed output and skid registers. Their test enable is ``scan_en``, so they are open during shift. ``hclk`` enters on the north edge and has a small separate tree for ``oc_ahb_regs`` and the fabric side of the crossings.

=====  =========  ===========================  ===========
mode   ``clk``    ``hclk``                     ``scan_en``
=====  =========  ===========================  ===========
func   0.952 ns   2.0 ns, asynchronous         0
shift  5.0 ns     5.0 ns, in phase with clk    1
=====  =========  ===========================  ===========

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks. OCV is 5% on cells and wires and 10% on the macros, whose timing view is typical only. Setup is closed at SS (0.63 V, 100 C) and hold at FF and SS. Paths between ``clk`` and ``hclk`` are bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk`` period with their hold checks cut, and no clock group is used.

Cells are LVT, with SLVT on at most 32% of the cells, the clock tree among them.

Power
-----

M9 straps run north to south over the whole die in pairs of one VSS and one VDD strap, at a pitch of about 5.4 um, and via stacks join them to the M1 rails of the standard cells. No strap comes near a macro edge that faces rows, and a pair stands over the rows' halo on each such edge, so that no rail runs far past its last stack. Over each macro, M8 straps lie along the macro's M4 supply stripes, which run east to west in all four orientations used, and via stacks join each M8 strap to the stripes below and to M9 above. The M9 straps are also the block's supply pins.

Static IR drop must stay within 2.5% of the supply on each rail, which is 17.5 mV at the nominal 0.7 V. The grid is sized for 3 mW per 64x256 macro and 1.5 mW per 128x64 macro, all reading every cycle, so 32 × 3 + 8 × 1.5 = 108 mW, or 154 mA at 0.7 V. Each band draws 48 mW of it. The sign-off takes the power of every instance from the activity of the workload run and adds the macros' 108 mW to it. In run 15 the instances drew 194.4 mW at TT, 126.4 mW of it the macros' own Liberty energy, so the macros drew 234.4 mW and the standard cells 73.2 mW with their leakage (Release 1.2: power recovery). The 2.5% is the block's share, measured at its supply pins, and the levels above add their drops to it.

Test
----

Full scan uses 16 chains, stitched by location after placement and balanced within 10%. Each chain fills one stripe of the die and starts and ends at its north end, near the scan ports. The ``hclk`` flip-flops close the last chain, and a lockup latch is inserted where a chain passes between ``clk`` and ``hclk`` flip-flops, because the two trees are built apart although they are timed together in shift. No chain ends on a synchronizer's first stage.

A hand count at ``NUM_COLLECTORS`` = 2 gives about 11,800 flip-flops. There are 4,608 in the collector slots, 4,608 in the feed output and skid registers, about 1,170 at the writeback input, 1,248 in the counters, their copy and the snapshot registers, and about 200 elsewhere. A chain then holds about 740 flip-flops, and the 10% rule allows about 74 between the longest and the shortest. One load shifts in 3.7 us at 200 MHz. The scan stage found 12,039 scan flip-flops at ``NUM_COLLECTORS`` = 2 (752 or 753 a chain) and 14,492 at 3 (905 or 906 a chain), where a load takes 4.5 us.

ECO of release 1.1
------------------

Release 1.1 is made on the routed database of release 1.0, which make rebuilds from the same commit, so that every placed cell of release 1.0 stays where it is. The RTL of record is release 1.1's (``rtl/``), and release 1.0's layout is built from it with the ECO's RTL change (``eco/rtl.patch``) applied in reverse to a copy in ``build/base/src``. The 1.1 RTL is synthesized again only as the reference of the equivalence proofs. Four stages in ``eco/`` change the layout, each on the database of the one before.

============  =====================================================================================
stage         work
============  =====================================================================================
fix           the four registers and ten gates of the crossing closure, wired by query to the gates of the released netlist that take the crossings' clear, in fill sites beside the crossings in the west strip
hold          delay cells ahead of the new registers until their hold reaches the release's aims in shift mode (20 ps, and 40 ps from ``hclk`` to ``clk``)
spares        the spare cells below
finish        fill of any gap left, and the routed design's checks and timing as in release 1.0
============  =====================================================================================

Each stage routes only the nets that it changed, in an incremental session of the router, with the rails' V1 keep-out of the routing stage. Fillers and decaps that give way are removed, and the sites left over are filled again. The sign-off's ``frozen`` check holds the result to the release 1.0 DEF in pins, pin order, outline and placement.

Spare cells
-----------

The block is placed 576 times on the chip, so a logic fix after release must need metal layers only. Release 1.1 therefore carries clusters of spare cells, which ``eco/spares.tcl`` places in sites freed from fillers and decaps of the released layout. No other cell is moved, resized or removed.

Every cluster holds the same cells. Each cluster has one ``TIELOx1`` whose net holds every spare input of the cluster low. Spare outputs are left open. A low level on every input gives every output except that of the flip-flop a fixed value. The flip-flop's clock is held low as well, so the spares load no clock and no live net.

=====  =======================  ===========  =================================================
kind   cell                     per cluster  typical use
=====  =======================  ===========  =================================================
flop   ``SDFHx1_ASAP7_75t_L``   2            a new state bit or pipeline stage
icg    ``ICGx1_ASAP7_75t_SL``   1            a gated group of new flip-flops
ao22   ``AO22x1_ASAP7_75t_L``   2            a 2:1 multiplexer, with an inverter on its select
aoi21  ``AOI21x1_ASAP7_75t_L``  2            an and-or condition
oai21  ``OAI21x1_ASAP7_75t_L``  2            an or-and condition
nand2  ``NAND2x1_ASAP7_75t_L``  3            an added qualifier
nor2   ``NOR2x1_ASAP7_75t_L``   3            an added qualifier
buf    ``BUFx2_ASAP7_75t_L``    2            a repeater on a long fix wire, or a hold delay
inv    ``INVx1_ASAP7_75t_L``    4            a polarity change, and the multiplexer's select
=====  =======================  ===========  =================================================

The kit has no 2:1 multiplexer, so ``AO22`` with an inverter serves as one. The platform bars the ``xp`` sizes, so the smallest x1 cells are used. The clock gate is SLVT like the gates that synthesis puts in ``oc_clock_gate``, so that a branch gated by a spare later has the same delay as the existing gated branches.

A functional fix usually changes one condition or adds one state bit. That takes two to six gates and at most two flip-flops, for example a qualified enable (``NAND2`` and ``INV``), a new select (``AO22`` and ``INV``), or a state bit with its next-state term (``SDFHx1`` with ``AOI21`` or ``OAI21``). A cluster of 21 spares holds two such fixes. The cluster count is set by reach rather than by the number of fixes.

Reach
~~~~~

Every cell of every unit must have a free spare of each kind within 50 um, measured as a Manhattan distance between cell centres. At SS an x1 spare adds about 5 ps per fF of load (``INVx1`` gives 13.7 ps at 1 fF and 59.8 ps at 10 fF with a 20 ps input slew), and wire adds 0.17 fF per um, so each um of wire that a spare drives costs about 0.9 ps. A spare at 50 um adds about 45 ps for its own output wire. The net that feeds it gets a similar length on a stronger driver. That fits within the budget slack of the read, writeback and feed paths, and within half that of the arbitration path. The 50 um also keeps an unbuffered fix wire short enough to need no repeater. A fix on a path with less slack must use the ``BUFx2`` spares as repeaters or be made by a base-layer change.

Regions
~~~~~~~

Regions are found by instance name, from the registers that carry the RTL hierarchy. The cluster centres of a region are the centres of a k-means grouping of those registers, started from the points farthest apart. The spares of a cluster then take the nearest fill of their width around that centre.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - region
     - registers that locate it
     - clusters
   * - slice0 to slice3
     - ``u_read_crossbar.slice[m]`` and the element slots of slice m in every collector
     - 4 each
   * - arbiter
     - ``u_arbiter``, the scale selects and the scale slots of the collectors
     - 2
   * - west
     - ``u_request_queue``, ``u_dispatch``, ``u_writeback`` and ``u_conflict_counters``, those west of the macros
     - 3
   * - east
     - ``u_feed``, those east of the macros
     - 5
   * - ahb
     - ``u_ahb_regs``
     - 1
   * - crossings
     - the request, acknowledge and synchronizer flip-flops of ``u_ctrl_crossing``, ``u_snapshot_request``, ``u_snapshot_return``, ``u_main_reset_seen``, ``u_fabric_reset_seen`` and ``u_reset_sync``
     - 3

The crossings are located by their control flip-flops. Their held data share the west strip with the counters and are reached from the west clusters. The three crossing clusters stand beside the handshakes under the AHB pins, beside ``u_snapshot_return`` and ``u_main_reset_seen`` in the west strip, and beside ``u_reset_sync`` in the east strip.

Placement
~~~~~~~~~

A spare goes into a run of fillers and decaps in one row, on the row's sites and in the row's orientation, with status FIRM. The fill that it covers is removed, and the sites left over beside it are filled again. Fill takes the Vt flavour of the cell on its left. A spare of the other flavour therefore has the fill to its right removed and filled again, so that no narrow island of the other flavour is left. Scan flip-flops keep clear of the rails' V1 cuts by the rule of ``flow/rail_cuts.tcl``. The spares and tie nets are dont_touch, so that repair steps do not remove them.

The stage writes a table of the spares (name, master, x and y in um, region) to ``ECO_REPORT``. Spares are named ``spare_REGION_KIND_N``, tie cells ``spare_REGION_tie_N`` and tie nets ``spare_REGION_low_N``. A net must not take its tie cell's name, because netlist readers refuse a cell and a net of the same name.

====================================  =======================
figure (run 15)                       value
====================================  =======================
clusters                              30
spares                                630
tie cells                             30
sites taken                           5,370 (78.3 um2)
fillers removed                       211 (4.4 um2)
decaps removed                        558 (119.9 um2)
fill cells put back                   654 (3,160 sites)
decap area                            33,749 to 33,668 um2
====================================  =======================

The spares take 0.56% of the 13,917 um2 of cells with a function and 0.22% of the 35,087 um2 of fill. At TT with every input low, a cluster leaks 47 nW, of which the SLVT clock gate takes 28 nW. The block then leaks 1.4 uW more, or 0.8 mW for the 576 instances on the chip.

Clock pins
~~~~~~~~~~

The clock pins of the spare flip-flops and clock gates are tied low, not joined to a clock leaf. Joined pins would load the balanced tree and switch every cycle (100 fF of pin capacitance, about 50 uW at TT before the cells' own clock power), and would put 60 registers that the RTL lacks into timing. Tied, they pass the sign-off's structure, crossings and constrained checks with no listing. A fix that uses a spare flip-flop cuts its clock pin from the tie net and joins it to the nearest leaf net of its clock. The spares lie 5.2 um from a ``clk`` leaf buffer at the median and 56.5 um at most, and the AHB cluster lies within 4 um of an ``hclk`` leaf buffer. A leaf has at most 32 sinks, so one more sink moves its arrival little, but the fix must be timed again with the tree as routed.

Scan
~~~~

The spare flip-flops are not on the scan chains, and the chains keep their lengths. Their SE and SI pins are tied low with the rest, so a used spare runs in functional mode only.

A used spare can stay off the chains. Its state is then neither loaded nor observed by scan, and the faults of its next-state logic and of the logic that only it observes go undetected. For a fix of a few gates that is some tens of stuck-at faults, a negligible share of the block's.

A used spare can also join a chain by a metal change. The link from the QN pin of one chain flip-flop to the SI pin of the next is cut and routed through the spare (QN of the earlier flop to SI of the spare, QN of the spare to SI of the later flop), and SE is joined to the nearest ``scan_en`` buffer output. The chain should be a ``clk`` chain whose stripe holds the spare, so that no lockup latch is needed. The chain grows by one flip-flop, well within the 10% balance, and since ``SDFH`` has QN only, the chain's polarity flips. The chain listing and the test patterns must then be written again, and hold on the two new links must be checked in shift mode.

Check
~~~~~

``checks/spare_cells.py`` reads the final DEF, finds the units by instance name, and counts a spare as free while every input is on a net driven by a spare tie cell and no output drives anything. It fails when a tie cell drives anything but spare inputs, when a spare is not FIRM or LOCKED, has an open input or a supply pin on no net, or when a unit misses a free spare of some kind within the reach. The units are the regions above, plus ``collectors`` (every collector register) and ``counters``.

.. code-block:: sh

    openroad -python -exit -no_splash checks/spare_cells.py --def FINAL.def [--reach 50]

``tests/cases/spare_cells_faults.sh DEF WORK`` requires the check to fail on three copies of a DEF with spares: one without the spare flip-flops, one without the spares of the east strip, and one whose first tie cell of slice 0 drives a live net.

Budgets
-------

The budgets below are hand estimates at SS for ``NUM_COLLECTORS`` = 2, all in ps against the 952 ps period. Buffered data wire is taken at 0.6 ps per um with LVT repeaters, and clock wire at 0.45 ps per um with SLVT buffers. The macro figures are the typical view's 218 ps access and 50 ps setup with the 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 16 62 10 12

   * - path
     - items
     - total
     - slack
   * - read
     - macro access 240, 150 um from far-row read pins to the crossbar slice 90, 8:1 select and fanout to 2N slots 100, setup 25, uncertainty 30, skew 60, OCV 10
     - 555
     - 397
   * - arbitration
     - clock to output and the inverter after QN 60, priority chain over the write and 2N operands 360, address and enable select 90, 280 um to the farthest address pin 170, macro setup 55, uncertainty 30, skew 60, OCV 25
     - 850
     - 102
   * - writeback input
     - input delay 430, 300 um to the slice 3 write data registers 180, setup 25, uncertainty 30, port register offset 30, OCV 10
     - 705
     - 247
   * - writeback
     - clock to output 45, buffering to the eight macros of the slice 40, 100 um to the far row 60, macro setup 55, uncertainty 30, skew 60, OCV 10
     - 300
     - 652
   * - feed
     - clock to output 45, set selection and scale placement 100, 300 um east 180, setup 25, uncertainty 30, skew 60, OCV 15
     - 455
     - 497
   * - feed port
     - input delay 475, wire 15, space flag 60, setup 25, uncertainty 30, port register offset 30
     - 635
     - 317
   * - clock
     - 685 um × 0.45 with SLVT buffers and gates on M6 and M7 (about 400 with LVT); run 14 measured 336 over about 660 um
     - 310
     - 70 of 380

The 280 um to the farthest address pin starts from the Manhattan distance between the arbiter at the die center and the address pins of the top row in slice 0, about 120 um across and 120 um up. The remaining 40 um allow for detours around the scale macros and the slot flip-flops. The arbitration path has the least slack, and its priority chain grows to seven steps at ``NUM_COLLECTORS`` = 3, so all budgets are derived again after the first synthesis.

Speed grade: 1.2 GHz
--------------------

``lillebaelt_oc_1200`` is a second part of the block with ``clk`` at 0.833 ns. It has the function of release 1.1 cycle for cycle, from the same RTL (``rtl/``) with one option of the crossing closure (``OC_DRAIN_CROSSINGS``, Reset recovery below), with ``NUM_COLLECTORS`` = 3, the 40 macros, ``hclk`` at 2.0 ns and shift at 5.0 ns. The port budgets stay in ps (380, 430, 475 and 800 ps), since the neighbours do not change. The part is pin compatible with release 1.1: the outline (360.342 x 320.490 um), the signal pins with their shapes and order, and the M9 supply straps, which are the block's supply pins, are those of release 1.1. It is a new layout made by the same flow, with the settings below switched on by ``make PART=lillebaelt_oc_1200`` (or ``make grade-TARGET``), in ``build/lillebaelt_oc_1200``.

================================================  =======================================================================================
setting                                           effect
================================================  =======================================================================================
``CLK_PERIOD_PS=833``                             the constraints' period, and with it the crossing bounds of one and two periods (833 and 1,666 ps), the ``rst_n`` bound and the bench's clock (``+period_ns=0.833``)
``DIE_WIDTH_UM``, ``DIE_HEIGHT_UM``               the floorplan takes the die of release 1.1 (6,593 sites by 1,171 rows) instead of deriving it from the cell area, so pins and macros come out at the same places
``SCAN_ENABLE_FREE``                              the repair stages leave ``scan_en`` free after reading the constraints, so the scan enable tree has a driver slew and is repaired like any net, and the shift stage's blanket sizing of wide drivers is left out
``HCLK_BALANCE``                                  delay cells at the root of ``hclk`` until its mean register arrival lies within 15 ps of that of ``clk``
``SPARE_CELLS``                                   the spare cells of release 1.1's plan are placed by ``eco/spares.tcl`` as a stage after the shift stage, with clusters of their own for the west units and the counters
``CTS_SINK_CLUSTER_SIZE``                         clock leaves of at most 24 registers instead of 32
``CLOCK_LATE_WINDOW_PS``, ``CLOCK_LATE_LEVELS``   before global routing, each clock cell within five levels above the registers within 20 ps of the latest ``clk`` arrival is tried a size larger, and kept so only where that brings the latest arrival forward
``ROUTED_CLOCK_SLEW_PS``                          each routed clock leaf with a register clock pin over 64 ps at SS in the flow's extraction is cut in two across the longer side of its registers' box, the half away from the driver on a second buffer
``SCAN_PORT_BUFFERS``                             each scan input whose first cell lies more than 20 um of wire inside gets a buffer at its pin
``RTL_DEFINES``                                   ``OC_DRAIN_CROSSINGS`` for synthesis, the equivalence reference and the simulations of the RTL, and in ``design_1200.json`` for the sign-off
================================================  =======================================================================================

Synthesis keeps the release's settings with the new period, so that the area does not grow from synthesis alone (DR-23 in doc/design_review.rst). It gave 58,516 cells and 9,234.3 um2 for release 1.1's RTL at 0.833 ns, and 58,858 cells and 9,248.9 um2 with the grade's option (run 22), against 58,894 cells and 9,235.1 um2 for release 1.1 at 0.952 ns. The floorplan's starting utilization is 56.0% for both parts.

Budget at 0.833 ns
~~~~~~~~~~~~~~~~~~

Each path class of release 1.1's sign-off (run 15) was read before the first trial, at 0.952 ns and again with the clock at 0.833 ns, where every bound of one period shortens by 119 ps. The third column is the grade's own layout (run 16), all at SS in func mode with the sign-off's extraction. The last two columns are the released layout of run 22 (``9_final.def``, md5 beb9e32b), timed flat at SS in func mode at 0.833 ns by ``checks/path_classes.tcl`` (``make grade-check-path-classes CHECK_SPEF=FILE``), once with the SS SPEF of its hand-off and once with the sign-off's own SS extraction in its place. Every figure that involves a macro rests on the macros' typical-only view and is an estimate.

=========================================================  ============  ============  ============  ============  ============
path class, worst path                                     run 15        run 15        run 16        run 22        run 22
                                                           0.952 ns      0.833 ns      0.833 ns      hand-off RC   sign-off RC
=========================================================  ============  ============  ============  ============  ============
bank read, element (bank 2)                                +244.9        +125.9        +134.6        +120.3        +124.7
bank read, scale (bank 0)                                  +481.7        +362.7        +250.9        +270.0        +282.6
grant to address and enables, element                      +133.9        +14.9         +95.3         +87.1         +95.1
grant to address and enables, scale                        +237.6        +118.6        +169.1        +165.6        +192.3
request inputs (``req_valid`` to the request queue)        +111.1        -7.9          +59.4         +17.4         +22.7
writeback inputs (``wb_data`` to its registers)            +132.7        +13.7         +62.6         +27.4         +28.6
``feed_ready`` to the collectors' bank eligibility         +95.3         -23.7         +14.4         +31.8         +30.7
``req_ready``, ``wb_ready``, ``feed_valid`` outputs        +182.8        +63.8         +67.1         +36.5         +42.0
collector slot to feed output register                     +252.0        +133.0        +136.9        +129.0        +150.2
crossing ``clk`` to ``hclk``                               +734.7        +615.7        +657.1        +613.7        +619.1
crossing ``hclk`` to ``clk``, registers                    +292.6        +173.6        +504.5        +530.7        +535.3
``rst_n`` to its synchronizer                              +461.1        +342.1        +377.4        +528.9        +540.7
reset synchronizer into ``u_ctrl_crossing``                +20.2         -98.8         +13.3         +183.8        +189.7
``hresetn`` into the ``clk`` domain                        +423.5        +185.5        +183.4        +235.1        +238.1
clock gate enable from ``feed_ready``                      +93.8         -25.2         +28.0         +17.3         +16.0
other internal (run 16: feed head to output register)      +106.5        -12.5         +25.1         +11.3         +18.3
=========================================================  ============  ============  ============  ============  ============

In run 22 the worst element read is on bank 3 and the worst scale read on bank 1, and the worst grants go to element bank 7 and to scale bank 2 (bank 0 with the sign-off's extraction). Its worst other internal path is a carry of a conflict counter (``u_conflict_counters.g_counter[1].value[4]`` to ``value[6]``), which is also the worst setup path of the layout with the hand-off SPEF, and 9 of its 21 cells are hold buffers (217.7 ps). The reset synchronizer's path into ``u_ctrl_crossing``, the worst of run 16, still passes four hold cells (109.6 ps) and has 183.8 ps to spare. The hand-off SPEF, written by the place-and-route tool's extraction, gives 1 to 27 ps less slack than the sign-off's extraction in all classes but the two from ``feed_ready``, so the run 16 column compares with the last one.

Levers
~~~~~~

The reset path into the control crossing was the worst path of release 1.1 (+20.2 ps, -98.8 ps at 0.833 ns). It held 12 delay cells (275.5 ps) that the shift stage had put ahead of ``u_ctrl_crossing.destination_data``. In shift mode the tester drives ``clk`` and ``hclk`` in phase and both are timed together, and the ``SDFH`` library checks hold on D whatever SE is. The ``hclk`` tree was about 245 ps shorter than that of ``clk``, so every path from ``hclk`` to ``clk`` registers asked for that much delay, on paths that func bounds by one ``clk`` period. The grade delays the root of ``hclk`` instead (4 ``HB4xp67`` and one ``BUFx4``, SLVT, after the tree), which takes the mean arrivals of the two clocks to within 15 ps at SS. The path then carries 7 delay cells (155.5 ps) and has +13.3 ps at 0.833 ns. The delay cells left come from the shift stage's 40 ps aim on crossings and from the 71 ps by which the leaves of this crossing differ at FF. The D checks under SE = 1 stand for the capture cycle, in which D is sampled with both clocks in phase, so they are kept. The ``hclk`` budget of ``hresetn`` counts from the mean ``hclk`` arrival, so that path pays for the balance in full and stays at +183 ps.

The port input paths and the grant paths had no cause in logic depth. Run 15's ``feed_ready`` path was a port buffer and a repair chain to 36 eligibility registers, and its grant path carried hold buffers of the shift stage as well. With ``scan_en`` timed free, repair and sizing after placement with SLVT allowed closed them: the grade has 6.4% SLVT cells (6,533 of 102,466) against 1.6% in release 1.1, under the 32% limit. No RTL change was needed for timing.

The clock pins were the next miss. The tree aims at 75 ps at SS, which keeps most clock pins near 50 ps at TT, but on wide leaves (33 registers over some 70 um of the center band, under the collectors' scale clock gates) the wire sets the slew, and the sign-off read 65.7 to 69.3 ps at TT where the limit is 60 (runs 16 and 17). A larger driver did not cure it. Run 18 split each leaf over 60 ps at SS in the flow's extraction, with a second buffer beside the half of its registers farthest from the driver, fed from the same net as the first. That passed the sign-off, but the 197 second buffers loaded the gated branches' feed nets, and the project's clock check read 403.7 ps of insertion and 70.2 ps of skew at SS.

Run 19 builds the tree with leaves of 24 registers, which gave the earliest latest arrival of the leaf sizes tried in the builder's estimate (366.6 ps against 381.5 ps with 32) and routed at 378.3 ps. Before global routing, the clock cells within three levels above every register within 12 ps of the latest one are made a size larger (21 cells in one round, and a second round, which made the latest arrival later, was taken back), which routed at 373.0 ps. The eco stage now cuts a wide leaf across the longer side of its registers' box, since on leaves whose registers surround the driver the farther half by distance still spanned the leaf, and it splits only leaves over 64 ps at SS, which the sign-off's ratio of 0.85 to 0.92 keeps under 59 ps at TT. Each split makes both halves faster and their feed net slower, so the number of splits sets the skew: 59 splits at 62 ps gave 62.0 ps of skew, 48 at 64 ps gave 53.2 ps. A larger clock gate (``ICGx8DC``) shortened the gated branches by 20 ps but left the gates' enables from ``feed_ready`` 27 ps short at the tree stage, and the tool's repair of the routed tree was undone by the tool itself for its slew. The trials are in runs/README.rst (run 19). The netlist of the grade's RTL option (run 20) built a tree on which sizing every cell of the round together made the latest arrival later, since some larger cells loaded drivers that other late branches share, and the routed layout read 388.6 ps. The sizing therefore tries each cell alone and keeps it larger only where the latest arrival comes forward, over a window of 20 ps and five levels, which reaches the branch buffers above the gates: 4 of 128 cells, 407.3 to 393.9 ps in the stage's estimate, and 378.9 ps of insertion with 54.1 ps of skew at SS on the final layout (run 22).

Reset recovery
~~~~~~~~~~~~~~

After a main reset of minimum length, ``req_ready`` must rise within 24 ``clk`` cycles of edge R1 (doc/interface.rst, Both). With release 1.1's RTL at 0.833 ns, 10 of the 44 late-resolution runs of ``make grade-bench-late`` took 25 to 27 cycles (run 19). In each, the fabric had raised a CTRL copy at the ``hclk`` edge before it saw the main ends closed. That request was dropped at the closed end, but the fabric kept it raised until its acknowledge arrived and then waited for the acknowledge to fall, so the copy after the reset waited for two more crossings into each domain, about 10 ``clk`` cycles of synchronizer delay at 0.833 ns.

The grade therefore defines ``OC_DRAIN_CROSSINGS``. The fabric withdraws its requests into the main domain (the CTRL copy and the snapshot request) as soon as it sees the ends closed, and the main ends reopen only when the output of each request's synchronizer is low as well (``destination_busy`` of ``oc_handshake``). A request raised at the latest at the edge where the fabric sees the closure reaches that output before the earliest reopening, so it is consumed under the clear, and any acknowledge of it reaches the fabric before the fabric sees the ends open, where ``source_busy`` covers it. The closure itself still takes the same synchronizers. Without the define the logic is that of release 1.1, whose netlists synthesize as before. The worst case seen is 20 ``clk`` cycles after R1 at 0.833 ns, and all 44 runs pass, as do 200 further late-resolution runs of the reset and AHB tests at 0.833 and 0.952 ns (run 20). The review of the change (DR-24 in doc/design_review.rst) found that a fabric reset shorter than 4 ``clk`` cycles could let the fabric see the ends open before the main domain had closed them, so the minimum length of ``hresetn`` is now 4 ``clk`` cycles as well as 2 ``hclk`` cycles, of which the latter is the longer at both parts' periods.

Static IR drop
~~~~~~~~~~~~~~

The macros count 3.43 mW (64x256) and 1.72 mW (128x64) at 1.2 GHz, and the workload runs at 0.833 ns. The grade aims at 2.4% on each rail, which keeps 0.1 point (0.7 mV) in reserve below the limit of 2.5% for the macros' typical-only power. Run 16 read 2.35% on VSS (16.4 mV) at the repair buffers of slice 3's north channel mouth, and 2.26% on VDD at slice 0's south mouth, with 346 mW at TT. Run 19, with its new tree and repair, read 2.46% on VDD (17.2 mV) at a repair buffer at (51.6, 98.6) um and 2.35% on VSS, with 347 mW at TT, which missed the aim by 0.06 points. Run 22, with the grade's RTL option and its own placement and repair, reads 2.37% on VSS (16.6 mV at a slew repair buffer at (287.0, 221.9) um) and 2.28% on VDD (16.0 mV), which meets the aim with 0.13 points of reserve. No grid lever was applied in either run, so the figure follows the placement and can move with it. The sign-off's drop analysis needs routed wires for its power, so it cannot run on the placed layout (it stops with no routed net to extract), and the placement stage's own analysis reads 5.2% at the four feed clock gates, which drive their 576 flip-flops unbuffered before the tree. The drop is therefore judged on the routed layout only. The grid of release 1.1 is kept unchanged, since run 22 meets the aim without its levers (M8 straps over the center band, via arrays, and lower density at the mouths than the half density that placement already keeps there).

Spare cells at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~~~

A spare used in a fix adds its own delay, about 20 ps for an x1 gate, and about 1.2 ps for each um of reach: 0.9 ps per um on the wire that the spare drives and about 0.3 ps per um on the wire to it from a stronger driver. A fix on a path with slack S can therefore use spares within (S - 20) / 1.2 um. The regions' worst slack through their registers in run 16 gives the reach. In run 22 the worst grant path has +78.7 ps (bank table), which allows 48 um, and the arbiter's farthest spare lies 19.7 um away.

=============  ==========  ==================  ===========================================
region         worst (ps)  reach (um)          share of registers with 80 ps or more
=============  ==========  ==================  ===========================================
slice 0 to 3   +99.2       50                  all
arbiter        +95.3       50                  all
west           +59.4       30                  the port input registers miss it
east           +25.1       50                  99.5%
crossings      +13.3       50                  99.9%
ahb            +381.7      50                  all
=============  ==========  ==================  ===========================================

The west units (request queue, dispatch and the writeback registers) take 24 clusters in the grade, placed by a k-means of their registers wherever these stand, since the grade's placement spreads the writeback registers over the western half of the center band. The counters take two clusters of their own, and the AHB registers two instead of one, since the grade's placement spreads them along the north edge beyond one cluster's reach (run 21). The other regions keep release 1.1's clusters. The east strip and the crossings keep 50 um for all but their few paths under 80 ps (the feed head to output register, ``feed_ready`` to the skid clock gate, and the reset synchronizer into the control crossing), on which a metal-only fix cannot keep the period and a fix must be made in the base layers. ``make grade-check-spares`` holds the west units to 30 um and the others to 50 um.

Release 2.1: the grade's ID
---------------------------

Release 2.1 sets ID[15:8] of the grade to 0x11 (doc/interface.rst) as a metal-only change on release 2.0's routed database, which make rebuilds from the same commit. Every cell of release 2.0 keeps its master and place, fill and decaps included, and the change uses one spare cell of the AHB unit and metal below M6. The RTL change is ``eco/rtl_1200.patch``, which make applies to a copy in ``build/eco_1200/src`` (with ``eco/rtl_status.patch`` taken out first, see Releases 1.3 and 2.2). Where the patch's context in ``rtl/`` changes, as when the word-0 line of ``oc_ahb_regs`` came to read ``ID_REVISION``, the patch is made again and must give the same netlist (DR-30). The bench's change, ``eco/tb_1200.patch``, was first applied the same way and is now folded into ``tb/``, which became the locked bench of record. The patch is kept as the record of that change, and release 2.1's build checks that ``tb/`` contains every hunk of it. The sign-off configuration, ``signoff/lillebaelt_oc_1200_eco.toml``, takes the grade's locked limits and the patched RTL.

Only bit 12 changes, from 0 to 1. In release 2.0's netlist ``ahb_hrdata[12]`` is the inverse, through an inverter and the port buffer, of an OR2 whose inputs are the inverted read data and the inverted ``hresetn & phase_read``. The new term must enter ahead of that gating, since ``phase_word`` has no reset (DR-25), so the inverted data is ANDed with the decode that is low on word 0. That is one ``AO22`` spare with its second pair left on the tie net, about 20 ps, where a bit from 1 to 0 would have needed the decode ANDed out in two gates. The decode already exists (the OR4 ``_072168_`` of the address register bits, found by its function by ``eco/word_decode.py``), so no gate is spent on it.

============  =====================================================================================
stage         work
============  =====================================================================================
fix           ``eco/id_fix.tcl``: from the port back through buffers and inverters to the gating OR2, which must be an OR2 behind an odd number of inversions, with the input that carries no ``hresetn`` as the data. The free ``AO22`` of the AHB unit nearest the data and decode drivers takes the data and the decode, and drives the OR2's data input
check         ``eco/read_check.tcl``: placement, wiring, router markers, unrouted nets, supplies, unconstrained endpoints against release 2.0's, limits, slack, and the ID bit's register path and ``hresetn`` feedthrough at SS and FF
final         ``flow/final.tcl`` as for the other layouts, then the GDS merge, the SPEF and Liberty of each corner and the hand-off folder
============  =====================================================================================

The router's incremental pass reroutes every net whose pins change and may move neighbours aside. The decode net runs on M6 as well, so it takes its new pin before the incremental session opens and without a layer range: the router then keeps its wire and adds a branch. The data net, the new net into the OR2 and the cluster's tie net are routed anew on M2 to M5. The sign-off's ``frozen`` check holds ``base_layers``, pins, pin order and outline, and M6 to M9 with V6 to V8, to release 2.0's DEF.

Scan ports take 40% of the ``clk`` period in func mode, which is 333 ps at 0.833 ns. Releases 1.1 and 2.0 were built and signed off with 380 ps, 40% of 0.952 ns, and their layouts must rebuild bit for bit, so ``constraints/func.sdc`` keeps 380 ps and release 2.1 reads a copy with 333 ps that make writes (``build/lillebaelt_oc_1200_eco/constraints/func.sdc``). The value carries no data path, because scan ports carry no data while ``scan_en`` is low, and it keeps the chain ends constrained. The chains that end in the north-east corner (0 to 4) reach the scan pins at x = 45 to 60 um through 8 or 9 repair buffers and about 550 um of wire around the north band macros, so at 380 ps the worst scan output keeps +13.5 ps flat and reads -5.5 ps on release 2.0's SS model, which cannot hold the clock reconvergence credit (run 22). A metal-only change cannot shorten these paths.

Releases 1.3, 2.2 and 1.2: STATUS[2] after a main reset
-------------------------------------------------------

STATUS[2] reads 1 whenever STATUS[0] reads 0, since from the cycle in which the fabric sees the main ends closed its CTRL value waits to be sent (doc/interface.rst). ``oc_ahb_regs`` took bit 2 from ``ctrl_dirty | ctrl_busy``, and ``main_reset_seen`` sets ``ctrl_dirty`` only at the next ``hclk`` edge, so for one ``hclk`` cycle a STATUS read gave bit 0 low with bit 2 low. Bit 2 now also takes ``main_reset_seen``. The change is ``eco/rtl_status.patch`` and stands in ``rtl/``. Each part takes it as a metal-only change on a routed database that make rebuilds from the same commit: release 1.3 of the 1.05 GHz part on release 1.1, release 2.2 of the grade on release 2.1, and release 1.2 on run 34's layout of ``lillebaelt_oc_lp``. A new layout of release 1.2 with the change came out with its ``clk`` tree about 50 ps later at SS than run 34's on a placement that the change had moved (run 35), so the layout of record stays run 34's. The builds of the layouts below take the patch out of their copies of ``rtl/`` (``build/base/src``, ``build/eco/src``, ``build/base_1200/src``, ``build/eco_1200/src``, ``build/base_lp/src``), so that they still rebuild bit for bit. ID[15:8] does not change (0x01, 0x11 and 0x02).

The term enters ``ahb_hrdata[2]`` as release 2.1's ID term entered bit 12: ahead of the gating by ``hresetn & phase_read``. In every netlist the port is driven through its buffer by a NOR2 of the inverted read data and the inverted gating. One free ``AO22`` spare of the AHB unit takes the inverted data on both pairs, the decode that is low on word 2 (``eco/word_decode.py``) on one and the QN of ``u_main_reset_seen``'s second flip-flop, which is low while the fabric sees the main ends closed, on the other, and drives the NOR2's data input. Equivalence with the release's RTL proves the connection and the polarity.

============  =====================================================================================
stage         work
============  =====================================================================================
fix           ``eco/status_fix.tcl``: from the port back to the gating NOR2 (or an OR2 behind an odd number of inversions), the data input found as the one whose combinational fan-in carries no ``hresetn``, the free ``AO22`` of the AHB unit nearest the data, decode and flip-flop, and the edit. The decode and flip-flop nets keep their wires and get a branch, and the data, new and tie nets are routed anew on M2 to M5
check         ``eco/read_check.tcl``: the checks of release 2.1's stage, with the path from the flip-flop beside those from the address register and ``hresetn``
final         ``flow/final.tcl``, then the GDS, the SPEF and Liberty of each corner and the hand-off folder
============  =====================================================================================

Each release has the limits of its part and a sign-off configuration. Those of releases 1.3 (``signoff/lillebaelt_oc.toml``) and 2.2 (``signoff/lillebaelt_oc_1200_eco.toml``) hold ``base_layers``, pins, pin order, outline and M6 to M9 with V6 to V8 in ``frozen`` to the DEF of the release below. That of release 1.2 (``signoff/lillebaelt_oc_lp.toml``) holds its pins, pin order and outline to release 1.1, as before. The configurations of releases 1.1 and 2.1 ran at commit a27d826. The proof that the fix's netlist differs from the RTL of the release below did not finish within its budget, since the two differ only in a state after a main reset, so the locked bench tells them apart: its STATUS check fails on the RTL of releases 1.1 and 2.1 (``test=reset_main``), and the sign-off runs it on the fix's netlist too (``gatesim``).

Release 1.2: power recovery
---------------------------

Release 1.2, ``lillebaelt_oc_lp``, is a new layout of the 1.05 GHz part with the function of release 1.1 cycle for cycle and the same pins, outline and M9 straps, built to draw at most 241.9 mW at TT over the workload run, 20% below release 1.1's 302.4 mW. Its RTL is ``rtl/`` built with ``OC_LOW_POWER``, which adds the clock gates and sets ID[15:8] to 0x02 (the layout is built without the STATUS change, which it takes as an ECO, see Releases 1.3, 2.2 and 1.2), and its flow steps are selected by ``make PART=lillebaelt_oc_lp``: the grade's flow settings at the part's period, and ``lp/floorplan.tcl``, which runs the floorplan of ``flow/`` and then sizes and places the macro clock gates. No script that an earlier release stamps was changed, so releases 1.0 to 2.1 rebuild bit for bit (``make check-released-defs``).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off reports the power of every instance with the workload's activity, and the limits add a fixed 3 mW for each 64x256 macro and 1.5 mW for each 128x64 macro (108 mW). ``checks/power_shares.py`` splits the total by the sign-off's own figures. A macro's clock pin is charged 1.345 pJ on each edge by its Liberty, whether ``ce_in`` is high or not, which at two edges a cycle and 1.05 GHz is 2.83 mW a macro and 113.0 mW for the 40. The table gives release 1.1's layout (``signoff run signoff/lillebaelt_oc.toml --only power`` on main's rebuild of run 15's layout, DEF bd0414c3, which read 302.4 mW as run 15 did).

=====================================  ========  ========
share at TT                            mW        of total
=====================================  ========  ========
macro adder of the limits              108.0     35.7%
macro clock pins                       113.0     37.4%
macro data, address and control pins   8.2       2.7%
clock tree (buffers and gates)         5.9       1.9%
registers                              15.3      5.1%
logic                                  46.7      15.4%
leakage                                5.3       1.8%
total                                  302.4
=====================================  ========  ========

The macros draw 234.4 mW, the adder with 126.4 mW of their Liberty energy. The 194 mW that earlier figures gave for the standard cells beside the macros' 108 mW was the sum of every instance's power and so held the macros' own 126.4 mW. The standard cells draw 73.2 mW with leakage. The sign-off charges no energy to the macros' bus inputs (``addr_in``, ``wd_in``), which their Liberty would put at about 47 mW, so every macro figure here is an estimate (Power).

Levers
~~~~~~

The supply grid, the macro adder and leakage do not move with the design. The levers, by yield:

1. Macro clock gates. The workload reads one operand set a cycle (2,420 Gb/s of 2,304-bit sets is 1.0 set a cycle at 1.05 GHz), which is two element banks of four macros and two scale banks of two, 12 macros, and a writeback clocks an element bank and a scale bank, 6 more. With a writeback on about a third of the cycles some 14 of the 40 macros are clocked in a cycle, so 26 × 2.83 = 74 mW is saved. Each macro gets a gate of its own in its SRAM wrapper, enabled by its bank's enable, which the arbiter already drives in the same cycle, with the test enable on ``scan_en``, so that the gates are open in shift. The read data of a macro are used only in the cycle after its access, so a stopped clock changes no value in use.
2. Register clock gating. The collector slots and the feed registers already have gates. Of the other wide registers that load on a condition, the instance power of release 1.1 shows 0.18 mW in the bank address and control registers of the collectors (114 flip-flops), 0.32 mW in the crossbar selects (216, which load every cycle) and 0.82 mW in the snapshot crossing (832). A gate would save at most their clock pins' share, under 1 mW in all, and puts a gated clock on a crossing, so none is added beyond the writeback word.
3. The writeback word. Its 1,152 flip-flops (2.8 mW) loaded every cycle, and their outputs fan out to the data pins of every bank. They load only when a writeback is taken (``wb_valid`` with ``wb_ready`` high), through one gate. The estimate was up to 2 mW with the wires, since the workload's ``wb_data`` changes only with a writeback.
4. Drive strength and buffering on nets that are not timing critical. The logic draws 46.7 mW. Smaller cells off the critical paths could take a few percent of it, about 1 to 2 mW, at the price of a repair setting of its own. Not taken, because levers 1 and 3 meet the goal.

No gate is put in front of a whole element bank, because four macro clock pins are 100 fF, beyond the 92 fF that an ``ICGx2`` or ``ICGx4`` may drive, and the buffer stage behind it costs 40 to 70 ps at SS (DR-31).

Macro clock gates
~~~~~~~~~~~~~~~~~

The gate takes the place of the macro's last clock buffer. Every macro clock pin lies at the edge of its pin channel, which has no rows, so ``lp/floorplan.tcl`` places each gate in the first free row place at the channel's mouth beside the pin: 1.5 to 1.9 um from it for the inner-row element macros and the scale macros, and 49.6 to 49.9 um below it for the outer-row element macros, whose gate drives the channel wire and the 25 fF pin, 30 to 40 fF in all. Gate and clock net are held (``dont_touch``), because the tree builder otherwise put a BUFx24 behind every outer-row gate, a stage more than the other macros, and sizes gates by their load. ``checks/macro_gates.py`` holds every macro of the final DEF to a placed gate of its own of ``ICGx4`` drive or more.

The gates are SLVT ``ICGx8DC``. The wrapper's ``ICGx1`` would take 120 to 185 ps at SS with a slew above the macros' 227 ps limit (DR-29). In run 25 the ``ICGx4`` took 62 ps on average from its clock pin to the macro's at SS, and 80 to 86 ps up an outer-row channel with a slew of 111 ps, against 41 and 54 ps for the ``ICGx8DC`` on the same layout. The tree builder balances every register to the macros behind their gates, so the gate's delay sets the insertion of the whole tree: run 25 ended at 402.4 ps at SS with a skew of only 40.8 ps.

The insertion of the latest outer-row macro of run 32, element bank 6 in slice 2, at SS (early arrival, with the 5% derates; the clock check's midpoint of early and late is 380.8 ps):

=================================================  ===========  ===========
part                                               load         delay, ps
=================================================  ===========  ===========
pin and root BUFx24 at the corner                               39.5
upper levels to the die center, three buffers                   140.2
branch and leaf levels, four buffers                            120.8
macro gate ``ICGx8DC``                             38.8 fF      32.1
channel wire to the macro clock pin                about 50 um  20.6
total                                                           353.2
=================================================  ===========  ===========

The gated branch behind the last leaf buffer costs 52.7 ps here, where the ``ICGx4`` of run 25 took 85.5 ps and its wire 21.1 ps on the same branch (106.6 ps). Release 1.1 had 21 ps of insertion in hand at SS (358.6 ps, run 15), which a gate as slow as a leaf buffer would have kept. The tree builder, however, balances the registers to its own estimate of the gated branches, which is pessimistic for the outer rows, so the whole tree came later, and run 32 reads 383.8 ps at SS on a collector slot register of slice 2, with the macros at 340.0 to 380.8 ps (``tb/pending``, ``lillebaelt_oc_lp/clock_insertion/clk/SS``).

The gate's enable is the bank enable, and it must meet the gate's setup at the gate's clock pin, which lies ahead of the macro's by the gate's delay. The bank table (runs/bank_slack_lp.rst) gives the gate enable paths of each bank at SS and their hold at FF.

In run 32 the worst gate enable setup slack is +103.7 ps at SS (element bank 5) and the worst hold +129.7 ps at FF, against +109.1 ps for the worst grant path to the macros' pins, so the gate's earlier clock pin costs the enable about 5 ps (runs/bank_slack_lp.rst).

Settings
~~~~~~~~

Release 1.2 takes the grade's flow settings where they serve the part: the outline of release 1.1 by width and height, the scan enable tree timed free in repair, ``hclk`` balanced to ``clk`` at its root, and spare cells placed by the flow with the reach of release 1.1's plan. Its clock tree keeps the 1.05 GHz part's leaves of 32 sinks, because leaves of 24, as the grade's, left the latest pin 14 ps later at the clock tree stage on the same placement (426.6 against 412.8 ps in the flow's estimate).

The tree builder balances every pin to the macros behind their gates on its own estimate, which puts the outer-row macros 59 ps after their routed arrival and the registers 42 ps after theirs (run 27). The routed tree is then later than the macros need, and its latest pins are registers on the collector slot gates' branches. ``lp/cts.tcl`` therefore runs the clock tree stage of ``flow/`` and then tries each clock cell up to five levels above the latest registers a size larger, judged on the registers alone, and keeps it if it brings the latest register forward or takes registers out of the last 5 ps. The grade's sizing before global routing judges every pin, macros among them, and stopped on the outer-row macros that were not late once routed (runs 27 and 30), and a sizing on the extracted wires after routing found four cells in 94 that helped (run 29), so neither is used.

Run 32, a clean build of ef6f5c8, met the power goal: 229.4 mW at TT against 302.4 mW for release 1.1, 24.1% less, with the macros' clock pins at 40.9 mW (14.5 macros clocked a cycle on average) and every other share within 0.6 mW of release 1.1's. The placement check read 215.4 mW before routing. Its sign-off failed only the clock pin slew at TT, 60.7 ps on four scale slot registers against 60 ps, so release 1.2 takes the grade's leaf split in the eco stage (``ROUTED_CLOCK_SLEW_PS``, 64 ps at SS in the flow's extraction). Run 34, a clean build of d96e0a3 with 78 leaves split, ended SIGNOFF PASS with 29 checks at 229.6 mW and 49.7 ps of clock pin slew, and the split took the insertion at SS from 383.8 to 391.2 ps. Two project checks stand in ``tb/pending``: ``lillebaelt_oc_lp/clock_insertion/clk/SS`` and ``lillebaelt_oc_lp/spare_reach/*`` (the AHB unit up to 52.3 um from a spare, where the grade took a second AHB cluster). Release 1.2 is run 34's layout with the STATUS change made by a spare cell and metal (run 38). runs/README.rst (runs 25 to 38) gives the runs and figures.

Runs
----

The runs and their records are kept in runs/README.rst. The figures in this document are hand estimates unless they name a run.

RTL freeze
----------

The RTL is frozen at commit 446ac54, the RTL that run 10 and the whole sign-off run were made from. Later RTL changes need a reason from a report, a review finding or a failing test, and the change names it. Coverage (at least 90% of lines and branches) and mutants run in CI from this commit on.

Make targets
------------

Every target builds the 1.05 GHz part by default. ``make grade-TARGET`` builds the same target for the grade and ``make lp-TARGET`` for release 1.2, as ``make PART=NAME TARGET`` does.

=======  ======================  ====================================  =======================================  ====================
release  ``PART``                build folder                          sign-off configuration                   ``frozen`` against
=======  ======================  ====================================  =======================================  ====================
1.0      ``lillebaelt_oc``       ``build/lillebaelt_oc/``              (at commit 0570508)
1.1      ``lillebaelt_oc``       ``build/lillebaelt_oc_eco/``          (at commit a27d826)                      release 1.0
1.2      ``lillebaelt_oc_lp``    ``build/lillebaelt_oc_lp_status/``    ``signoff/lillebaelt_oc_lp.toml``        release 1.1
1.3      ``lillebaelt_oc``       ``build/lillebaelt_oc_status/``       ``signoff/lillebaelt_oc.toml``           release 1.1
2.0      ``lillebaelt_oc_1200``  ``build/lillebaelt_oc_1200/``         ``signoff/lillebaelt_oc_1200.toml``      release 1.1
2.1      ``lillebaelt_oc_1200``  ``build/lillebaelt_oc_1200_eco/``     (at commit a27d826)                      release 2.0
2.2      ``lillebaelt_oc_1200``  ``build/lillebaelt_oc_1200_status/``  ``signoff/lillebaelt_oc_1200_eco.toml``  release 2.1
=======  ======================  ====================================  =======================================  ====================

``signoff/lillebaelt_oc_1200.toml`` judges ``rtl/`` with the grade's define, which holds the STATUS change, so release 2.0's layout is judged by it only in ``frozen``, and its whole sign-off is that of run 22.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make synth``
     - synthesis at the default ``NUM_COLLECTORS`` (3)
   * - ``make place``
     - floorplan, power grid and placement, each stage redone only when its inputs change
   * - ``make final``
     - then scan stitching, clock tree, global and detailed routing, the shift stage, for the grade and release 1.2 the spare cells, the eco stage and the final netlists, DEF, SDC and LEF
   * - ``make views``
     - the GDS by the KLayout merge, and SPEF and a Liberty model for SS, TT and FF
   * - ``make handoff``
     - the views for the integration, in ``build/PART/handoff/`` (doc/integration.rst)
   * - ``make check-views``
     - reads every hand-off view back and times the block as a cell and flat, after its bad inputs
   * - ``make count``
     - synthesis at 1, 2 and 3 collectors
   * - ``make model``
     - the reference model's self-test
   * - ``make bench``
     - ``signoff run signoff/PART.toml --only lock,design,bench,coverage,mutants``, the grade's at ``+period_ns=0.833``
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
   * - ``make check-floorplan``, ``check-scan``, ``check-route``
     - the project's own floorplan and chain rules, scan shift simulation and routed design check
   * - ``make reset-four-state``
     - the four-state reset simulation of the RTL
   * - ``make reset-four-state-netlist``
     - the four-state reset simulation of the final netlist from an unknown start
   * - ``make equivalence``
     - equivalence of the final netlist and the RTL (``make equivalence-fault`` plants a fault that it must find)
   * - ``make check-clock``, ``check-bank-slack``, ``check-utilization``, ``check-vt``
     - the project's checks of clock insertion and skew, bank slack (with ``RUN_NAME``, the run that the table names), utilization and Vt mix on the final DEF
   * - ``make eco``
     - release 1.1: the ECO stages on the release 1.0 database, GDS and views in ``build/lillebaelt_oc_eco/``
   * - ``make eco-handoff``, ``eco-check-views``
     - the release 1.1 hand-off views, and their read-back
   * - ``make grade-eco``, ``grade-eco-handoff``, ``grade-eco-check-views``
     - release 2.1: the ID fix on the release 2.0 database, its GDS and views in ``build/lillebaelt_oc_1200_eco/``, the hand-off and its read-back
   * - ``make status``, ``status-handoff``, ``status-check-views``
     - release 1.3: the STATUS fix on the release 1.1 database, its GDS, views and hand-off in ``build/lillebaelt_oc_status/``, and their read-back; ``make grade-status`` and the rest do the same for release 2.2 on release 2.1, and ``make lp-status`` for release 1.2 on run 34's layout in ``build/lillebaelt_oc_lp/``
   * - ``make status-equivalence``, ``status-frozen``
     - equivalence of release 1.3's netlist and ``rtl/``, or for the grade of release 2.2's netlist and ``rtl/`` with ``eco/rtl_1200.patch``, and the sign-off's ``frozen`` check against the release below
   * - ``make grade-check-path-classes CHECK_SPEF=FILE``
     - the worst path of each class of the budget table at 0.833 ns
   * - ``make bench-late``
     - the crossing tests with late-resolving synchronizers on the RTL at the part's clock, and the two races on the release 1.0 RTL, which must fail. For the grade also the bench on ``rtl/`` and on the RTL of release 2.2, the DR-24 test at ``clk`` 3.3 ns, and a fabric reset under the minimum, the other release's ID and an ungated word-0 term, which must fail
   * - ``make check-spares``
     - every unit within reach of a spare of each kind (50 um, for the grade's west units 30 um), after three planted faults
   * - ``make eco-equivalence``
     - equivalence of release 1.1's netlist and its RTL
   * - ``make signoff``
     - the whole sign-off of a clean build, then the project's own checks: on release 1.3's layout, or as ``make grade-signoff`` on release 2.2's, or as ``make lp-signoff`` on release 1.2's, with the other released layouts built beside it and compared with their checksums
   * - ``make check-macro-gates``
     - release 1.2: every macro behind a placed gate of its own of SLVT ``ICGx4`` drive or more, after a small layout with an ``ICGx1`` gate and an ungated macro, which must fail
   * - ``make check-released-defs``
     - the final DEFs of the released layouts against the checksums of their runs (``runs/released_defs.md5``)
   * - ``make picture``
     - redraws ``doc/floorplan.png``, ``doc/layout.png`` and ``flow/place.png``, and for the grade ``doc/layout_1200.png``
   * - ``make ci``
     - the test command, below

``make ci`` is the test command, which ``.ci/run`` calls after installing what it needs. It runs the model's self-test, then the three parts side by side, each in its own build folder. For the 1.05 GHz part it runs the sign-off's lock, design, bench, coverage and mutants checks, the full-size flow of release 1.0 through detailed routing and the final netlist, the early sign-off on the placed DEF, the floorplan and scan checks with their planted faults, the scan shift simulation, the placed-slack and routed-design checks (which fail on a miss that ``tb/pending`` does not list), the equivalence proof of the final netlist with its planted fault, ``make bench-late``, the ECO stages of release 1.1 with their routed-design check, release 1.3's fix on that layout with its routed-design check, spare cells, proof against ``rtl/`` and ``frozen`` check against release 1.1, and the four-state reset simulation of the RTL. For the grade and for release 1.2 it runs the same sign-off checks of the bench at the part's period, the full flow through detailed routing with the same checks, equivalence, the spare cells and ``make bench-late``, and for release 1.2 also the macro gate check, the power at placement and release 1.2's fix on run 34's layout with the checks of release 1.3's. After the grade come release 2.1's ECO stages on its layout and release 2.2's fix on theirs, with the same checks as release 1.3's. Last come the sign-off's ``frozen`` checks of the grade and of release 1.2 against the release 1.1 layout, and ``make check-released-defs``, which compares the final DEFs of the released layouts with the checksums of their runs in ``runs/released_defs.md5``. The whole sign-offs (``make signoff``, ``grade-signoff`` and ``lp-signoff``) run outside CI.
