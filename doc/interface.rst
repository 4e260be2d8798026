Interface
=========

The engine takes leg updates and configuration packets on one valid/ready stream from the market-data decoder, and sends result and readback records on one valid/ready stream to the trigger block. This document gives everything that can be seen at the ports: the packet and record formats, the tables that configuration reaches, the rules that decide which records are sent and in which order, and the behaviour of each reset. ``LANES`` is 8 in the delivered block.

Ports
-----

======================== ===== ====== ========== =============================================
Port                     Dir   Width  Clock      Use
======================== ===== ====== ========== =============================================
``clk``                  in    1                 core clock, 853 ps
``rst_n``                in    1      none       core reset, active low
``upd_valid``            in    1      clk        update stream valid
``upd_data``             in    96     clk        update stream packet
``upd_ready``            out   1      clk        update stream ready, from a register
``imp_valid``            out   1      clk        implied stream valid, from a register
``imp_data``             out   176    clk        implied stream record, from registers
``imp_ready``            in    1      clk        implied stream ready
``tod_clk``              in    1                 time-of-day clock, 4 ns, asynchronous to ``clk``
``tod_rst_n``            in    1      none       time-of-day reset, active low
``tod_gray``             in    32     tod_clk    Gray-coded time of day
``scan_en``              in    1                 scan shift enable, low in functional mode
``scan_in``              in    16     clk        scan chain inputs (chain 15 on ``tod_clk``)
``scan_out``             out   16     clk        scan chain outputs (chain 15 on ``tod_clk``)
======================== ===== ====== ========== =============================================

A transfer happens at a rising edge of ``clk`` at which valid and ready are both high. No output depends combinationally on an input. ``upd_ready`` may fall while ``upd_valid`` is high, and the sender must then hold the packet. ``imp_valid`` never falls before its record is taken, and ``imp_data`` is stable while ``imp_valid`` is high and ``imp_ready`` is low. The first record is offered whether or not ``imp_ready`` is high, so a receiver may wait for ``imp_valid`` before it raises ``imp_ready``.

Update stream
-------------

Each packet is one of four kinds, given by bits 95:94.

=========== ===================================================================
Kind        Meaning
=========== ===================================================================
0           leg update
1           configuration write
2           configuration read
3           reserved, dropped without effect
=========== ===================================================================

Leg update (kind 0):

=========== ==================================================================
Bits        Field
=========== ==================================================================
95:94       kind, 0
93:86       leg
85:54       price, signed ticks (two's complement)
53:38       quantity, unsigned
37:6        exchange sequence number
5:0         ignored
=========== ==================================================================

Configuration write (kind 1) and read (kind 2):

=========== ==================================================================
Bits        Field
=========== ==================================================================
95:94       kind, 1 or 2
93:92       table
91:88       lane (tables 0, 2 and 3) or bank (table 1)
87:80       index (implied for tables 0, 2 and 3, leg for table 1)
79:64       ignored
63:0        word to write (ignored for a read)
=========== ==================================================================

A leg is one side of one outright or exchange-listed spread book, numbered from 0 to 255 by the decoder. Outright and spread legs are treated alike. Each accepted leg update gets the next trigger number, a 16-bit count that starts at 1 after a core reset and wraps from 65535 to 0. Trigger number 0 also names the state after a core reset, in which every leg has price 0, quantity 0 and sequence 0.

Tables
------

=========== ============ =========== ======== =================================================
Table       Addressed by Words       Access   Contents
=========== ============ =========== ======== =================================================
0           lane, index  256 a lane  write,   definition of the implied
                                     read
1           bank, index  256 a bank  write,   dependency word: entries 4b to 4b+3 of leg
                                     read     ``index``'s dependency row, for bank b
2           lane, index  256 a lane  read     leg sequence word of the last published result
3           lane, index  256 a lane  read     last result word
=========== ============ =========== ======== =================================================

Every word of every table is zero after a core reset.

A definition word has four 16-bit slots. Slot s lies in bits 16s+15 to 16s.

=========== ==================================================================
Slot bits   Field
=========== ==================================================================
15          valid
14:13       ratio: 0 for +1, 1 for +2, 2 for -1, 3 for -2
12:8        stored and read back, otherwise ignored
7:0         leg
=========== ==================================================================

A dependency word has four 16-bit entries, entry e in bits 16e+15 to 16e. Banks 0 to 7 together give each leg a row of 32 entries.

=========== ==================================================================
Entry bits  Field
=========== ==================================================================
15          valid
14:12       stored and read back, otherwise ignored
11:8        lane
7:0         implied index
=========== ==================================================================

A leg sequence word (table 2) holds, for slot s in bits 16s+15 to 16s, the low 16 bits of the exchange sequence number of slot s's leg in the state from which the last published result was computed, and 0 for a slot that is not valid.

A last result word (table 3) is laid out as follows.

=========== ==================================================================
Bits        Field
=========== ==================================================================
63:54       zero
53          stale: an invalidation arrived and no result has been computed since
52          result valid: a result has been published since the definition was written
51:16       price of the last published result
15:0        quantity of the last published result
=========== ==================================================================

Implied computation
-------------------

An implied is computed from its definition and from the state of its legs after update j, where j is the trigger number of the newest leg update in that state. The price is the sum over the valid slots of the ratio times the leg's price, as a 36-bit signed number, which is exact for every input. The quantity is the least over the valid slots of the leg's quantity divided by the magnitude of the ratio, rounded down. An implied whose definition has no valid slot is never published.

A leg that was never updated since the core reset has price 0, quantity 0 and sequence 0.

Implied stream
--------------

Bits 175:174 give the record's kind: 0 for a result, 1 for a readback.

Result record (kind 0):

=========== ==================================================================
Bits        Field
=========== ==================================================================
175:174     kind, 0
173:170     lane
169:162     implied index
161:126     price, 36 bits signed
125:110     quantity
109:78      trigger sequence: the exchange sequence number of update j, or 0 for the state after a core reset
77:46       time of day, binary
45          time valid
44          zero
43:0        low 11 bits of each slot's leg sequence number, slot s in bits 11s+10 to 11s, 0 for a slot that is not valid
=========== ==================================================================

Readback record (kind 1):

=========== ==================================================================
Bits        Field
=========== ==================================================================
175:174     kind, 1
173:172     table, as requested
171:168     lane or bank, as requested
167:160     index, as requested
159:64      zero
63:0        word
=========== ==================================================================

The time of day is the binary value of a Gray count that ``tod_gray`` held within the last 4 core cycles plus two ``tod_clk`` periods before the record was chosen for output. Time valid is 0, and the time of day 0, in the cases that the section on resets gives. A record is chosen for output when it enters the two-entry output buffer, at most 2 cycles before it first shows on ``imp_data`` if the buffer was empty.

When results are sent
---------------------

A leg update invalidates the implieds that its leg's dependency row names: every valid entry whose lane is below ``LANES``. An entry whose lane is ``LANES`` or more is ignored. A row that names one implied twice invalidates it twice, and the second invalidation computes it again unless the implied is still queued or in flight. Each invalidated implied is recomputed, in its lane, from a state that holds the update. A result is sent only if it differs in price or quantity from the implied's last published result, or if no result has been published since its definition was written. A result is dropped, and never sent, if an invalidation from a newer update reached the implied's lane while it was being computed. The implied is then recomputed from the newer state. As a consequence, an implied whose legs change faster than it can be computed is published only once they pause.

Each leg's row must name every implied that has a valid slot on that leg. An implied that a row leaves out is not recomputed on that leg's updates, and the rule on idle tables does not hold for it.

Once the stream has been idle long enough for every queue to drain, every implied whose definition has a valid slot and that has been invalidated since its definition was written holds, in table 3, the price and quantity computed from its definition and the current leg state, with its stale bit clear and result valid set.

A definition write replaces the implied's definition, clears its last result word and leg sequence word (result valid 0, stale 0), and triggers no computation. The next invalidation of the implied therefore always publishes a result. A computation of the implied that was under way when the write took effect is dropped.

Order
-----

Records of kind 0 leave in non-decreasing trigger number j, compared modulo 2^16 within the span that the ingress allows. Records with equal j may leave in any lane order, and within one lane in any implied order. Readback records may leave between any two result records.

Where requests meet
-------------------

================================================= ======================================================================
Case                                              Outcome
================================================= ======================================================================
two leg updates to one leg                        applied in stream order, each with its own trigger number
leg update against a computation reading that leg the computation reads the state before the update or after it, never a mix; if it read the state before, it is dropped and the implied recomputed
two invalidations of one implied                  one computation serves both if it starts after the second update was applied; otherwise the first result is dropped
definition write against a computation of the     the computation is dropped; a later invalidation is never absorbed into it
same implied
definition write, then a leg update of that       the implied is computed with the new definition and published
implied
leg update, then a definition write of an        free: the update publishes the implied under its old definition, under its
implied that it invalidates                       new one, or not at all
configuration write, then a read of the same      the read returns the new word
word
dependency write, then a leg update of that leg   the update uses the new row
configuration read while another read is          the second read waits; the stream is held meanwhile
outstanding
readback against result records                   free order
equal trigger numbers in several lanes            free lane order
reserved kind (3)                                 dropped
write to table 2 or 3, to a lane of ``LANES`` or  dropped
more, or to a bank of 8 or more
read of a lane of ``LANES`` or more, or a bank    answered with a readback record of zero data
of 8 or more
dependency entry with a lane of ``LANES`` or more ignored
implied with no valid slot                        never published; its stale bit is clear once its lane is idle
================================================= ======================================================================

Flow control
------------

``upd_ready`` is low while the core reset is active, during the 256-cycle clear that follows it, and whenever the engine cannot take the next packet. The engine holds the stream, among other reasons, while a configuration read is outstanding, and while giving the next leg update its trigger number would make the distance from the least unpublished trigger number to the new one reach 2^14. Such an update waits in the two-entry input buffer, with at most one packet behind it, until records are taken. The engine never drops an accepted packet, except a reserved one and the writes that the table above drops.

``imp_valid`` is low while the core reset is active and rises only after the clear. ``imp_ready`` may be held low indefinitely. The engine then takes updates while its queues absorb them, at most until the span limit above holds the stream, and loses nothing.

Resets
------

The two resets are asserted and released independently. ``rst_n`` must be held low for at least 8 cycles of ``clk``. ``tod_rst_n`` must be held low for at least 3 cycles of ``clk``, whether or not ``tod_clk`` runs, because it is sampled in ``clk`` as well as in ``tod_clk``.

A core reset clears every table, queue, buffer and count of the core, and drops every packet and record inside the engine, including one held in the output buffer. ``upd_ready`` and ``imp_valid`` are low from the fourth rising edge of ``clk`` after ``rst_n`` falls, so no transfer happens from the fifth, and ``upd_ready`` rises at the 260th edge after ``rst_n`` rises. The first packet after the clear is accepted normally. Trigger numbers restart at 1. The time-of-day capture keeps running.

A time-of-day reset alone leaves the core running. Records chosen for output from at most 4 core cycles after ``tod_rst_n`` falls carry time valid 0 and time 0. Time valid stays 0 until ``tod_rst_n`` has risen and ``tod_clk`` has run for at least 4 cycles after that, even if ``tod_clk`` was stopped during the reset. It rises again within 16 ``tod_clk`` cycles of the last of ``tod_rst_n`` rising, the core reset ending and ``tod_clk`` starting, also where one reset falls during the handshake of another. A core reset has the same effect on time valid. If ``tod_clk`` has no edge for more than 8 core cycles, records chosen from 13 core cycles after its last edge until its next edge carry time valid 0 and time 0, so a frozen count is never marked valid. Records chosen from 5 core cycles after that next edge carry time valid 1 again, unless a reset holds it low. A record never carries time valid 1 with a count that ``tod_gray`` did not hold.

Scan
----

Every flip-flop is on one of 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``tod_clk``. With ``scan_en`` high, each clock edge shifts every chain by one bit from ``scan_in`` toward ``scan_out``. The integration notes give the chain lengths. ``scan_en`` must be low in functional mode.
