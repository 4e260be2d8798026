Release 1.1: SRAM clock gating
==============================

Release 1.0 (layout L4, run W4) drew 217.1 mW on the workload, 187.8 mW of it in the 40 SRAMs. The macro's view
charges 1.345 pJ on every edge of its clock pin whatever ``ce_in`` holds, and every macro was clocked in every cycle.
Each SRAM wrapper now holds its own clock gate, open in exactly the cycles of an access (``a7553ef``, kept in the
freeze ``dc13398``). The plan's section on SRAM clock gating derives the accesses and the power to expect; ``make
sram-access`` measures them and checks that each macro's clock rises in exactly its access cycles.

Runs are named by the commit of the scripts that made them. Flow figures are the place and route tool's final
report at 8 threads.

Runs
----

=== ================================================= ========= ========= ======= ======= ===== =================
Run What changed                                      RTL       Reached   Setup   Hold    Hold  SRAM lead, fast
                                                                          (slow)  (fast)  bufs
=== ================================================= ========= ========= ======= ======= ===== =================
G1  SRAM gates hung on the tree in place of 1.0's     dc13398   tree      -1.2    +6.0    2,541 15.0 to 29.0 ps
    SRAM clock buffers
G2  flag gates too; core fixed at 1.0's               a7553ef   GDS       +7.9    +4.6    6,862 9.7 to 43.1 ps
G3  no hold repair at the tree stage                  a7553ef   GDS       +7.1    +4.1    5,872 9.7 to 42.9 ps
G4  SRAM gates hung again until none moves out        a7553ef   GDS       +2.9    +2.7    6,101 12.5 to 33.0 ps
G5  flag gates withdrawn (RTL freeze of 1.1)          dc13398   GDS       -28.6   +4.1    4,760 11.2 to 33.1 ps
G6  port-path clock gates at ICGx5                    dc13398   GDS       +17.4   +4.1    6,429 10.2 to 32.1 ps
G6h G6 with hold margins of 1 ps, not 2               dc13398   GDS       +19.9   +4.1    6,260 9.5 to 32.4 ps
L5  scan-out paths kept free of a lone inverter       dc13398   GDS       +13.6   +4.1    5,927 10.2 to 31.9 ps
L6  hold repair takes 6 ps more within tod_clk        dc13398   GDS       +15.3   +7.3    5,938 10.1 to 32.3 ps
=== ================================================= ========= ========= ======= ======= ===== =================

Scripts: G1 the working tree over ``bd0d416`` with the tree stage of ``4efba99``, on the RTL that ``dc13398`` later committed; G2 ``ae8f2ed``; G3 ``2b0eef6``;
G4 ``2b0eef6`` with the SRAM gates hung again in up to four rounds (taken back); G5 ``2b0eef6``; G6 ``4616a3a``;
G6h a copy of G6's route stage with both hold margins at 1 ps (not adopted); L5 ``8e2eeae``, signed off by W6 and
W7; L6 ``baec1ab``, the layout of release 1.1, which W8 and W9 sign off.

G1 stopped in the router with pins without access (DRT-0073). The route stage mirrors the cells whose V1 cuts
would meet a rail's last via, and ``setOrient`` turns a cell about its origin: three flops had moved by their width
onto their neighbours. ``3439bce`` puts each mirrored cell's corner back, and where mirroring cannot clear the via,
moves the cell along its row or swaps it with its neighbour (L5: 2,970 vias out, 6 cells mirrored, 1 moved, 0 vias kept beside a cut).
The first run of G2 also showed the core derived from the netlist's area growing with the new gates (341.982 x
213.840 um); ``ae8f2ed`` fixes the core at 1.0's, so outline, macros, pins and M7 blockages are those of L4.

G2 also gated the 4,096 stale and pending bits in groups of 32, which had drawn 5.9 of the 14.0 mW of register
power. Synthesis then gave each of those registers' true outputs an inverter (3,252 inverters, 88,243 cells against
85,960), and the layout held 105,427 instances against 1.0's 102,468, so ``dc13398`` takes the flag gates back.

Hold buffers
------------

In G2 the tree stage put in 3,254 hold buffers on placement estimates and the route stage 3,608 more on global
routes. The tree's wires read differently on the global routes, so many of the first buffers answered violations
that the routes did not have: with hold repaired once, after global routing (G3), the same placement needed 5,872.
How many the routes then need depends on the tree and the repairs that each netlist draws: 4,760 in G5, 6,429 in
G6 with four clock gates changed, and 5,927 in L5, whose netlist differs from G6's only at one scan-out path. In L5
the buffers sit on functional D pins (4,096), SRAM inputs (168), scan inputs (54) and other pins (1,609), on the
same register-to-register paths as in 1.0. Hold margins of 1 ps in place of 2 ps saved 169 (G6h) at the cost of
1 ps of hold at sign-off, and were not adopted. L5's 5,927 is within 1.0's 5,995, above the aim of 5,000.

Port paths into clock gates
---------------------------

G5 missed setup by 28.6 ps from ``upd_data[92]`` to the enable of ``u_ingress.u_tail_gate``: the tree had sized the
gate to ICGx1 and tapped it at 292 ps at SS, 175 ps ahead of the registers' mean arrival that the port budget of
340 ps counts from, and the x1 gate's setup time is 53 ps. Resizing the gate after the tree gained nothing, since
the early tap stays. ``4616a3a`` makes the four gates whose enables a port reaches ICGx5 before the tree is built
and keeps them out of its sizing, so their branches are shallower: tree stage slow setup -41.2 -> +14.9 ps, route
stage +17.4 ps (G6).

SRAM clocks
-----------

Each SRAM's gate stands beside the macro's clock pin and is tapped from an ungated net of the tree where the pin
sees the edge 15 to 30 ps ahead of the SRAM's registers at the fast corner. On L5 the leads lie between 10.2 and
31.9 ps (median 22.6 ps): where no net within reach gives the window, the nearest is kept, and the gate's weaker
sizes exceed the 75 ps slew limit at the pin (ICGx3 84 ps, ICGx2 122 ps), so they cannot take lead back. The
worst setup slack of a gate's enable is 78.6 ps. ``4_cts_sram_clocks.rpt`` and ``6_final_sram_clocks.rpt`` give
each SRAM's lead, gate and tap.

Scan chains
-----------

G6 failed the scan shift check on chain 2 (36 of 37): the chain came out inverted. After the tree the chains are
stitched again, and each scan-out path is cut where the walk back from the port meets a net with other loads; on G6
that net lay between two inverters of the old last flop's output, so the new last flop drove the port through one
inverter. ``8e2eeae`` starts such a path past its inverter nearest the flop (one path on L5), and scan shift passes
37 of 37 on L5.

Time-of-day hold
----------------

W6 read hold at FF at +3.8 ps, below 1.0's +5.5 ps and the release's +5 ps: the captures of ``tod_gray[9]``,
``[12]`` and ``[13]`` in ``u_tod``. The ports' budget counts from the clock pin of ``u_tod.capture[1]``, read early
(36.0 ps at FF with the 0.95 derate), while the capturing flops' pins on other leaves of the short ``tod_clk`` tree
are read late (41.8 ps with the 1.05 derate), and the route stage's hold margin of 2 ps had left these paths at about
+4 ps untouched. ``baec1ab`` gives hold repair 6 ps of uncertainty beyond the constraint's 8 ps, from ``tod_clk``
to ``tod_clk`` alone, and takes it off before any report. On L6 the route stage put one hold buffer on each such
port path (5,938 hold buffers against L5's 5,927), the ``tod_gray`` paths read +13.7 ps at the fast corner in the
flow, and the worst hold path is again a ``clk`` scan path (flow +7.3 ps, W8 +6.95 ps, both on L6 at ``baec1ab``).

ECO E4
------

The ECO stage on L5 with the updated kit (``make eco``, scripts of ``8e2eeae``): 0 withdrawn cells before and
after, 0 cells added, 133 resized, 0 removed, 132 nets routed again with 0 router violations; slow setup on the new
kit -4.6 -> +14.3 ps in the flow, fast hold +4.3 ps.

ECO E5
------

The same ECO stage on L6 (scripts of ``baec1ab``): 0 withdrawn cells before and after, 0 cells added, 126 resized,
0 removed, 124 nets routed again with 0 router violations; slow setup on the new kit -2.5 -> +17.3 ps in the flow,
fast hold +7.4 ps, SLVT 2.88% -> 2.97% of instances.

Leakage by threshold voltage
----------------------------

W8's power report (on L6 at ``baec1ab``; ``power/instances.tsv`` of the run, typical corner) gives 5.35 mW of leakage: 5.16 mW in the 40
SRAMs (0.129 mW each, from the macro's view), 0.17 mW in the LVT cells, 0.03 mW in the SLVT cells (2.88% of
instances) and nothing in the RVT taps and fillers. A swap of slack-rich LVT cells to RVT could save at most the
0.17 mW of those cells, 0.16% of the total, so none was made.

Sign-off
--------

Whole runs with ``--record``. W6 and W7 were made from the build folder of ``8e2eeae`` on L5 and E4; W8 and W9 from
that of ``baec1ab`` on L6 and E5, and wrote ``runs/signoff.csv`` anew:

====================== ================================== ================================== ================================== ==================================
Figure                 W6, ``signoff/ips.toml`` on L5     W7, ``signoff/ips_eco.toml`` on E4 W8, ``signoff/ips.toml`` on L6     W9, ``signoff/ips_eco.toml`` on E5
====================== ================================== ================================== ================================== ==================================
verdict                PASS, 28 passed, 6 not applicable  PASS, 29 passed, 5 not applicable  PASS, 28 passed, 6 not applicable  PASS, 29 passed, 5 not applicable
setup, SS              +24.4 ps                           +23.5 ps (SS_update)               +23.3 ps                           +18.7 ps (SS_update)  
hold, FF, both modes   +3.8 ps                            +4.0 ps (FF_update)                +6.95 ps                           +6.96 ps (FF_update) 
power                  106.7 mW, 78.0 in SRAMs            106.6 mW, 77.7 in SRAMs            106.7 mW, 78.0 in SRAMs            106.6 mW, 77.7 in SRAMs
static IR drop         2.57% (18.0 mV)                    2.58% (18.1 mV)                    2.57% (18.0 mV)                    2.58% (18.1 mV)
DRC markers            0                                  0                                  0                                  0       
run time               55 minutes                         45 minutes                         49 minutes                         52 minutes
====================== ================================== ================================== ================================== ==================================

In W6 and W7 the worst hold paths were the time-of-day captures (above); in W8 the worst is the scan path
``u_lane[7].u_unit.u_queue.g_entry[27].value[1]`` to ``g_entry[24].value[7]`` at +6.95 ps, in both modes.

W9's setup at SS_update, +18.7 ps on ``u_lane[2].u_unit.term_phase[1]`` to ``price_sum[35]``, lies below W7's
+23.5 ps and 1.0's +24.6 ps (W5). The ECO's repair reached its 20 ps margin on its own estimate (+20.0 ps) and
read +17.3 ps once the 124 nets were routed again; the ECO scripts are 1.0's, unchanged.

Release 1.1 is commit ``5a41210``. ``make release`` in a fresh clone of it, with an empty build folder, took 169
minutes: it built L6 and E5 again, bit for bit (final DEF and netlist of each), and gave ``SIGNOFF PASS`` under the
release bars for both levels, W10 (``signoff/ips.toml``, 51 minutes, 28 passed, 6 not applicable) and W11
(``signoff/ips_eco.toml``, 55 minutes, 30 passed, 4 not applicable), each figure within the bars of W8's and W9's
records. The clone's folder had no lock beside it, so W10's lock check was not applicable; W11 compared the lock
once it was there, and a run of the lock check alone on the clone passed 3 of 3 items for ``signoff/ips.toml``.
