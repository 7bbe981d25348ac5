Lillebaelt-OC integration notes
===============================

Lillebaelt-OC is delivered as one hardened block, ``lillebaelt_oc``, for each tensor sub-partition of the SM. It runs on the SM's main clock at 1.05 GHz and on the 500 MHz fabric clock for its AHB-Lite registers. Its planned outline is about 365 by 320 um (an estimate until the first synthesis), with requests and writebacks on the west edge, the tensor feed on the east edge, and the AHB-Lite, fabric clock and scan pins on the north edge. Behaviour at the ports and registers is specified in doc/interface.rst, and the structure and floorplan in doc/plan.rst.

Hand-off views
--------------

==================  ===============================================  =================================
view                content                                          state
==================  ===============================================  =================================
routed database     placed and routed block                          not yet built
netlist             Verilog netlist with scan chains                 not yet built
SDC                 ``func`` and ``shift`` modes, in constraints/    written, not yet run on a netlist
LEF abstract        outline, pins, routing and supply blockages      not yet built
Liberty             timing model at SS and FF                        not yet built
GDS                 block layout with the macros merged              not yet built
SPEF                extracted parasitics at SS and FF                not yet built
==================  ===============================================  =================================

The hand-off also includes a table of the worst setup slack on each bank's read and grant paths, and the latency from request to feed measured by the testbench for each bank. Neither has been produced yet.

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

The grid is sized for 3 mW per 64x256 macro and 1.5 mW per 128x64 macro with all macros reading every cycle, 108 mW in all (154 mA at 0.7 V). Standard cell power will be taken from the activity of the testbench's sustained workload run, which has not yet been made. Supply straps use M8 and M9, and the block's supply pins are its M9 straps, where the parent grid connects.

The block keeps its static IR drop within 2.5% of the supply on each rail, measured at its own supply pins. Drops at the levels above add to it, so the chip's IR-drop budget must be shared out between the block, the SM and the chip grid, with the block's 2.5% counted as one share.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, balanced within 10% of their length, with lockup latches where a chain passes between the two clocks. In shift mode ``scan_en`` is high and both ``clk`` and ``hclk`` run at 200 MHz, driven in phase. ``scan_en`` must be low in functional operation. The clock gates of the collectors and the feed registers are open while it is high. Until the chains are stitched, ``scan_out`` is driven low. The chain lengths will be given with the netlist.

Not yet delivered
-----------------

No synthesis, placement or routing has been run. The routed database, the netlist, the LEF abstract, the Liberty models, the GDS and the SPEF have not been built, so no timing view exists yet, and the constraints have not been applied to a netlist. ``NUM_COLLECTORS`` is not yet set. It will be fixed between 1 and 3 from the first synthesis and trial placement. The outline, pin spacing and power figures above are estimates from doc/plan.rst, and none has been checked by a run.
