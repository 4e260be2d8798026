First whole sign-off
====================

The first whole run of ``signoff run signoff/ips.toml -j 4`` read the layout rebuilt after the SRAM pair gap (layout of commit ``ae356bc``, RTL of ``b3765da``) and took 55 minutes. It passed 25 checks and failed four.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 950 s
   PASS  clocks       16 of 16 items passed, 1772 s
   PASS  ir           2 of 2 items passed, 2054 s
   PASS  gatesim      24 of 24 items passed, 2174 s
   FAIL  crossings    3 of 4 items passed, 276 s
   FAIL  drc          3 of 7 items passed, 2965 s
   FAIL  mutants      1 of 2 items passed, 3095 s
   SIGNOFF FAIL ips (not signed off): 25 passed; failed: mutants, crossings, drc, record

============================ ==========================
Figure                       Value
============================ ==========================
setup slack, func, SS        +24.0 ps
hold slack, func, FF         +4.0 ps
hold slack, shift, FF        +4.0 ps
static IR drop               1.12% (7.9 mV)
power, sustained workload    216.8 mW
placed cells                 115,390
utilization                  66.7%
router violations            0
DRC markers judged           1,676 in 4 rules
============================ ==========================

Crossings failed because the configuration named the ``tod_gray`` port as an asynchronous source. The port is captured on ``tod_clk``, and its capture register is not a synchronizer stage. With the entry limited to the time-of-day unit's registers, ``signoff run --only crossings`` passed 4 of 4 on the same layout.

DRC failed on the maximum vertical width of M6 (1,119 markers), V1 corner spacing (346) and V7 enclosure (207), all on the supply grid's stacked vias along the middle of the die, and on V0 width at four cells. The grid's via stacks at the spine have to be reworked, and the run was not repeated.

Mutants caught 25 of 30, one short of the bar, and record failed because no ``runs/signoff.csv`` exists yet. Both stand in ``signoff/pending`` with their figures.
