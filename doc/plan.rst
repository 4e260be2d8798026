Turnstone-IPS plan
==================

The engine (top module ``ips``) keeps the implied prices of one exchange product group current. Each leg update from the market-data decoder invalidates the implieds that depend on that leg. Eight compute lanes recompute them from their own copies of the leg state, and a sequencer publishes every result that changed, in trigger order, stamped with the time of day. The block is one flat level on ASAP7, clocked at 853 ps, with 40 single-port SRAMs of 256 words by 64 bits (``fakeram_256x64``). The interface specification gives the ports, formats and outcomes. This document gives the structure, the internal rules that produce those outcomes, and the floorplan, clocking and budgets.

Units
-----

================ ================= =====================================================================
Unit             Module            Contents
================ ================= =====================================================================
Ingress          ``ips_ingress``   input skid buffer, decode, trigger number, leg-write broadcast,
                                   configuration routing, write and request credits, read gate,
                                   trigger span limit, clear wait
Fan-out walker   ``ips_walker``    eight dependency banks, request FIFO, row register (32 entries),
                                   one round-robin grant arbiter per lane, invalidation credits
Compute lane     ``ips_lane``      leg-state copy, definition, leg sequence and result SRAMs, write
                                   buffer, intake FIFO, stale and pending bits, 64-entry recompute
                                   queue, SRAM port schedule, price and quantity datapath, change and
                                   overtake checks, watermark
Sequencer        ``ips_sequencer`` one 4-entry result FIFO per lane, merge by trigger number, time
                                   stamp, readback insertion, two-entry output buffer
Time of day      ``ips_tod_sync``  capture of ``tod_gray``, synchronizers into ``clk``, Gray-to-binary
                                   conversion, time-valid flag, reset request and acknowledge
Wrappers         ``ips_sram_256x64``, ``ips_clock_gate``, ``ips_sync_cell``, ``ips_pipe``
================ ================= =====================================================================

``ips_pipe`` is a spine register stage with no reset. Its sources drive their valid bits low during the core reset, which lasts far longer than any pipe, so the stages come out of reset empty.

Unit buses
----------

Every bus between units is a valid bit and a word, and each receiver that can stall returns a one-cycle credit pulse for each entry that it frees. The sender starts with as many credits as the receiver has entries, and sends only while it holds one.

=================== ================= ================ ========= ========== ==========
Bus                 From              To               Word bits Credits    Depth
=================== ================= ================ ========= ========== ==========
write               ingress           every lane       128       per lane   8
request             ingress           walker           96        yes        4
invalidation        walker            one lane         24        per lane   8
result              lane              sequencer        152       per lane   4
watermark           lane              sequencer        16        none       none
readback            lane or walker    sequencer        78        none       one read
return              sequencer         ingress          16 + 1    none       none
=================== ================= ================ ========= ========== ==========

Write word, sent to every lane in stream order:

============ ================================================================================
Bits         Field
============ ================================================================================
127:126      operation: 0 leg write, 1 definition write, 2 configuration read
125:122      lane (definition write and read)
121:120      table (read: 0, 2 or 3)
119:112      index: leg for a leg write, implied otherwise
111:48       data: the leg-state word for a leg write, the definition word for a definition write
47:32        trigger number k (leg write)
31:0         exchange sequence number (leg write)
============ ================================================================================

A leg-state word holds the price in bits 63:32, the quantity in bits 31:16 and the low 16 bits of the exchange sequence number in bits 15:0. A lane keeps every write entry, including those for other lanes, and returns one credit for each when it leaves its write buffer.

Request word, to the walker:

============ ================================================================================
Bits         Field
============ ================================================================================
95:94        operation: 0 row lookup, 1 dependency write, 2 dependency read, 3 reserved read
93:90        bank (dependency write and read), or lane or bank as requested (reserved read)
89:88        table as requested (reserved read)
87:80        leg (lookup, dependency write and read) or index as requested (reserved read)
79:16        dependency word (write)
15:0         trigger number k (lookup)
============ ================================================================================

Invalidation word: bits 23:16 the implied index, bits 15:0 the trigger number k.

Result word, lane to sequencer:

============ ================================================================================
Bits         Field
============ ================================================================================
151:144      implied index
143:108      price
107:92       quantity
91:76        trigger number j
75:44        exchange sequence number of update j
43:0         low 11 bits of each slot's leg sequence number, slot s in bits 11s+10 to 11s
============ ================================================================================

Readback word: bits 77:76 the table, 75:72 the lane or bank, 71:64 the index and 63:0 the word. A lane answers reads of tables 0, 2 and 3 for itself. The walker answers table 1 and every reserved read, with zero data for the latter. At most one read is outstanding, so the sequencer takes the OR of all readback buses.

The return word carries the least unpublished trigger number and a one-cycle pulse when a readback record has been loaded into the output buffer.

Spine
-----

Lanes 0 to 3 lie west of the block's middle and lanes 4 to 7 east of it. An east lane takes one register stage on its way in (the write bus, shared by the four east lanes, its invalidations and its credits) and none on its way out. A west lane takes one stage on its way out (results, watermark, readback, and the result credits back) and none on its way in. Every lane therefore has exactly one spine stage. The walker's readback bus and the return bus cross the whole core and take two stages each.

Resets
------

``rst_n`` passes two ``ips_sync_cell`` stages and one more register into the core reset. Each unit registers the core reset once before use, so every unit comes out of reset on the same edge and each runs its own 256-cycle SRAM clear in step with the others. ``upd_ready`` and ``imp_valid`` are cleared from the core reset as it arrives, one edge ahead of the logic behind them, so no transfer is taken or offered at the first edge of the reset.

``ips_clock_gate`` ORs the unit's registered reset into the gate's enable, so a synchronous reset reaches every gated register.

The time-of-day unit keeps the count running through a core reset. Every ``tod_rst_n`` assertion seen in ``clk``, and every core reset, sets a request in ``clk`` that holds time valid low. The request passes through a synchronizer into ``tod_clk``, where it acts as a reset of the capture registers and flag, and is acknowledged back through a synchronizer. The request clears only after the acknowledge has been seen, and time valid then follows the ``tod_clk`` flag again. In ``tod_clk`` the flag falls a cycle before the capture registers clear, and rises a cycle after the first capture that follows the release.

Lane
----

Each lane owns 256 implieds. The write buffer takes every write entry in stream order. The lane applies buffered entries only at an implied boundary, that is, between the last leg read of one implied and the first leg read of the next. At each boundary it applies only the entries that were in the buffer when the boundary began, then starts the next queued implied, so a steady stream of writes cannot stop recomputes. When nothing is queued, every cycle is a boundary. A leg write updates the leg-state copy and the applied count (its trigger number k) and sequence. A definition write for this lane writes the definition, clears the result and leg sequence words and the stale bit, and marks any computation of that implied in flight as overtaken. A configuration read for this lane reads the word and sends it on the readback bus.

An invalidation enters the intake FIFO and waits there until the applied count has reached its k. It then sets the implied's stale bit and is compared with every computation in flight. A computation that has started its leg reads has j fixed; one that has only read its definition counts as j equal to the applied count. If a computation of that implied is in flight, not overtaken, and has j at least k, the invalidation is absorbed. Otherwise every computation of that implied in flight is marked overtaken, and the implied is queued unless its pending bit is set. Leaving the queue clears the pending bit.

A computation reads the definition and the last result word, then one leg-state word for each valid slot. The last stage forms the price sum and least quantity, then decides. An overtaken result is dropped. A result with no valid slot is dropped and clears the stale bit. Otherwise the stale bit is cleared, and a result that equals the last published one in price and quantity, with result valid set, is dropped. A changed one writes the result and leg sequence SRAMs and is pushed onto the result bus, in order of j, once the lane holds a result credit.

The watermark is the least j of every computation in flight, of a finished result waiting for a credit, and of the applied count.

Sequencer
---------

Each lane's result FIFO presents its head from a register. In each cycle the merge picks, among the heads whose j is at most every lane's watermark, the one with the least j, with ties broken by the lowest lane number. A pending readback goes first. The record takes the time of day of the cycle in which it is picked. The least unpublished trigger number is the least of every watermark and every head, returned to the ingress.

The output buffer has two entries. The output register loads when ``imp_ready`` is high or ``imp_valid`` is low, one OR gate ahead of the load-enable buffers. The merge sees only a registered flag that the buffer has room for one more record.

Ingress
-------

The ingress takes packets through a two-entry skid buffer behind a registered ``upd_ready``. A leg update needs a write credit from every lane and a request credit from the walker, and sends the leg write and the row lookup in the same cycle. A definition write or a lane read goes on the write bus, a dependency write or read and every reserved read to the walker. A read closes the read gate until the return bus reports its record loaded. A leg update is held while it would make the span from the least unpublished trigger number reach 2^14.
