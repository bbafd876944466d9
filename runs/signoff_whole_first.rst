First whole sign-off run
========================

The first run of every check (``signoff_whole_first``) on the routed block at
ten engines ended in SIGNOFF FAIL: 20 checks passed, 9 failed, and 5 had nothing
to judge.

.. code-block:: text

   ERROR rtl          ... final.v:56035: ERROR: Cannot add cell `\core_clock_branch_1_0'
                      because a signal with the same name was already created
   FAIL  parasitics   57 of 51770 loaded nets have no or partial parasitics (unrouted or open?):
                      core_clock_branch_1_0, core_clock_branch_1_1, core_clock_branch_2_0, ...
   ERROR record       runs/signoff.csv has no row for grackle_bist

Eight of the nine (gatesim, equiv, rtl, structure, crossings, power, ir and
parasitics) had one cause. The clock trunk script named each trunk buffer's
output net after the buffer, and each clock-gate copy's net after the copy. A
Verilog netlist cannot hold a cell and a net of one name, and the parasitics
file maps both into one table, so the 57 clock nets of the trunk and the gate
copies got no parasitics and the netlist reader stopped. The flow's own timer
never noticed, because it keeps cells and nets apart. The nets now end in
``_out`` and ``_gclk``; the SPEF of the rebuilt layout has no shared name.

The ninth, ``record``, only asks for ``runs/signoff.csv``, which is written with
``--record`` once a run is clean enough to be the reference.

Checks that passed on this run: lock, size, placement, design, lvs, grid,
electrical, corners, slack (setup +160.7 ps, hold +5.9 ps), coverage, routing,
macros, bench, drc, mutants, clocks, exceptions, constrained, sdc and goals
(``bench_march_cycles`` 40,960).

=================  =====================  =====================
check              first run              after the rename
=================  =====================  =====================
failed checks      9                      see the next record
shared names       57                     0
setup, worst       +160.7 ps              
hold, worst        +5.9 ps                
=================  =====================  =====================
