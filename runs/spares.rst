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
L16 port-path gates' clock pins behind a buffer of their own, +13.2   +8.8    6,528 no
    and L17's hold target
L17 registers under 8 ps of hold on the routed wires take     +8.1    +8.6    6,007 the target
    8 ps more hold uncertainty for the routed repair alone
L18 port buffers on the worst paths into port-path gates at   +11.3   +8.1    5,598 all
    BUFx4 SLVT, L17's target, routed hold margin 1 ps
L19 L17 with a routed hold margin of 1 ps                     +8.1    +8.2    5,936 the margin
L20 L18 with rail vias kept by mirroring (Static drop below) +10.8   +8.6    5,587 the layout of 1.2
=== ======================================================== ======= ======= ===== ===========================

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
clearing. It now judges that one too. On L6, which has no spares, built again with the mirroring and the swap check
at 4 threads:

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
