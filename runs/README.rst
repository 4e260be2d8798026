Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Setup is the worst slack at the slow corner and hold the worst at the fast corner, both in ps. TNS was 0 wherever setup was met. The records give the failing paths or report lines, the diagnosis and the fix.

=== ============================================== ========= =========== ====== ===== ====== ======== ===== ========= ==================
Run What changed                                   RTL       Reached     Setup  TNS   Hold   Overflow DRC   Area, um2 Record
=== ============================================== ========= =========== ====== ===== ====== ======== ===== ========= ==================
S1  first synthesis, eight lanes                   b3765da   synthesis   +0.1   0     .      .        .     .         ``synthesis.rst``
P1  floorplan, grid, scan, placement               b3765da   placement   +35.9  0     .      .        .     46,301    ``placement.rst``
R1  SRAM clock pins straight on leaf inputs        b3765da   tree        +12.1  0     -12.7  .        .     48,600    ``route.rst``
R2  own SRAM buffers, 20 ps skew bound             b3765da   tree        +17.9  0     +5.3   .        .     48,320    ``route.rst``
R3  first route                                    b3765da   global      +19.1  0     +5.6   0        .     .         ``route.rst``
R4  M4 tracks per half of the die                  b3765da   routed      +13.1  0     -1.1   0        20    48,704    ``route.rst``
R5  repair on extracted wires                      b3765da   GDS         +24.4  0     +5.0   0        20    48,994    ``route.rst``
R6  port buffers, scan_en free in design repair    b3765da   GDS         +14.1  0     +3.5   0        20    48,538    ``route.rst``
R7  SRAM taps chosen by measured arrival           b3765da   GDS         +6.6   0     +4.8   0        20    48,867    ``route.rst``
L1  grid stacks, rail vias, chains in leaf order   b3765da   GDS         +10.2  0     +5.6   0        1     47,517    ``closure.rst``
L2  repair keeps logic and pin order               b3765da   GDS         +10.3  0     +5.6   0        .     .         ``closure.rst``
L3  scan-out cut, each rail keeps a via            b3765da   GDS         +1.1   0     +5.7   0        2     47,532    ``closure.rst``
E2  ECO on L3 with the updated kit                 b3765da   GDS         +21.2  0     +6.1   0        .     .         ``eco.rst``
L4  V0 keep-outs, 12 ps routed setup margin        b3765da   GDS         +13.1  0     +5.8   0        0     47,531    ``closure.rst``
E3  ECO on L4 with the updated kit                 b3765da   GDS         +15.4  0     +6.2   0        .     .         ``eco.rst``
G1  SRAM clock gates in place of SRAM buffers       dc13398   tree        -1.2   .     +6.0   .        .     .         ``power.rst``
G2  flag gates too, core fixed at 1.0's            a7553ef   GDS         +7.9   0     +4.6   0        .     .         ``power.rst``
G3  hold repaired once, on global routes           a7553ef   GDS         +7.1   0     +4.1   0        .     .         ``power.rst``
G4  SRAM gates hung again in up to four rounds     a7553ef   GDS         +2.9   0     +2.7   0        .     .         ``power.rst``
G5  flag gates withdrawn (1.1 freeze)              dc13398   GDS         -28.6  -48.6 +4.1   0        .     .         ``power.rst``
G6  port-path clock gates at ICGx5                 dc13398   GDS         +17.4  0     +4.1   0        .     .         ``power.rst``
G6h G6 with 1 ps hold margins                      dc13398   GDS         +19.9  0     +4.1   0        .     .         ``power.rst``
L5  scan-out paths free of a lone inverter         dc13398   GDS         +13.6  0     +4.1   0        0     47,313    ``power.rst``
E4  ECO on L5 with the updated kit                 dc13398   GDS         +14.3  0     +4.3   0        .     .         ``power.rst``
L6  hold repair within tod_clk 6 ps deeper         dc13398   GDS         +15.3  0     +7.3   0        0     47,315    ``power.rst``
E5  ECO on L6 with the updated kit                 dc13398   GDS         +17.3  0     +7.4   0        .     .         ``power.rst``
L7  spare cells in the place stage                 dc13398   GDS         +8.3   0     +3.9   0        .     .         ``spares.rst``
L20 closure around the spares, rail vias kept      dc13398   GDS         +10.8  0     +8.6   0        .     .         ``spares.rst``
E7  ECO on L20 with the updated kit                dc13398   GDS         +16.1  0     +8.6   0        .     .         ``spares.rst``
L21 tree leaves aim at a 45 ps slew                dc13398   GDS         +30.6  0     +8.0   0        .     .         ``spares.rst``
L22 the same at 48 ps                              dc13398   global      .      .     .      .        .     .         ``spares.rst``
L23 spares free while the tree is built            dc13398   GDS         +13.5  0     +8.0   0        .     .         ``spares.rst``
L24 L21 and L23 together                           dc13398   GDS         +19.5  0     +8.2   0        .     .         ``spares.rst``
E8  ECO on L24 with the updated kit                dc13398   GDS         +25.4  0     +7.2   0        .     .         ``spares.rst``
L25 mended RTL, scripts of release 1.2             d82f391   GDS         +16.7  0     +8.1   0        .     .         ``mends.rst``
E9  ECO on L25 with the updated kit                d82f391   GDS         +24.6  0     +4.3   0        .     .         ``mends.rst``
E10 E9 with hold padded under 6 ps                 d82f391   GDS         +25.1  0     +10.5  0        .     .         ``mends.rst``
=== ============================================== ========= =========== ====== ===== ====== ======== ===== ========= ==================

Commits of the scripts behind each flow run: S1 and P1 ``90e8643``; R1 to R6 were steps of the tree and route scripts that were not committed one by one, and their end state, R7, is ``0f569a8``; L1 ``25770fb``; L2 ``d42866b``; L3 ``030237f``; L4 ``e161b55`` (the keep-outs of ``3e26896`` and the routed setup margin), the same layout rebuilt from a fresh clone of ``020412b``; E1 the ECO scripts of ``9e2c14f`` on a copy of the layout of ``ae356bc``; E2 the ECO stage as CI runs it at ``a3522f1``, on L3; E3 the ECO stage of ``make signoff`` in the fresh clone of ``020412b``, on L4. Whole runs: W1 by commit ``1cdcbfa`` on the layout of ``ae356bc``; W2 on L3, recorded in ``829cf12``; W3 on E2, recorded in ``35b507f``; W4 and W5 under the release bars in the ``make signoff`` of the fresh clone of ``020412b``, on L4 and E3. W4s and W5s, after the release: ``signoff run signoff/ips.toml --only slack --record`` on ``build/ips`` (L4) and the same for ``signoff/ips_eco.toml`` on ``build/ips_eco`` (E3, equal to the clone's), commit ``6f4fa34``, which wrote setup and hold into ``runs/signoff.csv`` (+24.6 / +5.5 ps and +24.6 / +5.8 ps, as W4 and W5); the file's other rows are W2's and W3's.

Release 1.1: G1 to G6, G6h, L5 and L6 are the flow runs of ``power.rst``, each named there with its scripts' commit; L5 is ``8e2eeae`` and E4 the ECO stage of the same commit on L5; L6 is ``baec1ab`` and E5 its ECO stage on L6. W6 and W7 are whole runs with ``--record`` on L5 and E4, made from the build folder of ``8e2eeae``; W8 and W9 the same on L6 and E5 from the build folder of ``baec1ab``, and they wrote ``runs/signoff.csv`` anew, with no row of an earlier run left. W10 and W11 are the release runs of ``make release`` in a fresh clone of the release commit ``5a41210``, on the layout and ECO that the clone built, equal to L6 and E5 bit for bit. The RTL of release 1.1 is frozen at ``dc13398``.

Release 1.2: L7 to L20 are the flow runs of ``spares.rst``, each of the route stage at 8 threads on the placement of
L7 (the tree stage again where its row says so). L8 to L19 ran in scratch copies of the scripts, which were not
committed one by one, and the table in ``spares.rst`` gives what each changed. L20 is built by commit ``d6faf29`` (its scripts first stood at
``7cd1651``) and E7 is the ECO stage of ``d6faf29`` on L20, E6 that of ``7cd1651``. X1 is ``--only
slack,electrical`` on L7. F1 is ``make spare-fix`` on L20 and T1 the trial configuration's run on it. W12 and W13
are whole runs with ``--record`` on L20 and E7 from the build folder of ``d6faf29``; W14 and W15 the release runs of
``make release`` in a fresh clone of the first release commit ``795d68f``, whose layout and ECO equal L20 and E7 bit for
bit. L21 to L24 are route stages at 8 threads on L20's placement (``spares.rst``, section Clock power): L21 and
L22 ran the scripts of ``5f21a05`` with the slew aim in the tree hook, L21 again with the router's second call, L23
and L24 the scripts of ``37f4601`` and ``fb1a623`` (L23 without the aim); L24 is what those commits build, and E8 is
the ECO stage of ``fb1a623`` on L24. P1 and P2 are ``--only power`` on L21 and L24, and W16 and W17 whole runs with ``--record`` on L24 and E8 from the build folder of ``fb1a623``; W18 and W19 the release runs of ``make release`` in a fresh clone of the release commit ``732fb02``, whose layout and ECO equal L24 and E8 bit for bit. F2 is ``make spare-fix`` on L24
(scripts of ``fb1a623``, then ``71e9943``). The RTL is still that of ``dc13398``.

Release 1.3: L25 is ``make final`` on the RTL of ``d82f391`` with the scripts of release 1.2, unchanged since ``fb1a623``, and E9 the ECO stage on it, both in the build folder of ``d32eed8``; E10 is the ECO stage of ``68687e6`` on L25; before it, the scripts of ``baa4a22`` rebuilt L24 on the same machine with the same route-stage figures. W20 and W21 are whole runs with ``--record`` on L25 and E9 from that build folder, and W22 the same on E10 from the build folder of ``68687e6``; W20 and W22 wrote ``runs/signoff.csv`` anew. W23 and W24 are the release runs of ``make release`` in a fresh clone of the release commit ``2b54262``, whose layout and ECO equal L25 and E10 bit for bit.

RTL freeze: the RTL is frozen at commit ``b3765da``, after the first whole sign-off run called for no RTL change. The RTL column names the commit whose RTL the netlist was synthesized from. The first placement and the first two tree runs used a netlist of the same units before the last walker edit. Synthesis slack is the tool's own estimate, which spends spare time on area.

Function runs of the sign-off command:

====================================== ============================================================ ============================
Run                                    Result                                                       Record
====================================== ============================================================ ============================
bench, first try                       10 of 12 runs passed (core reset and span limit failed)      this table
bench, mutants, coverage               12 of 12 runs, coverage passed, mutants 24 of 30 and 18 of   this table
                                       20 in control
mutants after the model cases          25 of 30 (83%, 85% needed), 19 of 20 in control              ``signoff/pending``
mutants after the walker and tod tests 28 of 30, 20 of 20 in control                                ``checks.rst``
mutants on the 1.1 freeze ``dc13398``  28 of 30, 20 of 20 in control (W6 and W8, scripts            ``power.rst``
                                       ``8e2eeae`` and ``baec1ab``)
bench on the mends ``d82f391``         16 of 16 runs (``--only lock,design,bench``)                 ``mends.rst``
coverage and mutants on ``d82f391``    100% and 100%; 28 of 30, 20 of 20 in control                 ``mends.rst``
====================================== ============================================================ ============================

The first two function runs were made on the testbench between commits ``d6f9476`` and ``c81a96c``; which commit of that span each read was not recorded. The third read ``c81a96c`` and the fourth ``6bf82dc``; the whole runs W2, W3 and W4 below repeat 28 of 30 and 20 of 20.

Whole sign-off runs:

=== ===================================================== =========================================== =================
Run What it read                                          Verdict                                     Record
=== ===================================================== =========================================== =================
W1  layout of ``ae356bc``, RTL of ``b3765da``             FAIL: 25 passed; mutants, crossings, drc,   ``signoff_1.rst``
                                                          record failed
W2  layout L3 of ``030237f``, ``--record``                FAIL: 27 passed; drc open (2 V0.M1.AUX.3    ``closure.rst``
                                                          markers), record failed on its own pending
                                                          row (removed in ``829cf12``)
W3  ECO E2 on L3, ``signoff/ips_eco.toml``, ``--record``  OPEN: 28 passed; drc open (the same two     ``eco.rst``
                                                          V0.M1.AUX.3 markers)
W4  layout L4, ``make signoff`` in a fresh clone of       PASS under ``--release``: 29 passed, 5 not  ``closure.rst``
    ``020412b``, ``--release``                            applicable
W5  ECO E3 on L4, ``signoff/ips_eco.toml``,               PASS under ``--release``: 30 passed, 4 not  ``eco.rst``
    ``--release``                                         applicable
W6  layout L5 of ``8e2eeae``, ``--record``                PASS: 28 passed, 6 not applicable; wrote    ``power.rst``
                                                          18 figures to ``runs/signoff.csv``
W7  ECO E4 on L5, ``signoff/ips_eco.toml``, ``--record``  PASS: 29 passed, 5 not applicable; wrote    ``power.rst``
                                                          18 figures to ``runs/signoff.csv``
W8  layout L6 of ``baec1ab``, ``--record``                PASS: 28 passed, 6 not applicable; wrote    ``power.rst``
                                                          18 figures to ``runs/signoff.csv``
W9  ECO E5 on L6, ``signoff/ips_eco.toml``, ``--record``  PASS: 29 passed, 5 not applicable; wrote    ``power.rst``
                                                          18 figures to ``runs/signoff.csv``
W10 layout L6, ``make release`` in a fresh clone of       PASS under ``--release``: 28 passed, 6 not  ``power.rst``
    ``5a41210``, ``--release``                            applicable (lock: no lock beside the clone)
W11 ECO E5 on L6, ``signoff/ips_eco.toml``, the same      PASS under ``--release``: 30 passed, 4 not  ``power.rst``
    ``make release``                                      applicable
W12 layout L20 of ``d6faf29``, ``--record``               PASS: 28 passed, 6 not applicable; wrote    ``spares.rst``
                                                          18 figures to ``runs/signoff.csv``
W13 ECO E7 on L20, ``signoff/ips_eco.toml``,              PASS: 29 passed, 5 not applicable; wrote    ``spares.rst``
    ``--record``                                          18 figures to ``runs/signoff.csv``
W14 layout L20, ``make release`` in a fresh clone of      PASS under ``--release``: 29 passed, 5 not  ``spares.rst``
    ``795d68f``, ``--release``                            applicable; record 20 of 20, lock compared
W15 ECO E7 on L20, ``signoff/ips_eco.toml``, the same     PASS under ``--release``: 30 passed, 4 not  ``spares.rst``
    ``make release``                                      applicable
W16 layout L24 of ``fb1a623``, ``--record``               PASS: 28 passed, 6 not applicable; wrote    ``spares.rst``
                                                          18 figures to ``runs/signoff.csv``
W17 ECO E8 on L24, ``signoff/ips_eco.toml``,              PASS: 29 passed, 5 not applicable; wrote    ``spares.rst``
    ``--record``                                          18 figures to ``runs/signoff.csv``
W18 layout L24, ``make release`` in a fresh clone of      PASS under ``--release``: 29 passed, 5 not  ``spares.rst``
    ``732fb02``, ``--release``                            applicable; record 20 of 20, lock compared
W19 ECO E8 on L24, ``signoff/ips_eco.toml``, the same     PASS under ``--release``: 30 passed, 4 not  ``spares.rst``
    ``make release``                                      applicable; record 20 of 20
W20 layout L25 of ``d32eed8``, ``--record``               PASS: 28 passed, 6 not applicable; wrote    ``mends.rst``
                                                          18 figures to ``runs/signoff.csv``
W21 ECO E9 on L25, ``signoff/ips_eco.toml``,              PASS: 29 passed, 5 not applicable; hold     ``mends.rst``
    ``--record``, scripts of ``d32eed8``                  +4.0 ps under the 5 ps aim; written over
W22 ECO E10 on L25, ``signoff/ips_eco.toml``,             PASS: 29 passed, 5 not applicable; wrote    ``mends.rst``
    ``--record``, scripts of ``68687e6``                  18 figures to ``runs/signoff.csv``
W23 layout L25, ``make release`` in a fresh clone of      PASS under ``--release``: 29 passed, 5 not  ``mends.rst``
    ``2b54262``, ``--release``                            applicable; record 20 of 20, lock compared
W24 ECO E10 on L25, ``signoff/ips_eco.toml``, the same    PASS under ``--release``: 30 passed, 4 not  ``mends.rst``
    ``make release``                                      applicable; record 20 of 20
P1  layout L21, ``--only power``                          PARTIAL: power 4 of 4, 105.62 mW            ``spares.rst``
P2  layout L24, ``--only power``                          PARTIAL: power 4 of 4, 105.66 mW            ``spares.rst``
T1  the metal-only fix F1 on L20,                         PARTIAL: frozen 4 of 4, routing 6 of 6, drc ``spares.rst``
    ``signoff/spare_fix.toml``, ``--only``                3 of 3; nothing else run
=== ===================================================== =========================================== =================
