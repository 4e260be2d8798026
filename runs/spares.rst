Release 1.2: spare cells
========================

Release 1.1 (layout L6, runs W8 and W9 at ``baec1ab``) held no spare cells. From release 1.2 the place stage puts in
63 clusters of spare cells for metal-only fixes, as the plan's section on spare cells sets out, and the layout closes
timing again around them. Flow figures are the place and route tool's final report at 8 threads; setup is the worst
slack at the slow corner, hold at the fast one.

Runs
----

=== ======================================================== ======= ======= ===== ===========================
Run What changed                                             Setup   Hold    Hold  Kept
                                                                             bufs
=== ======================================================== ======= ======= ===== ===========================
L7  spares in the place stage, scripts otherwise L6's        +8.3    +3.9    5,446 spares
L8  hold margin of the repair on routed wires 6 ps, not 2    +8.1    +10.4   6,369 no
L9  6 ps more hold at every register behind a spine stage,   +8.6    +7.8    7,205 no
    in the repairs on global routes and on routed wires
L10 the same, on routed wires alone                          +8.8    +7.8    6,535 no
L11 delay cells (HB) free for hold repair                    +8.7    +10.7   7,006 no
L12 hold margin on routed wires 5 ps (5.5 ps: 6,324)         +8.1    +10.2   6,273 no
L13 as L10, only where launch and capture stand over 40 um   +8.1    +7.8    6,454 no
    apart (4 ps: 6,217; over 120 um: no change)
L14 west lanes' output stages behind clock buffers of their  +13.0   +7.8    7,188 no
    own
L15 hold margin on global routes 4.5 ps, not 2               +7.9    +3.9    5,837 no
L16 port-path gates' clock pins behind a buffer of their     +13.2   +8.8    6,528 no
    own, and L17's hold target
L17 registers under 8 ps of hold on the routed wires take    +8.1    +8.6    6,007 the target
    8 ps more hold uncertainty for the routed repair alone
L18 port buffers on the worst paths into port-path gates at  +11.3   +8.1    5,598 all
    BUFx4 SLVT, L17's target, routed hold margin 1 ps
L19 L17 with a routed hold margin of 1 ps                    +8.1    +8.2    5,936 the margin
L20 L18 with rail vias kept by mirroring (Static drop)       +10.8   +8.6    5,587 the layout of ``795d68f``
L21 tree leaves aim at a 45 ps slew (Clock power)            +30.6   +8.0    5,983 the aim
L22 the same at 48 ps                                        .       .       .     no (stopped, rail vias)
L23 spares free while the tree is built, the tree builder's  +13.5   +8.0    6,187 no
    own aim
L24 L21 and L23 together                                     +19.5   +8.2    5,623 the layout of 1.2
=== ======================================================== ======= ======= ===== ===========================

Scripts: L7 ran the place-stage step that ``dd925d0`` commits, with its tie cells then labelled ``low`` and
``high`` (renamed before that commit, since a cell and its tie net shared a name), on the other scripts of
``33c3507``. L8 to L19 ran scratch copies of the tree and route stages on L7's placement, each with the change that
its row gives, between ``dd925d0`` and ``02bbcda``; they were not committed. L20 is built by ``7cd1651``, and
``d6faf29`` builds the same layout bit for bit (its change lies in the ECO). X1 read L7 with the sign-off
configuration of ``33c3507``. L21 to L24 are route stages at 8 threads on L20's placement: L21 and L22 ran the scripts
of ``5f21a05`` with the slew aim in the tree hook (L21 again with the router's second call), L23 and L24 the scripts of
``37f4601`` and ``fb1a623`` (L23 without the aim); L24 is what ``fb1a623`` builds (section Clock power).

In L7 legalization moved cells off the sites that the clusters took after global placement, so the tree and the
repairs that followed differ from L6's throughout. Its route stage read setup +8.3
ps and hold +3.9 ps. Sign-off's timing checks alone (X1, ``--only slack,electrical``) passed on it, with setup +20.5
ps and hold +2.4 ps:

.. code-block:: text

    func SS max 0.020514 u_ingress.u_tail_gate.u_cell/ENA          upd_data[91]
    func FF min 0.002441 u_sequencer.g_fifo[3].u_fifo.g_store[2].store_word[129]$_DFF_P_/D
                         u_lane[3].u_spine_out.g_stage.data[0][224]$_DFF_P_/QN

Both are below the targets of release 1.2 (setup +20 ps with room for the ECO, hold +5 ps).

Hold
----

In L7 the ends short of hold were hops from the west lanes' output stages into the sequencer FIFOs, which capture
behind their store gates 36 ps after the stages launch at the fast corner, and the hops from the walker into lane
7's input stages. Sign-off read the first kind 1.5 ps under the route stage. The repair on routed wires pads
hundreds of ends as soon as it pads any (L8, L12), and more hold uncertainty for whole classes of registers, or
delay cells, cost 770 to 1,760 more buffers (L9 to L11, L13). Clock buffers ahead of the output stages (L14) moved
hold misses elsewhere and took 1,740 more.

The route stage now extracts the routed wires ahead of that repair and gives the registers whose ends read under 8
ps (108 in L18) 8 ps more hold uncertainty for the repair alone, which then mends them with the rest. The repair's
own margin falls from 2 to 1 ps, where each ps had cost about 70 buffers (L17 against L19).

Setup
-----

L7's worst setup end was the gating check of the ingress tail gate behind ``upd_data[91]``: 11 cells of logic after
the port buffer, into a gate whose clock pin the tree builder had hung at 276.6 ps against the registers' mean of
431 ps. Read on placement estimates, the gate's clock pin sees the edge 46 ps earlier in L7 than in L6. The timer's
repair takes no gating check for an end, and sizing the cells on the worst paths into each gate's enable (a step of
the route stage after its repair on global routes, and of the ECO) found no larger drive that gained, but for the port buffer, which
the flow holds dont-touch. The tree stage now gives the port buffers on the worst paths into a port-path gate whose
enable has under 40 ps a BUFx4 SLVT drive: four buffers in L18, where the route stage reads that enable at +11.3 ps.
A buffer ahead of the gate's clock pin (L16) gave the enable +13.2 ps, but its registers took the edge later as well,
and the layout needed 520 more hold buffers.

Static drop
-----------

W8 read a static drop of 2.57% (18.0 mV) on L6 against W4's 2.16% (15.1 mV) on L4, although the workload's power
fell from 217.1 to 106.7 mW. Runs of ``signoff run signoff/ips.toml --only power,ir`` on both layouts, built again
from ``020412b`` and ``33c3507``, repeat both figures. The worst drop of each lies on VSS, at the end of one of the
short M1 rails between two SRAM columns:

.. code-block:: text

   L4  drop/VDD  1.5274 % (at most 3), 10.7 mV at clkbuf_leaf_32_clk (182.088, 190.89)
   L4  drop/VSS  2.161 % (at most 3), 15.1 mV at _095635_ (83.943, 81)
   L6  drop/VDD  1.108 % (at most 3), 7.76 mV at clkbuf_leaf_259_clk (182.088, 46.71)
   L6  drop/VSS  2.5681 % (at most 3), 18 mV at clkbuf_leaf_95_clk (256.284, 165.78)

These rails are 9.9 um long and cross four M5 straps. The route stage took out every rail via that met the V1 cuts
that some scan flops and clock gates hold beside their rails, and kept one only where a rail would lose all four.
On L6 the rail at y = 165.78 um between the leg state SRAMs of lanes 5 and 6 kept only its via at x = 251.216 um,
and the leaf buffer ``clkbuf_leaf_95_clk`` (BUFx12, 30.4 uW) stands 4.6 um east of it at the rail's end. The drop is
2.1 mV at the via and 18.0 mV at the buffer, so about 16 mV of it lies in the rail. On L4 the rail at y = 81.0 um
between the definition SRAMs of lanes 0 and 1 kept only its east via, with ``clkbuf_leaf_439_clk`` (16.9 uW)
halfway along, and read 2.5 mV at the via and 15.1 mV at its west end.

The grid and its settings are the same in both releases, and the route stage took out 2,924 rail vias on L4 and
2,970 on L6, all but 2 and 8 of them on VSS. VDD, which keeps its vias, fell with the power. The SRAM clock gates
are not the cause, since the worst of them reads 2.8 mV (``u_lane[4].u_unit.u_leg_state.u_gate``) and each draws at
most 6.2 uW. The rise comes from where the tree's strong leaf buffers landed on rails left with one via.

The route stage now keeps a rail via wherever mirroring the cells beside it clears their cuts from it, and takes it
out only where it cannot. Each mirrored cell must keep clear of every via that stays, and locked cells (the spares)
are not mirrored. A via that was kept beside a cut, so that its rail would keep one, goes again where the mirroring
kept another on the rail. A check of L6's final DEF, every cell's rail cuts against every rail via left, also found
one pair closer than 30 nm: to keep a rail's last via, the route stage had swapped a flop with its neighbour, whose
own cuts then met the same via, because the swap judged the neighbour against every via but the one that it was
clearing. It now judges that one too. On L6, which has no spares, built again at 4 threads from ``33c3507`` with
the mirroring and the swap check that ``02bbcda`` commits (without its rules for locked cells and kept vias):

======================== ==================== ==================== ====================
Figure                   L4 (``020412b``)     L6 (``33c3507``)     L6 with the changes
======================== ==================== ==================== ====================
power                    217.1 mW             106.7 mW             106.7 mW
static drop, VSS         2.16% (15.1 mV)      2.57% (18.0 mV)      1.79% (12.5 mV)
static drop, VDD         1.53% (10.7 mV)      1.11% (7.76 mV)      1.11% (7.74 mV)
rail vias taken out      2,924                2,970                1,032
cells mirrored           3                    6 (and 1 moved)      2,031
setup, slow, sign-off    +24.6 ps (W4)        +23.3 ps (W8)        +25.7 ps
hold, fast, sign-off     +5.5 ps (W4)         +6.95 ps (W8)        +6.91 ps
======================== ==================== ==================== ====================

With the changes the worst VSS drop on L6 lies at ``_095761_`` (248.265, 83.7), on the rail between the definition
SRAMs of lanes 5 and 6, whose scan flops in two rows still leave it one via, and ``clkbuf_leaf_95_clk`` reads 2.6
mV. The figures of that layout come from ``--only power,ir`` and ``--only slack,electrical`` runs; its DRC was not
run. In L20 the route stage keeps 1,928 vias by mirroring 2,023 cells and takes out 1,027, and one via stays beside
a cut, on a rail where no via could be cleared.

ECO after the kit update
------------------------

Release 1.1's ECO repaired setup to its 20 ps margin on global-route estimates and lost 2.7 ps when its 124 nets
were routed again (E5, +17.3 ps in the flow, +18.7 ps in W9). The ECO now aims at 25 ps. On L20 the new kit starts
at +1.0 ps at the slow corner, on a write buffer's read pointer into ``credit_free[2]`` over a 71 um net:

.. code-block:: text

   eco: start, new kit: slow setup 1.0 ps hold 28.2 ps
   eco: late at the slow corner: 7.8 ps upd_data[91] -> u_ingress.u_tail_gate.u_cell/ENA, long nets port_buffer_1418852 42 um

E6 (scripts of ``7cd1651``) mended the pointer path but left the gating check of the ingress tail gate at +7.9 ps in
the flow, and sign-off's timing checks alone on it read +19.5 ps at SS_update on that end (``--only
slack,electrical``): the new kit took 5.5 ps from it, and the ECO's repair, like the route stage's, takes no gating
check for an end. The ECO's gating step may now give the port buffers on such paths a stronger drive, which the
flow otherwise holds dont-touch (E7, ``d6faf29``):

.. code-block:: text

   gating check at u_ingress.u_tail_gate.u_cell/ENA: 9.3 to 16.9 ps
   gating check at u_ingress.u_head_gate.u_cell/ENA: 16.4 to 19.9 ps
   eco: cells added 713, resized 1313, removed 0, of 117162 in the start
   eco: ECO, new kit: slow setup 16.1 ps hold 28.2 ps

=============================== ============== ============== ==============
Figure                          E5 (1.1)       E6             E7
=============================== ============== ============== ==============
start on the new kit, SS        -2.5 ps        +1.0 ps        +1.0 ps
after the ECO, SS, flow         +17.3 ps       +7.9 ps        +16.1 ps
hold, FF, flow                  +7.4 ps        +8.6 ps        +8.6 ps
cells added, resized            0, 126         713, 1,309     713, 1,313
nets routed again               124            2,418          2,437
withdrawn cells left            0              0              0
SLVT share, before and after    2.88%, 2.97%   5.59%, not run 5.59%, 7.05%
=============================== ============== ============== ==============

E5 ran the ECO scripts of ``baec1ab`` on L6, E6 those of ``7cd1651`` and E7 those of ``d6faf29`` on L20. E6's
SLVT share after the ECO was not measured.

The 25 ps aim has the repair buffer many more paths than 1.1's ECO did: the 713 cells that it adds are its own
buffers and inverters (430 BUFx3, 201 BUFx6f, 62 inverters, 20 larger buffers), and no spare differs between L20
and E7 in cell, place or connection. ``make eco-checks`` on E7 passed: the flow check, withdrawn cells, Vt,
frozen floorplan, scan shift, four-state and the spare check, each with its damaged copies, and the ECO netlist
proved ``EQUIVALENT``.

A metal-only fix in the spares
------------------------------

``make spare-fix`` runs ``flow/spare_fix.tcl`` on the routed database of the frozen level: for each line of
``flow/spare_fix.txt``, a net and the spare cells that go into it from its driver on, it takes the nearest free spare
of each cell to the net's loads, moves its inputs off the cluster's tie net, chains the spares in and puts every
load of the net behind the last. The touched nets lose their wires and are routed again; no cell is placed,
resized or added, and fill stays as it was. The stage stops if any cell moved, changed or came in. Its layout goes
to ``build/ips_fix``, outside the release.

The rehearsal puts a pair of inverters into one net of lane 2 (``_010232_``, ``u_lane[2].u_unit.definition_word[1]``
to its loads) and one of lane 5 (``_005513_``, ``u_lane[5].u_unit.g_slot[0].value[0]``), which keeps the function.
On L20 (F1, scripts of ``7cd1651``):

.. code-block:: text

   spare fix: spare_lane2_south_1_inv1_1 (INVx1_ASAP7_75t_L) at 119.448 64.260 um into _010232_
   spare fix: spare_lane2_south_1_inv1_0 (INVx1_ASAP7_75t_L) at 119.286 64.260 um into _010232_
   spare fix: spare_lane5_north_0_inv1_1 (INVx1_ASAP7_75t_L) at 217.512 151.200 um into _005513_
   spare fix: spare_lane5_north_0_inv1_0 (INVx1_ASAP7_75t_L) at 217.350 151.200 um into _005513_
   spare fix: 8 nets to route, 4 of them new
   spare fix: 0 router violations left
   spare fix: 0 cells added, moved, changed or removed

``signoff/spare_fix.toml`` includes the locked limits of ``ips`` and keeps ``base_layers``, ``pins``, ``pin_order``
and ``outline`` of L20's final DEF (configuration of ``7db9688``, unchanged at ``d6faf29``). Its run T1 (``--only frozen,routing`` on its own out folder, then ``--only drc``
on another) read:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 319 s
   PASS  routing      6 of 6 items passed, 823 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 511, router_violations 0
   PASS  drc          3 of 3 items passed, 2150 s
   figures: drc_violations 0, drc_stock_markers 109503

The router moved the wires of 511 nets, the 8 touched ones and their neighbours, as it does in any ECO route. The
trial's timing was not judged. The two nets were chosen on L8, on placement estimates, where their loads had about
600 ps of setup slack at the slow corner.

Clock power
-----------

W12 (at ``d6faf29``) read 107.15 mW on L20, 0.45 mW over 1.1's 106.7 mW (W8 on L6, at ``baec1ab``) and the spares'
0.002 mW. Per instance in W12's power report, the 3,049 clock buffers of L20 drew 11.09 mW (5.17 internal, 5.90
switching) and the 900 clock gates 0.64 mW; the SRAMs, registers and logic drew as in W8. L20's tree (route stage at
``7cd1651``) had 3,043 buffers of ``clk`` against the 1,797 of L6 (``baec1ab``; ``runs/clock.rst``), with leaves of
8 to 13 registers where L6's had 20 to 24 (the tree stages' logs).

The tree stage alone, on L20's placement, at 4 threads (scripts of ``5f21a05`` with the change of each row; the
tree stage repeats exactly at a fixed thread count, and the route stage's run at 8 threads of L21's tree gave the
same figures):

================================================= ======= ====== ===== ============================================
Tree stage on L20's placement                     Clock   Worst  Setup Note
                                                  buffers slew,  at
                                                          ps     SS
================================================= ======= ====== ===== ============================================
as L20                                            3,043   33.1   +18.2 the builder's aim 32.6 ps, its leaves 8 to 13
L6's placement, same scripts                      1,797   38.9   +21.8 L6's tree again
spares taken out                                  2,184   33.1   +15.4 leaves 19 to 21 mostly
spares placed, not locked, still dont_touch       2,184   33.4   +18.2 121 spares moved aside by legalization
spares locked, not dont_touch; or FIRM            3,043   33.1   +18.2 as L20
leaves of at most 24 registers; 24 and 40 um;     2,942,  33.1   +20.5 the clusters stay small
32 and 80 um                                      2,981,  to     to
                                                  2,953   34.1   +26.4
no timing in the tree                             3,115   33.5   +22.4
slew aim 40, 42 (spares free), 44, 45, 48, 50, 60 2,892,  41 to  +7 to among them 45 ps: 1,562, and 1,566 with the
ps                                                2,821,  60     +25   spares free
                                                  1,525,
                                                  1,562,
                                                  1,450,
                                                  2,424,
                                                  2,321
load ratio 0.8 (aim 43.4 ps)                      2,670   44.7   +25.4
================================================= ======= ====== ===== ============================================

The spares' fixed place is what changed the tree: locked (or FIRM) in the rows they keep the tree builder at its own
slew aim with leaves of 8 to 13 registers, and with the same placement free, or taken out, it builds 2,184 buffers. The
tree stage now frees them for the tree and puts them back on their sites after it (17 of 1,197 had moved, in L24),
with their dont_touch kept, so that the tree neither uses nor resizes them. The buffer count does not fall steadily
with the slew aim: 44 to 48 ps gave 1,450 to 1,562, and 40, 42, 50 and 60 ps gave 2,300 to 2,900. 45 ps lies inside
the first band; L6's leaves reached 38.9 ps, and sign-off's limit is 60 ps at the typical corner, where L24 reads 32.5
ps. The tree stage's count (CTS-0018 in its log) shows where a later placement moves the tree.

Route stage (8 threads, from L20's placement; L21 and L22 on the scripts of ``5f21a05`` with the aim in the tree
hook, L23 and L24 on those of ``37f4601`` and ``fb1a623``, L24 being what they build):

============================== =========== =========== =========== ===========
Figure                         L21         L22         L23         L24
============================== =========== =========== =========== ===========
slew aim; spares in the tree   45; locked  48; locked  own; free   45; free
clock buffers                  1,562       1,450       2,184       1,566
setup, slow, route stage       +30.6       .           +13.5       +19.5
hold, fast, route stage        +8.0        .           +8.0        +8.2
hold buffers                   5,983       .           6,187       5,623
register spread, slow          66.5        .           46.8        35.8
SRAM clock leads, fast         11.1-66.4   .           12.2-33.5   8.6-40.5
router calls to close          2           .           1           1
wiring faults                  1 (a loop)  .           0           0
workload power (P1, P2)        105.62 mW   .           .           105.66 mW
============================== =========== =========== =========== ===========

L21's first detailed route left four violations in a knot of the walker's read logic west of lane 0 (x 33, y 96 um)
after 28 rounds, and the extraction stopped on the short among them; a second call of the router closed it. The route
stage now calls the router again, up to three calls, while violations are left. After the repair on routed wires one
net of L21 (``_033844_``) had a loop on M1, which the route stage's wiring check counts; its route hook now takes the
wires off each net that the check lists and routes them again (a scratch run of the hook's commands, as committed
in ``fb1a623``, on L21's routed database: 0 faults and 0 violations after it). L22 stopped in the rail-via pass, on a via whose cells an earlier pass had mirrored away: the pass now keeps such
a via. L23 took 6,187 hold buffers, over the 5,995 limit. L24 is the layout of 1.2.

P1 and P2 are ``signoff run signoff/ips.toml --only power`` on L21 and L24, each on its own out folder, with the
sign-off configuration of ``5f21a05`` (unchanged at ``fb1a623``); the L20 column is W12 at ``d6faf29``. The rows add up
the power report's instances by kind:

========================== ============== ============== ==============
mW, per instance           L20 (W12)      L21 (P1)       L24 (P2)
========================== ============== ============== ==============
workload power             107.15         105.62         105.66
clock buffers              11.09 (3,049)  9.28 (1,568)   9.34 (1,572)
clock gates (900)          0.64           0.80           0.81
registers                  13.86          13.90          13.87
logic and hold buffers     3.56           3.63           3.64
========================== ============== ============== ==============

On L24 the clock draws 10.14 mW (P2, and W16 at ``fb1a623``; 11.73 in W12 on L20, 11.2 in W8 on L6). In the clock
report of ``71e9943`` on L24 the tree is 7 to 9 levels deep to the register clock pins (9 to 12 on L6 and L20, reports
of ``fcf6b6c`` and ``d6faf29``), with 11.76 pF of wire and 19.56 pF of pins at the late corner, and the worst setup
path between registers loses 17.4 ps to the derates after CRPR, against 25.3 ps on L6 (``runs/clock.rst``).

The ECO on L24 (E8, scripts of ``fb1a623``) started at +10.5 ps on the new kit at the slow corner and ended at +25.4
ps, with no cell added, 31 resized and 44 nets routed again, no router violation and no wiring fault; no spare
differs between L24 and E8.

The metal-only fix stage on L24 (F2) wired the same inverter pairs into ``_010232_`` and ``_005513_`` with the same
spares as F1, and the router left six violations on M1 at (155.2, 29.8) um, on ``_067286_``, a neighbouring net that
the fix did not touch, beside an OAI21x1 pin hemmed in by obstructions and supply wires. F2 wrote its layout with them
and reported them, so the stage now routes on in two further calls and stops if any are left; on L24 all three calls
left the six (scripts of ``71e9943``). The trial's sign-off run was not made on L24. F1 and T1 on L20 are the rehearsal
that passed.

Sign-off
--------

Whole runs with ``--record`` from the build folder of ``fb1a623`` (L24 and E8) wrote ``runs/signoff.csv`` anew:

======================== ======================== ========================
Figure                   W16, ``ips`` on L24      W17, ``ips_eco`` on E8
======================== ======================== ========================
verdict                  SIGNOFF PASS, 28 passed  SIGNOFF PASS, 29 passed
setup, SS                +32.5 ps                 +36.2 ps (SS_update)
hold, FF, both modes     +6.85 ps                 +7.53 ps (FF_update)
power                    105.66 mW                105.58 mW
of it SRAMs, clock       78.0, 10.14 mW           77.7, 10.27 mW
static drop              1.40% (9.8 mV)           1.40% (9.8 mV)
placed cells             102,902                  102,902
DRC, router              0, 0                     0, 0
======================== ======================== ========================

Before them, whole runs with ``--record`` from the build folder of ``d6faf29`` on L20 and E7 gave:

======================== ======================== ========================
Figure                   W12, ``ips`` on L20      W13, ``ips_eco`` on E7
======================== ======================== ========================
verdict                  SIGNOFF PASS, 28 passed  SIGNOFF PASS, 29 passed
setup, SS                +25.0 ps                 +27.9 ps (SS_update)
hold, FF, both modes     +7.46 ps                 +7.80 ps (FF_update)
power                    107.15 mW                107.16 mW
of it SRAMs, clock       78.0, 11.73 mW           77.7, 11.87 mW
static drop              1.26% (8.8 mV)           1.27% (8.9 mV)
placed cells             102,728                  103,441
DRC, router              0, 0                     0, 0
frozen                   not applicable           6 of 6
======================== ======================== ========================

Structure passed with no ``[[allow]]`` entry, since it named none of the spares. The power check reads 0.45 mW
above W8 (Open in the README): the SRAMs, the registers and the logic draw as in W8, leakage rises by 0.04 mW, and
the clock by 0.53 mW, with a tree of 3,043 buffers against L6's 1,797.

Commit ``795d68f`` was the first release of 1.2. ``make release`` in a fresh clone of it, beside the lock, rebuilt L20 and E7 bit
for bit (final DEF and netlist of each) and gave ``SIGNOFF PASS`` under the release bars at both levels, W14 (29
passed, 5 not applicable, record 20 of 20) and W15 (30 passed, 4 not applicable), with every own check of ``make
signoff`` passed, in 65 minutes.

The release was made again with L24 and E8 (section Clock power), whose whole runs W16 and W17 are in the first table
above. Release 1.2 is commit ``732fb02``, which writes their record into ``runs/signoff.csv``. ``make release`` in a
fresh clone of it, beside the lock, rebuilt L24 and E8 bit for bit (final DEF and netlist of each) and gave ``SIGNOFF
PASS`` under the release bars at both levels, W18 (29 passed, 5 not applicable, record 20 of 20) and W19 (30 passed,
4 not applicable, record 20 of 20), with every own check of ``make signoff`` passed, in 69 minutes.
