Release 1.3: lane and time-of-day mends
=======================================

Release 1.3 mends two faults of the RTL of release 1.2 (``dc13398``) and lays the block out again from the mended
RTL with the scripts of release 1.2. Flow figures are the place and route tool's final report at 8 threads; setup
is the worst slack at the slow corner, hold at the fast one.

Definition writes at one a cycle
--------------------------------

Eight implieds of a lane, each +A +S, stood in the row of leg A. An update of A was followed, from the second edge
after it, by a definition write to the same lane at every edge (indexes 100 upward, which A does not touch). No
record of the lane left while the writes came: the eight left from edge n+316, 15 edges after the last write,
against n+16 without the writes (``make define-stream`` of ``d32eed8`` on the RTL of ``baa4a22``). The plan's section on the lane asks that a steady stream of writes cannot stop
recomputes.

An idle lane applied a ready definition write in every cycle, and a cycle that applies one decides nothing in the
intake (the write's overtake marks must be seen first) and offers no start, since the write uses the definition
SRAM. The boundary count that limits writes is loaded only when leg reads end, so an idle lane had no boundary, and
the invalidation waited in the intake while writes lasted. A queued implied with an empty fetch slot was held off
the same way.

Commit ``d82f391`` holds a definition write back for one cycle while the intake head can be decided, or a queued
implied can start into an empty fetch slot. A table read is not held, because a table read at the head of the
buffer already keeps the start back, and holding both would lock the lane. A held write always follows, in stream
order, the leg write that the decided invalidation waited for, so the order rules stand.

Time-of-day reset handshake from power-up
-----------------------------------------

With ``tod_clk`` stopped through both resets, and the request left high at power-up on the ``clk`` side with the
acknowledge, capture, hold and release synchronizer high on the ``tod_clk`` side, records chosen between the first
and second ``tod_clk`` edge carried time valid 1 with time 0, which ``tod_gray`` never held. With the hold low in
the same start, they carried the first edge's count fewer than 4 ``tod_clk`` cycles after the start.

The request has no reset. The acknowledge left high at power-up ended the handshake as soon as the restart ended,
and cleared the pending flag, although ``tod_clk`` had never seen the request, so the ``tod_clk`` side was never
held. Commit ``d82f391`` drops the request on any acknowledge seen during the restart too, and raises it again only
once no acknowledge is seen, so the handshake that clears the pending flag answers a request that the restart
raised.

Tests
-----

Commit ``d32eed8`` adds two of the project's own checks, each at 8 and 5 lanes, to CI (``make define-stream``,
``make tod-powerup``), and a mutant recipe for each that restores the fault in a copy of the RTL. Both were run on
the mended RTL and on the RTL of ``baa4a22`` (release 1.2's):

============================= ============================ ================================================
Check                         RTL of ``d82f391``           RTL of ``baa4a22``
============================= ============================ ================================================
``define-stream``, 71 items   71 passed; records from      17 failed, every ``during writes`` item: records
                              n+17 to n+114, last write    from n+316, last write at n+301
                              n+347 to n+349
``tod-powerup``, 81 items     81 passed; time valid rises  8 failed: time valid 1 with time 0 after the
                              by the 12th ``tod_clk`` edge second edge (stale start), or with the first
                                                           count before the fourth edge (hold low)
============================= ============================ ================================================

Under the writes a lane's records leave about one every 12 to 14 edges (``make define-stream`` at ``d32eed8``), since each boundary applies what the
write buffer held when it began; the writes then come at about 300 in 347 edges, as the lane's write credits
return more slowly. Neither check bounds that rate or how long ``upd_ready`` may stay low, so a design that held
the stream until the lane went idle would pass ``define-stream``. ``tod-powerup`` sets the power-up state by
hierarchical names inside the time-of-day unit, and checks that a valid time lies within the counts that
``tod_gray`` held, not its age. Both are listed weaknesses.

The locked testbench passed on the mended RTL (``--only lock,design,bench`` at ``d82f391``: 16 of 16), and coverage
(100% of lines and branches) and mutants (28 of 30, 20 of 20 in control) read as before in W20 (``d32eed8``). The two survivors are
mutants 4 and 22, as in release 1.2, which ``tb/README.rst`` describes.

Layout L25 and ECOs E9 and E10
------------------------------

L25 is ``make final`` with the scripts of release 1.2 (unchanged since ``fb1a623``) on the RTL of ``d82f391``, E9
the ECO stage of the same scripts on it, and E10 the ECO stage of ``68687e6`` on it. Before it, the scripts of ``baa4a22`` rebuilt L24 on this machine with the same route-stage
figures (setup +19.5 ps, hold +8.2 ps, 5,623 hold buffers).

==================================== ================ ================ ===============================
Figure                               L24 (1.2)        L25 (1.3)        Source
==================================== ================ ================ ===============================
synthesized cells                    85,920           85,992           W16; W20
route stage setup, slow              +19.5 ps         +16.7 ps         route stage
route stage hold, fast               +8.2 ps          +8.1 ps          route stage
hold buffers                         5,623            5,322            route stage
clock tree buffers                   1,566            1,478            ``make clock-report``
levels to register clock pins        7 to 9           7 to 10          ``make clock-report``
register spread at the slow corner   35.8 ps          52.2 ps          ``make clock-report``
SRAM clock leads at the fast corner  8.6 to 40.5 ps   12.7 to 57.2 ps  route stage
spares moved by the tree, put back   17               24               tree stage
SLVT share                           5.86%            5.97%            ``make check-vt``
ECO start on the new kit, setup      +10.5 ps         +12.6 ps         E8; E10
ECO end, setup and hold              +25.4, +7.2 ps   +25.1, +10.5 ps  E8; E10
ECO size                             0 added, 31      184 added, 95    E8; E10
                                     resized          resized, 530
                                                      nets routed
==================================== ================ ================ ===============================

L24 and E8 are the layout and ECO of ``fb1a623`` (W16, W17), L25 the route stage at ``d32eed8`` (W20), and E10 the ECO stage
at ``68687e6``. The clock figures of L24 are ``make clock-report`` of ``71e9943``, those of L25 the same at ``d32eed8``.

The flow check (12 of 12), the equivalence of both final netlists to the mended RTL (``EQUIVALENT``), floorplan
(22 of 22), scan shift (37 of 37), four-state (8 of 8), Vt (5.97%, and 5.99% after the ECO E10), the spare check on
both levels (20 of 20), SRAM access (95 of 95), stale readback, the two new checks, the mutant recipes (six), the
kit update and the ECO checks with their damaged copies, and the hand-off views with their checks passed on the
build folder of ``d32eed8`` with E9, and the ECO checks (flow check 12 of 12, withdrawn cells 0 of 100,599
instances, Vt, frozen floorplan, scan shift 37 of 37, four-state 8 of 8, spares 20 of 20), the ECO netlist's
equivalence and the ECO's hand-off views passed again on E10 (``68687e6``).

Sign-off
--------

W20 is ``signoff run signoff/ips.toml --record`` on L25, from the build folder of ``d32eed8``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 889 s
   PASS  drc          3 of 3 items passed, 965 s
   PASS  power        4 of 4 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1273 s
   PASS  routing      6 of 6 items passed, 1483 s
   SIGNOFF PASS ips: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures against W16 on L24: setup +23.6 ps (+32.5), hold +7.78 ps in both modes (+6.85), shift setup +675.6
ps (+688.9), power 105.00 mW (105.66; SRAMs 77.96, clock 9.50, registers 13.97, logic 3.56, leakage 5.38), static
drop 1.73% (12.1 mV; 1.40%), clock slew 32.4 ps, 100,375 placed standard cells (taps and fillers aside), DRC 0,
router 0, gatesim 24 of 24.

Hold at the ECO level
---------------------

W21, ``signoff run signoff/ips_eco.toml --record`` on E9 from the same build folder, gave ``SIGNOFF PASS`` (29
passed, 5 not applicable) with setup +21.8 ps at SS_update, but hold +4.0 ps at FF_update in both modes, under the
5 ps that release 1.2 keeps at both levels (W17: +7.53 ps). The worst end was a scan input:

.. code-block:: text

   u_lane[5].u_unit.term_ratio[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)       0.2109
   u_lane[5].u_unit.term_ratio[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)        0.2437
   u_lane[5].u_unit.leg_word[37]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)         0.2440   data arrival time

The ECO's setup repair had upsized ``term_ratio[0]`` to SDFHx4, whose faster output took the hold of the next flop
on its chain from +8.1 ps in L25 to +4.3 ps in the ECO's own report. The ECO ran its hold repair only where an end
fell under 3 ps, so nothing padded it. From ``68687e6`` the ECO pads every end under 6 ps: the 5 ps aim and 1 ps for
what its estimate read over sign-off on E9 (4.3 against 4.0 ps). E10 added 184 hold buffers and resized 95 cells,
routed 530 nets again with no router violation, and read +25.1 ps of setup and +10.5 ps of hold at the fast corner.

W22, the same run on E10 from the build folder of ``68687e6``, gave ``SIGNOFF PASS`` (29 passed; not applicable:
antenna, rebuilt, levels, faults, record) in 28 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 906 s
   PASS  corners      17 of 17 items passed, 909 s
   PASS  drc          3 of 3 items passed, 1059 s
   PASS  power        4 of 4 items passed, 1075 s
   SIGNOFF PASS ips_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against W21 and 1.2's W17: setup +24.1 ps at SS_update (+21.8, +36.2), hold +10.18 ps at FF_update in both modes
(+4.01, +7.53), static drop 1.75% (12.3 mV), 104.97 mW, 100,559 placed standard cells, DRC 0, frozen passed.
``runs/signoff.csv`` holds W20's rows for ``ips`` and W22's for ``ips_eco``; W21's were written over.

Release
-------

``make release`` in a fresh clone of the release commit ``2b54262``, beside the lock and with an empty build folder,
took 85 minutes and passed every step. It rebuilt L25 and E10 bit for bit (final DEF and netlist md5 equal) and gave
``SIGNOFF PASS`` under the release bars at both levels, with the lock compared (3 of 3) and the record's 20 figures
within their bars: W23 for ``signoff/ips.toml`` (29 passed, 5 not applicable) and W24 for ``signoff/ips_eco.toml``
(30 passed, 4 not applicable, frozen 6 of 6).
