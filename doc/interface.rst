Lillebaelt-OC interface
=======================

Lillebaelt-OC holds the 512 element registers of one tensor sub-partition, each of 1,024 bits with a 128-bit scale row, and delivers operand sets of 2,304 bits to the tensor core. A request names two registers, A and B, and an element format. The block reads both registers and their scale rows, places each scale byte beside the elements it belongs to, and presents the set at the feed port. Registers are written through the writeback port. Configuration and counters are reached over AHB-Lite on the fabric clock.

This document states what is seen at the ports and registers. It is the reference for the testbench and the reference model.

Conventions
-----------

Every port of the main domain is sampled on the rising edge of ``clk``, and every AHB port on the rising edge of ``hclk``. A transfer takes place at an edge when valid and ready are both high just before it. Edges of ``clk`` are numbered, and "edge q" below is the edge at which a request is accepted. An output that "changes at edge t" is driven from a register loaded at edge t, so it is first sampled at edge t+1.

A valid signal, once high, stays high with its data unchanged until the transfer takes place, except that a reset may drop it (see Resets). The block never waits for ready before raising valid. The same is required of the block's users on ``req_`` and ``wb_``.

Ports
-----

======================  =====  ======  ==================================================
port                    dir    width   description
======================  =====  ======  ==================================================
``clk``                 in     1       main clock, 1.05 GHz (0.952 ns)
``rst_n``               in     1       main reset, active low, asynchronous
``req_valid``           in     1       operand request valid
``req_ready``           out    1       operand request ready
``req_data``            in     24      operand request word
``wb_valid``            in     1       writeback valid
``wb_ready``            out    1       writeback ready
``wb_reg``              in     9       register written
``wb_data``             in     1024    element row
``wb_scale``            in     128     scale row
``feed_valid``          out    1       operand set valid
``feed_ready``          in     1       operand set taken by the tensor core
``feed_data``           out    2304    operand set
``hclk``                in     1       fabric clock, 500 MHz (2.0 ns), asynchronous to ``clk``
``hresetn``             in     1       fabric reset, active low, synchronous to ``hclk``
``ahb_hsel``            in     1       AHB-Lite slave select
``ahb_haddr``           in     12      byte address
``ahb_htrans``          in     2       transfer type
``ahb_hwrite``          in     1       write
``ahb_hsize``           in     3       transfer size (ignored)
``ahb_hwdata``          in     32      write data
``ahb_hready``          in     1       previous transfer complete
``ahb_hreadyout``       out    1       this slave's transfer complete
``ahb_hresp``           out    1       response, always OKAY (0)
``ahb_hrdata``          out    32      read data
``scan_en``             in     1       scan shift enable, 0 in functional operation
``scan_in``             in     16      scan chain inputs
``scan_out``            out    16      scan chain outputs
======================  =====  ======  ==================================================

Register file
-------------

Register r (0 to 511) holds an element row of 1,024 bits and a scale row of 128 bits. Its element row lives in element bank r[2:0] at row r[8:3]. Its scale row lives in scale bank r[1:0] at row r[8:2]. Element banks e and e+4 therefore share scale bank e mod 4, and two registers can conflict on a scale bank alone (r0 and r4, for example).

Registers have no reset value. A register that was never written reads an unknown value, and the testbench must write every register that it reads.

Writeback
---------

``wb_ready`` is high whenever the main domain is out of reset. A writeback accepted at edge w is written at edge w+1. It writes ``wb_data`` to the element row of register ``wb_reg`` and ``wb_scale`` to its scale row. The port takes one writeback every cycle, to any registers, with no limit.

Every accepted writeback is written, including one accepted at the edge at which the main domain enters reset.

Request
-------

========  ========================================================
bits      field
========  ========================================================
[8:0]     register A
[17:9]    register B
[19:18]   element format: 0 E4M3, 1 E5M2, 2 E2M1, 3 reserved
[20]      block size: 0 for 32 elements, 1 for 16 elements
[23:21]   reserved, ignored
========  ========================================================

Format codes 0 and 1 have 8-bit elements and code 2 has 4-bit elements. The reserved code 3 is accepted and placed exactly as code 0.

``req_ready`` is high when the main domain is out of reset, holds a current copy of CTRL (see Resets), and the two-entry request queue has space. It does not depend on ``req_valid`` in the same cycle.

Operand set
-----------

``feed_data`` carries 16 lanes of 144 bits. Lane j (0 to 15) occupies ``feed_data[144j+143:144j]``.

============================  ===================================
bits of lane j                content
============================  ===================================
[63:0]                        element bits [64j+63:64j] of A
[71:64]                       scale byte k of A
[135:72]                      element bits [64j+63:64j] of B
[143:136]                     scale byte k of B
============================  ===================================

Scale byte k of a scale row is its bits [8k+7:8k]. Chunk j of 64 element bits lies in block k = j·64 / (w·S), rounded down, where w is the element width and S the block size. The same k is used for A and B, because both share the request's format.

===========  ======  ======  ==============  ====================
format       w       S       blocks in row   k for lane j
===========  ======  ======  ==============  ====================
E4M3, E5M2   8       32      4               j / 4
E4M3, E5M2   8       16      8               j / 2
E2M1         4       32      8               j / 2
E2M1         4       16      16              j
===========  ======  ======  ==============  ====================

Scale bytes beyond the format's block count are not sent. ``feed_data`` is undefined while ``feed_valid`` is low.

Sets leave in the order in which their requests were accepted.

Timing without contention
-------------------------

A request accepted at edge q is read from its banks at edge q+2, and its set is at the feed port from edge q+4: ``feed_valid`` changes at edge q+4 and the set can be taken at edge q+5. The latency is 4 cycles for every element bank and every scale bank. The specification's limit is 6 cycles.

Contention means any of the following: a bank that the request needs is taken in its grant cycle, the collector that serves the request is still busy with an earlier set, the feed port is stalled, or the request queue holds older requests. Each of these delays the set by whole cycles. Apart from the value read for a register that a writeback changes meanwhile (see below), the contents and order of the sets are the same.

With ``NUM_COLLECTORS`` of 2 or 3, a stream of requests accepted on every edge, in which no two operands in flight conflict on a bank and no writeback takes one of their banks, leaves one set per cycle (2,304 bits per cycle, 2.42 Tb/s at 1.05 GHz). With one collector the stream leaves one set every other cycle. Note that the two operands of one request can conflict with each other (A r0 with B r8 on element bank 0, A r0 with B r4 on scale bank 0), which costs that request one cycle.

Arbitration
-----------

Requests are assigned in order to collectors. Each collector holds at most one request waiting for its reads and one set in its slots. An operand (A or B) of a waiting request is eligible for a grant in a cycle when its slot in the collector is empty with no read in flight, or when the collector hands its complete set to the feed stage in that cycle. The feed stage holds the set at the port and at most one more. A collector hands its set on in a cycle that starts with its set complete and the oldest and with no set behind the port.

In every cycle the banks are granted in this order of priority:

1. The writeback accepted at the previous edge, if any, takes its element bank and its scale bank. Writes take priority over every read.
2. The eligible operands, oldest request first, and A before B within a request. Each operand needs its element bank and its scale bank. It is granted if neither bank has been taken in this cycle. It is also granted if an operand granted before it in this cycle names the same register, and then shares that read. Otherwise it is refused and is eligible again in the next cycle.

A granted operand is read at the end of its grant cycle, and its data is in the collector slot at the next edge. Operands that name one register, in one request or in two, and are eligible in the same cycle, are read once and the data goes to every slot that asked for it.

Writes can hold off reads of a bank for as long as writebacks to that bank keep arriving, because writes always win. The block's users must leave gaps in writeback traffic to a bank that requests are waiting on.

Writeback and read of one register
----------------------------------

A request accepted at edge q reads its registers at edge q+2 or later. A writeback accepted at edge w changes the register at edge w+1. A read in the same cycle as the write to its bank is refused and retried, so it returns the new value.

==============================================  ======================================================
writeback to register r accepted at edge w      value of r in the set of a request accepted at q
==============================================  ======================================================
w ≤ q+1                                         the written value (or a later one, per the rows below)
q+2 ≤ w, before the set is taken at the port    either the old or the new value, the order is free
at or after the edge at which the set is taken  never the written value
==============================================  ======================================================

Without contention the read is at edge q+2, so a writeback accepted at q+2 or later is not seen. Under contention the read can be later and can return the newer value. The set can therefore carry any value that register r held between edge q+2 and the edge at which the set is taken. If A and B name the same register, both carry the same value.

A scheduler that needs the older value must hold a writeback to a register named by an outstanding request until that request's set has been taken at the feed port. A scheduler that needs the newer value must present the writeback no later than one edge after the request.

Dispatch and the collector mask
-------------------------------

Requests leave the request queue in order. Each is assigned to the next enabled collector after the one that took the previous request, counting upward with wraparound, and starting at collector 0 after a main reset (a fabric reset keeps the count). If that collector is still holding a waiting request, dispatch waits for it, even if another collector is free. A collector whose waiting request receives its last grant in a cycle takes the next request at the earliest one edge after the end of that cycle. The collector enable mask in CTRL is read at dispatch only. A request already assigned to a collector is completed if that collector is disabled afterwards.

If the mask enables no present collector, dispatch stops. Requests stay in the queue, ``req_ready`` falls when the queue is full, and dispatch resumes in order once a mask with an enabled collector arrives.

AHB-Lite registers
------------------

The slave is selected by ``ahb_hsel``. A transfer is taken at an ``hclk`` edge when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` are high. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, and every access reads or writes the whole word. IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hresp`` is always 0. Reads of unmapped addresses and of SNAPSHOT return 0. ``ahb_hrdata`` is 0 outside the data phase of a read. Writes to unmapped addresses and to read-only registers are ignored. Every access completes with no wait state, except the CTRL and SNAPSHOT writes described below.

==============  ===============  ======  =================================================
offset          name             access  content
==============  ===============  ======  =================================================
0x000           ID               RO      [31:16] 0x4F43, [15:8] part and revision (table below), [7:0] ``NUM_COLLECTORS``
0x004           CTRL             RW      [0] counter enable, [1] counter clear, [10:8] collector enable mask
0x008           STATUS           RO      [0] main domain out of reset with its crossing ends open, [1] snapshot busy, [2] CTRL copy in flight or waiting to be sent
0x00C           SNAPSHOT         WO      any write copies every counter into the snapshot registers
0x040 + 4i      BANK_CONFLICT i  RO      snapshot of the conflict counter of element bank i (i = 0 to 7, 0x040 to 0x05C)
0x040 + 4i      BANK_CONFLICT i  RO      snapshot of the conflict counter of scale bank i−8 (i = 8 to 11, 0x060 to 0x06C)
0x070           SETS             RO      snapshot of the delivered-set counter
==============  ===============  ======  =================================================

ID[15:8] tells the part and its revision, with the part in bits 15 to 12 (0 for the 1.05 GHz part, 1 for the 1.2 GHz grade ``lillebaelt_oc_1200``) and the revision in bits 11 to 8. Releases made before the grade had an ID of its own keep 0x01.

=======  ========================  ========
release  part                      ID[15:8]
=======  ========================  ========
1.0      1.05 GHz                  0x01
1.1      1.05 GHz                  0x01
1.2      1.05 GHz                  0x02
1.3      1.05 GHz                  0x01
2.0      1.2 GHz grade             0x01
2.1      1.2 GHz grade             0x11
2.2      1.2 GHz grade             0x11
=======  ========================  ========

CTRL resets to 0 in its enable and clear bits and to all ones in the mask bits of the present collectors. Mask bits of collectors that are not present (bit 8+c with c ≥ ``NUM_COLLECTORS``) read as 0 and are ignored. All other bits read as 0.

CTRL is held in the fabric domain and copied to the main domain, where it takes effect within 2 ``hclk`` cycles plus 4 ``clk`` cycles after the write completes. A CTRL write while an earlier copy is still in flight holds ``ahb_hreadyout`` low until that copy has been acknowledged, and then completes and sends the new value. So every CTRL value written reaches the main domain, in order. While STATUS[0] is low (the main domain in reset or its crossing ends still closed after one), a CTRL write completes at once and its value is sent when STATUS[0] is high again, so every STATUS read that gives bit 0 low gives bit 2 high. Releases 1.0, 1.1, 2.0 and 2.1 read bit 2 low for the first ``hclk`` cycle in which bit 0 reads low when no copy was in flight.

A SNAPSHOT write copies the 13 counters at one ``clk`` edge, and the snapshot registers take the copy when it returns. STATUS[1] is high from the write until the snapshot registers are updated. A SNAPSHOT write while a snapshot is busy holds ``ahb_hreadyout`` low until the earlier one completes. While STATUS[0] is low, a SNAPSHOT write completes at once and has no effect. The snapshot registers read 0 after a fabric reset.

Counters
--------

There are 13 counters of 32 bits in the main domain. They saturate at 0xFFFFFFFF. They count only while the main domain's copy of CTRL has counter enable set and counter clear clear. While counter clear is set, all 13 are held at 0.

- Conflict counter of element bank e: counts the cycles in which at least one eligible operand was refused and element bank e, which it needs, had been taken by the write or by a granted operand of another register.
- Conflict counter of scale bank s: the same for scale bank s. One refusal can count on both of its banks.
- Delivered-set counter: counts the sets taken at the feed port (``feed_valid`` and ``feed_ready`` at one edge).

Resets
------

Main domain
~~~~~~~~~~~

``rst_n`` is asynchronous. Its assertion and its release are both synchronized to ``clk`` by two flip-flops, so that every main-domain register and every main-domain port enters and leaves reset at one ``clk`` edge. The main domain enters reset at the second or third ``clk`` edge after ``rst_n`` falls (edge R0) and leaves it at the second or third ``clk`` edge after ``rst_n`` rises (edge R1).

- From edge R0, ``req_ready``, ``wb_ready`` and ``feed_valid`` are low. No request, writeback or set is transferred at any edge after R0 until R1.
- At the first edge after R0 every queue, collector, feed register and counter, the main end of each crossing and the main copy of CTRL are cleared. Requests and sets in flight are lost. Register contents are kept, and every writeback accepted at or before R0 is written.
- From edge R1, ``wb_ready`` is high. ``req_ready`` stays low until the fabric has sent CTRL again and the copy has arrived (see Both).
- The main ends of the crossings are closed from edge R0. They open again two ``clk`` edges after the main domain has seen, through a synchronizer, that the fabric domain sees them closed, and at the earliest at the first edge after R1. A CTRL copy or snapshot request that the fabric sent before it saw the main reset reaches a closed end and is dropped, so it never takes effect after the reset, whatever the length of the reset and the resolution of the synchronizers.
- In the 1.2 GHz grade the fabric withdraws a CTRL copy or snapshot request as soon as it sees the main ends closed, without waiting for its acknowledge, and the main ends stay closed until the output of the request's synchronizer in the main domain is low. With both resets at least their minimum length a withdrawn request is never delivered, and the fabric's next send does not wait for both edges of its acknowledge. The 1.05 GHz part keeps such a request raised until it is acknowledged.
- The fabric domain sees the closure of the main ends through a synchronizer (STATUS[0] low). It abandons any CTRL copy or snapshot in flight, completes CTRL and SNAPSHOT writes at once while STATUS[0] is low, keeps its CTRL value, and sends it once STATUS[0] is high again. A snapshot abandoned in this way leaves the snapshot registers unchanged, and no return of it reaches them later.

``rst_n`` must stay low for at least 8 ``clk`` cycles and at least 3 ``hclk`` cycles, so that the main reset clears every pipeline and is seen by the fabric domain. Once released, ``rst_n`` must stay high at least until edge R1.

Fabric domain
~~~~~~~~~~~~~

``hresetn`` is synchronous to ``hclk``. Every fabric register is cleared at each ``hclk`` edge at which ``hresetn`` is low: CTRL to its reset value, the snapshot registers to 0, and the fabric end of each crossing to idle. While ``hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and ``ahb_hrdata`` is 0, and no transfer is taken. A transfer whose address phase is at the first ``hclk`` edge with ``hresetn`` high is served.

The main domain sees the fabric reset through a synchronizer. It then drops its copy of CTRL: ``req_ready`` falls, counting stops, and the main ends of the crossings close as after a main reset. The fabric sees them closed from the fall of ``hresetn``, so STATUS[0] reads 0 until it sees them open again, within 4 ``clk`` cycles plus 3 ``hclk`` cycles after ``hresetn`` rises. Requests already accepted are completed with the collector mask that was in force, and ``wb_ready`` stays high. Counter values are kept. When the fabric domain is out of reset and sees the main domain out of reset, it sends CTRL (now its reset value), and ``req_ready`` rises when the copy arrives.

``hresetn`` must stay low for at least 2 ``hclk`` cycles and at least 4 ``clk`` cycles. The main domain then closes its crossing ends before the fabric's synchronizer first samples them with ``hresetn`` high, so the fabric's view stays closed without a gap. At the nominal clock periods of both parts the 2 ``hclk`` cycles are the longer bound.

Both
~~~~

With both resets asserted, each domain behaves as above. The block is ready for requests once both are out of reset and the CTRL copy sent after the later release has arrived. At each part's own nominal periods (``clk`` at 0.952 ns for the 1.05 GHz part and release 1.2, 0.833 ns for the grade, ``hclk`` at 2 ns) ``req_ready`` rises at most 24 ``clk`` cycles after the later of edge R1 and the rise of ``hresetn``. After either reset, CTRL as read over AHB equals the copy in force in the main domain once STATUS[2] is low.

No register needs a known value before the reset of its own domain, so at power-up the two resets can be applied in either order, with or without overlap, each at its minimum length. ``wb_ready`` and ``feed_valid`` are known from edge R0, and the AHB outputs from the fall of ``hresetn``, whatever the other domain does. ``req_ready`` is known once both domains have been in reset, and the block must not be used before then.

Scan
----

With ``scan_en`` high and both clocks running at 200 MHz, each of the 16 chains shifts from ``scan_in[i]`` to ``scan_out[i]``. Chains differ in length by at most 10%. Every scan flip-flop inverts, so a chain of n flip-flops gives the bit of ``scan_in`` at ``scan_out`` after n shifts, inverted when n is odd. The layout's chain listing (``scan_chains.txt``) gives each chain's length and order. ``scan_en`` must be low in functional operation, and the clock gates of the collectors and of the feed registers are open while it is high. In the RTL, before the chains are stitched in the layout, ``scan_out`` is driven low.
