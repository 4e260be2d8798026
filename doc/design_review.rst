Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was raised later from the same two documents. Each row gives the failing case, its severity, the fix that the plan or the specification now carries, and the test or run that shows the fix holds. The status column gives the result of that test or run on the design of the commit that the README names, from the bench, model and layout runs listed in ``runs/README.rst``.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - ``imp_ready`` taken through a register loses a record when ready goes 1 then 0, and repeats one when it goes 0 then 1. A safe registered handshake gives one record per two cycles.
     - serious
     - ``imp_ready`` drives the load enables of a two-entry output buffer beside the east pins through buffers only. The merge sees a registered room flag.
     - bench runs ``test=ready_toggle`` (ready toggling every cycle) and ``test=backlog`` (``publish_cycles``)
     - holds: no record lost or repeated, ``publish_cycles`` 1.000
   * - R2
     - Overtake by "pending set again" never fires, because the write and the invalidation of update 2 wait behind the computation that reads update 1. The stale result is published after update 2 reached the lane.
     - serious
     - Each arriving invalidation is compared with the index and j of every computation in flight. j at least k absorbs it, j below k marks the computation overtaken and queues the implied.
     - lane pipeline model; bench run ``test=overtake``
     - holds: both models pass; ``overtake`` passes
   * - R3
     - A watermark built from computations in flight and the applied count leaves out a finished result waiting for a FIFO credit, so a newer record from another lane leaves first.
     - serious
     - The watermark is the least j of everything not yet pushed onto the result path, and travels with the results.
     - message model; order check on every record in every bench run
     - holds: message model passes; every record in order
   * - R4
     - A span limit taken from watermarks alone lets a record wait at a FIFO head while 32,778 updates pass. The modular compare then ranks it newest, order breaks and the engine deadlocks.
     - serious
     - The sequencer returns the least unpublished j (watermarks and FIFO heads) to the ingress, which holds updates at a span of 2^14.
     - bench run ``test=long_hold`` (``imp_ready`` low across more than 2^14 updates, then trigger-number wrap)
     - holds: ``long_hold`` passes, including wrap
   * - R5
     - A time-of-day reset clears count and flag on one ``tod_clk`` edge, and the bits cross on separate synchronizers, so a mixed count is marked valid. With ``tod_clk`` stopped the reset never applies.
     - serious
     - ``tod_rst_n`` is also synchronized into ``clk`` and forces time 0 and time valid low. The flag falls a ``tod_clk`` cycle before the data clears and rises a cycle after the first capture.
     - bench run ``test=tod_reset``
     - holds: ``tod_reset`` passes
   * - R6
     - A pending bit in a gated register group keeps its value through a core reset, because the gate is closed, so that implied is absorbed forever.
     - serious
     - ``ips_clock_gate`` ORs the unit's reset into the gate enable.
     - bench run ``test=core_reset``; four-state simulation after reset
     - holds: ``core_reset`` and the four-state check pass
   * - R7
     - Four slots of -2 on legs at -2^31 give 2^34, which 35 signed bits cannot hold.
     - serious
     - The price is 36 bits, and the record still fits.
     - bench run ``test=extremes``
     - holds: ``extremes`` passes
   * - R8
     - The sequencer's flip-flops were undercounted (32 FIFO entries of 151 bits), and they would fill a 15 um east band.
     - serious
     - East band and lane slices about 33 um each, size table corrected.
     - placed utilization and picture of the east band
     - holds: placed at 63%, routed at 67% with no overflow
   * - R9
     - Placed size near 96,000 cells once hold buffers on 2,960 SRAM input pins, scan-shift hold and the trees are counted.
     - serious
     - SRAM clock pins taken ahead of their registers' leaf buffers, chains stitched by placement, estimate checked at first synthesis.
     - cell count at synthesis and after placement; hold at the fast corner
     - open: 119,501 cells after routing, 18,397 of the 24,922 hold buffers on scan-shift hops
   * - R10
     - The logic budget holds only with SLVT flip-flops, which alone would use most of the 35% SLVT allowance, and the kit update withdraws them.
     - serious
     - Sequential cells are LVT, with a 685 ps logic budget and 10 ps kept per stage.
     - SLVT share script; placed slow-corner timing
     - holds: SLVT 3.4% of placed instances, setup met at the slow corner
   * - R11
     - The latency table reads two cycles short, so every lane gives 18 and one more register gives 19.
     - serious
     - Table redone by edge with SRAM addresses straight from registers and one spine register per lane (16 cycles).
     - bench run ``test=latency`` (``latency_cycles``)
     - holds: ``latency_cycles`` 16 for every lane

Lesser findings
---------------

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - Failing case
     - Fix
     - Covered by
   * - M7 is vertical and cannot carry east-west buses, and only M6 lies outside the layers that the kit update slows.
     - East-west buses on M6 where tracks allow and M4 elsewhere, 10 ps kept per stage.
     - routed layer use and slack after the kit update
   * - No macro halo was stated, and strips lose rows beside the macros.
     - Halo of about 2 um, wider on the pin edge.
     - floorplan check script
   * - Kind 3, reserved tables and lanes at or above ``LANES`` had no outcome, and an unanswered read would hold the read gate forever.
     - Kind 3 dropped, out-of-range entries ignored, reserved reads answered with zero data.
     - bench run ``test=config``
   * - An implied with no valid slot would publish quantity 65,535.
     - Never computed to a record; its invalidations leave no stale bit once its lane is idle.
     - bench run ``test=config``
   * - A definition read after a held write could return the old word.
     - Configuration accesses to one lane or the walker take effect in stream order.
     - bench run ``test=config``
   * - An implied whose legs change faster than it can be computed is not published during the burst.
     - Accepted as the outcome of the drop rule, and stated in the interface specification.
     - none needed
   * - Nothing stopped the walker when a lane's queue was full.
     - Per-lane invalidation credits to the walker, and the ingress stops when the walker's request FIFO is full.
     - bench run ``test=one_lane``
   * - The block's share of the IR-drop limit in the chip was not stated.
     - The block is fed at its M9 pins and takes the whole 3%.
     - sign-off IR drop

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 28 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A definition write condemns a computation of X whose old definition was already read. X then reads its legs with j = 8, and invalidation 8 is absorbed into the condemned computation, which is dropped. Update 8 never produces a record.
     - serious
     - An invalidation is absorbed only into a computation that is not marked overtaken. The lane pipeline model includes definition writes with the definition read ahead of the leg reads.
     - lane pipeline model; bench run ``test=overtake``
     - fixed: pipeline model case 1 and bench case ``PIPELINE_1`` pass
   * - S2
     - A steady stream of leg writes to legs without dependents keeps every lane's write buffer busy, so a queued implied never starts.
     - serious
     - At each boundary the lane applies only the writes buffered when it began, then starts the next queued implied. The hold of rule 2 stays, and no assertion claims that it is never needed.
     - bench run ``test=overtake`` (queued implied published within a bound during a write stream)
     - fixed: bench case ``PIPELINE_6`` passes
   * - S3
     - With ``imp_ready`` as the only load enable, the output register cannot load while ready is low, so a receiver that waits for valid before raising ready waits forever.
     - serious
     - The output register loads when ``imp_ready`` is high or ``imp_valid`` is low.
     - bench run ``test=ready_toggle`` (receiver raises ready only after valid)
     - fixed: ``ready_toggle`` passes with a receiver that waits for valid
   * - S4
     - A time-of-day reset that ends while ``tod_clk`` is stopped is never seen in ``tod_clk``, so the old count stays valid and the jump to the new count can be sampled mixed.
     - serious
     - Every reset seen in ``clk`` raises a request that holds time valid low until the ``tod_clk`` domain acknowledges it through a synchronizer.
     - bench run ``test=tod_reset`` (short pulse with ``tod_clk`` stopped)
     - fixed: ``tod_reset`` passes with a short pulse and ``tod_clk`` stopped
   * - S5
     - Nothing reads the leg sequence SRAMs or the stale bits, so synthesis can remove 8 macros and 2,048 flip-flops, and no port-level test sees a fault in them.
     - serious
     - Table 2 reads the leg sequence word and table 3 the last result word with its stale bit.
     - bench runs ``test=config`` and ``test=random`` (table 2 and 3 reads); macro count at synthesis
     - fixed: tables 2 and 3 read back in ``config`` and ``random``; 40 SRAMs kept
   * - S6
     - ``upd_ready`` is still high at the first edge of a core reset, so an update is taken and discarded.
     - serious
     - ``upd_ready`` is cleared from the core reset one edge ahead of the logic behind it.
     - bench run ``test=core_reset`` (no transfer at the first reset edge)
     - fixed: ``core_reset`` checks the first reset edge
