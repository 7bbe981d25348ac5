Lillebaelt-OC integration notes
===============================

Lillebaelt-OC is delivered as one hardened block, ``lillebaelt_oc``, for each tensor sub-partition of the SM. It runs on the SM's main clock at 1.05 GHz and on the 500 MHz fabric clock for its AHB-Lite registers. Its outline is 360.3 by 320.5 um, with requests and writebacks on the west edge, the tensor feed on the east edge, and the AHB-Lite, fabric clock and scan pins on the north edge. Behaviour at the ports and registers is specified in doc/interface.rst, and the structure and floorplan in doc/plan.rst.

Hand-off views
--------------

The views are built by ``make views`` from a clean checkout and are not committed. Each lies under ``build/lillebaelt_oc/``. The figures of run 12 (runs/README.rst) describe them. The block is not signed off, and its open items stand in signoff/pending.

==================  ===========================================================  ==================================
view                content                                                      file
==================  ===========================================================  ==================================
routed database     placed and routed block, DEF                                 ``9_final.def``, ``9_final.odb``
netlist             Verilog netlist with the 16 scan chains, no physical cells   ``views/lillebaelt_oc.v``
SDC                 ``func`` and ``shift`` modes                                 ``constraints/``, ``views/lillebaelt_oc.sdc``
LEF abstract        outline, pins, routing and supply blockages                  ``views/lillebaelt_oc.lef``
Liberty             timing model at SS, TT and FF, one session a corner          ``views/lillebaelt_oc_{ss,tt,ff}.lib``
GDS                 block layout, macros as their LEF abstracts                  ``9_final.gds``
SPEF                parasitics of one extraction, valid at every corner          ``views/lillebaelt_oc.spef``
scan chains         order, clock and kind of every chain element                 ``scan_chains.txt``
==================  ===========================================================  ==================================

The die is 360.3 by 320.5 um at ``NUM_COLLECTORS`` = 3. The worst setup slack on each bank's read and grant paths is given in runs/bank_slack.rst, generated from run 12. The testbench measures 4 cycles from request to feed on each of the 8 element and 4 scale banks. The Liberty models come from the typical-only views of the fakeram macros, so their macro arcs are estimates.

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

The block builds its own ``clk`` tree from the corner pin, with an insertion delay of at most 380 ps and a skew of at most 60 ps. The SM's clock balancing should treat the ``clk`` pin as one sink with that insertion, which the Liberty model will carry. ``hresetn`` is timed as an AHB input within the 800 ps budget below, and the block takes it without a synchronizer.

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

Each budget holds for inputs and outputs alike. The west edge carries 1,189 pins over the height of the block's center band, and the east edge 2,306 pins over its full height, both on M4 and M6. The 121 north pins stand on the western part of that edge on M5 and M7, and ``clk`` and ``rst_n`` on the south edge next to the southwest corner. Exact pin positions will be in the LEF abstract. The shift-mode budgets of the scan pins are set in the shift constraints.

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

The grid is sized for 3 mW per 64x256 macro and 1.5 mW per 128x64 macro with all macros reading every cycle, 108 mW in all (154 mA at 0.7 V). Standard cell power is taken from the activity of the testbench's sustained workload run, 194 mW at TT in the sign-off of run 12, so the block draws about 302 mW (430 mA at 0.7 V). Supply straps use M8 and M9. The block's supply pins are its M9 straps, in VSS and VDD pairs at a pitch of about 5.4 um, where the parent grid connects.

The block keeps its static IR drop within 2.5% of the supply on each rail, measured at its own supply pins. Drops at the levels above add to it, so the chip's IR-drop budget must be shared out between the block, the SM and the chip grid, with the block's 2.5% counted as one share.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, balanced within 10% of their length, with lockup latches where a chain passes between the two clocks. In shift mode ``scan_en`` is high and both ``clk`` and ``hclk`` run at 200 MHz, driven in phase. ``scan_en`` must be low in functional operation. The clock gates of the collectors and the feed registers are open while it is high. Until the chains are stitched, ``scan_out`` is driven low. The chain lengths will be given with the netlist.

Not yet delivered
-----------------

No synthesis, placement or routing has been run. The routed database, the netlist, the LEF abstract, the Liberty models, the GDS and the SPEF have not been built, so no timing view exists yet, and the constraints have not been applied to a netlist. ``NUM_COLLECTORS`` is not yet set. It will be fixed between 1 and 3 from the first synthesis and trial placement. The outline, pin spacing and power figures above are estimates from doc/plan.rst, and none has been checked by a run.
