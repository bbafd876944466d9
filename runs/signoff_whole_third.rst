Third whole sign-off run
========================

The third whole run (``signoff_whole_third``), on the layout rebuilt with the
denser supply grid and with ``ahb_htrans[0]`` listed, gave SIGNOFF PASS. It was
run with ``--record``, and ``runs/signoff.csv`` holds its figures as the
reference for the ``record`` check of later runs.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 251 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  electrical   25 of 25 items passed, 328 s
   PASS  slack        84 of 84 items passed, 329 s
   PASS  corners      17 of 17 items passed, 329 s
   PASS  bench        17 of 17 items passed, 376 s
   PASS  crossings    15 of 15 items passed, 377 s
   PASS  routing      6 of 6 items passed, 557 s
   PASS  rtl          6 of 6 items passed, 659 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  macros       15 of 15 items passed, 772 s
   PASS  coverage     3 of 3 items passed, 779 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  power        5 of 5 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 918 s
   PASS  ir           2 of 2 items passed, 943 s
   PASS  exceptions   3 of 3 items passed, 1930 s
   PASS  clocks       44 of 44 items passed, 1932 s
   PASS  constrained  33 of 33 items passed, 1933 s
   PASS  sdc          40 of 40 items passed, 1939 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grackle_bist: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures, with the second run for comparison:

=====================================  ======================  ======================
figure                                 second run              third run
=====================================  ======================  ======================
setup slack, worst (func, SS)          +80 ps                  +121 ps
hold slack, worst (FF)                 +7.8 ps                 +6.7 ps
port registers from the mean (SS)      21 ps                   14 ps
clock slew at registers (TT)           22 ps                   22 ps
static drop VDD / VSS                  2.82% / 4.82%           1.73% / 1.36%
power of the workload (TT)             81.9 mW                 81.8 mW
cell area                              7,701 um2               7,663 um2
=====================================  ======================  ======================

Both worst setup paths start at ``scan_in[0]``, which the constraints time
against ``core_clk`` although its chain starts in the fabric domain. The path is
real in the netlist but carries no data outside shift, and the repair spent an
inverter chain on it. Constraining the scan ports of the fabric and TCK chains on
their own clocks is left open.

The project's own checks on the same routed netlist passed: scan shift through
all 32 chains, the TAP-run macro BIST (four runs, with and without stuck bits),
the four-state reset check of the RTL and the routed netlist, the floorplan check
(94 items), SLVT share 1.5%, hold buffers 5.9% of cell area, port registers
within 14.3 ps of the mean at SS and 9.3 ps at FF, and equivalence of the routed
netlist with the placed one and of the placed one with the RTL.

Clean rebuild
-------------

``make signoff`` on a clean checkout of commit ``8b3f742`` (``signoff_clean``)
rebuilt the block from the RTL, ran the whole command and then every own check:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-sim: PASS, 32 of 32 chains shift with their listed length and inversion
   mbist-sim: PASS, IDCODE 1047b001, register lengths as specified, 4 runs of March C- on 10 macros
   reset-sim: PASS, 10 control outputs known in 651 samples after reset
   signoff: the sign-off command and every own check passed
