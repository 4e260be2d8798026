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
Wrappers         several           ``ips_sram_256x64``, ``ips_clock_gate``, ``ips_sync_cell``, ``ips_pipe``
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

The time-of-day unit keeps the count running through a core reset. Every ``tod_rst_n`` assertion seen in ``clk``, and every core reset, sets a request in ``clk`` that holds time valid low. The request passes through a synchronizer into ``tod_clk``, where it acts as a reset of the capture registers and flag, and is acknowledged back through a synchronizer. The request clears only after the acknowledge has been seen, and time valid then follows the ``tod_clk`` flag again. While the reset lasts in ``clk``, an acknowledge seen drops the request, and the request rises again only once no acknowledge is seen, so the handshake that ends the reset is answered by a request that the reset raised. An acknowledge left high at power-up, with ``tod_clk`` stopped, therefore ends nothing, and time valid waits for the first full handshake after ``tod_clk`` starts. In ``tod_clk`` the flag falls a cycle before the capture registers clear, and rises a cycle after the first capture that follows the release.

The acknowledge is registered at a ``tod_clk`` edge at which the request has been seen, the hold of the capture was registered at the edge before, and ``tod_rst_n`` has passed its synchronizer. The ``clk`` side drops the request, and clears its pending flag, at the third ``clk`` edge after the acknowledge rises, which comes before the next ``tod_clk`` edge. Counted from the ``tod_clk`` edge at which the request leaves its synchronizer with ``tod_rst_n`` released (edge 0), the handshake takes a fixed number of edges:

============================================================== ================
Step                                                           ``tod_clk`` edge
============================================================== ================
request seen, capture held                                     0
hold registered, flag low                                      1
acknowledge registered, capture cleared                        2
request dropped in ``clk``                                     between 2 and 3
request low out of its synchronizer, hold released             4
hold register low                                              5
first capture                                                  6
flag registered                                                7
============================================================== ================

When ``tod_rst_n`` has held the capture, the hold is already registered, and the acknowledge is registered at the edge after the one at which ``tod_rst_n`` leaves its synchronizer, in the place of edge 2. Time valid rises at the third ``clk`` edge after edge 7: two for the flag's synchronizer and one for the time register. A request raised while ``tod_clk`` stands still, by a ``tod_rst_n`` pulse that ``tod_clk`` never samples, is seen at the second ``tod_clk`` edge after ``tod_clk`` restarts, so time valid then rises at the third ``clk`` edge after the ninth ``tod_clk`` edge of the restart.

Lane
----

Each lane owns 256 implieds. The write buffer takes every write entry in stream order. The lane applies buffered entries only at an implied boundary, that is, between the last leg read of one implied and the first leg read of the next. At each boundary it applies only the entries that were in the buffer when the boundary began, then starts the next queued implied, so a steady stream of writes cannot stop recomputes. When nothing is queued, every cycle is a boundary. An idle lane holds a definition write back for one cycle whenever an invalidation in its intake can be decided or a queued implied can start, because a definition write shares the definition SRAM with the start and is applied ahead of the intake's decision, so writes in every cycle would otherwise hold both off. A leg write updates the leg-state copy and the applied count (its trigger number k) and sequence. A definition write for this lane writes the definition, clears the result and leg sequence words and the stale bit, and marks any computation of that implied in flight as overtaken. A configuration read for this lane reads the word and sends it on the readback bus.

An invalidation enters the intake FIFO and waits there until the applied count has reached its k. It then sets the implied's stale bit and is compared with every computation in flight. A computation that has started its leg reads has j fixed; one that has only read its definition counts as j equal to the applied count. If a computation of that implied is in flight, not overtaken, and has j at least k, the invalidation is absorbed. Otherwise every computation of that implied in flight is marked overtaken, and the implied is queued unless its pending bit is set. Leaving the queue clears the pending bit.

A computation reads the definition and the last result word, then the leg-state word of each of its four slots, valid or not. The last stage forms the price sum and least quantity, then decides. An overtaken result is dropped. A result with no valid slot is dropped and clears the stale bit. Otherwise the stale bit is cleared, and a result that equals the last published one in price and quantity, with result valid set, is dropped. A changed one writes the result and leg sequence SRAMs and is pushed onto the result bus, in order of j, once the lane holds a result credit.

The watermark is the least j of every computation in flight, of a finished result waiting for a credit, and of the applied count.

Same-cycle rules
----------------

The ordering rules leave open what happens when two of them act on one implied in the same cycle. The protocol models settle these cases, and the lane follows them:

* A definition write's clear of a stale bit wins over every set, and an invalidation's set wins over the clear by a finishing computation. An invalidation absorbed into a computation that finishes in the same cycle leaves the bit clear, because that result holds the update.
* The intake decides on the pending bits and the computations in flight as they were at the clock edge. An invalidation of an implied that leaves the queue in the same cycle is absorbed by its pending bit, since that computation reads later data.
* A computation that has reached its last stage is no longer affected by a definition write. The lane holds definition writes for the cycles around each last stage, so the two never meet in one cycle.
* An implied with no valid slot is dropped once its definition is read, and its stale bit is cleared unless a definition write has overtaken it.
* The last result is read with the first leg read and written at the last stage without a bypass. At most one computation of an implied that is not overtaken is in flight, so the word cannot change in between.
* A record repeats only with the same implied, j and definition. After a definition write, an implied may be published again with the same j under its new definition.
* A definition write queues nothing, so an implied owes a result for the final state only when an update of one of its legs follows its last definition write.
* At most three computations are in flight in a lane, so the intake compares each invalidation with three entries.

Sequencer
---------

Each lane's result FIFO presents its head from a register. In each cycle the merge picks, among the heads whose j is at most every lane's watermark, the one with the least j, with ties going to the lane picked longest ago. A pending readback goes first. The record takes the time of day of the cycle in which it is picked. The least unpublished trigger number is the least of every watermark and every head, returned to the ingress.

The output buffer has two entries. The output register loads when ``imp_ready`` is high or ``imp_valid`` is low, one OR gate ahead of the load-enable buffers. The merge sees only a registered flag that the buffer has room for one more record.

Ingress
-------

The ingress takes packets through a two-entry skid buffer behind a registered ``upd_ready``. A leg update needs a write credit from every lane and a request credit from the walker, and sends the leg write and the row lookup in the same cycle. A definition write or a lane read goes on the write bus, a dependency write or read and every reserved read to the walker. A read closes the read gate until the return bus reports its record loaded. A leg update is held while it would make the span from the least unpublished trigger number reach 2^14.

Walker
------

The walker takes row lookups, dependency writes and reads, and reserved reads from its request FIFO in order. A lookup reads the leg's word from all eight banks into the row register, whose entry e is entry e mod 4 of bank e/4. Each lane has an arbiter over the 32 entries, which requests every valid entry of that lane not yet sent. In each cycle in which its lane holds an invalidation credit, the arbiter grants one entry: the first requesting entry after the entry that it granted last, in rising entry order, wrapping from entry 31 to entry 0. A granted entry is marked sent, and the next lookup waits until the row has no entry left to send. The arbiter keeps its last grant from one row to the next, through dependency writes and reads, and a core reset sets it to entry 31, so that the first grant after the reset goes to the lowest entry. The eight arbiters grant side by side, each at most one entry a cycle.

A lane takes its invalidations into the intake FIFO and the recompute queue in arrival order and starts its computations in queue order, so the computations that one row starts in a lane run, and their records leave, in grant order. The interface leaves this order free.

Latency
-------

Latency counts clock edges from the edge at which an update transfers at the port (edge 0) to the edge at which its first record transfers, with empty queues and ``imp_ready`` high. s1 counts the registers after the grant register up to and including the lane's intake register, and s2 those after the lane's result register up to and including its FIFO entry. Every lane has exactly one spine stage, so s1 + s2 = 3 for every lane.

========================================================== =================
Step                                                       Registered at edge
========================================================== =================
update in the ingress output registers, bank address       0
straight from them
dependency row registered beside the banks                 2
grant registered                                           3
lane intake, definition address straight from it           3 + s1
definition registered                                      5 + s1
four leg-state words registered, one an edge               7 + s1 to 10 + s1
sum, least quantity, change and overtake checks            11 + s1
result in its FIFO                                         11 + s1 + s2
output register loaded                                     12 + s1 + s2
record transfers                                           13 + s1 + s2
========================================================== =================

This gives 16 cycles for every implied, whatever its number of valid slots, against the limit of 18. The testbench measures 16 for every lane.

Throughput
----------

Each lane's leg-state SRAM has one port. An update whose leg has 32 dependents spread evenly costs every lane one write and four implieds of four leg reads, 17 port cycles, and the lane issues a read or a write in every cycle while work is queued. The engine therefore takes one such update every 17 cycles. The walker needs 7 cycles for such a row (3 to read it and 4 to grant four entries a lane), and a row of 32 dependents in one lane takes 35. At 32 changed results every 17 cycles the sequencer, at one record a cycle, would bind, so the sustained workload changes half of the results. Results wait in the lane until a FIFO credit is held. With four credits the lane keeps pace only while credits return within about 8 cycles of a push, which the merge gives whenever every lane makes progress.

Size
----

The first synthesis at eight lanes gave 85,894 cells, 31,016 of them flip-flops, 797 clock gates and 40 SRAMs. A lane costs about 7,450 cells, so five lanes would give about 63,600 cells and ten about 100,800. Eight lanes are the only count that gives the 40 SRAMs of the requirements, and come nearest to 80,000 placed cells, so ``LANES`` is 8.

============================ ========== =============== ========
Unit                         Flip-flops Other cells     SRAMs
============================ ========== =============== ========
ingress                      468        1,120           0
walker                       1,461      5,290           8
each lane                    2,760      4,520 to 4,800  4
sequencer                    5,441      9,434           0
time of day                  154        224             0
spine stages                 1,409      1,165           0
============================ ========== =============== ========

The lanes hold more flip-flops than first planned (2,760 against 2,400), mostly in the write buffer (848), the recompute queue (512) and the stale and pending bits (512). Placement adds scan-enable buffers, taps and repair, for 92,627 placed cells and 14,394 taps.

Floorplan
---------

The outline follows from the netlist. The standard cells take 17,148 um2 once every flip-flop is counted at the size of its scan twin, and the 40 macros take 28,090 um2. At 62% utilization and 1.6:1 the core is 341.66 by 213.57 um, with a 1.08 um margin to the die.

The data flows from west to east. Four macros stacked in a column take 168 um, which leaves a horizontal spine of 45.6 um across the middle of the core. The west band (47.7 um) holds two columns of four dependency banks facing each other across the walker strip, with the ingress at the spine's west end beside the ``upd_`` pins. Each lane slice (32.7 um) holds one column of four SRAMs, two north and two south of the spine, east of the lane's logic strip, with their pins facing west into it. The leg-state and definition SRAMs sit next to the spine and the sequence and result SRAMs at the core edge. The east band (32.4 um) holds the sequencer with its FIFOs, the output buffer beside the ``imp_`` pins, and the time-of-day logic at the north-east corner. Every macro stands in N or FN orientation, flush with the north or south core edge, with a keep-out of 2 um and 4 um on its pin edge.

Signals route on M1 to M7. Every third M7 track is blocked over the whole block for the chip's nets. The east-west buses of the spine are meant for M6 where it has tracks and M4 elsewhere, so they keep clear of the M1 to M5 capacitance rise of the later kit update. The grid uses M1 rails, M5 straps of 0.12 um at 2.688 um (over the SRAMs they reach the macros' M4 supply pins), M6 straps of 0.288 um at 5.4 um, and M8 and M9 straps of 1.6 um at 10.8 and 21.6 um, with the supply pins on M9. Every M5 strap is centred on a free M7 track so its stacked vias miss the reserved tracks.

Clocking
--------

``clk`` clocks everything but the capture of ``tod_gray``. ``tod_clk`` clocks the capture registers, the time-of-day flag and its synchronizers, about 150 flip-flops in the north-east corner. The two clocks are asynchronous. Every crossing is a two-stage synchronizer whose first stage takes one bit from a register of the other domain: the 32 Gray bits, the flag, the watchdog toggle and the acknowledge into ``clk``, and the reset request into ``tod_clk``. Each carries a ``set_max_delay`` of one core period with no hold check. The resets enter only synchronizer first stages.

Flip-flops, latches and clock gates are LVT. SLVT serves only combinational cells on critical paths, 3.0% of the synthesized instances against the limit of 35%. Clock gates (ICGx2, with the test enable on ``scan_en``) are instantiated through ``ips_clock_gate`` on register groups of eight bits or more: 797 in all, most of them on FIFO and queue entries. Each SRAM's clock pin is taken from the tree ahead of its registers' leaf buffers, so the 50 ps of input hold that each SRAM pin needs is met by clock arrival and the read path gains the same time.

Timing budget
-------------

At the slow corner (0.63 V, 100 C) with 5% OCV, 25 ps of setup uncertainty, LVT clock-to-output (about 69 ps) and setup leave about 685 ps for logic and wire in a cycle. Each stage keeps about 10 ps for the later 12% rise in M1 to M5 capacitance. Register-to-register wire is kept under about 150 um, which is why every lane takes one spine stage and the walker's readback and the return bus take two. Every SRAM read (218 ps typical, 10% more at sign-off) is captured in a register beside the macro before any logic, and every SRAM input comes from a register through at most one small mux.

Models
------

Two Murphi models check the ordering rules before the RTL, at the smallest size at which requests collide. ``make model`` runs them outside CI. What they cover and leave out is given with them in ``model/``.

SRAM clock gating
-----------------

From release 1.1 each SRAM's clock pin is driven by its own ``ips_clock_gate`` inside ``ips_sram_256x64`` (``u_gate``), whose enable is the SRAM's enable and whose test enable is ``scan_en``. The gate's reset input is tied low. The macro's Liberty view charges 1.345 pJ on each edge of its clock pin, whatever ``ce_in`` holds, so a clocked cycle costs 2.69 pJ. Release 1.0 clocked every macro in every cycle, 3.152 mW each at 1.171875 GHz. Each read word is registered only in the cycle after its access, so a stopped clock changes nothing that is read:

* ``leg_word`` after a leg read;
* ``definition_word`` after a start that is taken, or after a table 0 read;
* ``last_result`` after the fourth leg read, or after a table 3 read;
* ``sequence_word`` after a table 2 read;
* the walker's bank words after ``access_read``.

The sustained workload is the bench's ``+test=workload``. After a first update of every leg it offers 384 updates back to back. Each update names four implieds of four valid slots in every lane. Odd legs repeat their price and quantity. The bench measures 17.00 cycles an update (``FIGURE update_cycles``, the README's target table), which is the 17 port cycles of Throughput. Per update, each SRAM sees:

================ ===== ====== ==== ======= =====================================================
Class            Reads Writes Idle Clocked From
================ ===== ====== ==== ======= =====================================================
leg state        16    1      0    17      four leg reads for each of four implieds; every lane
                                           applies every leg write
definition       4     0      13   4       one read as each computation starts
result           4     2      11   6       the last result, read with the fourth leg read; a
                                           write for each changed result, 4 on an even leg, 0 on
                                           an odd one
leg sequence     0     2      15   2       a write for each changed result
dependency bank  1     0      16   1       the row lookup reads all eight banks
================ ===== ====== ==== ======= =====================================================

At 1.171875 GHz / 17 = 68.93 million updates a second, each macro draws 2.69 pJ x clocked cycles a second, plus 0.129 mW of leakage, plus the 1.4 mW that sign-off adds:

================ ================ =========== ========== =============
Class            Clocked a second Clock power Each macro Eight macros
================ ================ =========== ========== =============
leg state        1,171.9 million  3.152 mW    4.681 mW   37.45 mW
definition       275.7 million    0.742 mW    2.271 mW   18.17 mW
result           413.6 million    1.113 mW    2.641 mW   21.13 mW
leg sequence     137.9 million    0.371 mW    1.900 mW   15.20 mW
dependency bank  68.9 million     0.185 mW    1.714 mW   13.71 mW
================ ================ =========== ========== =============

This gives 105.7 mW. With the data pins and outputs as in 1.0 (0.09 mW internal and 0.42 mW switching over the 40 macros), the macros draw 106.2 mW while updates arrive every 17 cycles, against 187.8 mW in 1.0. The leg-state macros are accessed in every cycle of that traffic, so their gates save nothing there.

Sign-off's power check takes its activity over the whole workload run: 27,716 cycles. Its report gives ``workload_ns`` 23,641.3, the end of the bench's run. The run holds the reset, the clear, the configuration, the first updates, two drains and the final table 3 reads, as well as the traffic. In 1.0 the window made no difference to the macros, because they were clocked in every cycle. In 1.1 it does. Each SRAM's accesses over the run, from the bench's sequence and the rules above:

================ ============ ====== ============ ============ ===== ============= ======= ===========
Class            Reset, clear Config 128 first    384 updates  End   Total         Clocked Clock power
                 (writes)     writes updates R/W  R/W          reads R/W
================ ============ ====== ============ ============ ===== ============= ======= ===========
leg state        320          0      2,048/128    6,144/384    0     8,192/832     9,024   1.027 mW
definition       320          128    512/0        1,536/0      0     2,048/448     2,496   0.284 mW
result           320          128    512/512      1,536/768    128   2,176/1,728   3,904   0.444 mW
leg sequence     320          128    0/512        0/768        0     0/1,728       1,728   0.197 mW
dependency bank  320          128    128/0        384/0        0     512/448       960     0.109 mW
================ ============ ====== ============ ============ ===== ============= ======= ===========

Clock power is 2.69 pJ x clocked / 23.641 us. The first updates change all 32 of their results, and only the traffic's even legs change theirs. Eight macros of each class give 16.49 mW of clock power. Adding 5.16 mW of leakage, 0.51 mW for data pins and outputs and 56.0 mW fixed gives 78.2 mW of macro power for sign-off, against 187.8 mW in 1.0.

The expected block figure assumes that 1.0's other components stay as they were: clock 11.68, sequential 13.97 and combinational 3.66 mW, 29.31 mW in all. To that it adds about 0.1 mW for the 40 gates' own clock pins. Each gate's 2.27 fF clock pin switches in every cycle at 0.7 V (1.1 fJ), with about 0.5 fJ of internal energy a cycle in the ICGx4 view; 40 gates x 1.6 fJ x 1.171875 GHz = 0.08 mW. The expected ``power_mw`` is 29.31 + 78.2 + 0.1 = 107.6 mW, against 217.1 mW. If the window held only the sustained traffic, the figure would be 29.3 + 106.2 + 0.1 = 135.6 mW. The gates replace 1.0's 40 SRAM clock buffers, which drove the macro pins in every cycle: 0.85 mW of 1.0's clock power in the power check's instance table, 0.26 mW internal and 0.59 mW switching. The assumption keeps that power, so the estimate is high by up to about 0.8 mW.

Measured by ``make sram-access`` (``checks/access.mk``, ``scripts/sram_access`` and ``tests/sram_access.sv``). It ran on the RTL of release 1.1 (commit ``dc13398``) in the simulator, with ``+test=workload +period_ns=0.853``. A cycle counts as a read or a write when the edge that ends it samples the SRAM's enable high. Rises are those of ``macro_clk`` at that edge. All eight SRAMs of a class gave the same counts, within one write at the span's ends. Sustained span, cycles 8,402 to 13,824 (the span of ``FIGURE update_cycles``, 319 updates, 17.00 cycles an update), per update:

================ ================ ==============================
Class            Derived R/W/idle Measured R/W/idle, rises
================ ================ ==============================
leg state        16/1/0           16.000/1.000/0.000, 17.000
definition       4/0/13           4.000/0.000/13.000, 4.000
result           4/2/11           4.000/2.005/10.995, 6.005
leg sequence     0/2/15           0.000/2.005/14.995, 2.005
dependency bank  1/0/16           1.000/0.000/16.000, 1.000
================ ================ ==============================

The whole run is cycles 1 to 27,716, with 512 updates among 3,584 packets. Cycles 1 to 5 precede the reset's action, and their enables are unknown. The span after the clear is cycles 326 to 27,716. Per SRAM:

================ ============ ============ ====== ===== ===============
Class            Derived R/W  Measured R/W Idle   Rises After clear R/W
================ ============ ============ ====== ===== ===============
leg state        8,192/832    8,192/832    18,687 9,024 8,192/512
definition       2,048/448    2,048/448    25,215 2,496 2,048/128
result           2,176/1,728  2,176/1,728  23,807 3,904 2,176/1,408
leg sequence     0/1,728      0/1,728      25,983 1,728 0/1,408
dependency bank  512/448      512/448      26,751 960   512/128
================ ============ ============ ====== ===== ===============

These rises give 77.6 mW of macro power without the data pins. Over cycles 6 to 27,716, each of the 40 macro clocks rose in exactly the cycles with an access: no rise without an access and no access without a rise. ``make sram-access-bad`` ties the gate's enable high in a copy of the RTL, as in 1.0, and fails the 40 edge items and nothing else.

During the reset and the clear, the gate is open exactly while the lanes and the walker write. The registered reset sets each lane's ``clearing`` and the walker's ``clear_active`` and ``command_enable``. The SRAM enable is then high in every cycle of the reset, writing zero at address 0, and in each of the 256 clear cycles, writing addresses 0 to 255, so every macro is clocked in all of them. The bench holds ``rst_n`` low for 65 edges, which gives 64 reset cycles and 320 writes and rises per SRAM. The gate's reset input plays no part.

In shift mode (``scan_en`` high) the gate's test enable opens it, so every macro is clocked in every shift cycle, as all 40 were in 1.0. Its enable, write, address and data inputs come only from registers, through logic. In the netlist those registers are in the chains, so the macros take writes of shifted values at shifted addresses, and their contents are not kept across a shift. The RTL has no chains (``scan_out`` is tied to zero until stitching), so an RTL simulation with ``scan_en`` high only opens the gates. The workload holds ``scan_en`` low and gives no shift cycles.

One read is not captured. A definition read is issued whenever a start is offered and the intake holds an entry (``definition_start``), even when that entry is not taken: it may be held for its applied count, absorbed, pending, or blocked by a full queue or a definition write. With the gate, each such read now costs a clocked cycle. The workload has none: 2,048 reads per lane is exactly 512 updates x 4. The SRAM access check holds each class's reads and writes per update on the sustained span to the figures above, within 0.02, so a read issued in every cycle fails it.
Spare cells
-----------

From release 1.2 the core carries spare cells, so that a logic fix found after tape-out can be wired in the metal layers alone. A fix of the kind that this design would need (a missed enable term, a wrong compare bit, a state that must be held one cycle longer) takes a few gates and at most one or two flip-flops near the logic that it corrects. The spares therefore stand in small clusters of the same contents, spread so that every standard cell has a cluster within a short wire.

Each cluster holds the following cells, all LVT. None is a sequential SLVT cell or the smallest drive of a NAND, NOR, AOI or OAI function, so the late kit update withdraws none of them and a fix made after it can still use every spare. LVT adds nothing to the SLVT share.

=========== ===================== ======= ==========================================================
Kind        Cell                  Count   Inputs tied
=========== ===================== ======= ==========================================================
inverter    ``INVx1``             2       low
inverter    ``INVx4``             1       low
buffer      ``BUFx2``             1       low
buffer      ``BUFx4``             1       low
NAND        ``NAND2x1``           1       high
NOR         ``NOR2x1``            1       high
AOI         ``AOI21x1``           1       high
AOI         ``AOI22x1``           1       high
OAI         ``OAI21x1``           1       high
OAI         ``OAI22x1``           1       high
2:1 mux     ``AO22x1``            1       high
XOR         ``XOR2x1``            1       high
XNOR        ``XNOR2x1``           1       high
scan flop   ``SDFHx1``            2       low (``CLK``, ``D``, ``SE``, ``SI``)
clock gate  ``ICGx2``             1       low (``CLK``, ``ENA``, ``SE``)
tie         ``TIELOx1``           1       drives the cluster's low inputs
tie         ``TIEHIx1``           1       drives the cluster's high inputs
=========== ===================== ======= ==========================================================

The library has no 2:1 mux, so the mux kind is an ``AO22x1``, which forms a mux with one of the cluster's inverters on the select. The two ``INVx1`` allow an inverter pair in one net. The table is ``flow/spares.txt``, which the flow and the spare check both read.

The core holds 63 clusters, 1,197 cells in all (1,071 spares and 126 ties). Against the 102,104 placed cells of release 1.1 that is 1.17%, within the 0.5% to 2% that a block of this size usually carries. Each cluster serves one fix of the size above, and a larger fix draws on the clusters around it. Clusters are sited by rule from the macro columns:

* every strip between macro columns (the walker strip and the eight lane strips) holds two clusters north of the spine and two south of it, at the quarter points of each half;
* the spine holds two rows of ten clusters, at its quarter points, under the west end (beside the ``upd_``, ``clk`` and ``rst_n`` pins), under the walker strip and under each lane strip;
* the east band holds seven clusters spaced evenly over the core's height, beside the sequencer, the ``imp_`` pins and the time-of-day logic under the ``tod_`` pins.

The ``scan_`` pins on the south edge are served by the south clusters of the lane strips. From every standard cell's centre the Manhattan distance to the centre of the nearest spare of each kind must be at most 36 um. The sites give at most about 31 um (half a strip's width and a quarter of its half-height, or half the spine's cluster pitch and a quarter of its height), and the cells of a cluster lie within 3 um of its site.

Every input of a spare is tied to its cluster's ``TIELOx1`` or ``TIEHIx1``, and no output is connected. The flip-flops' clock pins are tied low with their other inputs. A fix that uses one connects its ``CLK`` to the nearest leaf net of the clock tree, so no spare flip-flop adds to the tree's load, skew or power until it is used. The spare flip-flops are kept off the scan chains, so the chains, their order and the shift patterns stay as in release 1.1. A flip-flop brought into use by a fix stays off the chains unless the fix also rewires ``SI``, which is tied and can be. The clock gate's ``CLK``, ``ENA`` and ``SE`` are tied low, so ``GCLK`` stays low.

With every input held, a spare draws only leakage on the workload, about 33 nW a cluster and 2.1 uW for the 63 clusters in the typical Liberty at the tied input states (the flip-flops 3.2 nW each, the clock gate 4.4 nW, an ``INVx1`` 0.5 nW). No spare is on the clock tree, so they add no clock power.

The place stage puts the spares in after global placement and scan stitching, ahead of repair and legalization, at the first free run of sites nearest each cluster's site: flip-flops, clock gate and ties in one row, gates in the row beside it. They are placed locked, so legalization and the repairs move other cells around them and never move them. The tree stage alone frees them while the tree is built, since locked spares kept the tree builder to leaves of 8 to 13 registers and 3,043 buffers in layout L20 (0.5 mW more clock power than release 1.1), and then puts each back on its site, locks it again and legalizes the tree's cells off it; no spare ends anywhere but on its site. The cells and their tie nets are marked dont-touch, so repair neither resizes nor buffers them. The tree builder does not see the spare flip-flops, because their clock pins are on a tie net, and no timing path passes through a spare. Every spare's instance name is ``spare_<cluster>_<label>`` (``spare_lane3_north_0_inv1_1``), the name that a later fix lists, and no other instance name starts with ``spare_``.
