Scan, reset and threshold checks
================================

The figures below come from the scripts of commit ``294f6e3``, run on the placed layout that the flow of that commit built. The same checks on the layout of ``030237f`` (scan shift 37 of 37, four-state 8 of 8, threshold mix 5 of 5) are in the README and ``closure.rst``. In the release run (``make signoff`` in a fresh clone of ``020412b``, layout L4) they passed again: floorplan 22 of 22, scan shift 37 of 37 on all 16 chains, four-state 8 of 8, threshold mix 5 of 5 (SLVT 7.02%), each with its bad cases failing.

Three scripts cover what the sign-off command does not measure: the shift through every scan chain of the layout netlist, the reset of the RTL from an unknown start, and the threshold voltage mix of a netlist. Each prints one line an item, ends with ``N passed, M failed`` and exits non-zero on any failure or on a missing tool, file or report. The make targets are in ``checks/checks.mk``, and the simulator's command line (``SIMULATE``) is in ``tools/sim.mk``. Scratch output goes to ``build/checks/``.

Scan shift
----------

``make scan-shift`` runs ``scripts/scan_shift`` on ``SCAN_NETLIST`` with the chain order of ``build/ips/scan_chains.tsv``. The netlist is ``build/ips/6_final.v`` once it exists. Until then it is ``build/checks/3_place.v``, which the place and route tool writes from ``build/ips/3_place.odb`` (``write_verilog``). The script first checks that the chain file holds chains 0 to 14 on ``clk`` and chain 15 on ``tod_clk``, and that its flops are exactly the scan flops of the netlist. It then simulates the netlist in four states with cell models made from the Liberty functions by Yosys (``read_liberty``), and with ``tb/models`` for the clock gate and the SRAM. The tap, the one cell without Liberty, gets an empty module.

The bench holds ``scan_en`` high and runs ``clk`` at 10 ns and ``tod_clk`` at 40 ns. Every flop starts unknown, and ``scan_in`` stays unknown until the first falling edge. Each chain takes a 40-bit pattern (a marker of 8 bits with the chain number, then 0011 eight times) followed by as many random bits as it has flops.

================== ==========================================================================================
Item               Passes when
================== ==========================================================================================
chain N shift      the first known bit leaves ``scan_out[N]`` after exactly the chain length of shifts, and
                   the pattern follows, inverted if the length is odd (every SDFH drives its successor from QN)
chain N order      after the last shift every flop of the chain holds the random bit of its position in the
                   chain file, inverted once for each flop up to it
================== ==========================================================================================

The 15 chains on ``clk`` hold 2,065 flops each and the ``tod_clk`` chain 41, all odd, so every chain inverts, and the measured sense agreed on all 16.

The bad input is a copy of the netlist in which the SI of chain 5, position 1000, is taken from the net that feeds position 999, so flop 999 drops out. ``make scan-shift-bad`` passes only if that chain fails both items and the other 15 chains pass their shift.

.. code-block:: text

   FAIL chain 5 shift: 2065 flops on clk, first known bit after 2064 shifts, 40-bit pattern came out neither, inverted expected (sent 1100101000110011001100110011001100110011, saw 1001010001100110011001100110011001100111)
   FAIL chain 5 order: 1534 of 2065 flops hold the bit of their place in the chain file, first wrong at position 1000 (...)
   35 passed, 2 failed

Reset from an unknown start
---------------------------

``make four-state`` runs ``scripts/four_state``, which simulates ``rtl/*.v`` with ``tb/models/*.v`` and the bench ``tests/four_state_tb.sv`` in four states. Every register and SRAM word starts unknown while the inputs are driven to known values. ``rst_n`` is held low for 40 cycles of ``clk`` (853 ps) and ``tod_rst_n`` for 10 cycles of ``tod_clk`` (4 ns). The ports are sampled at every rising edge from the eighth cycle of the core reset, through the clear and 200 idle cycles, while 11 packets are sent (two definition writes, two dependency writes, three leg updates, a reserved packet and three reads), and for 200 cycles after the last one, with ``imp_ready`` high two cycles in three.

============================== ============================================================================
Item                           Passes when
============================== ============================================================================
upd_ready known                0 or 1 in every sampled cycle
imp_valid known                0 or 1 in every sampled cycle
scan_out known                 no unknown bit (tied low in the RTL)
imp_data known while offered   no unknown bit while ``imp_valid`` is 1
reset and clear                both outputs low until ``upd_ready`` rises, at least 256 cycles after ``rst_n``
traffic                        all 11 packets taken, three readback records and at least two results taken
============================== ============================================================================

On the design, ``upd_ready`` rose 260 cycles after ``rst_n``, 715 cycles were sampled with no unknown value, and two result and three readback records were taken.

``make four-state-bad`` copies the RTL to ``build/checks/four_state_bad/`` three times and deletes the reset assignment of one control register in each copy. Each copy must fail, and must fail the item of the port named below.

================================================ ============ ============================================
Register without its reset                       Port         Outcome
================================================ ============ ============================================
``clear_active`` (``ips_ingress``)               upd_ready    unknown from cycle 45 on, no packet taken,
                                                              3 items fail
``spare_valid`` (``ips_sequencer_output``)       imp_valid    unknown in 459 of 715 cycles from cycle 44,
                                                              2 items fail
``readback_held`` (``ips_sequencer``)            imp_valid    unknown in 456 of 715 cycles from cycle 45,
                                                              2 items fail
================================================ ============ ============================================

Threshold voltage mix
---------------------

``make check-vt`` runs ``scripts/check_vt`` on ``VT_NETLIST`` (by default the scan netlist). It reads a Verilog netlist or a DEF. The threshold is taken from the master's name (``_SL``, ``_L``, ``_R``), and a cell is sequential if its Liberty has an ``ff``, ``latch`` or ``statetable`` group or is an integrated clock gate. Taps, fillers and decaps have no Liberty and are counted apart. The 35% limit is judged on both counts, with and without them. The count without them is the stricter one, and it includes the 40 SRAMs.

============================================ ======================== ==========================
Item                                         3_place.v                1_synth.v
============================================ ======================== ==========================
SLVT share without taps and fillers          3,160 of 92,667, 3.41%   2,557 of 85,894, 2.98%
SLVT share of every instance                 3,160 of 107,061, 2.95%  2,557 of 85,894, 2.98%
sequential cells (flops and clock gates)     31,813, all LVT          31,813, all LVT
============================================ ======================== ==========================

``make check-vt-bad`` edits two copies of the netlist. In the first, one clock gate becomes ``ICGx2_ASAP7_75t_SL``, which fails the sequential item alone. In the second, every LVT cell that is not sequential becomes SLVT, which fails both shares (65.63% and 56.80%). The same check must be run again on the netlist after the ECO, with ``make check-vt VT_NETLIST=...``.

Run times
---------

Wall-clock times on the shared machine (load about 18 on 15 cores), at most 4 threads.

================== ========================================================= ==========
Target             Result                                                    Time
================== ========================================================= ==========
netlist write      ``build/checks/3_place.v`` from ``3_place.odb``           0.4 s
scan-shift         37 passed, 0 failed                                       12 s
scan-shift-bad     chain 5 fails shift and order, 35 passed                  18 s
four-state         8 passed, 0 failed                                        0.5 s
four-state-bad     all three copies fail on the expected port                1.7 s
check-vt           5 passed, 0 failed                                        9 s
check-vt-bad       both copies fail on the expected item                     17 s
================== ========================================================= ==========

Open points
-----------

* The shift runs without delays on the placed netlist, which has no clock tree or hold buffers yet, so shift timing is left to the timing checks in shift mode. It must be run again on ``6_final.v``.
* Capture is not simulated (``scan_en`` stays high), and no test patterns are generated.
* The scan enable buffers of the stitch share their names with their output nets (``scan_enable_0_0`` and 2,183 more). The simulator accepts this with a warning, but Verilator refuses the netlist ("Instance has the same name as variable"), and the sign-off command simulates the final netlist in Verilator. The stitch must name the nets apart before the final netlist is written.
* The reset check runs on the RTL, where an unknown ``if`` condition takes the else branch, so it can miss an unknown that the netlist would show. It sends one fixed set of packets.
* The bad netlists of ``check-vt-bad`` are made by editing Verilog as OpenROAD writes it, so they need a Verilog netlist, not a DEF.
* The make targets depend on the layout through the netlist and the chain file, so a stale layout is rebuilt before the scan and threshold checks run.
