Hand-off notes
==============

The block is delivered flat as one hard macro, ``ips``, with its pins, supply grid and scan chains. Four copies sit on the chip, one for each exchange product group. These notes give the views that make builds for the chip and what the chip needs to place, connect, clock, feed and test a copy. The interface specification gives the function at the pins.

Views
-----

``make handoff`` builds the views of the routed block in ``build/handoff/ips/`` from the final files of the layout in ``build/ips``. ``make handoff-eco`` builds the views of the ECO level in ``build/handoff/ips_eco/`` from ``build/ips_eco``, with the Liberty, LEF, extraction rules and layer values of the updated kit in ``build/kit``. The views are not committed. Logs and the constraints written for the models are kept in ``work/`` beside them.

============ ===================================== ======================================== ===================================
View         Routed block                          ECO level                                Made from
============ ===================================== ======================================== ===================================
GDS          ``ips.gds``                           ``ips.gds``                              copy of ``6_final.gds`` or
                                                                                            ``7_eco.gds``
LEF          ``ips.lef``                           ``ips.lef``                              final DEF, by ``flow/handoff_lef.tcl``
netlist      ``ips.v``                             ``ips.v``                                copy of ``6_final.v`` or
                                                                                            ``7_eco.v``, without taps and
                                                                                            fillers
Liberty      ``ips_slow.lib``, ``ips_fast.lib``    ``ips_SS_update.lib``,                   routed database, mode ``func``
                                                   ``ips_FF_update.lib``
SPEF         ``ips_slow.spef``,                    ``ips_SS_update.spef``,                  routed database, kit's rules
             ``ips_typical.spef``,                 ``ips_TT_update.spef``,
             ``ips_fast.spef``                     ``ips_FF_update.spef``
SDC          ``ips_func.sdc``, ``ips_shift.sdc``   ``ips_func.sdc``, ``ips_shift.sdc``      ``constraints/``, on the routed
                                                                                            database
============ ===================================== ======================================== ===================================

Each Liberty model is written in a session that loads the libraries of its corner alone, because with several corners loaded the fast model takes the slow corner's delays. The models are written from the ``func`` constraints less their ``set_driving_cell`` lines, since a driver on the clock port would add its delay to every arc. The arcs include the block's clock insertion delay, which the models also give as ``max_clock_tree_path`` and ``min_clock_tree_path`` of ``clk`` and ``tod_clk``. The setup and hold arcs carry the derates of the constraints, and the clock-to-output arcs do not. No arc carries the clock uncertainty or a port delay, so the chip's constraints supply these. The place and route tool also leaves out exceptions with ``-to``, which here name only synchronizer inputs inside the time-of-day unit.

Each corner's session extracts the routed layout with the kit's rules and writes that corner's SPEF. The rules of both kits hold one model, so the three SPEF files of a level carry the same parasitics and the corner lies in the libraries that are read with them. The step stops on a rules file with more than one model, since no corner is tied to a model.

The SDC files are the block's constraints of each mode, read on the routed layout with the clock tree built and written out at the typical corner. Each port delay refers to the clock pin of the register nearest the mean clock arrival, named in the file, so the files need no helper script. Drivers, loads and derates are those of sign-off.

``make check-handoff`` (``check-handoff-eco`` for the ECO level) compares the abstract with the DEF. It checks the size, the shape, direction and edge of each signal pin, the supply pins, the reserved M7 tracks with their spacing, the M7 obstruction on the block's tracks and the obstruction of M1 to M6. ``make check-handoff-bad`` runs the check on three damaged copies of the abstract, and each must fail the item that it names.

Outline and pins
----------------

The die is 343.71 by 215.73 um, and the core lies 1.08 um inside it on each side. The signal pins lie on the die edge, 0.084 um deep, on M4 on the west and east edges and on M5 on the north and south edges. ``flow/pin_order.txt`` gives the order of the pins along each edge from the lower coordinate, and the floorplan places them from it. The floorplan check fails a layout whose pins differ from the file in edge, order or layer.

======= ====== ========= ================================================ ===================================
Edge    Layer  Order     Pins                                             Place
======= ====== ========= ================================================ ===================================
west    M4     1-48      ``upd_data[0:47]``                               centred on the spine (y = 107.865),
                                                                          0.192 um apart
west    M4     49-52     ``clk``, ``rst_n``, ``upd_valid``, ``upd_ready``
west    M4     53-100    ``upd_data[48:95]``
east    M4     1-88      ``imp_data[0:87]``                               spread from y = 3.06 to 212.65
east    M4     89-90     ``imp_valid``, ``imp_ready``
east    M4     91-178    ``imp_data[88:175]``
north   M5     1-2       ``tod_clk``, ``tod_rst_n``                       centred on the east band
                                                                          (x = 326.46), 0.192 um apart
north   M5     3-34      ``tod_gray[0:31]``
south   M5     1-4       ``scan_in`` and ``scan_out`` of chains 0 and 1   walker strip (x = 24.92)
south   M5     5-6       chain 2                                          strip of lane 0 (x = 56.80)
south   M5     7-10      chains 3 and 4                                   strip of lane 1 (x = 89.48)
south   M5     11-12     chain 5                                          strip of lane 2 (x = 122.12)
south   M5     13-14     chain 6                                          strip of lane 3 (x = 154.81)
south   M5     15-19     chains 7 and 8, ``scan_en``                      strip of lane 4 (x = 187.50)
south   M5     20-21     chain 9                                          strip of lane 5 (x = 220.19)
south   M5     22-25     chains 10 and 11                                 strip of lane 6 (x = 252.88)
south   M5     26-27     chain 12                                         strip of lane 7 (x = 285.56)
south   M5     28-33     chains 13, 14 and 15                             east band (x = 326.46)
======= ====== ========= ================================================ ===================================

Coordinates are in um from the block's lower left corner, and a south group stands at 0.192 um a pin about the centre given, each chain's ``scan_in`` before its ``scan_out``. The update stream faces the market-data decoder, which must sit west of the block within the 340 ps budget. The implied stream crosses the die to the trigger block with 425 ps of budget, and ``imp_ready`` enters at the middle of the east edge because it drives the whole output buffer. Each scan chain enters and leaves in the strip nearest the stretch of core that it covers.

The block's origin must lie on a multiple of 0.192 um in x and of 0.048 um in y from the origin of the chip's tracks. The M5 pins and the reserved M7 tracks then fall on the kit's tracks. The M4 pins do not, because the route stage sets the block's M4 tracks in step with the SRAM pins and moves each M4 pin onto the nearest of them. M4 pins below y = 107.91 um lie at y = 0.036 + 0.048k um and those above it at y = 107.910 + 0.048k um, against 0.012 + 0.048k um for the kit's tracks. The chip must give its M4 tracks along these two edges the same phases, because the detailed routers of the place and route tool and of OpenROAD find no access point for a pin that lies off their tracks under the abstract's obstruction.

Clocks and resets
-----------------

=========== ======== ==================================================================
Clock       Period   Use
=========== ======== ==================================================================
``clk``     853 ps   core, three times the 390.625 MHz word clock of the 25G feed lanes
``tod_clk`` 4 ns     time-of-day capture, asynchronous to ``clk``
=========== ======== ==================================================================

Both clocks run at 10 ns in scan shift. The constraints give each clock 25 ps of setup and 8 ps of hold uncertainty, and derate cells and wires by 5% either way and the SRAM by 10%. Port budgets count from the mean arrival of the block's register clocks, so the chip must balance its launch and capture registers to the block's mean insertion delay, which the Liberty models give.

``rst_n`` and ``tod_rst_n`` are asynchronous, active low, and taken through synchronizers inside the block. Either may be asserted alone. ``rst_n`` must be low for at least 8 core cycles and ``tod_rst_n`` for at least 3. A core reset clears the engine and takes 256 more cycles to clear the SRAMs before ``upd_ready`` rises.

Port budgets
------------

Each budget is the external part of the path, counted from the mean clock arrival at the block's registers, with a minimum of 0. Inputs are driven by ``BUFx2_ASAP7_75t_R``.

=============================== ====== =========== ========= ========= ======
Ports                           Mode   Clock       Input     Output    Load
=============================== ====== =========== ========= ========= ======
``upd_*``                       both   ``clk``     340 ps    340 ps    4 fF
``imp_*``                       both   ``clk``     425 ps    425 ps    10 fF
``tod_gray``                    both   ``tod_clk`` 2,000 ps
``scan_in``, ``scan_out`` 0-14  func   ``clk``     341 ps    341 ps    4 fF
``scan_in``, ``scan_out`` 15    func   ``tod_clk`` 1,600 ps  1,600 ps  4 fF
``scan_in``, ``scan_out``       shift  either      4,000 ps  4,000 ps  4 fF
=============================== ====== =========== ========= ========= ======

``rst_n`` and ``tod_rst_n`` reach only the first stages of their synchronizers, within 853 ps and with no hold check. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``, and has no budget.

Scan
----

Every flip-flop is on one of 16 chains, stitched by location after placement and again in the leaf order of the clock tree. Chains 0 to 14 are on ``clk`` and chain 15 is on ``tod_clk``. In the current layout chains 0 to 14 hold 2,059 or 2,060 flip-flops and chain 15 holds 41, and ``scan_chains.tsv`` in the build folder lists each chain in order. Every scan flip-flop outputs the inverse of its state, so a chain of odd length inverts the data shifted through it and one of even length does not. ``scan_en`` is buffered inside the block and also holds every clock gate open. No chain ends on the first stage of a synchronizer.

Reserved M7 tracks
------------------

Signals use M1 to M7, and M8 and M9 carry only the supply. Every third M7 track, counted from the first track of the M7 grid, is free for the chip's nets. These are the 1,790 tracks at x = 0.016 + 0.192k um of the 5,370 on the block. The block obstructs them in its database over the whole die, so it draws no wire and places no via pad on them and keeps a spacing from them.

The abstract gives M7 one obstruction a wire wide (0.032 um) on each of the block's other tracks. Each reserved track is then free with 0.048 um either side of its centre line, its half-width and one spacing. A wider obstruction would count as wide metal, which wants 0.072 um. M1 to M6 are obstructed over the whole die with the pins inside, because a gap of one spacing round a pin leaves the router no access point under the end-of-line keep-out and wide-metal spacing of M4 and M5. The M8 straps of the block are given as obstructions. The abstract comes from a script of the project because the place and route tool's abstract lays one obstruction over the whole of M7, reserved tracks included.

The place and route tool routes chip nets across the block on the reserved tracks. OpenROAD's global router does not, because it takes a macro whose M1 to M6 are obstructed over its area as blocked on M7 as well, so a chip routed with OpenROAD must give such a net its path on a reserved track before global routing.

Supplies and grid
-----------------

===== =================================== ==================================================
Layer Straps                              Notes
===== =================================== ==================================================
M1    rails of 0.018 um on the cell rows
M5    0.12 um at 2.688 um, vertical       each on a free M7 track, VDD and VSS 0.192 um
                                          apart, also over the SRAMs' M4 supply pins
M6    0.288 um at 5.4 um, horizontal
M8    1.6 um at 10.8 um, horizontal       midway between M6 pairs
M9    1.6 um at 21.6 um, vertical         supply pins
===== =================================== ==================================================

Each M1 rail meets the M5 straps through via stacks; where a cell's own V1 cut stands too near, the rail's via there is taken out, but every rail keeps at least one. M5 reaches M8 through via stacks of one cut column and at most three rows, whose M7 pads stand on free tracks, and M8 reaches M9 at a cut pitch of 0.114 um. ``VDD`` and ``VSS`` have 16 M9 pins each, 1.6 um wide, from y = 1.071 to 214.659 um. The ``VSS`` pins start at x = 2.28 um and the ``VDD`` pins at x = 13.08 um, each at a pitch of 21.6 um.

The block takes the whole 3% static IR-drop limit within itself, so the chip must feed every M9 pin with no drop of its own. IR drop of the chip's grid adds to the block's, so a chip that shares the limit must tighten the block's share, and the block must then be signed off again against it. The static drop is taken at the workload's power, instance by instance, and each SRAM draws there what the power figure below gives it. The whole sign-off run of release 1.1 (layout L6, run W8) measured a static drop of 2.57% (18.0 mV) with both supplies fed at their 16 M9 pins each, and 2.58% (18.1 mV) on the ECO after the kit update (run W9); release 1.0 read 2.16% (15.1 mV, run W4). From release 1.2 the route stage keeps every M1 rail via that mirroring the cells beside it clears, and layout L24 reads 1.40% (9.8 mV, run W16) and its ECO 1.40% (9.8 mV, run W17). Release 1.3's layout L25 reads 1.73% (12.1 mV, run W20) and its ECO 1.75% (12.3 mV, run W22).

Power
-----

Each SRAM's clock is gated to its accesses from release 1.1, so an SRAM that is not read or written takes no clock edge. On the workload of the testbench (``test=workload``), the whole sign-off run of release 1.1 (run W8) gave 106.7 mW at the typical corner, 78.0 mW of it in the SRAMs, against 217.1 mW for release 1.0 (run W4). Release 1.2 reads 105.66 mW (run W16), the spare cells drawing only their leakage, with a clock tree of 1,566 buffers that draws 10.14 mW with its clock gates (11.2 mW in release 1.1). Release 1.3 reads 105.00 mW (run W20), with a tree of 1,478 buffers that draws 9.50 mW. The README gives the figures by component.

The sign-off power figure of an SRAM has two parts. One is the stated 1.4 mW of the requirements, which the project's limits add to every SRAM whatever its activity (56.0 mW for the 40). The other is the macro view's own energy at the workload's activity: 1.345 pJ on each edge of its clock pin, a little on each toggling input, and 0.129 mW of leakage. In 1.0 every SRAM was clocked in every cycle, so the second part came to 3.29 mW and each SRAM drew about 4.7 mW. In 1.1 it follows the SRAM's accesses, which the plan's section on SRAM clock gating derives and counts. The static drop is taken with the same figure for each SRAM. These figures are estimates, because the SRAM has a typical view only.

Sign-off
--------

Both levels are signed off at release 1.0, commit ``020412b``. In a fresh clone of that commit, ``make signoff`` under the release bars gave ``SIGNOFF PASS`` for ``signoff/ips.toml`` (run W4: setup +24.6 ps at SS, hold +5.5 ps at FF, static drop 2.16%) and for ``signoff/ips_eco.toml`` on the ECO of that layout with the updated kit (run W5: setup +24.6 ps at SS_update, hold +5.8 ps at FF_update, static drop 2.17%), and built the hand-off views of both levels, whose checks passed. The targets table of the README gives each figure with its run and commit.

Release 1.1 is commit ``5a41210``: in ``make release`` from a fresh clone of it, both levels gave ``SIGNOFF PASS`` under the release bars (runs W10 and W11). Before those runs, on layout L6 and its ECO E5 (scripts of commit ``baec1ab``, RTL of ``dc13398``), the whole runs with ``--record`` gave ``SIGNOFF PASS`` for ``signoff/ips.toml`` (run W8: setup +23.3 ps at SS, hold +6.95 ps at FF, static drop 2.57%, 106.7 mW) and for ``signoff/ips_eco.toml`` (run W9: setup +18.7 ps at SS_update, hold +6.96 ps at FF_update, static drop 2.58%, 106.6 mW).

Release 1.2 adds 1,197 spare cells in 63 clusters for metal-only fixes, each with its inputs tied and its output open, named ``spare_<cluster>_<label>`` (the plan's section on spare cells). On layout L24 and its ECO E8 (scripts of commit ``fb1a623``, RTL of ``dc13398``) the whole runs with ``--record`` gave ``SIGNOFF PASS`` for ``signoff/ips.toml`` (run W16: setup +32.5 ps at SS, hold +6.85 ps at FF, static drop 1.40%, 105.66 mW) and for ``signoff/ips_eco.toml`` (run W17: setup +36.2 ps at SS_update, hold +7.53 ps at FF_update, static drop 1.40%, 105.58 mW). Release 1.2 is commit ``732fb02``, whose ``make release`` in a fresh clone gave ``SIGNOFF PASS`` under the release bars at both levels (runs W18 and W19). Commit ``795d68f``, the first release of 1.2 (runs W14 and W15 on layout L20), drew 107.15 mW, over the power target. Pins, pin order, outline, macro places and the M7 reservation are those of releases 1.0 and 1.1.

Release 1.3 mends two faults of the RTL (commit ``d82f391``): an idle lane let definition writes at one a cycle hold its recomputes off, and the time-of-day reset handshake could end on an acknowledge left high at power-up while ``tod_clk`` was stopped. Its layout L25 and ECO E10 (scripts of commit ``68687e6``, the ECO's hold repair now padding every end under 6 ps) gave ``SIGNOFF PASS`` in the whole runs with ``--record`` for ``signoff/ips.toml`` (run W20: setup +23.6 ps at SS, hold +7.78 ps at FF, static drop 1.73%, 105.00 mW) and for ``signoff/ips_eco.toml`` (run W22: setup +24.1 ps at SS_update, hold +10.18 ps at FF_update, static drop 1.75%, 104.97 mW). Release 1.3 is commit ``2b54262``, whose ``make release`` in a fresh clone gave ``SIGNOFF PASS`` under the release bars at both levels (runs W23 and W24). Pins, pin order, outline, macro places, the spare cells and the M7 reservation are those of release 1.2.
