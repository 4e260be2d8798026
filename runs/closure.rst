Closure of the frozen design
============================

Runs of the closure work on the layout of the frozen RTL (``b3765da``), each named by the commit of the scripts that
made it. Flow figures are the place and route tool's final report at 8 threads; sign-off figures come from
``signoff run signoff/ips.toml`` on the named layout: ``--only drc,slack,electrical,clocks,ir,routing`` for L1, the
whole run with ``--record`` for L3, and the whole run under the release bars (``make signoff`` with ``--release``
from a clean clone) for L4.

Before and after
----------------

========================================= ================== ==================== ==================== ==================== ====================
Figure                                    W1 (``ae356bc``)   L1 (``25770fb``)     L2 (``d42866b``)     L3 (``030237f``)     L4 (``e161b55``)
========================================= ================== ==================== ==================== ==================== ====================
DRC M6.W.2 / V1.S.3 / V7.M7.EN.1          1,119 / 346 / 207  0 / 0 / 0            not run              0 / 0 / 0            0 / 0 / 0
DRC V0.M1.AUX.3 (154 of 770 windows)      4                  1                    not run              2                    0
hold buffers                              24,922             6,111                5,396                6,008                5,995
  on scan inputs                          18,397             81                   56                   55                   59
  on functional D pins                    3,966              4,353                3,606                3,807                3,775
  on SRAM inputs                          214                326                  151                  187                  187
  on other pins                           2,342              1,351                1,583                1,959                1,974
placed cells, sign-off (taps, fill out)   115,390            not run              not run              102,441              102,428
setup, slow corner, flow                  +6.6 ps            +10.2 ps             +10.3 ps             +1.1 ps              +13.1 ps
hold, fast corner, flow                   +4.8 ps            +5.6 ps              +5.6 ps              +5.7 ps              +5.8 ps
setup SS / hold FF, sign-off              +24.0 / +4.0 ps    +27.5 / +5.3 ps      not run              +14.5 / +5.4 ps      +24.6 / +5.5 ps
static IR drop, sign-off                  1.12%              not run              not run              2.16% (15.1 mV)      2.16% (15.1 mV)
workload on the final netlist             passed             fails (cycle 7736)   not run              passed (gatesim      passed (gatesim
                                                                                                       24 of 24)            24 of 24)
equivalence of the final netlist          not run            no proof (exit 2)    no proof (exit 2)    EQUIVALENT           EQUIVALENT
flow check supply                         passed             not run              VSS in 4 pieces      passed (12 of 12)    passed (12 of 12)
========================================= ================== ==================== ==================== ==================== ====================

W1 counted placed cells by its own report; the sign-off figure of L3 leaves out the 14,394 taps (116,875 with them).

L1: grid stacks of three rows, V1 keep-out and rail vias clear of the cells' V1 cuts, chains re-stitched after the
tree in the depth-first order of its leaf buffers. ``--only drc,slack,electrical,clocks,ir,routing`` took 51 minutes:
slack (36 of 36), electrical, clocks and routing (6 of 6, the 20 M4 markers of W1 gone) passed. DRC kept one
V0.M1.AUX.3 marker. The IR check could not run: the workload failed on the final netlist
(``implied 0.195 j 136 repeats its last published value``), and the equivalence proof of the final netlist against
the RTL ended with no proof.

L2: every timing repair keeps logic and pin order as synthesized (``-skip_pin_swap``), on the theory that rebuilt
cones broke the netlist. The equivalence proof of its final netlist still ended with no proof, so the theory was
wrong; the change stays, since it costs no slack and keeps the proof short. CI then found the supply check failing:
three short VSS rails between SRAMs had lost their only via.

L3: two fixes at their causes.

* Equivalence and workload (``6666810``). The proof was bisected by stage: the placed netlist (``3_place.odb``) was
  ``EQUIVALENT`` in 34 s, the tree stage's was not. At the tree stage the chains are re-stitched in leaf order, and
  the re-stitch cut each scan-out path at the first buffer it met walking back from the port. On chain 1 that
  buffer (``load_slew6874``, BUFx4, three loads) also drove two functional loads of the old last flop
  (``u_lane[0].u_unit.last_result[11]``), which the placement's design repair had put behind it, so they moved to
  the new last flop. The walk now stops at the first net with other loads. The tree-stage and final netlists are
  ``EQUIVALENT``, the workload passes in gate simulation, and the scan shift passes on all 16 chains.
* Supply (``030237f``). Taking out rail vias beside the cells' own V1 cuts left three VSS rails with no via
  (``PSM-0069``, 0.6 to 1.0 um of rail and their cells without ground). A rail now keeps one via, and the cells beside
  it are mirrored, which moves their cuts and keeps their footprint: 3 cells mirrored, no via kept beside a cut,
  2,924 rail vias out.

The whole sign-off run of L3 (``829cf12`` records it) took 72 minutes at ``-j 6``. 27 checks passed; drc is open
on V0.M1.AUX.3 alone (2 markers; 107,973 markers of the 16 rules that stock blocks also break are not judged); the
record check failed only because its pending row was still there, and the row went with that commit.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2001 s
   PASS  ir           2 of 2 items passed, 3408 s
   PASS  gatesim      24 of 24 items passed, 3457 s
   PASS  clocks       16 of 16 items passed, 4223 s
   OPEN  drc          3 of 4 items passed, 4271 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular
           to the M1 length' at (47.17, 88.97) in ips, (220.00, 53.59) in ips; stock blocks have none
   PASS  mutants      2 of 2 items passed, 4326 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row ips:record: remove the row
   SIGNOFF FAIL ips (not signed off): 27 passed; failed: record; open: drc

Worst paths of L3 at sign-off
-----------------------------

Setup, functional mode, SS (slack in ps):

====== ================================================== ==================================================
Slack  Startpoint                                         Endpoint
====== ================================================== ==================================================
+14.5  ``u_sequencer.g_fifo[2].u_fifo.head_word[77]``     ``u_sequencer.u_output.imp_data[9]``
+23.5  ``u_sequencer.g_fifo[2].u_fifo.head_word[77]``     ``u_sequencer.u_output.imp_data[5]``
+23.7  ``u_sequencer.g_fifo[2].u_fifo.head_word[77]``     ``u_sequencer.u_output.imp_data[16]``
+26.5  ``u_sequencer.g_fifo[2].u_fifo.head_word[77]``     ``u_sequencer.u_output.imp_data[14]``
+29.7  ``upd_data[93]`` (port)                            ``u_ingress.g_write_credit[4].credits[0]``
====== ================================================== ==================================================

The worst path runs through 20 cells from a FIFO head register of the sequencer to its output register: the
least-sequence compare, the head select and a last AO32x2 that drives 12 fF of wire into the SDFHx1 with a 62 ps
slew. Its launch sits behind the FIFO's head clock gate and three more tree levels (437 ps of clock), its capture
behind the output gate (1,229 - 853 = 376 ps), so the tree takes 61 ps of the period from it, of which pessimism
removal gives back 20. It is no longer the walker's bank-to-lane path of W1, which the distribution's M6 and M7
routing and the tree have taken above +30 ps. What would be tried next on it: place ``imp_data`` beside the last
AO32 (or the AO32 beside it) and upsize the register's D driver to end the 12 fF net, and tap the output gate's
branch one level earlier; the kit update raises this path's lower-layer wires by 12%, which the ECO answers by
moving its long nets to M6 and M7 (``eco.rst``).

Hold, FF: the five worst are the time-of-day capture from ``tod_gray[10]``, ``[18]``, ``[0]``, ``[20]`` and ``[27]``
at +5.4 to +6.0 ps (a port budget against a short tree), then lane intake and queue entries at +7.5 to +8.1 ps,
where one entry register feeds the next with one mux; their branches of the tree differ, and the 8 ps of hold
uncertainty binds there.

Setup at sign-off fell from W1's +24.0 ps to +14.5 ps, below the aim of keeping it. The limit is met; the route
stage repairs setup on extracted wires to a margin of 0 only, and the flow's own figure was +1.1 ps. The next step
is a setup margin of about 20 ps in the routed repair, as the ECO uses, at the price of some SLVT cells.

Clock trees (own report, L4)
----------------------------

From the route stage's clock report of L4, register clock pins of each clock after routing (insertion delay = mean
arrival at the register pins, spread = latest minus earliest); L3's figures in brackets:

======== ========= ======================== ======================== ========================
Clock    Registers Slow                     Typical                  Fast
======== ========= ======================== ======================== ========================
clk      30,895    406.7 / 42.9 ps          303.1 / 29.9 ps          244.2 / 23.9 ps
                   (405.7 / 44.4)           (302.2 / 30.0)           (243.5 / 23.3)
tod_clk  41        69.1 / 0.9 ps            49.9 / 0.6 ps            39.0 / 0.4 ps
                   (70.5 / 0.9)             (50.8 / 0.6)             (39.6 / 0.4)
======== ========= ======================== ======================== ========================

The tree is L3's (the same tree stage); the route stage's repairs and wires move the figures by about 1 ps. The 638
port registers of ``clk`` lie within 11.1 ps of the mean at the slow corner (limit 42.7 ps). Each SRAM's clock pin
leads its own registers (the mean of the registers that its pins meet) by 14.3 to 33.8 ps at the fast corner, median
24.1 ps, against a window of 15 to 30 ps; 37 of 40 SRAMs take a BUFx12 tap, 3 a BUFx4 to give back lead. The clock
pin slew is at most 24.1 ps at the typical corner. ``build/ips/reports/6_final_sram_clocks.rpt`` has the lead of
each SRAM at each corner. Sign-off (W4) read a clock skew of 42.7 ps and port skew 11.8 ps, counting one level's
registers only.

Hold buffers
------------

Three attempts before L1, on development copies of the tree and route stages: re-stitching after the tree by position
(8,558), in the tree's leaf order (6,064), and with the kit's HB delay cells for hold (6,631, taken back: the delay
cells cost more cells, not fewer). L2's 5,396 came from a netlist whose chain-1 end was wrong; the best figure of a
correct netlist is L4's 5,995 (L3: 6,008), above the aim of 5,000. Cause: the remaining buffers sit on functional D pins of
registers fed straight from another register with little logic (sequencer FIFO entries, lane output pipes, lane queue
and intake entries) in different branches of the tree, where 8 ps of hold uncertainty and 5% OCV on the unshared
tree exceed the fast corner's 28 ps clock-to-output, and on endpoints that the repair pads because they meet hold
narrowly (``RSZ-9495``: 240 ends padded in the routed repair of L3).

V0.M1.AUX.3
-----------

Both L3 markers have one form. At AO21x1 ``_094267_`` (pin A1, net ``_025665_``) the router put two VIA12 on the
pin, 108 nm apart, and joined them with an M1 stretch along the pin that ends on the cell's V0 at (47.16, 88.956)
um; the cell's own M1 runs across there, so M1 now overhangs the V0 on all four sides, where the rule wants it flush
on two. The router does not see the V0 cuts, which the cell LEF leaves out. Attempt 1: M2 as the lowest signal layer
(route of ``030237f`` with ``set route_signal_layers M2-M7``) left pins without access and stopped detailed routing
(``DRT-0073``). The second marker, at OR2x2 ``_124581_`` pin B (220.00, 53.59) um, has the same form: two VIA12 on
the M2 tracks 18 nm above and below the pin's horizontal arm, joined by M1 across the arm's V0.

L4: keep-outs at the cause
--------------------------

Every L3 marker sits on a V0 of a pin's horizontal arm, where the cell's M1 is flush with the cut above and below.
The fix gives the router what the LEF leaves out: ``flow/v0_keepouts.py`` reads the kit's cell layouts and lists
those cuts, and ``flow/v0_keepouts.tcl`` gives each cut of a signal pin an M1 obstruction of the cell just above
and below it before detailed routing, so that no wire or via pad of the pin's own net can meet those sides. The
obstructions live in the cells of the database, so the ECO's routing keeps to them too. Attempts, each a route
stage from the same tree database (``4_cts.odb`` of L3) at 8 threads:

====================================================== ========= ==================================================
Keep-outs                                              Strips    Router result
====================================================== ========= ==================================================
10 nm beside both flush sides of every pin cut         10,008    2,024 violations left: 1,962 line-end keep-outs
(``aee1dc6``)                                                    against the rails, 62 spacing faults where a strip
                                                                 stood 8 nm from another pin's arm
above and below arm cuts only, clear of other pins by  3,120     0 violations (with the 12 ps setup margin below)
wire spacing and a VIA12 pad's overhang, of the rails
by the line-end keep-out (``3e26896``)
the same with 4 nm strips (``3e26896`` with a 4 nm      3,120     0 violations
depth, a development copy)
====================================================== ========= ==================================================

Where the rules leave no room for a strip, no wire of the net can reach that side of the cut either. The kit deck's
V0.M1.AUX.3 statement alone, run by KLayout over the whole die as a diagnostic (not one of the project's checks),
found 3 markers on L3 (``030237f``; the two of W2 and one at (317.31, 52.79) um outside the sampled windows) and 0 on L4 (``e161b55``) and on
the 4 nm copy. Sign-off's drc on L4 passed on the sampled windows: ``--only drc`` on ``build/ips`` (the layout that
the clean clone rebuilt) passed 3 of 3 in 20 minutes, and a second draw (``--seed 2``) passed 3 of 3 on 154 other windows in 28 minutes.

The same route stage repairs setup on extracted wires to a margin of 12 ps (``e161b55``): 13 cells resized (6 up, 4
down, 3 Vt), slow setup in the flow +1.1 -> +13.1 ps, hold unchanged at +5.8 ps, hold buffers 5,995. At sign-off
(W4) setup reads +24.6 ps at SS and hold +5.5 ps at FF.

Whole run W4: ``make signoff`` with ``SIGNOFF="signoff run signoff/ips.toml --release -j 8"`` in a fresh clone of
commit ``020412b`` (build folder empty; the clone rebuilt ``6_final.def`` and ``6_final.v`` byte for byte equal to
``build/ips``), 63 minutes for the whole run. Under the release bars nothing may be open, and the figures must lie
within the record's bars; ``runs/signoff.csv`` then still held W2's figures, and the record check passed 20 of 20
against them.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1767 s
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  power        4 of 4 items passed, 2985 s
   PASS  mutants      2 of 2 items passed, 3208 s
   PASS  ir           2 of 2 items passed, 3526 s
   PASS  routing      6 of 6 items passed, 3679 s
   PASS  drc          3 of 3 items passed, 3712 s
   PASS  clocks       16 of 16 items passed, 3740 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ips: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

W4's figures: setup +24.6 ps at SS and hold +5.5 ps at FF in both modes, shift setup +648.6 ps; static drop 2.16%
(15.1 mV); 217.1 mW on the workload (187.8 in the SRAMs, an estimate); 102,428 placed cells (taps and fill out),
65.2% utilization; mutants 28 of 30 and 20 of 20 in control; 0 DRC markers outside the 15 stock rules (108,310
markers there, not judged); 0 router violations; clock skew 42.7 ps and port skew 11.8 ps.

Worst paths of L4 at sign-off (W4)
----------------------------------

Setup, functional mode, SS, group ``clk`` (slack in ps):

====== ================================================== ==================================================
Slack  Startpoint                                         Endpoint
====== ================================================== ==================================================
+24.6  ``upd_data[93]`` (port)                            ``u_ingress.g_write_credit[4].credits[0]``
+24.9  ``u_sequencer.g_fifo[2].u_fifo.head_word[77]``     ``u_sequencer.u_output.imp_data[92]``
+26.3  ``upd_data[93]`` (port)                            ``u_ingress.u_head_gate.u_cell`` (clock gate)
+28.0  ``u_sequencer.g_fifo[2].u_fifo.head_word[77]``     ``u_sequencer.g_fifo[2].u_fifo.g_store[2]`` gate
+28.8  ``u_sequencer.g_fifo[2].u_fifo.head_word[77]``     ``u_sequencer.u_output.imp_data[9]``
====== ================================================== ==================================================

The worst path starts at a port whose 340 ps budget counts from the tree's latency at the port registers (440 ps at
SS), and runs through 17 cells of the ingress credit logic, two of them hold buffers (47 ps) that the shift and
fast-corner repair left on the path. The sequencer paths of L3 rose from +14.5 to +24.9 ps by the routed setup
margin. What would be tried next: take the two hold buffers off the credit path by a useful-skew tap on the credit
registers' leaf, and place ``imp_data`` beside its last AO32 as before; the kit update's 12% on M1 to M5 costs
these paths 15 to 18 ps, which the ECO answers on M6 and M7.

Hold, FF, both modes: the five worst are the time-of-day capture from ``tod_gray[9]``, ``[23]``, ``[18]``, ``[1]``
and ``[3]`` at +5.5 to +5.9 ps (a port budget against the short ``tod_clk`` tree); on ``clk`` the worst are lane
intake and queue entries at +7.9 to +8.3 ps (``u_lane[6].u_unit.u_intake.g_entry[6].value[3]`` to ``g_entry[3]``),
one register into the next through one mux in different branches of the tree, where the 8 ps of hold uncertainty
binds.

Open
----

* Hold buffers 5,995 on L4, above the aim of 5,000 (three attempts recorded above).
* CI takes about 66 minutes, not the 30 asked: the flow check runs four times at about 5 minutes each.
