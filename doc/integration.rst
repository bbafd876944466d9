Integration notes
=================

Grackle-BIST is placed once on the chip, as one flat block of 312.498 x
63.18 um in the strip between the memory subsystem to the north and the
lockstep CPU cluster to the south, with power bumps directly over it. Its
ports and registers are given in the Grackle-BIST interface specification, and
its floorplan, clocking and budgets in the Grackle-BIST specification. These
notes give what the chip top must provide and what it gets back. Figures come
from the routed block of the release (README, section Status), with the run
that made each.

The block is built with ``NUM_ENGINES`` = 10, so the north edge carries ten
collar interfaces. It comes in two speed grades, 1.06 GHz (core period 943 ps)
and 1.3 GHz (769 ps), which differ only where section Speed grades says.
Release 1.2 moves the 1.06 GHz grade to revision 2, which section Taking
revision 2 covers, and release 1.3 to revision 3, a new layout of the same
function with spare cells (section Taking revision 3). Release 1.4 completes
revision 3 with clock gating in its RTL and a new layout. Release 1.7 moves
the 1.06 GHz grade to revision 4, which adds the refused-write fault and the
link across core reset in a new layout of its own (section Taking revision
4). Release 1.6 adds the six-engine derivative
``grackle_bist_e6``, a separate part with revision 4's function in a smaller
outline (section Taking the six-engine part).

Hand-off
--------

``make handoff`` writes every view into ``build/handoff/`` with a manifest
(``MANIFEST.rst``) that gives each file's content, size and digest and the
commit that made it. Nothing of it is committed.

================================================ ==================================================
file                                             contents
================================================ ==================================================
``grackle_bist.gds``                             layout with the standard cells merged; the SRAMs
                                                 are instances of the kit's macros by name
``grackle_bist.lef``                             outline, pins, obstructions on M1 to M9 over the
                                                 whole die, supply straps on M8 and M9
``grackle_bist.v``                               final netlist with scan flops, lockup latches and
                                                 the tree
``grackle_bist_{slow,fast,typical}.lib``         port timing and clock insertion at SS, FF and TT
``grackle_bist_{slow,fast,typical}.spef``        parasitics of the routed block (the kit has one
                                                 set of RC rules, so the three are one extraction)
``grackle_bist_{func,shift,capture,mbist}.sdc``  the constraints of each mode, written flat
``grackle_bist_scan.def``                        scan chains as a DEF SCANCHAINS section
``grackle_bist_test_protocol.rst``               scan test protocol and the non-scan flops
``grackle_bist.bsdl``                            TAP instruction register, opcodes and IDCODE
``grackle_bist.icl``, ``.pdl``                   TAP data registers and the macro-BIST procedure
                                                 (IEEE 1687)
================================================ ==================================================

The SPEF is the flow's own extraction. Sign-off extracts again, and on long
M6 and M7 wires its parasitics read slower: the flow's SPEF reads revision 3's
shift path from ``scan_in[0]`` to the TAP's ``tdo`` flop 3.3 ps faster than
sign-off, and revision 4's same path and five paths from ``rst_core_n`` to the
register bank's ``bus_rdata`` 3.6 to 6.3 ps faster (about 92 ps and 164 to
208 ps of slack at sign-off). A top timed with this SPEF should keep that
margin on paths through these wires. Of the worst setup paths compared, the
1.06 and 1.3 GHz grades' read at most 2.1 ps faster than sign-off and the
derivative's at most 2 ps.

Each Liberty view is written in a session that holds its corner alone, without
the input driver, so that the top adds its own. ``make view-check`` times every
port of the view and of the routed block with each port at its clock's edge.
The worst setup and hold slack at each of the 2,876 timed ports agree within
0.7 ps at every corner (tolerance 2 ps). The views carry no derate, and the top
applies its own 5%, as the block's sign-off does.

Clocks and resets
-----------------

================ ================= =============================================
pin              edge              drive
================ ================= =============================================
``clk_core``     east, mid-height  core clock, 943 ps or 769 ps by grade
``clk_fabric``   west              fabric clock, 2.5 ns
``tck``          west              test clock, 20 ns, stopped in mission
``rst_core_n``   east              active low, synchronized inside
``rst_fabric_n`` west              active low, synchronized inside
``trst_n``       west              active low, see below
================ ================= =============================================

The three clocks are asynchronous to each other and need no phase relation. In
scan shift all three pins must be driven from one tester edge at 5 ns.

The port budgets below count from the mean clock arrival at the block's port
registers. The chip's tree must therefore balance the block's insertion delay
against the neighbours' registers. The insertion delay is in the Liberty views,
and the port registers lie close to it:

=================== ================== ================== ========================
clock, grade        insertion at SS    insertion at FF    port registers from mean
=================== ================== ================== ========================
core_clk, 1.06 GHz  350 ps (334-366)   210 ps (200-220)   -13 to +14 ps
core_clk, 1.3 GHz   348 ps (332-364)   209 ps (199-220)   -17 to +16 ps
core_clk, rev. 3    514 ps (494-538)   275 ps (263-288)   -19 to +17 ps
fabric_clk          66 to 68 ps        39 to 40 ps        within 1.2 ps
fabric_clk, rev. 3  126 ps             65 ps              within 2.0 ps
tck, 1.06 GHz       121 ps             71 ps              within 0.2 ps
tck, 1.3 GHz        90 ps              50 ps              within 0.5 ps
tck, rev. 3         127 ps             63 ps              within 0.6 ps
=================== ================== ================== ========================

These are the flow's figures (``make port-skew``) on the layouts of release
1.1 and of revision 3, whose tree is built of RVT buffers. Sign-off's clock check holds
every register on a port path within 30 ps of its clock's mean at every corner.
The SRAMs' clock pins lead the core registers by 90 to 115 ps at SS and 52 to
64 ps at FF, which the macros' hold needs.

Each reset is synchronized inside the block, so the chip may assert and release
it at any time. A reset of one domain alone leaves the other two running, as
described in the interface specification, section "Resets". With ``test_mode``
high the synchronizers are bypassed and the reset pins act directly, so the
tester must control them.

``trst_n`` must be low at power-up and stay low while no tester is attached,
for example through a pull-down or the chip's power-on reset. TCK is stopped in
mission mode, and only ``trst_n`` resets the TAP. ``tms`` needs a pull-up so
that the controller stays in Test-Logic-Reset when ``trst_n`` is released.

Ports and budgets
-----------------

Every functional port is registered next to its pin inside the block. The
outside delay is the neighbour's share of the period (its clock to output,
logic and wire on an input, and its wire, logic and setup on an output). It
holds in the functional, capture and macro-BIST modes. Each input is timed with
a ``BUFx2_ASAP7_75t_L`` driving it and each output with 5 fF of load. Every
switching port has a buffer of its own at the pin, so a heavier load must be
buffered outside the block.

=================== ====== ======== ====== ========== ============== ==============
group               edge   layers   pins   clock      outside delay  in shift
=================== ====== ======== ====== ========== ============== ==============
``mt_``             north  M5, M7   1,620  core       470 ps         470 ps
``lt_``             south  M5, M7   1,028  core       425 ps         425 ps
``ahb_``            west   M4, M6   90     fabric     1.0 ns         1.0 ns
TAP                 west   M4, M6   5      tck        8 ns           2 ns
``sys_``            east   M4, M6   72     core       330 ps         330 ps
``scan_in[0]``      east   M4, M6   1      tck        8 ns           2 ns
other scan ports    east   M4, M6   63     core       330 ps         2 ns
=================== ====== ======== ====== ========== ============== ==============

A scan port is timed on the clock of the flop at its end of the chain.
``scan_in[0]`` feeds the TAP's falling-edge ``tdo`` register at the head of
chain 0, so it belongs to ``tck``. Outside shift the scan ports carry no data.

Each engine's and controller's pins lie over its own span in bit order, so the
collar of engine ``e`` and the chains of controller ``k`` should sit across the
edge from them.

* Memory subsystem. Each collar must return read data on ``mt_rdata`` exactly
  two core cycles after the read, and it must ignore ``mt_wdata`` on reads,
  where it carries the expected data.
* CPU cluster. Its chains take ``lt_si`` and ``lt_se`` without a register of
  their own. The 425 ps must therefore cover the whole fanout of ``lt_se`` to
  the scan enables of a controller's chains, and we expect this to be the
  hardest budget on the chip side. ``lt_so`` must come from the last flop of
  each chain with no register in between, because the expected signatures
  assume at most three cycles from pin to signature.

Test modes
----------

============ ========= ======= =====================================================
mode         test_mode scan_en what the neighbours see
============ ========= ======= =====================================================
func, mbist  0         0       functional ports only
shift        1         1       every output may toggle on every shift cycle
capture      1         0       every output may toggle on each capture pulse
============ ========= ======= =====================================================

Every output comes from a scan flop, so while ``test_mode`` is high the
functional outputs follow the chains. In particular ``lt_se`` can shift the CPU
cluster's chains and ``mt_ce`` and ``mt_we`` can start collar operations. The
neighbours must ignore these ports, or the chip must block them, while the
block is in scan test. ``sys_busy``, ``sys_done`` and ``sys_fault`` carry no
meaning in scan test either.

The chains, the pin levels and the clocks pulsed in shift and capture are in
the scan test protocol that the hand-off includes. In short, the block has 32
chains of 355 or 356 flops (revision 1) between ``scan_in[c]`` and
``scan_out[c]`` on the east edge, two lockup latches on chain 0, and 15 flops
without scan (the reset synchronizers and the TAP controller, instruction and
request flops). Shift runs at 5 ns with 2 ns outside the block on the scan
ports. Capture uses the functional clocks with ``test_mode`` high and
``scan_en`` low. The clock gates take ``scan_en`` on their test enable.

Power
-----

The block takes VDD and VSS from bumps directly over it. Each rail's bumps lie
on a 50 um grid, the VSS grid half a pitch from the VDD one, with VDD rows at
8 and 58 um from the south edge and the VSS row at 33 um. The block's straps
on M8 and M9 (2.0 um wide, one of each rail every 6 um) land on them. Signals
use M1 to M7 and the grid uses M8 and M9, so no chip route can cross the block.

The workload (all ten engines and four controllers at once) takes the power
below at TT, at the grade's core clock. Sign-off's static drop at that load,
fed from the bumps' footprints, is held to 2.4% from bump to cell on each rail:

=========== ============= ============= ========== ==========
grade       workload      of it, SRAM   drop VDD   drop VSS
                          macros
=========== ============= ============= ========== ==========
1.06 GHz    81.9 mW       46.8 mW       1.89%      1.32%
rev. 3      48.0 mW       18.3 mW       1.34%      0.93%
1.3 GHz     100.2 mW      57.1 mW       2.10%      1.56%
=========== ============= ============= ========== ==========

Figures are sign-off's, from the recorded runs ``signoff_record_1g06``,
``signoff_record_rev3_gated`` and ``signoff_record_1g3``. Revision 3 gates
each macro's clock with its chip enable, so the macros' views charge only the
cycles that read or write them, and meets its goal of 55.0 mW
(``runs/power_rev3_gated.rst``). The macros' share includes the specification's power
for each macro, scaled to 1.3 GHz at the same energy per access in the fast
grade (3.07 and 1.84 mW against 2.5 and 1.5 mW). If
the chip puts a grid of its own between the bumps and the block, the two drops
add and the limit must be divided between them.

Speed grades
------------

The 1.3 GHz grade drops into the 1.06 GHz grade's place. For the chip top:

- Nothing changes at the pins. Ports, pin shapes and layers, pin order and the
  outline are the same, and the fast grade's sign-off proves it against the
  1.06 GHz routed layout (``frozen``). The macros sit in the same places, and
  the power straps and bump plan are the same.
- The core clock is 769 ps with 23.1 ps of setup uncertainty, and the
  crossings are bounded to 769 ps. The port budgets stay at the
  specification's 470, 425 and 330 ps, so the neighbours see the same external
  delay in both grades. The fabric clock, TCK and scan shift are unchanged.
- The insertion delay of the core clock is within a few ps of the 1.06 GHz
  grade's (table above), so a top balanced for one grade fits the other.
- Power and drop are higher, as the table above gives.
- Each grade has a hand-off package of its own (``build/handoff/`` and
  ``build/1g3/handoff/``), with views written from the grade's constraints.

Taking revision 2
-----------------

Revision 2 of the 1.06 GHz grade adds the signature registers and IDCODE
``0x2047B001``, as the interface specification gives in sections "Signature
registers" and "Revisions". It is an ECO of release 1.1's routed layout, and
its sign-off checks against that layout that ports, pins, pin order, outline,
placement and the clock tree are kept, apart from four new flops on existing
leaf clock nets. The 1.3 GHz grade stays at revision 1.

A chip that took release 1.1's 1.06 GHz views keeps its floorplan and its
routes to the block. These stay as they were:

- ports, pin shapes and layers, pin order and outline,
- macro places, power straps and bump plan,
- the port budgets and the clocks.

These change, and must be taken from the new package:

- Netlist, GDS, SPEF and Liberty views. The ECO adds
  571 cells and reroutes 1,276 nets, the new ones and their neighbours.
  The core clock's insertion delay is
  351.0 ps at SS and 210.1 ps at FF in the flow's extraction, against 349.9
  and 209.5 ps in release 1.1.
- Scan chain definition and test protocol. Four chains are one flop longer,
  each taking one tile's signature-read flag
  (``chain_8``, ``chain_14``, ``chain_18`` and ``chain_25`` hold 357 flops,
  the others 355 or 356), so the chip's scan patterns for
  the block must be made again.
- TAP description. The BSDL, ICL and PDL carry IDCODE ``0x2047B001``, and a
  test program that checks the block's IDCODE must expect it on this grade.
- Software. It may read ``LT_SIGNATURE`` to get the signature of a failing
  logic test for diagnosis. In revision 1 those offsets end in ERROR, so
  software that serves both grades must know which revision it runs on.

``make handoff REVISION=rev2`` writes the package of revision 2 into
``build/rev2/handoff/``, with its own manifest, and ``make handoff`` still
writes release 1.1's layout into ``build/handoff/``. The digests in the two
manifests show which files differ.

Taking revision 3
-----------------

Revision 3 is a new layout of revision 2's function for the 1.06 GHz grade,
with IDCODE ``0x3047B001``, spare cells and clock gating. Its sign-off checks
against release 1.1's layout that ports, pins, pin order and outline are kept.
Registers, ports, budgets and software are those of revision 2, cycle for
cycle.

Release 1.3's views of revision 3 were not signed off, since that layout
missed its power goal. Release 1.4 replaces them with the views of the gated
layout, which must be taken whole. Nothing at the pins changes between the two.

A chip that took the 1.06 GHz views of release 1.1 or 1.2 keeps its floorplan,
its routes to the block, the bump plan and the port budgets. These change, and
must be taken from the new package (``make handoff REVISION=rev3``, written
into ``build/rev3/handoff/``):

- Netlist, GDS, SPEF and Liberty views. Placement, clock tree and routing are
  new. The core clock's insertion delay is 514.3 ps at SS and 275.0 ps at FF
  in the flow's extraction, against 349.9 and 209.5 ps in release 1.1, and
  the port registers stay within 19.8 ps of its mean (the specification
  allows 30 ps). Each SRAM is clocked through a clock gate of its own beside
  its clock pin, 61 gates in all are new, and the netlist holds 110 clock
  gates with the copies that the clock stage makes.
- Scan chain definition and test protocol. The 32 chains are stitched anew
  (356 or 357 flops each), so the chip's scan patterns for the block must be
  made again. The spare flops are on no chain.
- TAP description. The BSDL, ICL and PDL carry IDCODE ``0x3047B001``.
- Power. The workload takes 48.0 mW at TT (section Power).

Spare cells
~~~~~~~~~~~

Revision 3 carries 494 spare cells (prefix ``spare_``) in 26 clusters, one in
each half of the strip in each of 13 columns, 1.19% of the placed cells. Every
standard-cell site lies within 21.0 um of a cluster centre. A cluster holds
two each of NAND2, NAND3, NOR2, NOR3, INVx2 and BUFx2, one XOR2, AOI21 and
OAI21, two scan flops, a tie-low and a tie-high cell. Gate inputs are tied to
the cluster's tie-low cell and outputs are open. The spare flops are clocked by
the nearest ungated leaf of the core clock, with D, SI and SE tied low.

The spares serve a fix of a few gates, or one or two flops, at one place,
within reach of two or three clusters. A change the size of revision 2 (a
64-bit mux in each tile) needs all layers. The table below is written by
``make spare-table REVISION=rev3`` (``scripts/spare_table.py``) from the
placement's cluster table, which also gives each cluster's place:

======== ======== =============== ======== ======== ========== ======
region   clusters NAND, NOR, XOR  INV, BUF AOI, OAI scan flops ties
======== ======== =============== ======== ======== ========== ======
west     2        18              8        4        4          4
tile 0   6        54              24       12       12         12
tile 1   3        27              12       6        6          6
centre   4        36              16       8        8          8
tile 2   5        45              20       10       10         10
tile 3   4        36              16       8        8          8
east     2        18              8        4        4          4
======== ======== =============== ======== ======== ========== ======

The IDCODE version comes from four tie cells beside the capture flops
``u_tap.dr_shift[28]`` to ``[31]``, each with a spare tie of the other value
(``u_tap.u_version.u_version_k`` and ``u_spare_k``, Grackle-BIST
specification, section Revision 3). A metal-only change of the version moves
the capture input of a bit from its tie to the spare beside it.

Taking revision 4
-----------------

Revision 4 raises the configuration fault on a write that the register bank
refuses for the key, shows the AHB bridge every core reset through a link
between the bridge and the bank, and carries IDCODE ``0x4047B001`` (interface
specification, sections "Key and watchdog", "Core reset" and "Revisions"). It
is a new layout of its RTL with revision 3's measures and a drop-in for
revision 3: ports, pins, pin order and outline are revision 3's, and sign-off
checks them against revision 3's routed DEF.

A chip that took revision 3 of release 1.4 keeps its floorplan, its routes to
the block, the bump plan and the port budgets. These change, and must be taken
from the new package (``make handoff REVISION=rev4``, written into
``build/rev4/handoff/``):

- Netlist, GDS, SPEF and Liberty views. Placement, clock tree and routing are
  new, and every mask differs from revision 3's. The flow's insertion delays
  (``make port-skew REVISION=rev4``) are below. ``tck`` arrives about 110 ps
  later than in revision 3, because the TAP's ``tdo`` flop, the falling-edge
  head of ``chain_0``, was placed at x = 163 um and its tree has one more
  level.
- Scan chain definition and test protocol. The 32 chains are stitched anew
  (356 or 357 flops each), so the chip's scan patterns for the block must be
  made again.
- TAP description. The BSDL, ICL and PDL carry IDCODE ``0x4047B001``.
- Software. A refused write leaves ``STATUS.CFG_FAULT`` set and raises
  ``sys_fault[2]``. Software that writes key-protected registers while locked
  on purpose must clear the fault afterwards (``CTRL.CLEAR_FAULTS``). After a
  core reset the bridge answers every transfer with ERROR until it has seen
  the link up again, at most 5 core cycles plus 8 fabric cycles after the
  release.

=================== ================== ================== ========================
clock               insertion at SS    insertion at FF    port registers from mean
=================== ================== ================== ========================
core_clk            516.5 ps (494-535) 276.7 ps (264-293) -22 to +16 ps
fabric_clk          128.0 ps           65.3 ps            within 1.2 ps
tck                 237.0 ps           114.5 ps           within 0.7 ps
=================== ================== ================== ========================

Spare cells. Revision 4 places revision 3's 494 spares in the same 26
clusters, all of them free (``make spare-table REVISION=rev4``), with the
version ties at the west end.

Taking the six-engine part
--------------------------

The six-engine derivative (``grackle_bist_e6``) serves the family's smaller
microcontroller, whose memory subsystem has six collars. It is revision 4's
function built with ``NUM_ENGINES`` = 6 for the 1.06 GHz grade, and a separate
part with IDCODE ``0x1047C001`` (PART_NUMBER ``0x047C``, VERSION 1). The
ten-engine block keeps ``0x047B``. Clocks, resets, port budgets, test modes,
boot load and macro BIST are as described above. The layout is new, in a
smaller outline with the same neighbours and pin sides. Its figures come from
the layout with the link across core reset, which the recorded run
``signoff_record_e6_link`` took to SIGNOFF PASS with all own checks passed
(run record "Link across core reset").

Outline and pins
~~~~~~~~~~~~~~~~

The core is 290.952 x 58.32 um (216 rows), sized from the first synthesis at
52% and 5:1, and with the margin of 0.54 um the die is 292.032 x 59.4 um
(17,346.7 um2). The north edge carries 972 pins (six engines of 162) and the
south edge 1,028 (four controllers of 257), with the layers and bit order of
the ten-engine block. Tile k holds controller k. The pitch below is the mean
from the first pin centre to the last of each unit in the hand-off LEF:

======= ================ ================== ================== ============
tile    x (um)           engines            north pitch        south pitch
======= ================ ================== ================== ============
tile 0  23.49 to 79.87   0 and 1            0.138, 0.116 um    0.133 um
tile 1  79.87 to 120.15  2                  0.168 um           0.072 um
tile 2  177.23 to 233.6  3 and 4            0.123, 0.139 um    0.136 um
tile 3  233.6 to 273.89  5                  0.138 um           0.069 um
======= ================ ================== ================== ============

The west edge (97 pins) and the east edge (140) keep the ten-engine ports in
the same order and on the same layers, up to 4.54 um lower. The port table of
the six-engine derivative (Ports of the six-engine derivative) gives the span
of each port in both blocks.

In a one-engine tile the controller's 257 pins are not spread over the
40.3 um tile. They stand beside its seed store in 19.2 um of the edge (x
101.148 to 119.532 in tile 1 and 233.820 to 251.436 in tile 3), at 13.4 a
micron against 7.3 over a two-engine tile. The CPU cluster's chains of
controllers 1 and 3 must meet them there on M5 and M7. Pins spread over the
whole tile missed the port skew (Grackle-BIST specification, section
Six-engine derivative).

Supply bumps
~~~~~~~~~~~~

The grid is the ten-engine block's, cut to the new outline. It assumes bumps
at the same offsets from the block's south-west corner, each covering 20 um of
the M9 straps:

====== =========== ======================== ============ ============
rail   row y (um)  bump x (um), every 50    six engines  ten engines
====== =========== ======================== ============ ============
VDD    8           25 to 275                6            6
VDD    58          25 to 275                6            6
VSS    33          0 to 250                 6            7, to 300
====== =========== ======================== ============ ============

The chip's bump map must provide these 18 bumps. The VSS bump at x = 300 um
falls off the 292.032 um die, and VSS feeds the east end from the bump at
x = 250 um. Sign-off judges both rails from these points, and a map that
moves or leaves out a bump must be judged again.

Clock insertion
~~~~~~~~~~~~~~~

The trunk is rebuilt for the shorter strip, and the chip's tree must be
balanced with these figures:

=================== ================== ================== ========================
clock               insertion at SS    insertion at FF    port registers from mean
=================== ================== ================== ========================
core_clk            491 ps (471-508)   264 ps (250-280)   -16 to +16 ps
fabric_clk          97.9 ps            50.0 ps            within 4.4 ps
tck                 225.4 ps           110.3 ps           within 1.2 ps
=================== ================== ================== ========================

These are the flow's figures (``make port-skew REVISION=e6``) on the recorded
layout. Against revision 4 the core clock arrives about 25 ps earlier at SS.
``tck`` arrives about 100 ps later than in revision 3, as in revision 4,
because the TAP's ``tdo`` flop was placed at x = 139 um, about 120 um east of
the TAP, and its tree has one more level. Sign-off holds the port registers
within 17.2 ps of the mean of their clock. The SRAM clock pins lead by 92 to
127 ps at SS and 46 to 63 ps at FF.

Power and drop
~~~~~~~~~~~~~~

Peak load is the workload, with all six engines and four controllers running
and every macro active (Grackle-BIST specification, section Power and IR
drop). At TT and 943 ps it takes the power below, and sign-off's static drop
at that load is held to 2.4% per rail:

============ ========== =============== ============ ========== ==========
level        workload   standard cells  SRAM macros  drop VDD   drop VSS
============ ========== =============== ============ ========== ==========
six engines  41.40 mW   23.11 mW        18.30 mW     1.09%      1.41%
revision 4   47.99 mW   29.69 mW        18.30 mW     1.17%      0.87%
============ ========== =============== ============ ========== ==========

Figures are sign-off's (``signoff_record_e6_link`` and
``signoff_record_rev4_link``), with the macros' share from sign-off's power
report. The worst drop of both rails lies in tile 3 at x = 237 um, mid-height.
Each rail was solved at the 41.4 mW of the workload alone. No other peak figure was measured, and 1.25
times peak was not run, because the limit of 2.4% already allows for it. Power
and drop are estimates, because the SRAMs have typical views only (section
Estimates).

Software
~~~~~~~~

The interface specification gives what software sees of engines 6 to 9
(section "Engines that are not built"):

- A March entry with UNIT 6 to 9 raises the sequence fault (``sys_fault[1]``,
  ``STATUS.SEQ_FAULT``), as any UNIT not below ``NUM_ENGINES`` does. It is
  refused at decode, and no engine is selected.
- ``DROP 6`` to ``DROP 9`` (0x0058 to 0x0064) read 0 with OKAY. A write to
  them ends in ERROR without effect or configuration fault. Bits 9:6 of
  ``RESULT`` read 0 after every sequence.
- Fail logs 1 and 3 serve one engine each, and the engine field of a fail
  record is 0 or 1.
- The TAP gives IDCODE ``0x1047C001``.

A list written for the ten-engine part loads without a boot fault. Its walk
stops with the sequence fault at the first entry that names engine 6 to 9.
Units dispatched before that entry run to their end, and the sequence then
ends with ``sys_done``. Nothing after the entry is dispatched, logic tests
included, and no test runs on a missing engine. Lists for the derivative must
therefore name engines 0 to 5 only.

Hand-off package
~~~~~~~~~~~~~~~~

``make handoff REVISION=e6`` writes the package into ``build/e6/handoff/``
with a manifest. It holds the files of the ten-engine package (section
Hand-off), all written from the derivative's layout, and each must be taken
from it:

- GDS, LEF, netlist, SPEF and Liberty views, with the constraints of the four
  modes. ``make view-check`` finds the views within 1.0 ps of the routed block
  at each of the 2,228 timed ports.
- Scan chain definition and test protocol. The 32 chains hold 285 or 286
  flops, with two lockup latches and 15 flops without scan. A load or unload
  takes 286 shift cycles, and the chip's scan patterns must be made anew.
- TAP description. The BSDL, ICL and PDL carry IDCODE ``0x1047C001``.

Apart from the view check and the port table, nothing compares the package
with the ten-engine one yet.

Keep-outs
---------

The block's LEF closes every metal from M1 to M9 over the whole die, so no
chip route can cross it. The chip reaches the block's supply straps on M9 only
through the bumps over it. The ten
SRAMs stand inside the outline with halos of 2.16 um and 1.08 um, so nothing of
the chip may be placed inside the outline.

Boot at cold boot
-----------------

At cold boot the macros hold no valid data, so the system controller must load
every list and seed word that the boot sequence uses. The steps are:

1. Release ``rst_core_n`` once ``clk_core`` runs, and wait for
   ``sys_boot_ready``.
2. Send the header from the one-time-programmed record, with the lengths of the
   boot list and of each seed store.
3. Send the load records (boot list first, then seed stores 0 to 3) and the
   checksum. A full load is 1 + 256 + 4 x 128 + 1 = 770 records.
4. ``sys_busy`` stays high while the boot sequence runs. When ``sys_done``
   rises, read the result from ``sys_fault``.
5. If the boot fault is raised, send the whole record set again from its
   header.

A header with all lengths zero runs what the macros already hold. This is
useful only after a core reset alone, through which the macros keep their
contents. Outside a boot fault the port takes no further header until the next
core reset.

After macro BIST
----------------

Macro BIST leaves each tested macro at zero. Before the next sequence the
lists and seeds must be loaded again, either by software through the AHB
windows after unlocking with the key, or by a core reset and a new boot load. A
sequence started without a reload ends in a sequence fault or an invalid logic
test. It never passes.

Macro BIST through the TAP
--------------------------

The TAP is a test port of the block, with a 4-bit IR and IDCODE ``0x1047B001``
(``0x2047B001`` in revision 2). It has no boundary-scan register, so it must
not be placed in the board's boundary-scan path. The chip's test logic must
give the tester ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``, on dedicated
pins or through its TAP selection. The hand-off's BSDL, ICL and PDL describe it
for chip-level test tools, and the TAP-run macro-BIST netlist simulation plays
the PDL procedure from them.

A run is started by shifting MBIST_CTRL with the macro select, the set and the
start bit, and read back by shifting MBIST_STAT until VALID is set. A start is
refused unless the block is idle, so the system must let any boot load or
sequence end first. While macro BIST runs, ``sys_boot_ready`` is low and window
accesses and run-time starts are refused.

Estimates
---------

The three SRAM macros have a typical timing view only. Their cell delays carry
a 10% derate in every mode, and every figure that rests on them is an
estimate: the macro paths in the Liberty views, the SRAM clock lead, the
workload power and the drop that follows from it.
