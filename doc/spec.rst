Grackle-BIST specification
==========================

Grackle-BIST is the self-test controller of the safety microcontroller. At
power-up it runs the boot-time self-test that a one-time-programmed record
selects, and in the field it runs the tests that software starts over
AHB-Lite. A sequencer walks linked lists of test entries and hands memory tests
to ten March engines (six in the derivative of section Six-engine derivative)
and logic tests to four logic-test controllers, which all run in parallel. The
engines drive memory collars in the memory subsystem to the north. The
controllers drive 128 scan channels each into the lockstep CPU cluster to the
south. Ten single-port SRAM macros inside the block hold the lists, the seeds
and the fail logs, and they are tested by macro BIST through an IEEE 1149.1
TAP.

The block is one flat level in ASAP7 of about 50,000 cells and ten macros, in a
5:1 strip. The core clock is 943 ps (1.06 GHz) at SS, 0.63 V and 100 C, and
a fast speed grade of the same block, with the same pins and outline, runs it
at 769 ps (1.3 GHz). Revision 2 of the 1.06 GHz grade adds registers from
which software reads the logic-test signatures (section Revision 2). Ports,
registers, record formats and reset behaviour are given in the Grackle-BIST
interface specification, and this document does not repeat them. Figures that
rest on the SRAM macros are estimates, because the macros have a typical view
only.

Units
-----

The top level is ``grackle_bist`` with the parameter ``NUM_ENGINES``. Engines
are built in one generate loop and the fail logs, seed stores and controllers in
a loop over the four tiles, and those instance names carry the loop index.

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - module
     - instances
     - clock
     - contents
   * - ``gb_march_engine``
     - ``g_engine[e].u_engine``
     - core, gated
     - element sequencer, address and background generator, port registers,
       expected-data delay line, 72-bit compare, fail FIFO, drop counter
   * - ``gb_lbist_ctrl``
     - ``g_tile[k].u_lbist``
     - core, gated
     - parameter load, 64-bit PRPG, phase shifter, X mask, compactor, 64-bit
       MISR, shift, capture and pattern counters, signature compare
   * - ``gb_fail_log``
     - ``g_tile[k].u_fail_log``
     - core
     - round-robin arbiter, record count, 256x32 macro
   * - ``gb_seed_store``
     - ``g_tile[k].u_seed``
     - core
     - 128x64 macro of one controller
   * - ``gb_tile_repeater``
     - ``g_tile[k].u_tile``
     - core
     - repeater registers of the dispatch, access and done buses
   * - ``gb_list_store``
     - ``u_boot_list``, ``u_run_list``
     - core
     - 256x64 macros of the boot and run-time lists
   * - ``gb_sequencer``
     - ``u_seq``
     - core, gated
     - list walker, outstanding bits, dispatcher, result collector
   * - ``gb_macro_owner``
     - ``u_owner``
     - core
     - owner register of the ten macros, access bus
   * - ``gb_boot_port``
     - ``u_boot``
     - core
     - boot handshake with skid buffer, header and checksum checks, load
       writes, east-edge outputs
   * - ``gb_reg_bank``
     - ``u_regs``
     - core
     - registers, key, configuration watchdog, windows
   * - ``gb_ahb_bridge``
     - ``u_ahb``
     - fabric
     - AHB-Lite slave, four-phase request to the register bank
   * - ``gb_tap``
     - ``u_tap``
     - tck
     - 1149.1 controller, IR, IDCODE, BYPASS, MBIST_CTRL, MBIST_STAT
   * - ``gb_mbist_ctrl``
     - ``u_mbist``
     - core
     - TAP handshake, command to the collars, results
   * - ``gb_mbist_collar``
     - ``u_collar`` in each store
     - core
     - March generator and compare for its macro, functional/BIST mux
   * - ``gb_reset_sync``
     - ``u_rst_core``, ``u_rst_fabric``, ``u_rst_tap``
     - own clock
     - reset synchronizers

SRAMs, clock gates and synchronizers are used only through their wrappers:
``gb_sram_sp`` picks the macro by depth and width, ``gb_clock_gate`` holds
``ICGx2_ASAP7_75t_L``, and ``gb_sync`` is the two-flop synchronizer.

Data flow
---------

Boot
~~~~

After core reset the boot port raises ``sys_boot_ready`` and waits for a
header. A valid header asks the owner register for the macros. The load records
then go over the access bus into the boot list and the seed stores, each from
its address 0 and only as far as the header's lengths say, and the closing
record is checked against a running XOR. ``sys_boot_ready`` comes from a
register and falls one cycle after the port decides to stop, and the port's input
register holds a record that arrives in that cycle, so no transferred record is
lost.

A correct load passes the macros straight to the sequencer at the head pointer
of the header, and no other request can take them in between. A failed check raises
the boot fault, returns the macros and leaves the port waiting for a header. The
type code, the per-memory lengths and the checksum are needed because a core
reset in mid-load would otherwise let the next load record be decoded as a
header.

Sequencing
~~~~~~~~~~

The sequencer reads one entry a cycle from its list (data one cycle after the
read), follows the next pointer and dispatches March and logic entries without
waiting for them to end. For each engine and controller it keeps an outstanding
bit that is set in the dispatch cycle and cleared only by that unit's done
event. Dispatch and wait-for-all look at these bits alone. A unit's busy flag
reaches the centre several cycles after the dispatch has left it, and a
sequencer that used it would send a second entry to a unit that had not yet
started the first, or find all units idle just after a dispatch.

Dispatch is a registered broadcast bus (``dispatch_t``). The sequencer drives it
from the centre into one repeater register in each tile, and a unit takes the
word only in a cycle in which it is valid and names that unit. The configuration
fields (fail logging and capture cycles) ride in the same word. A unit
therefore samples configuration only at dispatch, and no configuration path
spans the strip. Done events, fail flags, the fail logs' busy flags and store responses
come back through the same repeater registers.

A walk stops at an end entry or at a sequence fault. In both cases nothing more
is dispatched, and the sequencer waits until every outstanding bit is clear and
no fail log has a record in flight before it tells the owner register that the
sequence has ended. Only then are ``sys_done`` raised and the macros released.
Without this wait a run could report done before a failure had come back, and a
TAP start could take the macros from a controller that still had checkpoints to
read.

March engine
~~~~~~~~~~~~

An engine puts out one operation a cycle with no bubble at element turns or at
the address wrap. Its pipeline is:

1. The element sequencer and the address and background generator form the
   operation, and the port registers put it on ``mt_ce``, ``mt_we``,
   ``mt_addr`` and ``mt_wdata``.
2. For a read, the expected word, element, read index and address go down a
   delay line of ``MT_LATENCY`` stages, so that they line up with the data on
   ``mt_rdata``.
3. ``mt_rdata`` is registered next to its pins, beside the end of the delay line.
4. In the next cycle the 72 bits are compared with the expected word and
   OR-reduced, and the difference is registered with its fail flag.
5. The record (first failing bit, more-than-one flag and the delayed fields) is
   encoded and pushed into the four-entry fail FIFO.

The compare is the longest logic in the block, about ten gates, and it sits
next to the ``mt_rdata`` registers so that the 72-bit buses stay local.

The engine never stalls, because a stall would change the March timing under
test. A fail log takes one record a cycle, while the last element of either set
reads in each cycle. Engines that fail all their reads therefore overrun their
FIFOs, and the excess is dropped and counted in ``DROP``. The FIFO only absorbs
bursts.

Fail logs
~~~~~~~~~

Engine ``e`` logs into fail log ``floor(4e / NUM_ENGINES)``, which gives these
groups:

=============== ========== ========== ========== ==========
``NUM_ENGINES`` log 0      log 1      log 2      log 3
=============== ========== ========== ========== ==========
6               0, 1       2          3, 4       5
7               0, 1       2, 3       4, 5       6
8               0, 1       2, 3       4, 5       6, 7
9               0 to 2     3, 4       5, 6       7, 8
10              0 to 2     3, 4       5 to 7     8, 9
=============== ========== ========== ========== ==========

Each log grants the heads of its engines' FIFOs in round-robin order. A fixed
priority would starve the last engine of a three-engine log when all of them
fail on the same cycles. At six engines the logs serve 2, 1, 2 and 1 engines,
so no log has three, and a log with one engine takes every record of an engine
that fails all its reads, since the engine makes at most one a cycle. The
taken record is written to the macro in the next cycle at the record count.
Records past the 256th are taken and discarded, so that the FIFOs keep
draining. The log's busy flag is high while a taken record is not yet written,
and the sequencer waits for it before it ends a sequence.

Logic-test controller
~~~~~~~~~~~~~~~~~~~~~

On dispatch a controller reads its parameter block from its seed store. A zero
PRPG seed, shift count or pattern count ends the test as invalid before the
first window. Without this check a seed store that macro BIST had cleared, with
only the list loaded again, would pass with zero signatures on both sides.

The shift path runs from the PRPG register through the phase shifter (three
taps XORed per channel) into the ``lt_si`` output registers at the pins.
``lt_se`` also comes from a register. The response path runs from the ``lt_so``
input registers at the pins through the X mask, the XOR of channel ``i`` with
channel ``i + 64`` and the MISR step into the MISR, all in one cycle. A value on
the pin is therefore in the MISR two cycles later, inside the three cycles that
the expected signatures allow.

The fold enable is the ``lt_se`` output register delayed by one cycle, which
matches the ``lt_so`` input register. It is held off through the first window,
whose unload is the chains' state from before the test (unknown in four-state
simulation), and the MISR keeps its seed until the first capture. Expected
signatures are compared against the store's read data in the cycle after the
read.

The south edge is the tightest place in the block. A controller's 128 ``lt_so``
registers sit next to their pins along the 37 um of its tile that the seed
store leaves free, and all of them must reach the MISR in one cycle. With the
MISR and the compactor placed in the middle of that span, the farthest
register is about 19 um away through three gate levels.

Register interface
~~~~~~~~~~~~~~~~~~

The bridge takes an address phase and rejects a wrong size or alignment by
itself. Any other transfer becomes a four-phase request to the register bank
with the address, direction and write data held stable, and ``ahb_hreadyout``
stays low until the answer is back. The bank executes the request, including a
window access through the owner register, and returns the read data with an
error or abort flag. The low half of a 64-bit window write is held in the bank.

The key state, the lock and the watchdog are in the bank on the free core clock.
The bank also drives a core-alive level to the bridge, low in core reset, so
that the bridge can answer ERROR while the core domain is in reset.

Macro BIST and the owner register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The owner register (``u_owner``) grants the ten macros to one holder at a time
and decides each request and refusal in the cycle in which it arrives, with the
states and priority given in the interface specification, section "Macro
ownership". It also drives the access bus, which carries both boot load writes
and window accesses to the stores. A store answers only accesses to its own
number, a fixed number of cycles later, and the responses are ORed on the way
back.

A start from MBIST_CTRL crosses from the TAP to ``u_mbist`` as a four-phase
request. ``u_mbist`` ignores it while its synchronized ``trst_n`` is asserted
and otherwise asks the owner register. An accepted run clears VALID and sends
one command (select and set) to all collars. Each selected collar switches its
macro to the BIST side of its mux, runs the set over all words with the solid
background at the core clock and holds done, fail and the first failing
address. When all selected collars have finished, ``u_mbist`` raises VALID and
releases the macros.

The collars start in the cycle after the grant, and the TAP drops its request
when it sees the acknowledge. The results are loaded only when a run ends,
together with VALID, and the TAP takes them only while its synchronized VALID
is high. The shortest run, 1,280 core cycles, far outlasts the two TCK edges in
which that copy of VALID falls, so a Capture-DR never takes results that are
changing.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 36 10 16 18

   * - macro
     - use
     - count
     - size (um)
     - area (um2)
   * - ``fakeram_256x64``
     - boot list, run-time list
     - 2
     - 16.72 x 42.0
     - 1,404
   * - ``fakeram7_128x64``
     - seed stores (parameter blocks, masks, signatures)
     - 4
     - 16.72 x 21.6
     - 1,445
   * - ``fakeram7_256x32``
     - fail logs
     - 4
     - 8.36 x 42.0
     - 1,404
   * - total
     -
     - 10
     -
     - 4,254

The three macros have a typical view only (clock to read data 218 ps, setup
and hold 50 ps), and their delays carry a 10% derate where the cells carry 5%.
Timing figures through a macro are estimates. The macros block M1 to M4 and
have their pins on one side edge on M4, and M5 and above cross them freely. We
write simulation models for all three, since the kit ships none for
``fakeram7_128x64``.

A macro-BIST run leaves each tested macro at all zeros, because both sets end
by reading 0 over the solid background. Lists and seeds must be loaded again
after it. A sequence started on what is left fails (an all-zero entry and a
zero seed are both invalid) and does not pass.

Clocks, resets and modes
------------------------

============== ============== ====== ======== ============ =========== ==============
clock          port           edge   period   setup unc.   hold unc.   units
============== ============== ====== ======== ============ =========== ==============
``core_clk``   ``clk_core``   east   943 ps   28.3 ps      10 ps       all others
``fabric_clk`` ``clk_fabric`` west   2.5 ns   75 ps        10 ps       AHB bridge
``tck``        ``tck``        west   20 ns    600 ps       10 ps       TAP
scan shift     all three             5 ns     150 ps       10 ps       scan flops
============== ============== ====== ======== ============ =========== ==============

In the 1.3 GHz grade the core period is 769 ps and its setup uncertainty
23.1 ps. Setup uncertainty is 3% of each period. The three functional clocks are
asynchronous to each other, and each may also run slower, over the range that
the interface specification gives (section "Clocks, resets and test"). In shift the tester drives all three pins from one
edge, and they are timed there as synchronous clocks.

The core and fabric domains use synchronous resets, because no ASAP7 scan flop
has an asynchronous reset. Each reset pin goes through a ``gb_reset_sync``
(two flops that assert at once and release on their clock), and ``test_mode``
bypasses the synchronizers so that the reset pins act directly in scan test.
``trst_n`` is synchronized to the core clock by ``u_rst_tap`` for the core's
use. The TAP controller, its IR and its request flop reset asynchronously on
``trst_n``, because in mission mode TCK is stopped and a synchronous reset
would never act. A request flop that powered up high would otherwise start
macro BIST over the lists after the next core reset.

Each four-phase receiver leaves reset waiting to see its request low. If it
finds the request high, it answers it as aborted and completes the four
phases, as the interface specification states in section "Handshakes across
resets". A request is thus not executed late, and the sender does not wait for
an answer that cannot come. In revision 4 the AHB link also carries a level
each way across core reset (section Revision 4).

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 50

   * - mode
     - ``test_mode``, ``scan_en``
     - clocks
     - what is timed
   * - ``func``
     - 0, 0
     - functional
     - all functional paths, with the specification's port budgets
   * - ``shift``
     - 1, 1
     - all three at 5 ns
     - scan paths and lockup latches, with the scan ports at 40% of the
       period
   * - ``capture``
     - 1, 0
     - functional
     - at-speed launch and capture, reset synchronizers bypassed
   * - ``mbist``
     - 0, 0
     - functional
     - collar paths, with the BIST select of each collar held by case
       analysis

The layout flow times the common constraints with ``test_mode`` and ``scan_en``
free. Each mode's file adds its case analysis, and the shift file its own
clocks. Setup is checked at SS and hold at SS and FF in all four modes.

Every path between two clocks goes through one of the crossings below. Each is
bounded by ``set_max_delay`` of one core period (943 or 769 ps) with its hold check
dropped, and not by a clock group. The bound makes held data settle before
its qualifier has passed the two synchronizer flops.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - crossing
     - direction
     - scheme
   * - AHB request
     - fabric to core
     - four-phase, request through ``gb_sync``, address, direction and write
       data held by the bridge until acknowledged
   * - AHB answer
     - core to fabric
     - acknowledge through ``gb_sync``, read data, error and abort held by the
       bank until the request falls
   * - core-alive level
     - core to fabric
     - level through ``gb_sync``
   * - macro-BIST request
     - tck to core
     - four-phase, request through ``gb_sync``, select and set held by the TAP
   * - macro-BIST answer
     - core to tck
     - acknowledge through ``gb_sync``, outcome held until the request falls
   * - macro-BIST status
     - core to tck
     - RUNNING and VALID through ``gb_sync``, results held stable while VALID
       is high
   * - test reset
     - ``trst_n`` to core
     - ``u_rst_tap``, the core ignores requests while it is asserted
   * - reset release
     - pin to own domain
     - ``u_rst_core`` and ``u_rst_fabric``
   * - scan chains
     - any, shift only
     - lockup latch at each change of clock

Clock gating
------------

Each engine, each controller and the sequencer sits behind a ``gb_clock_gate``.
A gate is open while its unit is busy, in the cycle in which it is dispatched
to, while its pipeline or FIFO still holds data, and for the whole of core
reset. The last condition is needed because the resets are synchronous, and a
gate that stayed shut at power-up would leave ``mt_ce``, ``mt_we`` and ``lt_se``
unknown. The gates take ``scan_en`` on their test enable. The key state, the
watchdog, the busy flags and the core side of the crossings run on the free
core clock.

Scan
----

The block has 32 chains from ``scan_in`` to ``scan_out`` on the east edge. Scan
flops are put in after the floorplan, and the chains are stitched in placement
order after the first global placement and balanced by flop count. A lockup
latch is placed wherever a chain passes from one clock to another between flops
of the same edge, because the three trees have different insertion delays even
when the tester drives them from one edge. The TCK and fabric flops come first
and fill chains of their own as far as the balance allows, to keep the latches
few. The TCK domain, which holds the falling-edge ``tdo`` register, leads, and
its falling-edge flops lead their part of the chain. A rising-edge flop ahead
of one would pass its bit on twice, and a lockup latch ahead of one would open
on the edge on which it captures. Chain 0 therefore runs from ``scan_in[0]``
into ``tdo``, then through the TAP's other flops, a TCK lockup latch, the
fabric's flops and a fabric lockup latch into core flops. Each scan port is
timed on the clock of the flop at its end of the chain. ``scan_en`` is
buffered by a separate tree.

The only non-scan flops are the TAP controller, its IR and its request flop
(all reset asynchronously on ``trst_n``) and the six flops of the reset
synchronizers. The scan chain definition lists them with the chains.

Floorplan
---------

The outline follows the data flow. Engines sit under their north pins,
controllers over their south pins, the register interface and TAP at the west
end and the boot port at the east end.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - region
     - width (um)
     - north half
     - south half
   * - west column
     - 26
     - AHB bridge, register bank, TAP, macro-BIST control
     - the same, full height
   * - tile 0
     - 58
     - engines of log 0, fail log 0 between them, flush north
     - controller 0, seed store 0 flush south
   * - tile 1
     - 58
     - engines of log 1, fail log 1
     - controller 1, seed store 1
   * - centre
     - 52
     - boot and run-time lists flush north, side by side
     - sequencer and owner register in the full rows under the lists
   * - tile 2
     - 58
     - engines of log 2, fail log 2
     - controller 2, seed store 2
   * - tile 3
     - 58
     - engines of log 3, fail log 3
     - controller 3, seed store 3
   * - east column
     - 20
     - boot port, fault outputs, scan ports, core reset
     - the same, full height

The widths add up to 330 um. They scale with the area of the first synthesis,
and a tile whose log has three engines is made wider.

Macro placement follows these rules:

* A 42 um macro flush north and a 21.6 um macro flush south leave 2.4 um
  between them in a 66 um core. North and south macros therefore never share an
  x range. A tile's fail log sits in the middle of its north half and its seed
  store at the end of the tile away from the centre.
* The two 42 um lists cannot stack, so both are flush north in the centre with
  their pins facing each other across an 18.6 um channel (52 - 2 x 16.72).
* Macros are in R0 or MY only, with their pin edge towards the centre, where
  the sequencer and the lists are, and a routing channel on that side.
* No row beside a macro is shorter than 14 um.

North and south pins are on M5 and M7, east and west pins on M4 and M6. Each
engine's and controller's pins lie over its own span, in bit order and clear of
the tile's macro. ``clk_core`` enters at mid-height on the east edge.

The core clock runs unloaded from its pin to the middle of the strip. From there
a balanced trunk (centre, two halves, then one tap for each tile and column)
gives all taps the same wire length and buffer depth, matched to the two
columns, which are about 155 um from the middle. The tree builder makes the
leaves below the taps. Port registers at both ends of the strip, and behind
gated and free branches alike, must lie within 30 ps of the mean arrival,
measured after the tree at both corners. A trunk fed from the east end would
put tile 0 140 to 250 ps behind the east column, which no leaf balancing can
recover. The macros are tapped about 60 ps early so that their 50 ps input hold
needs no buffers. The 60 ps come out of the write setup. With 10 ps of hold
uncertainty this leaves about 10 ps of hold margin at FF, so macro input hold is
checked after each tree build.

The power grid has M1 and M2 rails, M5 and M6 straps over the rows, M7 straps
where M6 has to reach M8, and M8 and M9 straps to the bumps. M9 carries the
supply pins, and signals use M1 to M7 only. Each rail's bumps lie on a 50 um grid
over the block, and the VSS grid is offset from the VDD grid by half a pitch.
This puts VDD rows at 8 and 58 um and a VSS row at 33 um from the south edge,
so VSS has one row over the strip and VDD two, and both rails are judged. Each
bump feeds the M9 straps under its 20 um footprint. A single grid that
alternated VDD and VSS would feed each VDD bump about 6,600 um2 and miss the
drop limit (Design review, R10).

Sizes and margins
-----------------

Engine count
~~~~~~~~~~~~

``NUM_ENGINES`` may be set from 6 to 10. Our first estimates were about 3,000
cells an engine, 3,500 a controller and 8,000 for the rest. The first synthesis
counted about 1,440 cells an engine, 2,340 a controller and 8,200 for the rest,
so 33,600 at eight engines and 36,900 at ten. Ten comes nearest 50,000, and
``NUM_ENGINES`` is 10. The tiles are defined by fail log, so any count fits the
floorplan. Memory-test time for a fixed set of collars scales inversely with the
count, and the north pins scale with it (162 per engine).

The six-engine derivative is built with ``NUM_ENGINES`` = 6 for a memory
subsystem with six collars. It has 6 x 162 = 972 north pins and the same
south, west and east pins as the ten-engine block. Engines 6 to 9 are not
built, and the register map keeps their fields (section Six-engine
derivative).

Area and outline
~~~~~~~~~~~~~~~~

At 0.14 um2 a cell, 50,000 cells take about 7,000 um2. The macros take
2 x 16.72 x 42.0 + 4 x 16.72 x 21.6 + 4 x 8.36 x 42.0 = 4,254 um2, for
11,254 um2 in all. At the starting utilization of 52% this needs 21,640 um2 of
core, which at 5:1 is about 330 x 66 um (21,780 um2, 51.7%). A tile then holds
about 9,500 cells (two engines and a controller) in 3,116 um2 of rows, about
43% before its collars, log and repeater.

The first synthesis at ten engines gave 5,803 um2 of cells, so 52% of the core
is 19,339 um2 with the macros, and at 5:1 the core is 311.4 x 62.1 um inside a
die of 312.5 x 63.2 um (19,744 um2). This outline is fixed at RTL freeze.

Timing
~~~~~~

A core path has 943 ps. Setup uncertainty takes 28.3 ps, and the 5% derate on
roughly 900 ps of clock and data delay takes about 45 ps more, which leaves
about 870 ps for clock to output, logic, wire and setup.

Port budgets count from the mean clock arrival at the port registers. What the
neighbour's external delay and the uncertainty leave is the block's share,
before derate:

=================== ========== ============ ================================
ports               clock      edge         inside the block
=================== ========== ============ ================================
``mt_`` (north)     core_clk   rising       943 - 470 - 28.3 = 444.7 ps
``lt_`` (south)     core_clk   rising       943 - 425 - 28.3 = 489.7 ps
``sys_`` (east)     core_clk   rising       943 - 330 - 28.3 = 584.7 ps
``ahb_`` (west)     fabric_clk rising       2,500 - 1,000 - 75 = 1,425 ps
``tms``, ``tdi``    tck        rising       20,000 - 8,000 - 600 = 11,400 ps
``tdo``             tck        falling      10,000 - 8,000 - 600 = 1,400 ps
scan, in shift      shift      rising       5,000 - 2,000 - 150 = 2,850 ps
=================== ========== ============ ================================

``tdo`` is launched on the falling edge and taken by the next device on the
rising edge, so it has half a period. In the functional modes the scan and test
ports are held to the 330 ps of the east edge, which is tighter than their shift
budget. Each port budget leaves room for an input or output buffer and a
short wire, because the port registers sit next to their pins.

Macro paths carry the 60 ps early tap. Read data leaves a macro
218 x 1.10 - 60 = 180 ps after the mean edge, so a read path has
943 - 28.3 - 180 = 735 ps before derate. A write path gives up the early tap and
the 50 ps setup and has 943 - 28.3 - 60 - 50 = 805 ps before derate.

Fast grade
~~~~~~~~~~

At 769 ps every core path loses 174 ps of period and gains 4.9 ps of
uncertainty. The neighbours' external delays stay as specified, so the core
interfaces keep less inside the block:

=================== ============================== ========== ===============
ports               inside the block               share of   1.06 GHz
                                                   period
=================== ============================== ========== ===============
``mt_`` (north)     769 - 470 - 23.1 = 275.9 ps    36%        444.7 ps
``lt_`` (south)     769 - 425 - 23.1 = 320.9 ps    42%        489.7 ps
``sys_`` (east)     769 - 330 - 23.1 = 415.9 ps    54%        584.7 ps
read from a macro   769 - 23.1 - 180 = 565.9 ps    74%        734.7 ps
write to a macro    769 - 23.1 - 60 - 50 = 635.9   83%        804.7 ps
=================== ============================== ========== ===============

The fabric, TAP and shift budgets do not change. The plan took the worst
functional paths of release 1.0, which had 155 to 161 ps of slack at 943 ps,
and expected them about 169 ps worse at 769 ps. On the fast grade's own layout,
whose synthesis and repair ran at 769 ps, the three paths read at the slow
corner after routing (flow extraction, ``make named-paths``):

=============================================== ========== ===============
path                                            plan       fast grade
=============================================== ========== ===============
an engine's address counter (``mt_addr``)       -10 ps     +41.9 ps
``mt_rdata`` to an engine's read register       -8 ps      +22.3 ps
``sys_boot_valid`` to the boot record register  -14 ps     +79.0 ps
=============================================== ========== ===============

The difference from the plan is synthesis and repair at the fast grade's
period, which map and size these paths for 769 ps. The port registers stay at
their pins, within 30 ps of the mean clock arrival. The worst path of the
block is then a read path from an ``mt_rdata`` pin, whose register sits by its
pin and whose share is set by the 470 ps of the collar. The margin at sign-off
and the run that gives it are in the README.

SLVT cells go where a path needs them. After each repair, an SLVT cell whose
worst setup slack is above 50 ps goes back to LVT unless that takes a path
below 50 ps, and the flow reports the SLVT cells on paths with more than
100 ps of slack. SLVT stays at most 28% of cells and hold buffers under 8% of
cell area in both grades.

Throughput
~~~~~~~~~~

A March C- pass over 4,096 words takes 4,096 x 10 = 40,960 cycles against the
specification's limit of 41,000, a margin of 40 cycles. The engine can lose no
cycle per word, which is why element turns and the address wrap run without a
bubble. The ``workload`` run measures the figure at the ports. A March SS pass
over the same words takes 90,112 cycles.

Pins
~~~~

========= ================================================================ =====
edge      ports                                                            pins
========= ================================================================ =====
north     10 engines x (1 + 1 + 16 + 72 + 72)                              1,620
south     4 controllers x (128 + 128 + 1)                                  1,028
west      AHB-Lite 90, TAP 5, ``clk_fabric`` and ``rst_fabric_n`` 2          97
east      boot and fault 72, scan 66, ``clk_core`` and ``rst_core_n`` 2     140
total                                                                      2,885
========= ================================================================ =====

Pins stay clear of their tile's macro, which leaves about 181 um of the north
edge and 148 um of the south edge. At 48 nm on M5 and 64 nm on M7 that is
3,777 + 2,833 = 6,610 tracks north and 3,080 + 2,310 = 5,390 south. Pins on one
layer are kept two tracks apart, and only half of these can take a pin. The
north pins fill 49% of them and the south pins 38%, before the power straps. The
66 um end edges have 1,375 + 1,031 = 2,406 tracks on M4 and M6, of which the
east edge uses 140.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification allows 3% static drop on each rail at 1.25 times peak load.
Static drop is linear in load, which puts the limit at peak at
3 / 1.25 = 2.4%. Peak
load is the workload with all engines and controllers running and all macros
active. The macros add 2 x 2.5 + 8 x 1.5 = 17 mW. We estimate about 18 mW for
the cells at that activity until the workload gives a figure, for a peak of
about 35 mW, or 1.6 W/mm2 over 21,780 um2. With each rail fed every 50 um we
expect a drop of about 1.5%. This is an estimate. The workload on the routed
block gives 81.9 mW at the typical corner (sign-off's ``power``), more than twice
the estimate, about 4.2 W/mm2 over the core, so the grid's M8 and M9 straps
were widened and packed closer (``runs/`` has the drop runs). The block
takes its bumps directly, so no part of the limit goes to a level above it.

Cell limits
~~~~~~~~~~~

* Vt. LVT for flops, clock buffers and most logic. SLVT only on critical paths
  and at most 28% of cells, about 14,000 of 50,000.
* Hold buffers stay under 8% of cell area, about 560 um2 at 7,000 um2. The early
  macro tap and the placement-ordered chains keep the hold fix small.
* Chain balance. The longest chain must be within 1% of the shortest. Balancing
  by count makes chains differ by at most one flop, which is within 1% for
  chains of 100 flops or more, that is 3,200 scan flops. The port registers
  alone come to about 2,500, and the masks, MISRs, delay lines and FIFOs add
  several thousand.

Figures that sign-off does not give (utilization, Vt share, chain balance,
hold-buffer area, port-register skew, pin sides) come from the project's own
scripts.

RTL freeze
----------

The RTL was frozen at commit ``b08a066``, after the first whole sign-off run on
the routed block asked for no RTL change. The outline above is fixed with it.
A later RTL change needs a reason from a report, a review or a failing test.

Revision 2
----------

Revision 2 lets software read the signature of each logic-test controller. In
revision 1 a failing logic test reports pass or fail, which comparison failed
and the first failing checkpoint, but not the signature, and only scan can read
the MISR. Diagnosis needs the signature itself, to look it up against simulated
faults or to tell an unload corrupted by unknown values from a real mismatch.

Release 1.2 carries revision 2 in the 1.06 GHz grade, made as an ECO on that
grade's routed layout of release 1.1. The 1.3 GHz grade stays at revision 1.

Requirements
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - requirement
   * - registers
     - ``LT_SIGNATURE k`` (k = 0..3), read-only, holds the MISR of controller
       ``k``, with bits 31:0 at ``0x00A0 + 8k`` and bits 63:32 at
       ``0x00A4 + 8k``, in the free space after ``LOG_COUNT``.
   * - grant
     - A read is granted like a window read, only while the owner register is
       IDLE. A read during a boot load, a sequence or macro BIST ends in
       ERROR, and so does every write.
   * - read data
     - The MISR while the controller's ``LT_STATUS.DONE`` is set, and 0 while
       it is clear.
   * - halves
     - The two halves are independent reads, and software issues no start
       between them.
   * - IDCODE
     - VERSION 2 (``0x2047B001``) in the RTL and in the TAP description.
   * - layout
     - Ports, pins, pin order, outline, the placement of every cell of release
       1.1 and its clock tree stay as they are. Only the four new flops join
       existing leaf clock nets.
   * - limits
     - The locked limits of the 1.06 GHz grade, unchanged, and the chain
       balance of section Scan.

The interface specification gives every outcome in section "Signature
registers".

Read path
~~~~~~~~~

The MISR sits in controller ``k`` in the south half of tile ``k``, and the
register bank at the west end. A read goes out on the access bus, which already
carries window accesses to every tile, with store code ``10 + k``, and its
answer comes back through the registered, ORed response path of the tile
repeaters. No new wire crosses the strip.

In tile ``k`` the seed store answers the code. One new flag
(``signature_read_q``) is set when the access hits and ``LT_STATUS.DONE`` is
set, and while it is high the MISR is ORed into the store's response register.
The answer thus comes two cycles after the access, as from every store, and
reads 0 while DONE is clear. The register bank sends only reads to the code and
ends a write in ERROR itself, without asking the owner register.

The new paths run from the MISR to the response register inside one tile in one
cycle, far shorter than the 943 ps period. The MISR flops gain one load each,
which their own paths must absorb. Sign-off's worst setup of revision 2 is the release's own path, +117.3 ps
(``signoff_record_rev2``). The registers that the ECO changed read +306.1 ps of
setup and +8.3 ps of hold in the flow (``eco_rev2_final``), and sign-off's worst
hold, +7.9 ps at FF, is a new path from a MISR bit to the response register.

ECO
~~~

The frozen RTL and scripts stay as they are, so make still rebuilds the routed
layout of release 1.1. The revision 2 changes are patches in ``eco/``, which
make applies to a copy in the build folder. The ECO stage then works on the
routed database without new synthesis or placement:

* netlist edits found by query, by the RTL names of the registers and nets,
* new cells legalized into free sites near their fanin, with no existing cell
  moved,
* the four flags stitched into chains near them,
* incremental global and detailed routing of the touched nets, repair and fill,
* the same views as the release.

Sign-off level ``grackle_bist_rev2`` includes the locked limits of the 1.06 GHz
grade. Its frozen check starts from the release's routed DEF and keeps ports,
pins, pin order, outline, clock tree and placement, with the four flags listed
as exceptions because they are new sinks on existing leaf clock nets (Design
review, R22). Equivalence proves the ECO netlist against the synthesis of the
patched RTL. The ECO's own goals are the cells added, no cell moved, and a bound
on the nets rerouted. That bound is set from a trial run of the ECO stage,
because the detailed router also rewires neighbouring nets, and tile 1's new
nets cross the tightest cut of the strip under fail log 1 (Design review, R25).

Sizes
~~~~~

We estimated about 64 AND-OR cells, one flop and a few decode gates a tile,
plus the register bank's decode and the IDCODE capture bits, 300 to 400 cells
in all. The ECO added 571 (``runs/eco_rev2.rst``). The scan flops have the
inverted output alone, so the flag and each MISR bit arrive as complements, and
each of the 256 response bits takes a NOR and an OR. Ten buffers of the slew
repair on the flags' nets come on top. That is 1.1% of the 50,397 placed
cells, and the cell utilization of the core rises from 62.2% to 62.5%.

The chains of release 1.1 hold 355 or 356 flops. Each flag enters the chain of
the nearest flop on its leaf clock net, so ``chain_8``, ``chain_14``,
``chain_18`` and ``chain_25`` hold 357 flops, 0.56% above the shortest.

Verification
~~~~~~~~~~~~

* The patched testbench's ``signature`` run reads each ``LT_SIGNATURE`` after
  a passing and a failing test against the model, reads 0 after core reset and
  after a core reset in mid-test, gets ERROR on a write and during a boot load,
  a sequence and macro BIST, and has a core reset between the two halves.
* The TAP simulation reads IDCODE ``0x2047B001``.
* The scan shift simulation runs every chain of the ECO netlist, and the
  TAP-run macro-BIST simulation passes on it.

Revision 3
----------

Revision 3 is a new layout of revision 2's function for the 1.06 GHz grade,
drop-in for the same strip. Release 1.3 carries it, and the 1.3 GHz grade
stays at revision 1. We respin the layout for three reasons, and
release 1.4 adds clock gating to its RTL:

* Power. On revision 2 the workload draws 82.0 mW at TT. About 35 mW of that
  is in the standard cells, twice the 18 mW that the budgets gave them.
* Spare cells. The block has none, so every fix after tape-out needs all
  layers, as revision 2 did.
* Flow. In release 1.2 the repair stages read the constraints before the
  parasitics, and the Vt recovery judges the functional mode alone.

A new layout has new scan chains, a new scan DEF and a new test protocol, so a
tester must tell it from revision 2. IDCODE VERSION is therefore 3. Release
1.3's layout of revision 3 missed its power goal, because the clock pins of
the macros and of most flops toggle in every cycle of the workload. Release 1.4
gates them in the RTL (Clock gating of revision 3, below). Function is
revision 2's, cycle for cycle, at every port and register.

Requirements
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - requirement
   * - function
     - Revision 2's, cycle for cycle at every port and register.
   * - IDCODE
     - VERSION 3 (``0x3047B001``) in the RTL and in the TAP description.
   * - version ties
     - The four VERSION bits come from tie cells, each with a spare tie of the
       other value beside it. All eight keep their names from synthesis to the
       routed netlist and are placed beside the IDCODE capture flops.
   * - spare cells
     - About 1% of the placed cells, in clusters within about 25 um of every
       standard-cell site, named with one prefix, out of the scan chains.
   * - power
     - Workload power at most 55.0 mW at TT (82.0 mW in revision 2).
   * - clock gating
     - Each macro's clock gated by its chip enable, and register groups of 16
       flops or more that hold unless one condition loads them gated by that
       condition. One level of gates, each on the free core clock with
       ``scan_en`` on its test enable.
   * - layout
     - Ports, pins, pin order and outline of release 1.1. Placement, clock
       tree and chains are new.
   * - limits
     - The locked limits of the 1.06 GHz grade, unchanged.

Version ties
~~~~~~~~~~~~

The VERSION field comes from tie cells behind a wrapper of its own,
``gb_version_ties``, as clock gates and SRAMs sit behind theirs. The TAP
instantiates it as ``u_version`` and captures IDCODE as the four tie outputs
above the fixed part ``0x047B001``.

=== ================================ ================================
bit tie in use                       spare beside it
=== ================================ ================================
0   ``u_version_0``, tie-high        ``u_spare_0``, tie-low
1   ``u_version_1``, tie-high        ``u_spare_1``, tie-low
2   ``u_version_2``, tie-low         ``u_spare_2``, tie-high
3   ``u_version_3``, tie-low         ``u_spare_3``, tie-high
=== ================================ ================================

A metal-only change sets another version by moving a bit's capture input from
its tie to the spare beside it. Nothing reads the spares, and synthesis deletes
a cell whose output is unread, so all eight carry the ``keep`` attribute. The
placement step deletes tie cells without a load after scan stitching, so the
eight ties and their nets are dont_touch before it, and the ties are fixed
beside the capture flops ``u_tap.dr_shift[28]`` to ``u_tap.dr_shift[31]``.

The wrapper holds cell instances only, so it has no line or branch for the
coverage figures, which count lines and branches. Sign-off's coverage check
refuses an exclusion that matches no point, so the wrapper needs none.

The release's RTL stays frozen. Revision 3's changes to the RTL, the testbench
and the TAP description are patches in ``eco/rev3/``, applied on top of
revision 2's to a copy in the build folder. The patched testbench differs from
revision 2's only in the IDCODE that it expects, so the workload that gives
the power figure is the same.

Spare cells
~~~~~~~~~~~

Spare-cell clusters sit on a regular grid over the standard-cell area, one in
each half of the strip in every column, so that every standard-cell site is
within 25 um of a cluster. A cluster holds two NAND2, NAND3, NOR2 and NOR3
gates, two inverters and two buffers, an AOI21, an OAI21, an XOR2, two scan
flops, a tie-low and a tie-high cell. They serve small fixes, a few gates or
one or two flops at one place within reach of two or three clusters. A change
the size of revision 2 (a 64-bit mux in each tile) still needs all layers.

The spares are placed after scan stitching, before the final global
placement, in free sites nearest their grid point. They are fixed and named
``spare_``. Gate inputs are tied to the cluster's tie-low cell, outputs are
left open, and the gates are dont_touch. A spare flop with its clock tied low
would leave an unclocked register in every mode, so the spare flops hang on
the core clock and the tree builder gives each the nearest leaf. They are not
dont_touch and stay out of the chains.

Clock gating of revision 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every gate is a ``gb_clock_gate`` written in the RTL, so the gated net keeps
its name from the RTL to the routed netlist. Each takes the free core clock,
not the output of its unit's gate, and ANDs its unit's gate enable into its
own. A gate behind another gate would get no tree from the clock stage. Every
gate takes ``scan_en`` on its test enable, so shift clocks every chain flop and
every macro as before. A gated group loads on every edge of its gate, and the
gate replaces the hold mux.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - gate
     - gates
     - flops a gate
     - enable
   * - ``u_sram.u_clock_gate`` in each SRAM wrapper
     - 10
     - one macro
     - the chip enable that the macro receives (the collar's March generator
       in macro BIST, the store's own chip enable otherwise)
   * - ``g_entry[i].u_clock_gate`` in each engine, one for each fail-FIFO
       entry
     - 40
     - 29
     - engine gate enable, a push, and the write pointer on entry ``i``
   * - ``g_mask[h].u_clock_gate`` in each controller, one for each X-mask
       half
     - 8
     - 64
     - controller gate enable, and the parameter-block read of that half
       (``load_q[3]``, ``load_q[4]``)
   * - ``u_request_gate`` in ``u_regs``
     - 1
     - 47
     - idle state and the synchronized request
   * - ``u_decode_gate`` in ``u_regs``
     - 1
     - 23
     - decode state
   * - ``u_window_gate`` in ``u_regs``
     - 1
     - 77
     - execute state, out of core reset

The macros' read data holds while the chip enable is low, so a macro without
an edge changes no value. Its chip enable is known from the second cycle of
core reset. None of the gated groups has a reset. The FIFO entries and the
mask halves are loaded only while their unit's gate is open, so the extra term
changes no edge. It keeps every gate's enable inside its unit's.

The candidates that the breakdown named and that stay ungated:

* The response registers of the stores and the tiles' ``access_rsp_out`` load
  in every cycle and must return to zero in the cycle after they answer, since
  the response buses are ORed. Gated with the load condition, a register would
  keep its word and corrupt the next read of another store.
* The tiles' ``dispatch_out`` and ``access_out``. The sequencer clears the
  dispatch fields at core reset without a valid bit, and the owner register
  loads the access fields in every cycle from the boot port or the window, so
  neither has one load condition. A gate would need a reset flag one cycle
  late and would change the registers' contents in some cycles.
* The status mirrors of ``u_regs`` (248 flops) load in every cycle, so they
  have no hold to replace. An enable on a change of status would need a
  compare over all 248 bits.
* ``window_low`` and ``bus_rdata`` of ``u_regs`` (32 flops each) load on
  branches of the execute and wait steps, and stay in the state machine.
* Port registers keep the clocks they have, behind the engine and controller
  gates, so the port skew does not depend on where the new gates stand.
* The engines' ``failing_entry`` and the controllers' ``lt_so_q`` load in every
  cycle.

Power
~~~~~

The goal is at most 55.0 mW at TT for the workload. The macros' views charge
every clock edge, enabled or not, so ungated they draw 28.5 mW of their
46.8 mW in clock power while their chip enables are asserted in under 0.1% of
the workload's cycles. Gating them and about 1,800 static flops gives about
46 mW. Every locked target holds as it is. Vt and size recovery is judged in
every mode at both corners, with no tolerance below the floor.

Verification
~~~~~~~~~~~~

* The patched testbench, the TAP unit testbench and the TAP-run macro-BIST
  simulation read IDCODE ``0x3047B001``.
* The scan shift simulation runs every chain of the routed netlist.
* Equivalence holds between the revision's RTL, its placed netlist and its
  routed netlist.
* The floorplan check finds every cluster and the eight version ties by name,
  and checks the reach of the clusters. It also finds each macro's clock pin
  driven by the gate of its own wrapper.
* The response-bus testbench reads two stores back to back after each kind of
  read, and after a core reset in the cycle after a read. It fails on a copy
  whose response registers are gated by their load condition.
* The four-state reset check starts every gate's latch unknown and finds no
  control output unknown after reset.

Revision 4
----------

Revision 4 makes one safety fix in the register bank, links the AHB bridge and
the register bank across core resets, and sets IDCODE VERSION 4. It is a new
layout of its RTL with revision 3's layout measures, and a drop-in for revision
3 with the same ports, pins, pin order and outline. Function is revision 3's,
cycle for cycle, except for the configuration fault, the link (section "Link
across core reset") and the IDCODE.

The fix. While the interface is locked a write to CFG, CTRL or a store window
ends in ERROR without effect, and in revision 3 nothing else records it. The
ERROR response reaches only the master that made the write, and a runaway
master ignores it. In revision 4 such a write also raises the configuration
fault, as a watchdog expiry does, and the fault outputs reach the chip's fault
collection whatever that master does.

Requirements
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - requirement
   * - refused write
     - A write that the register bank executes and refuses for the key raises
       the configuration fault (``STATUS.CFG_FAULT``, ``sys_fault[2]``) and
       still ends in ERROR without effect. Refused means a write that reaches
       the bank's execute step to CFG, CTRL or a store window while the
       interface is not writable: locked, or in the watchdog's expiry cycle.
   * - order of the checks
     - The key check comes before the owner check, so a store write while
       locked raises the fault whether or not the owner register is busy.
       Writes to KEY are never refused.
   * - no fault
     - A transfer that ends in ERROR without the bank refusing it for the key
       raises nothing: the bridge's own answers (the link down after a core
       reset, a transfer that is not a word), a read-only register, an unmapped offset,
       and, while the interface is writable, a store write while the owner is
       busy or a window access that the owner register refuses. Reads raise
       nothing.
   * - clearing
     - ``CTRL.CLEAR_FAULTS`` and core reset clear the fault, as in revision 3.
   * - IDCODE
     - VERSION 4 (``0x4047B001``) in the RTL and in the TAP description, set
       by moving bits 0 and 1 to their tie-low spares and bit 2 to its tie-high
       spare. Bit 3 stays.
   * - core reset
     - A transfer whose address phase is taken before a core reset is released
       ends in ERROR, is not executed and raises nothing, however short the
       reset and at any ratio of the clocks.
   * - RTL
     - One term in the register bank's key and watchdog block, the link between
       the bridge and the bank, and the four VERSION connections.
   * - layout
     - A new layout with revision 3's measures and the same ports, pins, pin
       order and outline. The locked limits of the 1.06 GHz grade, unchanged,
       and every other target of revision 3.

The release's RTL and revisions 2 and 3's patches stay as they are. The RTL
change, the model, the testbench and the TAP description are patches in
``eco/rev4/``, applied on top of revision 2's and revision 3's to a copy in the
build folder (``make rev4-src``).

Refused-write fault
~~~~~~~~~~~~~~~~~~~

Only the core domain knows the lock state, so the fault is raised where the
bank refuses the write, in its execute step. The register bank gains one term
in the block that holds the key, the watchdog and ``cfg_fault``, inside the
branch that core reset does not take, so that reset keeps its priority::

  refused = state == BANK_EXECUTE && request_write &&
            (kind == KIND_CFG || kind == KIND_CTRL || kind == KIND_STORE) && !writable
  if (refused) cfg_fault <= 1'b1;

This is exactly the case in which the execute step answers ERROR for the key
(``kind != KIND_KEY && !writable`` after the checks for an unmapped or
read-only offset and for a window read). ``cfg_fault`` is on the free core
clock, so no clock gate's enable changes. The term is gated by the execute
state, so it adds nothing unknown after reset.

Cycle of the fault. A transfer's address phase is taken at fabric edge A0, and
the bridge raises its request at the next fabric edge, A1, when it sees the
core alive and no earlier answer still up. Core edges are counted from the
first one that samples the request high, and fabric edges from core edge 6:

=============== ==============================================================
edge            event
=============== ==============================================================
core 1 and 2    the request passes the bank's two-flop synchronizer
core 3          the bank takes the request (idle to decode)
core 4          decode to execute
core 5          the execute step: ``cfg_fault`` set, so ``STATUS.CFG_FAULT``
                reads 1 from here; the write is not made; the error flag set
core 6          ``sys_fault[2]`` high (its pin register samples
                ``cfg_fault``), and the answer raised to the bridge
fabric 1 and 2  the answer crosses the bridge's two-flop synchronizer
fabric 3        ``ahb_hresp`` high with ``ahb_hreadyout`` low, the first
                ERROR cycle
fabric 4        ``ahb_hreadyout`` high, the second ERROR cycle
fabric 5        the master samples the end of the transfer
=============== ==============================================================

So ``sys_fault[2]`` rises one core cycle after the fault register and two to
three fabric cycles (5.0 to 7.5 ns) before ``ahb_hresp``, and the master
samples the end of its ERROR answer four to five fabric cycles (10.0 to
12.5 ns) after ``sys_fault[2]``. With the request raised at A1, the fault is
set four to five core cycles (3.8 to 4.7 ns) after A1. In the
bench's ``resets`` run, for example, the first write executed after a core
reset has its request raised at 32,639.3 ns, the fault register set at
32,643.8 ns, ``sys_fault[2]`` at 32,644.8 ns and ``ahb_hresp`` at 32,651.8 ns.
A later read of STATUS always sees the fault, since the bank executes one
request at a time.

Watchdog expiry cycle. In the cycle in which the watchdog reaches zero the
interface is not writable, and the expiry raises the fault in the same edge.
A write executed in that cycle is refused and raises the fault as well, so the
two causes set it together and no test can tell them apart there. The tests
rest on the other cases.

Core reset. The interface is locked after core reset, so the first write to
CFG, CTRL or a store window that the bank executes after it is refused and
raises the fault. A transfer that the bridge answers while the link is down is
not executed and raises nothing, and neither is a request that the bank finds
high in the first cycle after its reset, which it answers as aborted (section
"Link across core reset"). A core reset during a refused transfer ends the
transfer in ERROR. If it begins before the execute step the write is never
executed, since the bank takes no request until the link is up again. If it
begins after, the fault was set and ``sys_fault[2]`` may have been high for a
cycle, and the reset clears both in its first core edge. After a core reset the
fault is clear either way.

Fabric reset. The bridge drops its request and answers idle while it is in
reset, so the master gets no answer to a transfer that the reset cuts. If the
reset comes before the request is raised (before A1), the write is not
executed and nothing is raised. Once raised, the request is at least a fabric
cycle long, two core cycles, so the bank takes it and executes it whatever the
bridge does next: the write may have been refused and the fault raised while
the master gets no answer. The fault stays set through the fabric reset, until
``CTRL.CLEAR_FAULTS`` or a core reset. Software that sees a fabric reset cut a
write reads STATUS to learn whether it was refused.

Bridge answers. The bridge answers a transfer that is not a word, and every
transfer while the link is down, without a request to the bank. These never reach the execute step and raise nothing. Raising the fault
for them would need the lock state in the fabric domain, a new crossing.

Link across core reset
~~~~~~~~~~~~~~~~~~~~~~

The bridge learned of a core reset only through the bank's alive level and its
two-flop synchronizer, so a reset shorter than a fabric cycle could pass
unseen, and a request raised on a view of the core from before the reset could
reach a bank that had already left it. A locked write taken before the release
was then executed after it and raised the fault. Revision 4 closes this with a
level each way:

* The bank clears ``core_alive`` in core reset and raises it only when it sees
  the bridge's ``bus_link`` low and no request high. It takes requests only
  once it sees ``bus_link`` high again. A request still high in the first cycle
  after reset is answered as aborted, as before.
* The bridge drops ``bus_link`` when it sees ``core_alive`` low and raises it
  again only between transfers. A transfer whose data phase meets either level
  low ends in ERROR, and an outstanding request is withdrawn.
* The bank's request and link synchronizers and the bridge's ``core_alive``
  synchronizer keep sampling through their own domain's reset, so the bank
  judges a request and the link in its first cycle after reset, and a fabric
  reset leaves the link up.

Every request that the bank executes was therefore raised after the bridge had
seen the latest core reset. After a long reset the bridge forwards again at
most 3 core cycles plus 3 fabric cycles after the release, by count of edges.
After a short one it must first see the reset, so the bound is 4 core plus 6
fabric cycles, and the interface specification adds a cycle for each
synchronizer's resolution (5 core plus 8 fabric cycles). The new flops are
``bus_link`` and the bank's two-flop ``u_link_sync``, named in the sign-off
configuration as a synchronized crossing.

Version ties of revision 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ties keep their names and masters. In revision 4 the capture inputs of
bits 0 to 2 are connected to the spares, and the cells that drove them in
revision 3 have their outputs open:

=== ================================ ================================ =====
bit in use in revision 4             open                             value
=== ================================ ================================ =====
0   ``u_spare_0``, tie-low           ``u_version_0``, tie-high        0
1   ``u_spare_1``, tie-low           ``u_version_1``, tie-high        0
2   ``u_spare_2``, tie-high          ``u_version_2``, tie-low         1
3   ``u_version_3``, tie-low         ``u_spare_3``, tie-high          0
=== ================================ ================================ =====

VERSION reads 4, and IDCODE ``0x4047B001``. The register bank's ID register
(offset 0) reads ``0x47425354`` and carries no version, so nothing else in the
RTL changes. A later metal-only change can set another version from the same
eight cells, as long as a bit's two cells still give the value it needs.

Verification
~~~~~~~~~~~~

* The model (``model/gb_model.py``) has the register interface with the
  refused-write rule and IDCODE ``0x4047B001``, and its tests cover every case
  below, the watchdog's expiry cycle included.
* The patched testbench reads IDCODE ``0x4047B001``. Its ``regs`` run checks
  ``STATUS.CFG_FAULT`` and ``sys_fault[2]`` after each refused write to CFG,
  CTRL (START and CLEAR_FAULTS) and the boot-list, run-time-list and seed-store
  windows, locked after a core reset and after a wrong key word, that
  ``sys_fault[2]`` rises before the ERROR answer, that a store write raises the
  fault while locked with the owner busy and nothing while unlocked with the
  owner busy, that reads, a halfword and a byte write, misaligned writes and
  writes to read-only and unmapped offsets raise nothing, locked and unlocked,
  and that CLEAR_FAULTS after the fault clears it and ``sys_fault[2]``.
* Its ``resets`` run, at three clock phases, checks a write answered by the
  bridge while the link is down (ERROR, no fault), the first write the bank
  executes after core reset (fault), a core reset just after a refused write's
  address phase, a short core reset during one and a core reset after its
  fault rose (ERROR, fault clear after the reset), and a fabric reset before a
  refused write's request (no fault) and after its fault rose (no answer,
  fault kept until CLEAR_FAULTS).
* The register bank's unit testbench expects the fault after its locked writes
  in its STATUS reads, clears it before its watchdog steps, checks that the
  execute step sets it, and cuts locked writes with short core resets at 32
  phases: each answered as aborted or by the bridge raises nothing, and each
  that the bank executes after the reset raises the fault.
* The core-reset testbench (``make core-reset-sim REVISION=rev4``) sweeps
  core resets of 0.5 to 5 ns over the address phase of a locked write to CFG
  and to CTRL at eight core clock phases, at the rated clocks, at a 40 ns
  fabric clock and at a 10 ns core clock. Every write must end in ERROR with
  no fault, and a read 5 core plus 8 fabric cycles after the release must be
  forwarded. It fails on a copy without the link.
* The TAP unit testbench and the TAP-run macro-BIST simulation read IDCODE
  ``0x4047B001``.
* Sign-off's bench, coverage and mutant checks run on the patched copy, and the
  bound assertions hold in every run (``make mutant-asserts REVISION=rev4``).
* For the layout: the scan shift simulation runs every chain, the TAP-run macro
  BIST passes on the routed netlist, the four-state reset check passes, and
  equivalence holds between revision 4's RTL, its synthesis and its routed
  netlist.

Six-engine derivative
---------------------

The family's smaller microcontroller has six memory collars in its memory
subsystem. Its Grackle-BIST is revision 4's function with ``NUM_ENGINES`` = 6,
a part with a number of its own. The controllers, the ten macros, the register
map, the TAP, the scan ports and the resets are revision 4's, and the five
released levels stay as they are.

Requirements
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - requirement
   * - engines
     - Six March engines. Engine ``e`` logs into fail log ``floor(4e/6)``:
       engines 0 and 1 into log 0, engine 2 into log 1, engines 3 and 4 into
       log 2 and engine 5 into log 3.
   * - ports
     - ``mt_ce`` and ``mt_we`` 6 bits, ``mt_addr`` 96, ``mt_wdata`` and
       ``mt_rdata`` 432, so 972 pins on the north edge.
   * - engines not built
     - A March entry with UNIT 6 to 9 raises the sequence fault, as any UNIT not
       below ``NUM_ENGINES`` does. It is refused at decode, so no engine is
       selected and no outstanding bit is set. Every register field of an
       engine that is not built reads 0 and ignores writes, as the Grackle-BIST
       interface specification gives in section "Engines that are not built".
   * - IDCODE
     - ``0x1047C001``: PART_NUMBER ``0x047C`` and VERSION 1, in the RTL and in
       the TAP description. The ten-engine block keeps ``0x047B``.
   * - version ties
     - VERSION comes from four tie cells, each with a spare tie of the other
       value beside it, so that a later metal-only change can move it.
   * - throughput
     - A March C- pass over 4,096 words at most 41,000 cycles, as before.

A list written for the ten-engine part therefore stops with the sequence fault
at its first entry for engine 6 or above. It never runs a test on a missing
engine, and the engines dispatched before that entry run to their end.

RTL
~~~

``rtl/`` and the released patches stay as they are. The derivative's changes
are patches in ``derivatives/e6/``, applied on top of revision 4's to a copy
in the build folder (``make e6-src``):

* The top's ``NUM_ENGINES`` defaults to 6. Engines are built in a generate loop
  up to ``NUM_ENGINES``, and the done, fail, record and drop inputs of the
  others are tied to 0.
* The TAP's part number is ``0x047C`` and the ties give VERSION 1.
* The register bank decodes ``DROP e`` for every ``e`` from 0 to 9 and reads
  0 for an engine at or above ``NUM_ENGINES``, whatever its counter input. At
  ten engines this is the released decode.

The sequencer compares UNIT with ``NUM_ENGINES`` at decode and keeps
``NUM_ENGINES`` outstanding bits, so an entry for a missing engine reaches no
bit. The version ties are:

=== ================================ ================================ =====
bit in use                           spare, output open               value
=== ================================ ================================ =====
0   ``u_version_0``, tie-high        ``u_spare_0``, tie-low           1
1   ``u_version_1``, tie-low         ``u_spare_1``, tie-high          0
2   ``u_version_2``, tie-low         ``u_spare_2``, tie-high          0
3   ``u_version_3``, tie-low         ``u_spare_3``, tie-high          0
=== ================================ ================================ =====

Outline
~~~~~~~

The outline is sized from the derivative's first synthesis, as the ten-engine
block's was. That synthesis counted 29,312 cells in 4,570.3 um2, and with the
ten macros (4,253.6 um2) the core needs 16,969 um2 at 52% starting utilization.
At 5:1 this is 58.26 um high, so 216 rows (58.32 um), and 290.952 um wide on the
site grid. With the ten-engine layout's margin of 0.54 um the outline is:

================== ===================== =====================
item               six engines           ten engines
================== ===================== =====================
core               290.952 x 58.32 um    311.418 x 62.1 um
die                292.032 x 59.4 um     312.498 x 63.18 um
die area           17,346.7 um2          19,743.6 um2
cells at freeze    29,253, 4,546.8 um2   35,672, 5,596.8 um2
utilization        51.9%                 51.0% (revision 4)
================== ===================== =====================

The register bank's decode of the missing engines' drop counters was fixed
after the first synthesis, which removed 64 flops, so the frozen RTL starts at
51.9%. A 42 um macro flush north leaves 15.2 um of rows under its halo (at
least 14 um are needed), and 42 um and 21.6 um together exceed the core's
height, so north and south macros still cannot share an x range.

Floorplan
~~~~~~~~~

The plan by data flow is the ten-engine block's with the tiles' engine counts
of 2, 1, 2 and 1. The floorplan and layout scripts take the engine count and
the outline from the netlist and the settings, and find each unit and macro by
its instance name, so one set of scripts builds both sizes.

========= =============== ========================================================
column    x (um)          contents
========= =============== ========================================================
west      0.54 to 23.49   AHB bridge, register bank, TAP, macro-BIST control
tile 0    23.49 to 79.87  engines 0 and 1, fail log 0 (north), controller 0 and
                          seed store 0 (south)
tile 1    79.87 to 120.15 engine 2, fail log 1, controller 1, seed store 1
centre    120.15 to 177.23 both lists flush north, sequencer and owner register
                          under them
tile 2    177.23 to 233.6 engines 3 and 4, fail log 2, controller 2, seed store 2
tile 3    233.6 to 273.89 engine 5, fail log 3, controller 3, seed store 3
east      273.89 to 291.49 boot port, core reset synchronizer
========= =============== ========================================================

Tiles share the width left by the columns in proportion to their engine count
plus 1.5, as before. A one-engine tile is 40.3 um wide and holds its seed store
at its outer end and its fail log north, at least 6.5 um apart in x.

* North pins: each engine's 162 pins over its own span beside its tile's fail
  log, in bit order, 5.9 to 7.9 a micron.
* South pins: each controller's 257 pins over its tile beside its seed store.
  In a one-engine tile that edge is 19.2 um long, so its pins stand 13.4 to a
  micron, against 7.3 over a two-engine tile. The ten-engine block's
  controllers stand at 6.8 and 10.4 a micron (first to last pin in its LEF),
  not at the 5.1 of a spread over the whole tile. They fit the M5 and M7
  tracks. Spreading them over the whole tile, above the seed
  store, was tried and left the controller's port registers on both sides of
  the macro, with 55 ps of port skew at global route (limit 30 ps).
* Clock: the balanced trunk is rebuilt for the shorter strip, with taps at
  18.7 to 273.3 um (127.3 um either side of the middle). Gated groups that
  reach their registers early are delayed behind their gates
  (``CLOCK_BALANCE_AFTER_GATES``, a setting of the derivative alone).
* Supply: each rail's bumps on a 50 um grid, the two grids half a pitch apart,
  VDD rows at 8 and 58 um and VSS at 33 um from the south edge, as for the
  ten-engine block. The 59.4 um die still lies under all three rows; the VDD
  row at 58 um overhangs the north edge, and the last VSS bump (x = 300 um)
  lies off the die, so VSS feeds the east end from x = 250 um. Sign-off judges
  both rails at peak from these points.
* Spares: 418 cells in 22 clusters, 1.23% of the placed cells, every site
  within 20.3 um of a cluster. The version ties sit beside the
  IDCODE capture flops with their spares.
* Scan: 32 chains of 285 and 286 flops, two lockup latches where chains change
  clock.

Verification
~~~~~~~~~~~~

The model, the testbench and the TAP description are patched in the same
folder. The testbench changes the engine count, the expected IDCODE and what
six engines force, and adds the cases that six engines bring:

* ``seq_unit_6`` and ``seq_unit_9``: a March entry for a missing engine at the
  head of a boot list raises the sequence fault, no engine or controller runs,
  and ``sys_done`` rises.
* ``boot_ten_engine_list``: a list written for the ten-engine part loads
  correctly, runs engines 0 to 5, stops at the entry for engine 6 with the
  sequence fault and dispatches no controller.
* ``fail_single_engine_logs``: the single engines of logs 1 and 3 fail every
  read of March C- over 48 words, and each log keeps all 240 records with
  nothing dropped.
* ``DROP 6`` to ``DROP 9`` and RESULT bits 9:6 read 0, locked and unlocked and
  after the fail-log cases, and writes to them end in ERROR without effect or
  configuration fault.
* The TAP unit testbench and the TAP-run macro-BIST simulation read IDCODE
  ``0x1047C001``, and the register bank's unit testbench reads 0 from the
  DROP offsets of the engines it does not build.

A case that needs three engines in one fail log has no six-engine form and
runs at the ten-engine levels. The record of the derivative's bench lists each
such case, with the bench, coverage and mutant figures.
