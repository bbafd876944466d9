Floorplan of the six-engine derivative
======================================

The derivative is placed in its own outline of 292.032 x 59.4 um with the
ten-engine block's scripts, which take the engine count and outline from the
netlist and the settings and find every unit, macro and tie by its instance
name. Its settings (``flow/settings_e6.mk``) are revision 3's with the fixed
outline, whole-net extraction and the clock balance behind the gates. The
specification derives the plan ("Six-engine derivative", sections Outline and
Floorplan).

.. image:: ../doc/layout_e6_place.png

The placed derivative at the frozen RTL: macros in green, the tiles of two, one,
two and one engines between the west column and the centre's lists.

Placement
---------

========================================= =====================================
item                                      placed derivative (frozen RTL)
========================================= =====================================
utilization at the start, placed          51.9%, 58.7% with scan, taps, buffers
worst setup at placement (flow, SS)       +117.5 ps
scan                                      32 chains of 285 and 286 flops, 2
                                          lockup latches
spares                                    418 cells in 22 clusters, 1.23%,
                                          every site within 20.3 um
version ties                              8 beside the IDCODE capture flops
floorplan check                           102 passed, 0 failed
sign-off ``--early``                      PASS (lock, placement, exceptions,
                                          constrained, sdc)
========================================= =====================================

Placed timing is taken with scan stitched, the clock gates in, the derates of
the common constraints and the clock uncertainty, so it is well within 5% of
the period before the tree.

South pins of a one-engine tile
-------------------------------

A one-engine tile is 40.3 um wide, and its controller's 257 pins stand beside
its seed store over 19.2 um (13.4 a micron). At the first RTL the global route
ended two tracks over at the south edge of tile 1 and beside the centre. We
tried three floorplans against it, each judged at global route:

================================ ========== ========= ============ ==============
floorplan (first RTL)            overflow,  setup at  port skew,   outcome
                                 first,     global    slow corner
                                 repaired   route
================================ ========== ========= ============ ==============
pins beside the seed store       3, 2       +20.9 ps  -17.6/+25.5  kept
pins over every whole tile       7, 0       +8.9 ps   -27.5/+35.1  func -30.1 ps
pins over one-engine tiles only  4, 2       -28.6 ps  -20.2/+55.1  func -43.3 ps
tiles by cell and macro area     2, 2       +20.4 ps  -21.2/+18.8  func -23.6 ps
================================ ========== ========= ============ ==============

Pins over the seed store pull the controller's port registers to both sides of
the macro (x 77 and x 101 to 102 in tile 1, and above it), and the gated tree
that serves them reaches round the macro, 47 to 54 ps late at global route. The
mode check after the Vt recovery then stopped the stage (the ``scan_in[5]``
input path into tile 0 in func mode, whose budget follows the mean arrival).
Tiles sized by area (44.7 um for a one-engine tile, as the plan's estimate) kept
the overflow. The first floorplan stays. At the frozen RTL, with 64 flops fewer
in the register bank, the same floorplan routes globally with no overflow at
first or after repair, and detailed routing ends with no violation.

Delay buffers of the clock balance
----------------------------------

Revision 3's balance step puts about 390 delay buffers ahead of the gates, on
the full-rate clock. The derivative sets ``CLOCK_BALANCE_AFTER_GATES``, so a
gated group is delayed behind its gate. Both layouts below were built from the
same placement to the routed database, and the flow's power estimate (typical
corner) read each on the workload activity of its own routed netlist:

======================================= ================ ================
figure                                  ahead of gates   behind gates
======================================= ================ ================
delay buffers on the full-rate clock    229              18
delay buffers behind a gate             0                196
their power                             0.572 mW         0.048 + 0.201 mW
clock tree buffers, all                 4.667 mW         4.411 mW
clock gates                             0.136 mW         0.089 mW
standard cells                          23.469 mW        23.166 mW
setup and hold of the routed flow       +42.4, +7.7 ps   +37.6, +7.3 ps
======================================= ================ ================

The 18 left on the full-rate clock delay the free registers of a tap, and one
delays a macro. Behind the gates the buffers still run while their gate is
open, so the saving is 0.30 mW of standard-cell power rather than all of their
0.57 mW. The setting changes no released level (its default is off).

Commands: ``make place check-floorplan early REVISION=e6``; the trials with a
``BUILD`` folder of their own and the settings named; ``make power-activity
ACTIVITY_STAGE=final`` and ``make power-estimate`` with the routed database and
its parasitics, for ``build/e6`` and for a copy built with
``CLOCK_BALANCE_AFTER_GATES=0``.
