Lillebaelt-OC design review
===========================

The plan was read against the specification by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below was shown by a failing case on the earlier plan, and its fix is now part of doc/plan.rst and doc/interface.rst. DR-1 to DR-12 come from the first reading, DR-13 to DR-16 from a second reading of the fixed plan, DR-17 from directed tests of release 1.0 with late-resolving synchronizers, DR-18 to DR-23 from a reading of the 1.2 GHz grade's plan against release 1.1's figures, DR-24 from a review of its crossing drain, DR-25 to DR-28 from a reading of release 2.1's plan, and DR-29 to DR-31 from a reading of release 1.2's plan.

Figures are hand estimates that rest on simple wire models and the typical-only view of the macros. Bench runs are named ``test=NAME``. The status column gives the outcome of the named test or run on the design as committed, from the run named in runs/README.rst, or "not yet run" where that test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-1
     - A request with A = r0 and B = r8 needs element bank 0 for both operands. In its grant cycle A is granted and B refused. Under the earlier rule a collector was granted only when empty or full, and after the read of A it was neither, so B was never granted and the in-order feed stopped behind it. A = r0 with B = r4 (scale bank 0 only) and a write that takes one operand's bank fail in the same way.
     - serious
     - Grants are made per operand slot. A slot is eligible when it is empty with no read in flight, or when its collector hands its set to the feed stage in that cycle.
     - ``test=conflicts`` with (r0, r8), (r0, r4), a write on one operand's bank in its grant cycle, and a younger collector losing a bank to an older one, all delivered in order
     - passes (bench check, run 3)
   * - DR-2
     - The unrotated fakeram has its pins at x = 0. The earlier south band used FS for the western column and S for the eastern. FS leaves the pins on the west edge and S turns them to the east, so in all four slices both south columns faced away from their channel and 16 macros had no pin access.
     - serious
     - North band S (western column) and FS (eastern), south band FN (western) and N (eastern). Pins face the channel and address ends face the center band.
     - floorplan check of each macro's pin edge against its channel, trial placement layout picture
     - passes (floorplan check, run 4)
   * - DR-3
     - The crossings were toggle handshakes whose ends were reset only by their own domain. After ``rst_n`` alone and an even number of CTRL writes, both toggles agreed, so the main domain kept its reset mask of all ones while CTRL read back the written mask, and dispatch used collectors that software had disabled. After an odd number it took a copy at once, so the outcome depended on the count. A main reset with a snapshot in flight could return an acknowledgement for a copy that was never made, and the snapshot registers loaded a mix of old and cleared counts.
     - serious
     - Four-phase handshakes, with both ends returned to idle by either reset, each domain seeing the other's reset through a synchronizer. The fabric sends CTRL after the release and ``req_ready`` stays low until the copy has arrived.
     - ``test=reset_main`` and ``test=reset_fabric`` after even and odd numbers of CTRL writes, ``test=reset_main`` and ``test=reset_fabric`` with a reset in each cycle of a CTRL transfer and of a snapshot and CTRL read back against the mask in force. In ``test=reset_main`` the old snapshot, the new copy and the cleared counters all differ.
     - passes (bench check, run 3, and the sign-off bench run of 118cbc3)
   * - DR-4
     - With two-flop synchronizers on both resets, ``req_ready`` and ``wb_ready`` stayed high for up to three ``clk`` edges after ``rst_n`` fell, and writebacks taken in that time were dropped by the resetting pipeline. The fabric left reset two ``hclk`` edges after ``hresetn`` rose, so an AHB write in the first cycle after the release got OKAY and was lost.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` and resets the fabric with no synchronizer, so the first transfer after its release is served. In the main domain the ports are low from the edge at which the synchronized reset takes effect, and every writeback accepted up to that edge is written (see DR-13).
     - ``test=reset_main`` with a handshake attempted in each cycle around assertion and release, ``test=reset_fabric`` with an AHB write and read in the first ``hclk`` cycle after ``hresetn`` rises
     - passes (bench check, run 3)
   * - DR-5
     - The northeast sinks are about 680 um from the southwest clock port along any balanced tree. An LVT tree of BUFx12f on M7 reaches 353 to 408 ps at SS, and 371 to 428 ps with the 5% derate, against the 380 ps limit (estimate).
     - serious
     - SLVT clock buffers and gates, clock wires on M6 and M7 with a non-default rule, about 300 to 320 ps (estimate).
     - clock insertion and skew script at SS after the tree is built, signoff clocks
     - run 14: 336.1 ps at SS by the clock script (runs/README.rst, run 14); BUFx24 on the tree's upper levels, SLVT throughout
   * - DR-6
     - A hand-built trunk leaves the gated branches unbalanced, because the tree builder then balances only below the trunk. The collector and feed clock gates add about 28 ps (estimate) that the ungated port registers lack, against 60 ps of skew and 30 ps at the port registers.
     - serious
     - The tree builder balances the whole tree, gated branches included. A trunk is used only if insertion is missed.
     - clock insertion and skew script at each corner with the west and east strip port registers listed, signoff clocks
     - run 14: skew 37.7, 33.1 and 34.6 ps at SS, TT and FF, port registers within 19 ps of their mean. A hand trunk was tried and measured worse (runs/README.rst, run 14), so the builder balances the whole tree
   * - DR-7
     - The arbitration budget left out the write request's trip from the west strip and the inverter after the scan flip-flop's QN output, which bring it to about 850 of 952 ps. Writeback data from the west strip to the farthest macro of slice 3 took 410 to 480 ps against 350 ps available (estimates).
     - minor
     - ``wb_reg`` is decoded before its register, the write control flip-flops sit beside the arbiter, and each slice's write data registers sit in the center band under that slice.
     - run record of the first synthesis, with the worst path of each group (read, grant, write, feed, ports) after trial placement at SS
     - worst paths recorded at placement (run 4): feed path misses, see runs/README.rst
   * - DR-8
     - A 10 um pin channel leaves rows shorter than the 14 um that a row beside a macro needs to take a tap cell, so cells placed there break the 30 um tap rule.
     - minor
     - Channels carry a placement blockage and no rows. Hold buffers for macro inputs are placed in the center band.
     - signoff early tap check on the placed DEF
     - passes (early tap check, run 4)
   * - DR-9
     - A = r5 with B = r5 conflicted with itself on element bank 5 and was read in two cycles. With a writeback to r5 between the two reads, the set carried the old A and the new B, a pair that r5 never held.
     - minor
     - Operands that name one register share one read, which the crossbar sends to every slot that asked for it.
     - ``test=conflicts`` with (r5, r5), ``test=order`` and ``test=random`` with (r5, r5) and a writeback to r5 in each nearby cycle
     - passes (bench check, run 3)
   * - DR-10
     - A collector disabled between dispatch and grant left its assigned request unread, and the in-order feed waited for it without end.
     - minor
     - The enable mask is read at dispatch only, and assigned requests complete. An all-zero mask stops dispatch until a mask with an enabled collector arrives.
     - ``test=mask`` with mask changes in each cycle between dispatch and grant, and to zero and back. ``test=mask`` and ``test=reset_main`` with the first request after a reset sent to collector 1 while collector 0 is disabled, held there by writes, and followed by requests that must wait for it.
     - passes (bench check, run 3, and the sign-off bench run of 118cbc3)
   * - DR-11
     - State flip-flops behind clock gates that opened only on a load never saw their synchronous reset. From a random start a collector kept a valid flag, and a phantom set left after reset.
     - minor
     - State and valid flip-flops are ungated and take the synchronous reset. Pure data flip-flops carry no reset. The request flip-flop of each crossing takes the reset of its own domain, so that every power-up order leaves it known.
     - signoff gatesim from random and all-ones starts, four-state reset simulation from X (``tests/cases/reset_four_state_tb.sv``) with the resets together, main first, fabric first and at random, and two bad inputs that it must fail on
     - four-state reset simulation passes in all four orders and fails on both bad inputs. The bench passes from reset, in four states and from random starts. The routed netlist of run 14 passes the four-state reset simulation from an all-unknown start in three power-up orders at three hclk phases (make reset-four-state-netlist), and the sign-off gatesim check on it.
   * - DR-12
     - The plan's own estimate of 12,000 shared cells and 14,000 per collector before buffering makes the sizing rule choose 3 collectors, while the plan and its outline were drawn for 2.
     - minor
     - Cells are counted at ``NUM_COLLECTORS`` = 1, 2 and 3 at the first synthesis and trial placement. The collector count, the outline and the crossbar slices follow the counts.
     - run record of the first synthesis, with the counts for each value
     - counted (runs 1 and 4), see runs/README.rst
   * - DR-13
     - ``rst_n`` dropped the port readies at once but reached the state flip-flops through the synchronizer. If ``rst_n`` falls 200 ps before a ``clk`` edge with ``wb_valid`` and ``wb_ready`` high, ``wb_ready`` falls inside the scheduler's input budget. The scheduler can count the writeback as taken while the input register does not load it, or the reverse, and a set at the feed port can likewise be lost or taken twice.
     - serious
     - The assertion of ``rst_n`` is synchronized as well as its release, so ports and state enter reset at one ``clk`` edge and writebacks accepted up to that edge are written. The minimum reset length includes the synchronizer.
     - ``test=reset_main`` and ``test=reset_both`` with a handshake attempted in each cycle around the assertion, four-state reset simulation
     - passes (bench check, run 3); the four-state reset simulation (``make reset-four-state``) passes since 8649b0a
   * - DR-14
     - The writeback hazard was stated as a window of cycles after the request. With two collectors and ``feed_ready`` low, the feed registers and both collectors hold complete sets, and a request for r3 is assigned to collector 0, whose slots are not free. A writeback to r3 accepted 40 cycles later still lands before the read, which follows only when ``feed_ready`` rises and collector 0 hands its set on. The request gets the new value, and the window has no upper bound.
     - serious
     - The rule is stated by event. The scheduler holds a writeback to a register named by an outstanding request until that request's set is taken at the feed port. The specification's table gives the value returned for each relative edge.
     - ``test=conflicts`` (writebacks at q-1 to q+3), ``test=order`` and ``test=random`` (writebacks racing reads behind a stalled feed)
     - passes (bench check, run 3)
   * - DR-15
     - The fabric sent CTRL again only after a main reset. After ``hresetn`` alone CTRL returned to its reset value. If the main domain kept its copy, dispatch went on with the old mask (collector 1 disabled, for example) while CTRL read back all ones. If it dropped its copy, ``req_ready`` stayed low for good because no new copy was sent.
     - serious
     - The main domain drops its copy on a fabric reset, which it sees through a synchronizer. The fabric sends CTRL after either domain leaves reset, once it sees both out of reset.
     - ``test=reset_fabric`` (in each cycle of the first copy after a main reset, and a request queued under an empty mask that must not leave before the copy that raises ``req_ready``), ``test=reset_both``
     - passes (bench check, run 3, and the sign-off bench run of 118cbc3)
   * - DR-16
     - Two CTRL writes two ``hclk`` cycles apart, the first with mask 0b01 and the second with 0b10, fall inside one handshake round trip of about ten ``clk`` cycles. The second write either found the crossing busy and was dropped, leaving 0b01 in force while CTRL read back 0b10, or changed the held data while the main domain was taking it, so the main domain could take a mix of the two.
     - serious
     - ``ahb_hreadyout`` is held low on a CTRL write while an earlier copy is in flight. While the main domain is in reset a CTRL write completes at once and its value is sent after the reset.
     - ``test=ahb`` (back-to-back CTRL and SNAPSHOT writes, each value in force in turn, and back-to-back SNAPSHOT writes under a set in every cycle with ``clk`` slower than ``hclk``), ``test=reset_main``
     - passes (bench check, run 3, and the sign-off bench run of 118cbc3)

   * - DR-17
     - A main reset of the minimum length (``rst_n`` low for 8 ``clk`` cycles) with synchronizers that resolve one cycle late. The fabric can send a SNAPSHOT request or a CTRL copy up to the ``hclk`` edge at which it sees the reset, and in release 1.0 that request could reach the main end after the reset had ended, where it was taken as new. ``test=reset_min +seed=2 +late_sync=25`` (``make bench-late`` on the 1.0 rtl): the SNAPSHOT request left at 7007.337 ns, the edge at which the fabric saw the reset, arrived at edge R1 (7009.100 ns) and returned the cleared counters into the snapshot registers, so counter 0 read 0 instead of 2 at ``clk`` edge 7405, ``hclk`` edge 3525. ``test=reset_min +seed=3 +late_sync=50``: the reset synchronizer resolved late, so the reset lasted 7 cycles, a copy of CTRL 0x701 arrived after R1, and ``req_ready`` rose at ``clk`` edge 1386 while STATUS still showed the main domain in reset. Other runs counted sets and conflicts under a CTRL value that a later write had disabled, or kept an empty collector mask in force, so that the first set came 15 to 24 cycles late. A SNAPSHOT written after such a reset never returned counts older than itself: a stale return is taken within a few ``clk`` edges of R1, and the new request cannot go out before the stale handshake has closed.
     - serious
     - The main ends of the crossings stay closed after a main reset until the main domain sees, through a second synchronizer, that the fabric sees them closed, and two ``clk`` edges more. The fabric sees this closure instead of the main reset, and sends again only once it sees the ends open (``crossing_closed``, ``u_closed_echo`` in ``rtl/lillebaelt_oc.sv``, which ``eco/rtl.patch`` takes back to release 1.0). The fabric's synchronizer ``u_main_reset_seen`` samples ``crossing_closed | ~hresetn``. Only ``crossing_closed`` is asynchronous to ``hclk``, and it comes straight from a flip-flop. ``hresetn`` is driven from an ``hclk`` register of the fabric and timed as an ``hclk`` input (800 ps of the 2 ns period), so the OR can change through ``hresetn`` only early in the cycle and has settled well before the sampling edge. At that edge only ``crossing_closed`` can be changing, so the first stage sees one clean asynchronous transition, as from a plain synchronizer input. The rule rests on the order of events, so it holds for any clock ratio. The fabric reset sets the closure too, and the fabric's view is closed while ``hresetn`` is low, so that the four-state reset simulation of the routed netlist passes when ``hresetn`` comes first at power-up (run 15).
     - ``test=reset_min`` and the minimum-reset sweeps of ``test=reset_main`` (a CTRL or SNAPSHOT write in each ``hclk`` cycle from 4 before to 4 after the reset's start and end), run with late resolution by ``make bench-late`` (``tests/cases/bench_late.list``), which also requires ``tests/cases/bench_late_races.list`` to fail on the 1.0 rtl. The sign-off bench runs the same sweeps without late resolution, since it may not reach inside the design.
     - on the 1.0 rtl 113 of 330 late-resolution runs failed (none at 0% or 10%, 19 of 20 ``test=reset_min`` seeds at 100%). On the 1.1 rtl all 330 pass, and the 44 runs of ``make bench-late`` pass (run 15)

Review of the 1.2 GHz grade
---------------------------

The grade ``lillebaelt_oc_1200`` runs ``clk`` at 0.833 ns with everything else of release 1.1 (doc/plan.rst, Speed grade). Its plan was read for the budgets against release 1.1's figures. Run 16 is the grade's first full flow and whole sign-off (runs/README.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-18
     - Static IR drop of 2.07% at 1.05 GHz, scaled with the clock, gives 2.3% to 2.4%, about 1 mV under the limit. The worst spot is at the channel mouths, where the macro input hold buffers and the address drivers stand and where timing repair adds cells. The M9 straps are the block's supply pins and cannot move in a pin-compatible part, and a check at placement misses the tree and the repair cells.
     - serious
     - M9 is kept. The levers are M8 straps, via arrays and cell density at the mouths. The drop is judged after the tree and repair with the 0.833 ns workload, against a design aim of 2.4% that keeps 0.1 point in reserve below the limit.
     - sign-off ``ir`` on the placed layout and on each routed trial, with the worst spot named in the run record
     - meets the aim in run 22: 2.37% on VSS (16.6 mV at a slew repair buffer at (287.0, 221.9) um) and 2.28% on VDD. Run 19 passed the limit but missed the aim (2.46% on VDD, 17.2 mV, at a repair buffer at (51.6, 98.6) um). No grid lever was applied. Not run on the placed layout, where the sign-off's power needs routed wires
   * - DR-19
     - The crossings were bounded at 952 and 1,904 ps, one and two periods of the 1.05 GHz clock. At 0.833 ns a 952 ps bound lets the request and echo synchronizers of the crossing closure resolve more than one edge apart, which its two-edge wait does not cover, and no locked limit caught it.
     - serious
     - The constraints take the period from one variable (``CLK_PERIOD_PS``), and the crossing, ``rst_n`` and ``hresetn`` bounds follow it (833 and 1,666 ps). The longest bound is locked at 1.666 ns.
     - sign-off ``sdc`` and ``slack`` with the locked bound, ``make grade-bench-late`` at ``+period_ns=0.833``
     - sdc and slack pass with the 1.666 ns bound (runs 19, 20 and 22). bench-late at 0.833 ns on release 1.1's RTL: 34 of 44 passed, and 10 saw ``req_ready`` 25 to 27 ``clk`` cycles after a minimum main reset against the bench's 24 (run 19). With the grade's crossing drain (DR-24) 44 of 44 pass (runs 20 and 22)
   * - DR-20
     - The budget's internal row came from runs 10, 12 and 13 under a heading that named run 15, so run 15's own classes at 0.833 ns were unknown, and the writeback outputs were left out.
     - minor
     - Run 15's paths were read by class before the first trial, at 0.952 and at 0.833 ns.
     - run record of the grade's first trial (run 16): worst path of each class at 0.952 and 0.833 ns
     - done (runs 15 and 16, doc/plan.rst, Budget at 0.833 ns)
   * - DR-21
     - Pin compatibility was stated, but only the die area was locked, so a new outline or moved pins would have passed.
     - minor
     - Die width and height are locked. The sign-off's ``frozen`` check holds pins, pin order and outline to the release 1.1 DEF, and the floorplan takes the outline as given.
     - sign-off ``frozen`` (pins, pin order, outline) and the width and height goals
     - passes (runs 19 and 22), and the grade's LEF is byte for byte that of release 1.1
   * - DR-22
     - The spare cells' 50 um reach fits the 1.05 GHz slack, but at 0.833 ns the arbitration and port input paths have no room for the detour.
     - minor
     - The reach is derived again per region from the grade's slack (doc/plan.rst, Spare cells at 1.2 GHz), and where a region's paths cannot take the detour the plan states that a fix there is a base-layer change.
     - the spare cell check, and the per-region slack of run 16 with the bank table
     - passes with 30 um for the west units and 50 um elsewhere (run 22: west within 25.4 um, others within 44.3 um, the AHB unit with two clusters within 7.9 um; run 21 failed the AHB unit at 50.2 um with one cluster)
   * - DR-23
     - In the fixed outline one point of utilization is 1,126 um2, about 12% of the synthesized cell area, so a synthesis that trades area for speed moves the part off 56%.
     - minor
     - Synthesis keeps the release's settings with the new period. Speed comes first from Vt and sizing after placement.
     - run record: synthesized and placed cell area and starting utilization against release 1.1's
     - synthesized 9,234.3 um2 against 9,235.1, placed 11,687.9 um2 against 11,656.1 (release 1.0's placement, which release 1.1 keeps), 56.0% at the floorplan for both (runs 15 and 16). With the grade's RTL option 9,248.9 um2 synthesized, 11,633.2 um2 placed and 56.0% at the floorplan (run 22)
   * - DR-24
     - The grade's crossing drain (``OC_DRAIN_CROSSINGS``) withdraws a fabric request when the fabric sees the ends closed and reopens them only once the request's synchronizer output is low. With ``clk`` at 3.3 ns and ``hresetn`` low for 5 ``hclk`` cycles (10 ns, then within the 3 ``clk`` cycle minimum), ``crossing_closed`` rose only after the fabric's synchronizer had sampled it with ``hresetn`` high. The fabric saw the ends open for two ``hclk`` cycles and sent CTRL, the main end reopened on the echo of the fabric reset's own closure with that request still in the first synchronizer stage, the withdrawn copy was delivered, and its late acknowledge completed the next CTRL copy, which the main domain never saw. STATUS[2] read low with the new CTRL value not in force.
     - minor (no case at either part's clock periods, where the 2 ``hclk`` cycle minimum is the longer bound)
     - ``hresetn`` must stay low for at least 4 ``clk`` cycles as well as 2 ``hclk`` cycles, so that the main domain has closed its ends before the fabric first samples them with ``hresetn`` high (doc/interface.rst, Fabric domain). The same fault cannot arise on the 1.05 GHz part, which keeps the request raised until it is acknowledged.
     - ``test=reset_fabric_min`` of the bench patch ``eco/tb_1200.patch``: CTRL written before fabric resets of the interface's minimum and 0 to 9 ``hclk`` cycles after them, 66 resets a run, with a check that the value is in force once STATUS[2] is low (stream gaps and SETS). ``make grade-bench-late`` runs it with late resolution on the RTL of releases 2.0 and 2.1, 12 runs at 0.833 ns and 36 at ``clk`` 3.3 ns, and the same 36 with a 10 ns reset, which must lose a copy
     - passes on both releases: at 3.3 ns 36 of 36 runs with the 14 ns minimum (7 ``hclk`` cycles) and 12 of 12 at 0.833 ns. With the 10 ns reset 3 of 36 fail as required (seeds 5, 7 and 12 at 50%), each with a stale acknowledge that left the reset value in force. In 300 further runs on release 2.1 (seeds 1 to 100 at 25, 50 and 100%) the 10 ns reset lost a copy in 27 runs, 31 of 19,800 resets, none at 100%, and 12 ns, 14 ns and 0.833 ns lost none. The 1.05 GHz part's RTL lost none of 300 with 10 ns, nor did the grade's without late resolution (36 runs). The review's first test, in a copy of the locked bench, had lost a copy in 5 of 36 runs with 10 ns

Review of release 2.1
---------------------

Release 2.1 gives the grade an ID of its own (0x11 in ID[15:8]) by a metal-only change on release 2.0's routed database (doc/plan.rst, Release 2.1). Its plan was read against release 2.0's netlist, layout and figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-25
     - A decode of word 0 ORed onto the changed ID bit drives it whenever ``phase_word`` holds 0. ``phase_word`` has no reset and loads while ``hresetn`` is low, so with address 0 and IDLE during reset ``ahb_hrdata[12]`` reads 1 in reset, in every IDLE or write data phase after an access to address 0, and X after power-up, where the interface requires 0 and known outputs.
     - serious
     - The word-0 term enters the data input of the cell that applies ``hresetn & phase_read`` (the OR2 ahead of the port's inverter and buffer), so the gating covers it. The port drivers stay.
     - four-state reset runs of the 2.1 netlist from an unknown start; equivalence of the ECO's netlist with the patched RTL; the bench patch's reads of every register in the first ``hclk`` cycle after ``hresetn`` rises and its checks of ``ahb_hrdata`` = 0 in reset, IDLE and write data phases, with an ungated word-0 term that must fail
     - passes (runs 23 and 24): the 2.1 netlist's four-state runs pass 9 of 9 with 0x11 and fail 9 of 9 with 0x01, equivalence with the patched RTL, not with release 2.0's, and the bench patch passes on both releases while the ungated term fails in reset and in IDLE data phases
   * - DR-26
     - The +152.7 ps quoted for the ID path is the ``hresetn`` to ``ahb_hrdata`` feedthrough. Two gates, the port load on an x1 spare and 100 um of reach would leave about -57 ps.
     - minor
     - The spare goes ahead of the sized port driver, and one AO22 serves (a bit from 0 to 1 needs the inverted data ANDed with the inverted decode, which an AO22 with its second pair tied low gives). The AO22 is taken from the AHB cluster nearest the data and decode drivers.
     - the ID bit's register path and the feedthrough at SS and FF against release 2.0, in the flow and in the sign-off; the model's AHB out group
     - passes (runs 23 and 24, flow extraction): register path at SS +444.4 ps (release 2.0 +488.3), feedthrough +157.1 (+157.4), at FF +771.0 and +247.2 (+793.3 and +247.2); the model's AHB out group +152.7 ps at SS as before; the sign-off's setup and hold figures equal release 2.0's
   * - DR-27
     - The four-state reset benches and the model's self-test expected ID 0x4F4301, so the 2.1 netlist would fail both four-state runs while release 2.0 must still pass them.
     - minor
     - Their expected ID follows the part and release (``ID_REVISION`` of the four-state scripts, ``+id_revision`` of the benches, ``id_revision`` of the model).
     - both four-state runs and ``make model`` on releases 2.0 and 2.1, each failing with the other release's ID
     - passes (runs 23 and 24): the RTL four-state runs (6 of 6) and the netlist runs (9 of 9) with each release's ID, ``make model`` 18 of 18
   * - DR-28
     - The router's incremental pass moves existing nets aside, so a fix routed below M6 could still move M6 and M7 wires, clock wires among them, and a layer limit in the shared ``eco/route_changes.tcl`` would rerun release 2.0's spare stage and break its rebuild.
     - minor
     - Release 2.1's own stage (``eco/id_fix.tcl``) gives the rerouted nets M2 to M5 and connects the decode net, whose wire reaches M6, outside the incremental session, so that the router keeps its wire and adds a branch. The shared scripts are unchanged. ``layers`` of the sign-off's ``frozen`` holds M6 to M9 and V6 to V8.
     - ``frozen`` (``base_layers`` and ``layers``), release 2.0's DEF checksum in the same run, the GDS comparison by layer, and the clock check's figures against release 2.0's
     - passes (runs 23 and 24): ``frozen`` 11 of 11 with 4 nets rerouted and no cell added, removed, resized or moved; release 2.0's DEF beb9e32b in the same build; the GDS differs on M1 to M5 and V1 to V4 only; the clock check gives release 2.0's figures (378.9 and 54.1 ps at SS)

Review of release 1.2
---------------------

Release 1.2, ``lillebaelt_oc_lp``, is a new layout of the 1.05 GHz part with a clock gate at each of the 40 macros and a gated writeback word, for at most 241.9 mW at TT over the workload (doc/plan.rst). The findings concern the size of the macro clock gates and the rebuild of the earlier releases from the same commit.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 25 20 8

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - DR-29
     - A macro clock gate of the wrapper's default size (``ICGx1``) at the channel mouth drives the macro's 25 fF clock pin and the channel wire, 30 to 40 fF in all. At SS it takes 120 to 185 ps with a slew of 251 to 400 ps, above the macros' 227 ps maximum, so insertion reaches 425 to 490 ps against 380 ps, and the enable's setup at the gate's early clock pin falls to -6 to -47 ps. An ``ICGx2`` still adds up to 53 ps.
     - serious
     - Macro gates are SLVT ``ICGx4`` or larger, sized by the tree builder or held at that size. The part's floorplan stage gives them the ``ICGx8DC`` and places them at the channel mouths (``lp/floorplan.tcl``), and gate and clock net are held, since the builder put a buffer behind each outer-row ``ICGx4`` and sizes gates by their load. The plan gives the insertion and enable sums at the outer-row load.
     - the clock check (insertion and skew over every macro clock pin behind its gate, at SS, TT and FF), sign-off ``clocks`` (slew), and the enable paths in the bank table at SS. The macro gate check (``make lp-check-macro-gates``) holds every macro to a placed gate of its own of ``ICGx4`` drive or more
     - open (runs 32 and 34): every macro behind a held ``ICGx8DC`` of its own, whose branch costs 52.7 ps behind the last leaf buffer at SS (run 32), and the worst gate enable setup +103.8 ps at SS and hold +129.7 ps at FF (run 34); the sign-off's clock pin slew reads 49.7 ps at TT in run 34, after the eco stage's leaf split, where run 32 read 60.7 ps; but ``clk`` insertion reads 391.2 ps at SS with skew 53.8 ps (run 34; 383.8 ps before the split), because the tree builder balanced the registers to its pessimistic estimate of the outer-row branches (``tb/pending``)
   * - DR-30
     - Making release 2.1's bench the locked bench leaves every hunk of ``eco/tb_1200.patch`` already present, so release 2.1's clean build stops at its patch step. An ID change on the word-0 line of ``oc_ahb_regs`` breaks ``eco/rtl_1200.patch`` the same way. A flow step of release 1.2 written into a script that release 2.0's stages stamp moves release 2.0's DEF off beb9e32b, from which release 2.1 starts.
     - serious
     - Release 2.1's build takes the folded ``tb/`` and checks that it contains the patch. Release 2.1's RTL patch is made again where its context changes, with the same netlist. Release 1.2's flow steps go into files or settings that only its ``PART`` selects. CI compares the released DEF checksums.
     - a clean ``make signoff``, ``grade-signoff`` and ``lp-signoff`` in one run, with every DEF checksum of record (421bda72, bd0414c3, beb9e32b, eea65cf4); CI's checksum comparison (``make check-released-defs`` against ``runs/released_defs.md5``), seen to fail once on a changed stamped script
     - passes (runs 32 and 34): ``make lp-signoff`` from a clean checkout rebuilt releases 1.0, 1.1, 2.0 and 2.1 bit for bit, with release 2.1's build checking the folded bench and its remade RTL patch; ``make check-released-defs`` failed on release 1.0's DEF rebuilt with a changed ``flow/final.tcl`` (c2badbcb) and passed the other three
   * - DR-31
     - The plan's fallback of one gate for each element bank drives four macro clock pins, 100 fF, beyond the 92 fF maximum load of an ``ICGx2`` or ``ICGx4``, and the buffer stage that it would need costs 40 to 70 ps at SS against 21 ps of insertion margin.
     - minor
     - The fallback is dropped. There is one gate for each macro.
     - the clock check, as for DR-29
     - passes (runs 32 and 34): one gate for each of the 40 macros, each driving its macro's pin alone (``make lp-check-macro-gates``), and the clock check counts the 40 macro pins behind them

Open weaknesses
---------------

These were found by reasoning, by unit benches of the crossings or by the sign-off's mutants, and are not yet closed.

- At ``NUM_COLLECTORS`` = 2 the mutant that forces bit 1 of the dispatch start pointer (``u_dispatch.start``) high changes no port, and at 1 the bit does not exist. The forced bit removes only collector 1 from the lower half of the doubled enable search, where the upper half finds it again, and it never removes collector 0, so every target is unchanged. The bench catches it at 3 collectors, the default, with the first dispatch after a reset (``test=mask``, ``test=reset_main``).
- A snapshot return delivered in every cycle in which its request is seen, instead of once, is taken twice only if the next snapshot request goes out while the first return is still seen. At the nominal clock periods that send comes at least two ``hclk`` edges after the first return is taken, when its request has already fallen, and the fault changes no port. ``test=ahb`` catches it only with ``clk`` slowed to about twice its nominal period or more.
- The snapshot return's data register loaded in every cycle but the send gives a copy from a later ``clk`` edge, which the specification allows in normal operation. ``test=reset_main`` catches it only where a main reset lands in the window of about 2 ns in which the cleared counters reach the snapshot registers before the fabric sees the reset (three of the 24 resets of its snapshot sweep, which visits cycles 3 to 8 twice).
- ``test=workload`` fails at ``NUM_COLLECTORS`` = 1, because its writebacks avoid the banks of the newest request while a single collector is still reading an older one, so conflicts are counted that the test expects to be zero. It passes at 2 and 3.
- The scan shift simulation runs without delays, so it shows the chains' order, length and polarity but not their timing. Shift timing is judged by the sign-off's slack check in the shift mode.
- The late-resolution option holds a transition for one cycle at most and never twice in a row, so a synchronizer that resolves two cycles late is not simulated. The closure of DR-17 waits two ``clk`` edges after its echo, which covers one late cycle on either side by the reasoning in doc/plan.rst (Resets), not by a test of two.
- The sign-off bench cannot take the late-resolution option, because the option reaches inside the design, so the races of DR-17 are shown only by ``make bench-late``, which CI and ``make signoff`` run.
- The grade's crossing drain (DR-24) rests on the order of events at its synchronizers, argued edge by edge in doc/plan.rst (Reset recovery) and tried in the bench's late-resolution runs with one late cycle at most. Its test, ``test=reset_fabric_min``, came into the locked bench with release 2.1's bench patch but is not among the sign-off bench's runs, so only ``make grade-bench-late`` runs it, and it finds the fault of a 10 ns fabric reset at 3.3 ns in only 3 of its 36 runs (about one reset in 640 in a wider sweep). A fault with a narrower window could pass it. A 12 ns reset, also under 4 ``clk`` cycles, lost no copy, so the runs do not show how much of the minimum is margin.
- On the grade, the reset path into ``u_ctrl_crossing`` still carries 7 delay cells (155.5 ps) of the shift stage, from its 40 ps hold aim on crossings and the 71 ps spread of that crossing's leaves at FF. It has +13.3 ps at 0.833 ns in run 16.
- The eco stage's clock pin slew aim (64 ps at SS in the flow's extraction) rests on two leaves of runs 16 and 17, which the sign-off read at 0.85 and 0.92 of the flow's figure at TT. A leaf whose wire weighs still more could read higher at TT than 60 ps. The check's own extraction gave at most 0.87 on run 19's layout, and the sign-off read 56.2 ps there and 54.3 ps on run 22's.
- Each leaf split of the eco stage makes its two halves faster and its feed net slower, so the grade's clock skew grows with the number of splits (51.8 ps after 44 splits in run 19, 54.1 ps after 37 in run 22). The tree builder's latest arrival moved by 10 to 30 ps between close settings and with the netlist (run 20 routed 388.6 ps before the sizing was changed), so the grade's insertion of 378.9 ps at SS leaves 1.1 ps to the limit on a tree that another placement could build later.
- The grade's static IR drop of 2.37% (run 22) meets the plan's aim only through its placement and repair, since no grid lever was applied: run 19's layout read 2.46%. A later change that moves repair cells into the channel mouths can take the reserve again.
- The grade's spare cells cannot serve a metal-only fix at speed on its few paths under 80 ps of slack (feed head to output register, ``feed_ready`` to the skid clock gate, the reset synchronizer into the control crossing). A fix there must be made in the base layers.
- The ``req_ready`` check of the minimum-reset sweeps takes a STATUS read to show the register as it is in the read's data phase, as the AHB-Lite slave of the block does.
