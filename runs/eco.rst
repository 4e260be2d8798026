ECO after the kit update
========================

The ECO takes the routed block onto the updated kit without resynthesis. ``make eco`` runs ``flow/eco.tcl`` on the start's ``5_route.odb`` with the Liberty, layer RC and extraction rules of ``build/kit``, repairs the routed layout, routes the changed nets again and writes ``7_eco.odb``, ``7_eco.def``, ``7_eco.v`` and ``7_eco.gds``. CI runs it (``make ci-eco``) on the layout that its own flow has just routed.

E3: the ECO on the signed-off layout
------------------------------------

E3 is the ECO stage of ``make signoff`` in a fresh clone of commit ``020412b`` (release 1.0), on the layout L4 that
the same run built and signed off (W4 in ``closure.rst``), at 8 threads. The cells of its database carry the route
stage's M1 keep-outs beside the pins' V0 cuts, so the ECO's routing keeps to them too. A run of ``make ci-eco`` on the
same layout in the working tree gave the same figures.

======================================== ===================== =====================
Figure                                   Start (L4)            ECO
======================================== ===================== =====================
withdrawn cells (186 masters)            0                     0
SLVT share of instances (taps, fill out) 7.02% (7,193 of       7.04% (7,211 of
                                         102,468)              102,469)
sequential cells in SLVT                 0 of 31,733           0 of 31,733
cells added / resized / removed          .                     1 / 41 / 0
======================================== ===================== =====================

The 41 resized cells are 16 drives up, 4 down and 21 threshold voltage swaps (``RSZ-0051``); the added cell is a
repair buffer. As in E2, the start holds no withdrawn cell.

====================== ======================== ======================== ========================
Corner                 Start, old kit           Start, new kit           ECO, new kit
====================== ======================== ======================== ========================
slow (setup / hold)    +13.1 / +23.3 ps         -3.0 / +24.0 ps          +15.4 / +24.0 ps
typical                +144.9 / +14.2 ps        +141.4 / +14.8 ps        +141.4 / +14.8 ps
fast                   +198.7 / +5.8 ps         +196.1 / +6.2 ps         +196.1 / +6.2 ps
====================== ======================== ======================== ========================

Flow figures, functional mode, extracted wires. The update cost the slow corner 16.1 ps of setup. The late ends were
again the sequencer's output register (``imp_data[9]``, ``[92]``, ``[16]``, ``[5]``) behind the FIFO heads, and the
walker's bank 2 to lane 4 word (+1.6 ps, one net of 87 um). 15 ends lay within 20 ps, with 31 nets over 40 um on
their paths; the ECO gave those nets M6 and M7, routed 74 nets again (72 had wires), and left no router violation
and no wiring fault.

================ ======= ========= ============ ==================== ====================
Bus              Nets    Wire, um  On M6, M7    Worst setup, start   Worst setup, ECO
                                                (new kit)
================ ======= ========= ============ ==================== ====================
write            815     30,224    37%          +175.0 ps            +174.6 ps
distribution     1,865   39,817    25%          +1.6 ps              +17.9 ps
================ ======= ========= ============ ==================== ====================

Whole run W5, ``signoff run signoff/ips_eco.toml --release -j 8`` within the same ``make signoff`` at commit ``020412b`` (61 minutes): ``SIGNOFF PASS``. Setup +24.6 ps at SS_update and hold +5.8 ps at FF_update in both modes; static drop 2.17% (15.2 mV); 216.8 mW on the workload (an estimate); 0 DRC markers outside the stock rules; the record check compared with W3's figures in ``runs/signoff.csv`` within its bars.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1014 s
   PASS  slack        36 of 36 items passed, 1464 s
   PASS  corners      17 of 17 items passed, 1467 s
   PASS  gatesim      24 of 24 items passed, 2205 s
   PASS  ir           2 of 2 items passed, 2730 s
   PASS  drc          3 of 3 items passed, 3281 s
   PASS  clocks       16 of 16 items passed, 3671 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ips_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

E2: the ECO on the closed layout
--------------------------------

E2 ran on ``build/ips`` as the flow of commit ``030237f`` routed it (layout L3 in ``closure.rst``, RTL of ``b3765da``), with the ECO scripts of ``9e2c14f`` and the kit update of ``dd00ccb``, at 8 threads, by ``make ci-eco`` (commit ``a3522f1``). The stage took about two minutes.

======================================== ===================== =====================
Figure                                   Start (L3)            ECO
======================================== ===================== =====================
withdrawn cells (186 masters)            0                     0
SLVT share of instances (taps, fill out) 7.02% (7,192 of       7.04% (7,217 of
                                         102,481)              102,482)
sequential cells in SLVT                 0 of 31,733           0 of 31,733
cells added / resized / removed          .                     1 / 57 / 0
======================================== ===================== =====================

The 57 resized cells are 25 drives up, 4 down and 28 threshold voltage swaps (``RSZ-0051``); the one added cell is a repair buffer. No withdrawn cell was in the start, because synthesis bars the xp and x1p drives and maps every flip-flop, latch and clock gate to LVT, so the swap of withdrawn cells had nothing to do here; it was exercised on the development copy of E1 below.

====================== ======================== ======================== ========================
Corner                 Start, old kit           Start, new kit           ECO, new kit
====================== ======================== ======================== ========================
slow (setup / hold)    +1.1 / +23.1 ps          -16.9 / +23.9 ps         +21.2 / +23.9 ps
typical                +144.5 / +14.2 ps        +141.0 / +14.7 ps        +141.0 / +14.7 ps
fast                   +198.7 / +5.7 ps         +196.0 / +6.1 ps         +196.0 / +6.1 ps
====================== ======================== ======================== ========================

Flow figures, functional mode, extracted wires. The 12% of M1 to M5 capacitance cost the slow corner 18.0 ps of setup. The late ends after the update were the sequencer's output register (``u_sequencer.u_output.imp_data[9]``, ``[5]``, ``[24]``, ``[14]``), fed from the FIFO heads over nets of 40 to 111 um. The ECO gave the 32 nets over 40 um on late paths M6 and M7 and routed 88 nets again, with no router violation and no wiring fault.

The long buses, as the ECO's report follows them through their repeaters:

================ ======= ========= ============ ==================== ====================
Bus              Nets    Wire, um  On M6, M7    Worst setup, start   Worst setup, ECO
                                                (new kit)
================ ======= ========= ============ ==================== ====================
write            814     30,219    38%          +151.7 ps            +150.9 ps
distribution     1,866   39,812    25%          +9.0 ps              +25.4 ps
================ ======= ========= ============ ==================== ====================

Checks of E2 (``make eco-checks``, commit ``a3522f1``): the frozen flow's check on the ECO layout passed 12 of 12; no withdrawn cell in the netlist (both bad cases fail); threshold mix 5 of 5 before and after (both bad cases fail); outline, 40 SRAMs and 1,790 M7 obstructions unchanged (the bad cases fail); scan shift 37 of 37 on all 16 chains (a broken chain 5 fails alone); four-state 8 of 8 (three registers without reset each fail); the equivalence proof of ``7_eco.v`` against the RTL ended ``EQUIVALENT``.

Whole run W3, ``signoff run signoff/ips_eco.toml --record -j 6`` on E2 (75 minutes): ``SIGNOFF OPEN``, 28 checks passed, drc open on the same two V0.M1.AUX.3 markers as the frozen layout (the ECO routes only the nets that it changes, and neither marker's net is among them). ``runs/signoff.csv`` holds its figures beside those of the frozen design.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1147 s
   PASS  slack        36 of 36 items passed, 1870 s
   PASS  corners      17 of 17 items passed, 1873 s
   PASS  gatesim      24 of 24 items passed, 3474 s
   PASS  ir           2 of 2 items passed, 3724 s
   OPEN  drc          3 of 4 items passed, 4502 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular
           to the M1 length' at (47.17, 88.97) in ips, (220.00, 53.59) in ips; stock blocks have none
   SIGNOFF OPEN ips_eco (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

======================================== =================== =================== =====================
Figure                                   Frozen, old kit     ECO, new kit        ECO, flow
                                         (W2)                (W3)
======================================== =================== =================== =====================
setup, func, slow corner                 +14.5 ps            +25.8 ps            +21.2 ps
hold, func and shift, fast corner        +5.4 ps             +5.8 ps             +6.1 ps
setup, shift, slow corner                +650.4 ps           +637.7 ps           not timed
static IR drop                           2.16% (15.1 mV)     2.17% (15.2 mV)     .
power, sustained workload (estimate)     217.1 mW            216.8 mW            .
placed cells (taps and fill out)         102,441             102,442             .
clock skew / port skew (sign-off)        43.2 / 12.0 ps      43.0 / 11.8 ps      .
======================================== =================== =================== =====================

Sign-off's worst setup path on the new kit runs from ``upd_data[93]`` to ``u_ingress.g_write_credit[4].credits[0]`` (+25.8 ps), a port budget path; the sequencer output paths that led the frozen design came out at +29.1 ps and above, since their long nets now run on M6 and M7. The worst hold path is again the time-of-day capture from ``tod_gray``.

E1: development run
-------------------

This run was made on a development copy of the routed layout, not on ``build/ips``, which was being rebuilt with the new grid via stacks and scan order at the time. The copy is the layout of commit ``ae356bc`` with the RTL of ``b3765da``, the one that the first whole sign-off read (``5_route.odb`` with sha256 ``7765b5c8d1f91f22...``). The scripts were those of commit ``9e2c14f`` and the kit that of commit ``dd00ccb``, at 4 threads:

.. code-block:: text

   make eco eco-checks ECO_START=build/eco_dev/start ECO_BUILD=build/eco_dev/eco_final LAYOUT_THREADS=4

The stage took under two minutes, 48 s of it in detailed routing. An earlier run of the same scripts, in ``build/eco_dev/eco_kit``, wrote the same DEF and netlist byte for byte, and the sign-off runs below read that one.

Withdrawn cells and threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ============================ ============================
Figure                              Start                        ECO
=================================== ============================ ============================
withdrawn cells (186 masters)       0                            0
SLVT share of placed instances      1.54% (1,782 of 115,430)     1.56% (1,801 of 115,430)
sequential cells in SLVT            0 of 31,733                  0 of 31,733
=================================== ============================ ============================

The start holds no withdrawn cell, because synthesis bars the xp and x1p drives and maps every flip-flop, latch and clock gate to LVT. The swap was tried on a further copy of the start into which nine withdrawn cells had been put by hand (three SLVT scan flops, one SLVT clock gate, two NOR2xp33, two SLVT AOI21xp33 and one OAI22xp33). Each went to its LVT twin or to the next drive of its own threshold voltage that the flow does not bar, and none was left at the end.

Timing
~~~~~~

============ ===================== ===================== =====================
Corner       Start, old kit        Start, new kit        ECO, new kit
============ ===================== ===================== =====================
slow         +4.9 / +14.5 ps       -12.8 / +13.1 ps      +21.3 / +13.1 ps
typical      +160.4 / +8.3 ps      +157.8 / +7.8 ps      +157.8 / +7.8 ps
fast         +224.6 / +4.5 ps      +221.6 / +4.7 ps      +221.6 / +4.7 ps
============ ===================== ===================== =====================

Each cell gives worst setup and hold slack in the functional mode, on extracted wires. The old kit's figures are the route stage's report of the start. In the ECO's own session the platform's rules gave the same figures to 0.1 ps, so the first two columns differ by the kit update alone. The 12% of M1 to M5 capacitance cost the slow corner 17.7 ps of setup and left hold at the fast corner where it was.

``signoff run signoff/ips_eco.toml --only slack`` on the ECO's DEF passed 36 of 36 items:

================================ ============== ==============
Figure                           Sign-off       Flow
================================ ============== ==============
setup, func, SS_update           +28.8 ps       +21.3 ps
hold, func, FF_update            +4.1 ps        +4.7 ps
hold, shift, FF_update           +4.1 ps        not timed
setup, shift, SS_update          +629.9 ps      not timed
================================ ============== ==============

Sign-off's worst setup path runs from ``upd_data[93]`` to ``u_ingress.request_credits[2]``, and its worst hold path from ``tod_gray[14]`` to ``u_tod.capture[14]``, as before the update.

Late paths and the long buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the new RC eight ends at the slow corner had less than 20 ps of setup slack. All but one end in the walker's lane words, the far side of the 32-wide distribution from the row held in the bank registers to the eight lane arbiters:

.. code-block:: text

   eco: late at the slow corner: -12.8 ps u_walker.u_bank[0].word[27]$_DFF_P_/QN -> u_walker.u_lane[4].word[23]$_DFF_P_/D, long nets _085508_ 55 um
   eco: late at the slow corner: 9.7 ps u_walker.u_bank[0].word[27]$_DFF_P_/QN -> u_walker.u_lane[4].word[16]$_DFF_P_/D
   eco: late at the slow corner: 15.4 ps u_walker.u_bank[6].word[47]$_DFF_P_/QN -> u_walker.u_lane[0].word[20]$_DFF_P_/D
   eco: late at the slow corner: 15.6 ps u_lane[7].u_unit.term_ratio[0]$_DFF_P_/QN -> u_lane[7].u_unit.release_credit$_DFF_P_/D
   eco: late at the slow corner: 17.2 ps u_walker.u_bank[2].word[27]$_DFF_P_/QN -> u_walker.u_lane[6].word[23]$_DFF_P_/D, long nets _011774_ 48 um

The worst path ends in a 55 um net from an INVx1 (``_139727_``) to ``u_walker.u_lane[4].word[23]``, which the route stage had laid 50 um on M1, the slowest layer and one that the update makes slower still. Three nets over 40 um lay on the late paths. The ECO gave them M6 and M7 and routed them again, and the router took the free M7 tracks:

=========== ======================== ================================= ==================================
Net         Driver                   Start, um by layer                ECO, um by layer
=========== ======================== ================================= ==================================
_085508_    _139727_                 M1 50.0, M2 2.0, M3 4.7           M6 3.5, M7 54.8, M2 to M5 0.4
_011774_    u_walker.u_bank[2]       M1 35.0, M2 4.4, M3 3.4,          M6 7.2, M7 42.9, M1 to M5 1.8
            .word[27]                M4 1.4, M5 4.3, M6 0.7
_087185_    _141325_                 M6 2.3, M7 81.1, others 0.6       M6 2.5, M7 81.2, others 0.3
=========== ======================== ================================= ==================================

Together with an INVx2 in place of ``_139727_``, this took ``u_walker.u_lane[4].word[23]`` from -12.8 to +21.4 ps. The router left a few hundred nanometres of ``_085508_`` below M6 to reach the pins (DRT-9860).

The ECO's report follows each bus through its repeaters from the source registers: the broadcast write from ``u_ingress.write_*`` and the east spine stage, the distribution from the bank registers, the lane words and the west spine stage:

================ ======= ========= ============ ==================== ====================
Bus              Nets    Wire, um  On M6 and M7 Worst setup, start   Worst setup, ECO
================ ======= ========= ============ ==================== ====================
write            931     30,664    33%          +151.5 ps            +151.3 ps
distribution     1,993   38,614    22%          -12.8 ps             +21.3 ps
================ ======= ========= ============ ==================== ====================

The write bus kept over 150 ps of slack, so the ECO left it alone. Its repeater trees and those of the distribution kept their share of M6 and M7, since only the three late nets moved.

Repair and routing
~~~~~~~~~~~~~~~~~~

Setup repair at a 20 ps margin resized 22 cells (3 up, 1 down and 18 threshold voltage swaps) and added and removed none. The design repair, run with ``scan_en`` free, found no slew or capacitance violation. The worst hold slack stayed at +4.7 ps, above the 3 ps margin, so no hold repair ran. Logic keeps its form: no pin swap, rebuilt cone or register copy.

The first try destroyed the wires of every net on a changed cell, the clock and scan enable nets of the swapped flops among them. The detailed route then stopped after three rounds with 2,242 violations, most of them M1 spacing around pins that it found walled in (DRT-9911) near ``_120800_`` in the walker. A swap of threshold voltage keeps every pin shape, so the stage now routes again only the nets whose pins moved or changed shape, and the late long nets: 17 nets, to which the incremental global route added the 71 on resized cells. The detailed route closed with no violation and the wiring check found no fault.

Checks
~~~~~~

=============================== ======================================================= ======================================
Target                          Result                                                  Bad case
=============================== ======================================================= ======================================
``check-kit-eco``               0 of 115,430 instances withdrawn                        SLVT flop, NOR2xp33: each fails
``check-vt-eco``                5 of 5 on the start and on the ECO                      SLVT clock gate, SLVT logic: fail
``check-frozen-floorplan``      outline, 40 SRAMs, 1,790 M7 obstructions unchanged      moved SRAM, freed M7 track: fail
``scan-shift-eco``              37 of 37, all 16 chains                                 chain 5 broken: chain 5 alone fails
``four-state-eco``              8 of 8                                                  3 registers without reset: each fails
=============================== ======================================================= ======================================

On the netlist the four-state run does not judge ``scan_out``, which carries the last register of each chain. Two cycles show an unknown bit there, on the start's netlist as on the ECO's, because those registers hold data that no reset clears.

``signoff run --only frozen,corners`` passed frozen (logic, ports, pins, pin order, outline and clock tree unchanged since ``6_final.def``) and corners (17 of 17). A keep of placement failed, because the legalizer moved three resized cells by up to 0.54 um, so it is not kept.

Open points of E1
~~~~~~~~~~~~~~~~~

* At the time, the ECO had not run on ``build/ips`` itself and no whole sign-off had run on it; E2 and W3 above have.
* The retry of the detailed route after a stop on pin access never fired, and the swap of withdrawn cells ran only on the copy described above.
* Hold at the fast corner has 4.1 ps at sign-off, no more than the start had.
