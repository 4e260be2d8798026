Clock trees of layouts L4, L6, L20 and L24
==========================================

``clk`` reaches its 30,895 registers through one tree of BUFx12 that the tree stage builds from the clock port on the
west edge, at 5% derates either way on cells and wires. Release 1.0 (L4) and release 1.1 (L6) have the same tree stage
apart from the clock gates: 1.1 adds a gate in front of each SRAM clock pin, where 1.0 had a buffer of its own, and
sizes the four port-path gates to ICGx5 before the tree is built (Release 1.1: SRAM clock gating, section Port paths
into clock gates). ``tod_clk`` has a short tree for its 41 registers.

Method
------

``make clock-report`` runs ``flow/clock_report.tcl`` in the place and route tool on the routed database
(``5_route.odb``), extracts it as the route stage does, hands the extraction to the timer through SPEF and writes
``reports/clock_tree.rpt``. Arrivals are those of the rising edge from the clock port, midway between the early and
late analysis, as the route stage's clock report and sign-off's clock check measure them. The tree is walked from each
port through buffers, inverters and clock gates. The levels of a register are the cells between the port and its clock
pin. The walk must find exactly the register clock pins that the timer clocks, and the register means and spreads must
agree with the route stage's ``6_final_clocks.rpt`` to 1 ps, or the script stops. Skew is the timer's
``report_clock_skew`` less the clock uncertainty. For setup it is the largest late launch against early capture
latency between registers joined by a path, after CRPR, and for hold the early launch against the late capture, where
a negative skew is a capture clock later than the launch clock. It is given once over every check of the clock and
once between flops alone, with the checks of the clock gates and every arc of the SRAMs switched off.

L4 was rebuilt from synthesis to GDS in a clone of ``020412b`` and L6 in a working copy at ``33c3507``, whose layout
scripts are those of ``baec1ab``. Both route stages read the recorded figures again (setup +13.1 ps and hold +5.8 ps
on L4, +15.3 ps and +7.3 ps on L6). The report ran on copies of the two build folders at 4 threads, about 30 seconds
each.

Figures
-------

========================================= ========== ========== ========== ========== ========== ==========
``clk``, ps                               L4 slow    L4 typical L4 fast    L6 slow    L6 typical L6 fast
========================================= ========== ========== ========== ========== ========== ==========
register insertion delay, mean            406.7      303.1      244.2      422.0      315.0      254.3
least                                     388.3      289.7      232.9      406.4      302.0      242.3
greatest                                  431.2      319.6      256.8      454.7      342.7      279.3
spread                                    42.9       29.9       23.9       48.2       40.6       37.0
SRAM clock pins, mean (40)                365.6      273.2      220.5      391.0      291.3      234.5
clock gate clock pins, mean               353.2      264.5      214.1      371.7      279.0      226.2
setup skew between flops                  72.5       52.6       43.6       84.5       66.5       56.4
hold skew between flops                   -71.9      -52.4      -43.5      -74.2      -58.9      -51.6
setup skew over all ends                  210.6      154.8      124.0      189.2      138.7      111.0
========================================= ========== ========== ========== ========== ========== ==========

========================================= ========================= =========================
Tree of ``clk``                           L4 (``020412b``)          L6 (``baec1ab``)
========================================= ========================= =========================
buffers                                   2,914 (2,911 BUFx12, the  1,797 BUFx12
                                          3 BUFx4 of SRAMs)
inverters                                 0                         0
clock gates                               797                       837
levels to register clock pins             9 to 12                   9 to 12
registers at 12 levels                    4,931                     337
buffers that drive one or two cells       373                       77
wire / pin capacitance, late              12.41 / 20.61 pF          11.87 / 19.75 pF
========================================= ========================= =========================

``tod_clk`` is two levels deep on both layouts (7 buffers on L4, 6 on L6). Its mean insertion delay is 69.1, 49.9 and
39.0 ps on L4 and 69.4, 50.0 and 39.0 ps on L6 at the slow, typical and fast corners, with a spread under 1 ps and a
skew within 4.6 ps.

Skew over all ends is set by the enables of clock gates high in the tree. On L6 at the slow corner
``u_sequencer.u_output.u_spare_gate`` takes the edge at 254.6 ps, and ``g_fifo[5].u_fifo.head_word[87]``, which
reaches its enable, at 464.6 ps. On L4 it is the gate of a sequencer FIFO store. These paths meet setup, since the
route stage's worst slack is that of the merge loop below.

The merge loop
--------------

The worst setup path between registers at the slow corner runs from a sequencer FIFO head to ``imp_data`` on both
layouts:

======================================== =================================== ===================================
Slow corner                              L4                                  L6
======================================== =================================== ===================================
path                                     ``g_fifo[2].u_fifo.head_word[77]``  ``g_fifo[3].u_fifo.head_word[80]``
                                         to ``u_output.imp_data[92]``        to ``u_output.imp_data[18]``
slack                                    +13.1 ps                            +15.3 ps
launch clock pin, late                   435.8 ps                            458.3 ps
capture clock pin, early                 373.4 ps                            388.8 ps
common point, midway arrival             ``clkbuf_3_1_0_clk``, level 4,      ``clkbuf_3_1_0_clk``, level 4,
                                         157.3 ps                            170.2 ps
CRPR                                     19.6 ps                             20.8 ps
below the common point, launch / capture 251.1 / 242.3 ps, 7 levels each     260.1 / 245.5 ps, 7 levels each
early and late cost after CRPR           33.9 ps                             34.1 ps
of which the derates                     24.6 ps                             25.3 ps
======================================== =================================== ===================================

The first four levels carry the edge from the port at (1.2, 108.3) um to ``clkbuf_3_1_0_clk`` at (251.2, 98.0) um.
Both ends of the loop share them and CRPR gives their derates back. The cost lies in the seven levels below, which on
L6 are four tree buffers, the FIFO's or the output's clock gate (ICGx5) and two buffers below the gate. The derates
cost 5% of that depth on each side (0.05 x (260.1 + 245.5) ps = 25.3 ps on L6). The other 8.9 ps remain with the
derates off, because the early and late analyses take the low and high ends of each pin's capacitance range in the
Liberty.

A shallower tree
----------------

Each level taken off below the point where the loop's ends part gives back about 3.6 ps of setup on the loop (5% of
the 35 to 37 ps that a level takes here, on each side). Two fifths of the insertion delay (170 of 422 ps on L6) is the
shared spine and costs this loop nothing. The 9 to 12 levels come from the crossing from the west edge (the first
four), from the clock gates and the buffers below them (three levels on the loop's paths) and from levels that balance
the branches, where 77 buffers drive only one or two cells.

Fewer levels with stronger buffers would take BUFx16f or BUFx24 at the upper levels in the tree stage's buffer list,
with a larger fan-out each, and those levels routed on M6 and M7 with wider wires and spacing, where the route stage
now gives the clock M4 to M7 at the default rules. M8 and M9 hold the power straps. Three levels fewer on each side of
the loop would give back about 11 ps by the rule above. An H-tree for the spine would balance the quadrants but leaves
the depth below its taps, and by itself does not help this loop. A mesh on M6 and M7 driven by the spine would move
the common point down to the mesh, leaving the local buffer, the gate and its buffers below it (about 150 ps per side
at the slow corner) and about 15 ps of derates, some 10 ps back. At a 20 um pitch over the 341.55 x 213.57 um core it
is about 7.6 mm of wire, about 1.2 pF, 4% more than the 31.6 pF that the tree now switches, plus the current between
its parallel drivers, and it switches in every cycle above the gates. The timer takes a mesh as one net with several
drivers, so its delay and skew would need a circuit simulation of their own.

Power would move little with stronger upper levels. Of the 31.6 pF, 19.75 pF are pin loads, about 14 pF of them the
register clock pins (0.46 fF for an SDFHx1 at the slow corner), which stay with any tree. Fewer unshared levels also
take some of the 5% on-chip variation out of the hold checks between registers in different branches, which the hold
buffers answer, but the count moved by several hundred with each tree in release 1.1 (Release 1.1: SRAM clock gating,
section Hold buffers). Only a built tree can give it. The SRAM gates would need their taps chosen again for the 15 to
30 ps lead, and the block's insertion delay in the timing models, which the chip balances to, would change.

None of these trees was built. Not run: sign-off's own clock check on L4 and L6 in this work (its figures are those
of W4 and W8). The report's checks were seen to fail on a copy of L6 whose ``6_final_clocks.rpt`` read a mean 5 ps
off, on an unrouted database in place of ``5_route.odb`` (the extraction stops on its faults) and on a folder
without ``5_route.odb``.

Release 1.2
-----------

Layout L20 of release 1.2 (``runs/spares.rst``, built by ``7cd1651``), the report of ``make clock-report`` of
``d6faf29`` on its routed database:

========================================= ========== ========== ==========
``clk`` in L20, ps                        slow       typical    fast
========================================= ========== ========== ==========
register insertion delay, mean            373.1      283.5      233.1
least                                     344.7      265.4      218.2
greatest                                  400.1      300.2      246.0
spread                                    55.3       34.7       27.8
SRAM clock pins, mean (40)                342.5      259.6      213.0
clock gate clock pins, mean               317.3      243.0      201.4
setup skew between flops                  81.1       55.8       44.2
hold skew between flops                   -78.6      -55.6      -44.6
setup skew over all ends                  183.9      137.7      111.5
========================================= ========== ========== ==========

The tree holds 3,043 buffers (3,033 BUFx12 and 10 BUFx24), no inverters and 837 clock gates, 9 to 12 levels deep
to the register clock pins (222 registers at 12), with 260 buffers that drive one or two cells, 12.35 pF of wire
and 20.83 pF of pins at the late corner. ``tod_clk`` is two levels of 6 buffers, 68.4, 49.4 and 38.7 ps deep. The
insertion delay at the slow corner is 49 ps under L6's. The tree stage's scripts differ from L6's only at the port
buffers ahead of clock gates; the larger tree came from the spares, which stood locked in the rows while the tree was
built (``runs/spares.rst``, section Clock power). The worst setup path between registers at
the slow corner runs from ``u_lane[3].u_unit.u_write_buffer.read_pointer[0]`` to ``credit_free[2]`` at +14.0 ps,
with the launch clock at 394.1 ps late and the capture at 341.2 ps early, 9 levels each, and a CRPR of 15.1 ps.

Layout L24, the layout of release 1.2 from commit ``fb1a623`` on (``runs/spares.rst``, section Clock power), the
report of ``make clock-report`` of ``71e9943`` on its routed database:

========================================= ========== ========== ==========
``clk`` in L24, ps                        slow       typical    fast
========================================= ========== ========== ==========
register insertion delay, mean            372.9      276.6      222.8
least                                     355.8      261.7      208.9
greatest                                  391.6      289.7      235.6
spread                                    35.8       28.0       26.7
SRAM clock pins, mean (40)                335.0      247.9      199.1
clock gate clock pins, mean               326.0      243.6      197.6
setup skew between flops                  66.7       50.5       45.9
hold skew between flops                   -63.0      -50.4      -44.8
setup skew over all ends                  173.8      129.0      101.2
========================================= ========== ========== ==========

The tree holds 1,566 buffers (1,563 BUFx12 and 3 BUFx24), no inverters and 837 clock gates, 7 to 9 levels deep to the
register clock pins (244 registers at 9), with 51 buffers that drive one or two cells, 11.76 pF of wire and 19.56 pF
of pins at the late corner. Its leaves aim at a slew of 45 ps at the slow corner, and the spares stand free while it
is built. ``tod_clk`` is two levels of 6 buffers, 68.4, 49.5 and 38.7 ps deep. The worst setup path between registers
at the slow corner runs from ``u_lane[5].u_unit.term_ratio[0]`` to ``u_lane[5].u_unit.release_credit`` at +19.5 ps,
with the launch clock at 389.0 ps late and the capture at 343.1 ps early, 7 levels each, a CRPR of 24.0 ps, and 28.6
ps of early and late cost after it, 17.4 ps of it from the derates (25.3 ps on L6's merge loop). Two to three levels
fewer than L6 and L20 give back about what the section A shallower tree foretold at 3.6 ps a level.
