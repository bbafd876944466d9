Integration notes
=================

Grackle-BIST is placed once on the chip, as one flat block in a strip between
the memory subsystem to the north and the lockstep CPU cluster to the south,
with neighbours on both long edges and power bumps directly over it. Its
ports and registers are given in the Grackle-BIST interface specification, and
its floorplan, clocking and budgets in the Grackle-BIST specification. These
notes list what the chip top must provide and what it gets back.

The width of the north ports follows ``NUM_ENGINES``, which is 8 now and will be
set between 6 and 10 from the first synthesis. The chip top must take the count
from the delivered netlist.

Clocks and resets
-----------------

================ ================= =============================================
pin              edge              drive
================ ================= =============================================
``clk_core``     east, mid-height  core clock, 943 ps
``clk_fabric``   west              fabric clock, 2.5 ns
``tck``          west              test clock, 50 MHz at most, stopped in mission
``rst_core_n``   east              active low, synchronized inside
``rst_fabric_n`` west              active low, synchronized inside
``trst_n``       west              active low, see below
================ ================= =============================================

The three clocks are asynchronous to each other and need no phase relation. In
scan shift all three pins must be driven from one tester edge at 5 ns. The
external delays below count from the mean clock arrival at the block's port
registers, so the chip's clock tree must balance the block's insertion delay,
which the Liberty view will give, against the neighbours' registers.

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

=================== ====== ======== ====== ========== ==============
group               edge   layers   pins   clock      outside delay
=================== ====== ======== ====== ========== ==============
``mt_``             north  M5, M7   1,296  core       470 ps
``lt_``             south  M5, M7   1,028  core       425 ps
``ahb_``            west   M4, M6   90     fabric     1.0 ns
TAP                 west   M4, M6   5      tck        8 ns
``sys_``            east   M4, M6   72     core       330 ps
scan and test       east   M4, M6   66     shift      2 ns in shift
clocks and resets   both   M4, M6   6
=================== ====== ======== ====== ========== ==============

The outside delay is the neighbour's share of the period, for its own clock to
output, logic and wire on an input, and its wire, logic and setup on an output.
It holds in the functional, capture and macro-BIST modes. Each engine's and
controller's pins lie over its own span in bit order, so the collar of engine
``e`` and the chains of controller ``k`` should sit across the edge from them.

* Memory subsystem. Each collar must return read data on ``mt_rdata`` exactly
  two core cycles after the read, and it must ignore ``mt_wdata`` on reads,
  where it carries the expected data.
* CPU cluster. Its chains take ``lt_si`` and ``lt_se`` without a register of
  their own. The 425 ps must therefore cover the whole fanout of ``lt_se`` to
  the scan enables of a controller's chains, and we expect this to be the
  hardest budget on the chip side. ``lt_so`` must come from the last flop of
  each chain with no register in between, because the expected signatures
  assume at most three cycles from pin to signature.
* Each input is timed with a ``BUFx2_ASAP7_75t_L`` driving it and each output
  with 5 fF of load. A heavier load must be buffered outside the block.

Power
-----

The block takes VDD and VSS from bumps on a 50 um grid for each rail, with the
VSS grid offset from VDD by half a pitch. The VDD rows lie 8 and 58 um from the
south edge and the VSS row 33 um from it. The block's M8 and M9 straps land on
them. Signals use M1 to M7 and the grid uses M8 and M9, so no chip route can
cross the block.

Peak power is estimated at about 35 mW, of which the macros take 17 mW. The
block's static drop limit of 2.4% at peak covers the path from bump to cell.
If the chip puts a grid of its own between the bumps and the block, the two
drops add and the limit must be divided between them.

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

The TAP is a test port of the block, with a 4-bit IR and IDCODE
``0x1047B001``. It has no boundary-scan register, so it must not be placed in
the board's boundary-scan path. The chip's test logic must give the tester
``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``, on dedicated pins or
through its TAP selection.

A run is started by shifting MBIST_CTRL with the macro select, the set and the
start bit, and read back by shifting MBIST_STAT until VALID is set. A start is
refused unless the block is idle, so the system must let any boot load or
sequence end first. While macro BIST runs, ``sys_boot_ready`` is low and window
accesses and run-time starts are refused.

Scan
----

The block has 32 chains from ``scan_in[c]`` to ``scan_out[c]`` on the east
edge, with ``scan_en`` and ``test_mode`` beside them. Shift runs at 5 ns, with
2 ns of each period outside the block on the scan ports. Capture uses the
functional clocks with ``test_mode`` high and ``scan_en`` low. The clock gates
take ``scan_en`` on their test enable.

While ``test_mode`` is high the functional outputs follow the chains. In
particular ``lt_se`` can shift the CPU cluster's chains and ``mt_ce`` can start
collar operations, so the neighbours must ignore these ports, or the chip must
block them, while the block is in scan test.

Hand-off views
--------------

======================= ================================================ ===================
view                    contents                                         status
======================= ================================================ ===================
GDS                     layout with the macros merged                    not yet built
LEF                     outline, pins, blockages                         not yet built
Liberty                 port timing and clock insertion delay at the     not yet built
                        slow and fast corners
netlist                 final netlist with scan cells and lockup         not yet built
                        latches
SPEF                    parasitics of the routed block                   not yet built
SDC                     one file for each mode (``func``, ``shift``,     written, no slack
                        ``capture``, ``mbist``) in ``constraints/``      measured yet
scan chain definition   chains in order, lockup latches, non-scan flops  not yet built
TAP description         instructions, codes, data registers and fields   not yet built
======================= ================================================ ===================

The RTL is being written, the first synthesis of the full design has not run
yet, and the layout is in progress. Timing figures through the macros, including those in the Liberty
view, will be estimates while the macros have a typical view only.
