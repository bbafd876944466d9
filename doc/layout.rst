Layout from the clock tree to the hand-off views
================================================

The placed block is taken on by six more stages, each a Makefile target that
starts from the database the stage before it saved: ``cts``, ``grt`` (global
route and repair), ``route`` (detailed route), ``final`` (fill, final views and
extracted timing), and ``gds`` and ``views`` for the hand-off. ``eco`` runs a
round of repairs on the routed block when one is needed. Settings are in
``flow/settings.mk`` by stage, and the tools that run each step are listed in the
notes of the ``tools/`` folder. The 1.3 GHz grade runs the same stages in
``build/1g3/`` (``make ... GRADE=1g3``), with ``flow/settings_1g3.mk`` read over
the common settings. It sets only the core period, so both grades have the same
outline (``CORE_SIZE``, fixed at RTL freeze), pins, macro places and trees.

Core clock tree
---------------

The core clock follows the specification's floorplan section: an unloaded feed
from the east pin to the middle of the strip, then a balanced trunk.

- The feed has three buffers, one beside the pin and two repeaters about 52 um
  apart, and drives nothing but the trunk's root.
- The trunk has three levels below the root. Each level halves the span of the
  one above, so the eight taps lie at the odd sixteenths of the core width
  (every 38.9 um, from 20.0 to 292.5 um), each 7/16 of the width (136 um) of
  wire and four buffers from the root. The west and east columns each get a tap
  at their inner edge, and the centre, the widest column, gets two.
- Every register and clock gate hangs on the tap nearest to it along the strip.
  The tree builder grows the leaf trees below the taps.

Three details keep the branches level.

- A unit's registers can stray far from its gate; every engine's drop counter is
  placed by the sequencer, 130 um from its engine. A gate whose registers fall
  under several taps therefore gets a copy for each tap that holds six or more of
  them, with the same enables (21 copies at ten engines).
- Gates hang on the tap buffer itself and the free registers on a buffer of their
  own beside it, since a gated register is a gate and a tree level deeper.
- The tree builder does not balance its trees against each other. Each tree (one
  gate, or one tap's free registers) is therefore brought to the latest one by
  delay buffers in front of its root, each driving that single pin, until every
  tree is within 12 ps, half a delay buffer at SS. This took 142 buffers.

The SRAMs hang one trunk level above their tap, each through a buffer of its own
beside its clock pin, and delay buffers in front of that buffer bring the macro
60 ps ahead of the registers at the fast corner. The 60 ps are set at FF because
the macros' 50 ps hold time is the same at every corner while the lead grows to
about 100 ps at SS. The lead comes out of the write and address setup at the
macro, whose paths still have more slack than the block's worst one.

The fabric and TCK trees (94 and 153 registers, all in the west column) are
built by the tree builder alone. Clock wires are estimated at M5's resistance,
since the trunk and the upper leaf levels route on M4 to M7.

Timing repair
-------------

After the tree, the constraints are read again with the tree built, so that the
port budgets count from its mean arrival. Setup is repaired at SS and hold at SS
and FF, with a hold margin of 10 ps for the gap between estimated and extracted
wires (the routed block kept 8 ps of it, and sign-off read 6). The delay cells
(``HB1xp67`` to ``HB4xp67``), which synthesis leaves aside with the other small
cells, are allowed for hold.

SLVT cells go only where a path needs them. Repair sizes every cell of the
block in its first pass after the tree, also on paths that meet, and turns
many of them to SLVT. After the repairs of the tree and global-route stages,
``flow/vt_recover.tcl`` swaps each SLVT cell with more than 50 ps of setup slack
(``VT_RECOVER_MARGIN``) to its LVT twin, most slack first, and takes a swap
back if a pin it can affect falls below 50 ps or the hold margin. Clock
buffers and gates keep their cells. Every stage reports the SLVT cells on paths
with more than 100 ps of slack, and ``make slvt-report`` does so by unit on the
routed block. The record of this step is ``runs/closure_1g3.rst``.

The flow's constraints leave the three clocks unrelated, but in shift mode the
tester drives all three from one edge. Hold is therefore repaired a second time
in a session under the shift mode's own constraints, for the chains that change
clock. Every switching port gets a buffer at its pin if the placement left it
without one.

Most hold buffers sit on input ports. Their minimum delay of 0 counts from the
mean clock arrival, so the 5% early and late derates on about 220 ps of tree at
FF, the 10 ps uncertainty and the register's hold time leave each input about
40 ps short.

Routing
-------

Signals route on M2 to M7 and reach cell pins on M1. M8 and M9 carry only the
supply straps and pins that the floorplan's grid builds.

A north macro (42 um) and a south macro (21.6 um) together are taller than the
62.1 um core, so in every tile the fail log and the seed store close M1 to M4
along every horizontal line. East-west wires cross a tile either on M6 or by
stepping between the band above the seed store and the band below the fail log
through the gap between them. The floorplan keeps that gap at 6.5 um or more,
and global routing keeps no reserve on M5 to M7, which have no cell pins. M2 and
M3 keep 25% back for pin access and M4 10%. In the columns of the M5 straps
their via stacks already take a sixth of M4's tracks, and with 25% release 1.0
left single tracks over at global route (``runs/global_route_overflow.rst``).
The stage prints the tracks over capacity after the first route and after
repair, and both grades route with none.

An SRAM's M4 pins meet their tracks only where the macro's origin lies on the
48 nm M4 grid, so the south macros stand 36 nm above the core's edge.

Supply bumps
------------

The grid's M8 and M9 straps are 2.0 um wide, the widest these layers allow,
with one strap of each rail every 6 um, because the workload's 81.9 mW gave more
drop than the first, sparser grid could hold. Each rail's bumps lie on a 50 um
grid with the two grids half a pitch apart: VDD rows at 8 and 58 um from the
south edge and a VSS row at 33 um. ``make gds`` writes points every 2 um along
each M9 strap under a bump's 20 um footprint (``build/final/power_sources.toml``,
340 points on VDD and 231 on VSS) as the sources for sign-off's drop check.

Results
-------

Figures from the routed and extracted block at ten engines, from the layout of
release 1.0 (README, section Status). Timing figures rest on the SRAMs'
typical-only views and are estimates for paths through them.

=================================  ==================================  ==================
item                               measured                            target
=================================  ==================================  ==================
setup, worst (sign-off, SS)        +160 ps (shift, ``tdo``), +161 ps   0 or more
                                   in func, capture and mbist
hold, worst (sign-off, FF)         +7.1 ps                             0 or more
port registers from the mean       15 ps at most (sign-off)            within 30 ps
core clock insertion (sign-off)    345 ps mean at SS
clock slew at registers (TT)       21.5 ps                             60 ps at most
SRAM clock lead (flow extraction)  90 to 115 ps SS, 52 to 64 ps FF     about 60 ps at FF
global route overflow              5 tracks, none after routing        none
router violations                  0                                   none
hold buffers                       5,970 cells, 433 um2, 5.7%          under 8%
SLVT cells                         418 of 49,092 (0.9%)                28% at most
=================================  ==================================  ==================

``make mode-paths`` gives each mode's worst setup and hold path from the
flow's extraction, apart from the scan ports, and the shift-mode hold at every
lockup boundary. The record of the scan-port and lockup fixes is
``runs/closure_scan.rst``.

Hand-off views
--------------

``make views`` writes these into ``build/views/``, and ``make handoff`` collects
them with the GDS, the TAP description and the scan test protocol into
``build/handoff/`` with a manifest.

============================================  =====================================================
file                                          contents
============================================  =====================================================
``grackle_bist.lef``                          abstract, every routing layer closed over the die
``grackle_bist_slow.lib``, ``_fast``,         timing model of each corner, from the ``func`` mode
``_typical``
``grackle_bist_slow.spef``, ``_fast``,        parasitics of the routed block
``_typical``
``grackle_bist_MODE.sdc``                     constraints of each mode, written flat from the block
``grackle_bist.v``                            final netlist, fill and taps included
``grackle_bist_scan.def``                     the 32 scan chains as a DEF SCANCHAINS section, traced
                                              from the routed netlist
``grackle_bist_scan_chains.json``             the placement's chain table, which the trace must match
============================================  =====================================================

Each timing model is written in a session that holds its corner alone, since
with both loaded the fast model would take the slow clock-to-output, and from
constraints without the input driving cell, which the model would otherwise
count into every arc. The typical view is there because the power figure is
taken at TT. ``make view-check`` times every port of each view and of the
routed block at the view's corner, and the two agree within 0.7 ps. ASAP7 has
one set of extraction rules, so the three SPEF files hold the same extraction.
The GDS and its picture come from ``make gds``
(``build/final/grackle_bist.gds``, ``build/final/layout.png``); the SRAM cells in
it are empty, as the kit has no layout for them.

The picture ``doc/layout.png`` is ``build/final/layout.png`` of the release
layout, drawn by ``flow/layout_image.tcl`` in ``make gds``.

The 1.3 GHz grade's layout of release 1.1 (``build/1g3/final/layout.png``) is
shown below. Its macros, pins and outline are those of the 1.06 GHz grade, and
only the standard cells (grey) differ, since the grade has its own synthesis,
placement and repair at 769 ps.

.. image:: layout_1g3.png
   :alt: Layout of the 1.3 GHz grade, ten SRAM macros in green and standard cells in grey
   :width: 100%

Revision 2
----------

Revision 2 of the 1.06 GHz grade is an ECO on the routed database of release
1.1 (``flow/eco_rev2.tcl``, run by ``make final REVISION=rev2``), and its layout
is release 1.1's with 571 cells added. No release cell moved. The picture
shows the macros and the added cells alone. It is ``build/rev2/final/layout_eco.png``,
drawn by ``make gds REVISION=rev2`` from the routed DEF reduced to those cells
(``scripts/eco_cells_def.py``). Most of the added cells lie in the south half of
each tile, beside the MISR flops of the logic-test controller and the response
register of the seed store, and a few at the west end (register bank and TAP).
The ECO's runs are recorded in ``runs/eco_rev2.rst``.

.. image:: layout_rev2_eco.png
   :alt: Revision 2, the ten SRAM macros in green and the 571 cells that the ECO added in grey
   :width: 100%

Revision 3
----------

Revision 3 is a new layout of revision 2's function on the release's outline,
pins and macro places (``flow/settings_rev3.mk``, run by ``make final
REVISION=rev3``). It differs from the release flow in these settings:

- Synthesis reads RVT first, the scan flops and every clock buffer are RVT,
  and after each repair the Vt recovery turns SLVT to LVT and then LVT to RVT
  on paths with more than 50 ps, with at most 1 ps of setup given away below
  that floor for shifts that no watched pin shows. Paths that no mode times
  (the scan_en tree into the TAP and the bridge) keep a floor of 20 ps
  instead, which freed nine of the ten SLVT cells that release 1.3 left on
  relaxed paths.
  After the tree and global routing every mode is timed at both corners and
  must keep its setup and hold at or above zero (``flow/vt_modes.tcl``).
  ``make vt-modes-fails REVISION=rev3`` shows the check stopping on the
  clock-tree database timed in func at 700 ps (setup -193.5 ps).
- The leaves are BUFx4 in clusters of up to 40 within 60 um. The tree builder
  still gives about 16 sinks a leaf, so 713 leaves drive 11,456 clock pins.
- The repair stages read the constraints again once the tree's wires are
  estimated, and the hand-off views read the parasitics first.
- 26 spare-cell clusters are placed after scan stitching, and the eight
  version ties beside the IDCODE capture flops.
- Each SRAM's own clock gate takes the macro pin's place on the macro's trunk
  buffer and stands beside it, and the lead of 60 ps at FF is still measured
  at the macro pin. The 66 register gates hang on the taps like the unit
  gates, with 34 copies, and the balance step needs 392 delay buffers for 108
  groups. The floorplan check finds each macro clocked by the gate of its own
  wrapper.

Each setting was judged at the clock tree against the power of the stage and
its slack (``runs/power_rev3.rst``, ``runs/power_rev3_gated.rst``). Figures of
the routed block, from the recorded run ``signoff_record_rev3_gated`` and the
flow's extraction:

=================================  ==================================  ==================
item                               measured                            target
=================================  ==================================  ==================
setup, worst (sign-off, SS)        +63.2 ps in func, capture and       0 or more
                                   mbist, +92.6 ps in shift
                                   (``scan_in[0]``)
hold, worst (sign-off)             FF +6.5 ps, SS +26.6 ps             0 or more
port registers from the mean       19.8 ps (sign-off)                  within 30 ps
clock slew at TT                   49.0 ps (sign-off)                  60 ps
core clock insertion (flow)        514.3 ps at SS, 275.0 ps at FF
global route overflow              1 track over the adjusted M4        none
                                   capacity, free tracks remain
router violations                  0                                   none
hold buffers                       7,116 cells, 505 um2, 6.6%          under 8%
SLVT cells                         16 of 50,709, none above 100 ps     28% at most
clock gates                        76 in the RTL, 110 in the netlist
power of the workload (TT)         47.96 mW                            55.0 mW (goal)
=================================  ==================================  ==================

The first picture is ``build/rev3/final/layout.png``. The second shows the
macros, the 494 spare cells and the eight version ties alone
(``build/rev3/final/layout_spares.png``, drawn by ``make gds REVISION=rev3``):
two clusters in each column, one in each half of the strip, and the ties at
the west end beside the TAP.

.. image:: layout_rev3.png
   :alt: Revision 3, ten SRAM macros in green and standard cells in grey
   :width: 100%

.. image:: layout_rev3_spares.png
   :alt: Revision 3, the SRAM macros in green with the spare-cell clusters and version ties in grey
   :width: 100%

Revision 4
----------

Revision 4 is a new layout of its own RTL with revision 3's settings
(``flow/settings_rev4.mk``), in the same outline and with the same pins, macro
places, spare clusters and version ties. Two settings differ:

- Nets are extracted whole, which reads long wires closer to sign-off's
  extraction than the 50 ohm pieces of the earlier levels.
- A chain may not end on a collar's ``bist_active`` flop
  (``SCAN_TAIL_HELD``), which the mbist mode's case analysis holds, since that
  chain's ``scan_out`` would then have no timed path in the mode.

Release 1.5's revision 4 was a metal-only ECO of revision 3's routed database.
Its stage (``flow/eco_spares.tcl``, ``flow/eco_route.tcl``,
``scripts/def_splice.py``, ``flow/eco_final.tcl``) and its mask list
(``scripts/mask_list.py``) are no longer part of the build and run as they did
at commit ``333dd4d`` (``runs/eco_rev4.rst``).

.. image:: layout_rev4.png
   :alt: Revision 4, ten SRAM macros in green and standard cells in grey
   :width: 100%

Six-engine derivative
---------------------

The derivative ``grackle_bist_e6`` is a new layout of revision 4's function at
six engines in its own outline of 292.032 x 59.4 um (``make gds REVISION=e6``,
settings in ``flow/settings_e6.mk``). The floorplan, pin, macro, grid, trunk,
spare and chain scripts are the ten-engine block's, and take the engine count
and outline from the netlist and the settings. It differs from revision 3's
layout in these settings, each off for the released levels:

- The outline is fixed from its first synthesis at 52% and 5:1.
- Gated groups that reach their registers early are delayed behind their gates
  (``CLOCK_BALANCE_AFTER_GATES``), which leaves 18 delay buffers on the
  full-rate clock where revision 3's scheme put 229 on the same placement.
- Nets are extracted whole, as in revision 4.

The tiles of one engine are 40.3 um wide, and their controllers' pins stand
beside the seed store at 13.4 a micron (``runs/e6_floorplan.rst``). The routed
layout below is the one with the link across core reset
(``runs/core_reset_link.rst``).

.. image:: layout_e6.png
   :alt: The six-engine derivative, routed, with the ten SRAM macros in green
   :width: 100%
