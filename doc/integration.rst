Integration notes
=================

The block is delivered flat as one hard macro, ``ips``, with its own pins, supply grid and scan chains. Four copies sit on the chip, one for each exchange product group. This document gives what the chip needs to place, connect, clock, feed and test a copy. The interface specification gives the function at the pins.

Outline and pins
----------------

The core is a rectangle of 341.66 by 213.57 um (1.6:1), with a margin of 1.08 um to the die on every side. Pins lie on the die edge, on the M4 tracks of the west and east edges and on the M5 tracks of the north and south edges.

======== ================================================================== =====================================
Edge     Pins, in order of increasing coordinate                           Placement
======== ================================================================== =====================================
west     ``upd_data[0:47]``, ``clk``, ``rst_n``, ``upd_valid``,             centred on the spine, 0.192 um apart
         ``upd_ready``, ``upd_data[48:95]``
east     ``imp_data[0:87]``, ``imp_valid``, ``imp_ready``,                  spread over the whole edge
         ``imp_data[88:175]``
north    ``tod_clk``, ``tod_rst_n``, ``tod_gray[0:31]``                     above the east band, 0.192 um apart
south    ``scan_in[i]`` and ``scan_out[i]`` in pairs, ``scan_en`` at the    in the logic strips between the SRAM
         middle strip                                                       columns
======== ================================================================== =====================================

The order is the team's own and is fixed by the floorplan script, so a new layout keeps it. The update stream faces the market-data decoder, which must sit west of the block within the 340 ps input and output budget. The implied stream crosses the die to the trigger block with 425 ps of budget, and ``imp_ready`` enters at the middle of the east edge because it drives the whole output buffer.

Clocks and resets
-----------------

========== ======== ===================================================================
Clock      Period   Use
========== ======== ===================================================================
``clk``    853 ps   core, three times the 390.625 MHz word clock of the 25G feed lanes
``tod_clk`` 4 ns    time-of-day capture, asynchronous to ``clk``
========== ======== ===================================================================

Both clocks run at 10 ns in scan shift. Port budgets count from the mean arrival of the block's register clocks, so the chip must balance its own launch and capture registers to the block's mean insertion delay, which the timing views give.

``rst_n`` and ``tod_rst_n`` are asynchronous, active low, and taken through synchronizers inside the block. Either may be asserted alone. ``rst_n`` must be low for at least 8 core cycles and ``tod_rst_n`` for at least 3. A core reset clears the engine and takes 256 more cycles to clear the SRAMs before ``upd_ready`` rises.

Scan
----

Every flip-flop is on one of 16 chains, stitched by placement. Chains 0 to 14 are on ``clk`` with 2,065 flip-flops each, and chain 15 is on ``tod_clk`` with 41. Every scan flip-flop outputs the inverse of its state, and each chain has an odd length, so each chain inverts the data shifted through it. ``scan_en`` is buffered inside the block and also holds every clock gate open. No chain ends on the first stage of a synchronizer.

Routing and supplies
--------------------

Signals use M1 to M7. Every third M7 track, counted from the first track of the M7 grid, is blocked over the whole block and is free for the chip's own nets. The block draws no wire and places no via pad on those tracks. M8 and M9 carry the supply from the chip.

The supply grid has M1 rails, M5 and M6 straps, and M8 and M9 straps of 1.6 um. ``VDD`` and ``VSS`` pins lie on the M9 straps, 21.6 um apart. The block takes the whole 3% static IR-drop limit within itself, with each SRAM drawing 1.4 mW, so the chip must feed every M9 pin with no drop of its own. IR drop of the chip's grid adds to the block's, so a chip that shares the limit must tighten the block's share, and the block must then be signed off again against it.

Views
-----

``make`` builds the hand-off views from a clean checkout: the GDS, LEF, Liberty at the slow, typical and fast corners, the netlist, SPEF and the constraints of both modes. The README gives the state of each and the run that produced it.
