Scan test protocol
==================

Grackle-BIST has full mux-D scan. Every flop but 15 is an ASAP7 scan flop
(``SDFHx1`` to ``SDFHx3`` on the rising edge, ``SDFLx1`` on the falling edge)
on one of 32 chains from ``scan_in[c]`` to ``scan_out[c]`` on the east edge.
``scan_en`` selects the scan input of every scan flop and opens every clock
gate through its test enable. ``test_mode`` takes each reset pin past its
synchronizer. The tester shifts all chains at once at 5 ns, with all three
clocks driven from one tester edge, and captures with the functional clocks.

Chains
------

========================== ==================================
chains                     32
scan flops                 11,389, 355 or 356 on each chain
lockup latches             2
flops without scan         15
========================== ==================================

The order of every chain is given by the scan chain definition, a DEF 5.8
file with a SCANCHAINS section alone (``build/views/grackle_bist_scan.def``,
written by ``make scan-def`` from the routed database). Each chain is named
``chain_c``. It starts at ``PIN scan_in[c]`` and stops at ``PIN scan_out[c]``,
and lists every element between them as ORDERED, from the scan input on,
with the pins that the chain enters and leaves:

====================================== =========== =========== ======= ======
element                                scan input  scan output inverts BITS
====================================== =========== =========== ======= ======
rising-edge scan flop (``SDFH``)       ``SI``      ``QN``      yes     1
falling-edge scan flop (``SDFL``)      ``SI``      ``QN``      yes     0 or 1
lockup latch (``DLLx1``, ``DHLx1``)    ``D``       ``Q``       no      0
====================================== =========== =========== ======= ======

The ASAP7 scan flops have the inverted output ``QN`` alone, so a bit inverts
at every flop of a chain, and a chain with an odd number of flops delivers the
complement of what entered it.

``BITS`` is the number of shift cycles that an element adds under the shift
waveform (section Shift), so the ``BITS`` of a chain add up to its shift
count. A flop without ``BITS`` takes the default of 1. A lockup latch adds no
cycle. A falling-edge flop at the head of a chain adds none either, because it
takes its bit at the falling edge of the cycle in which the bit is applied.
The definition gives it ``BITS 0`` and a comment. A second falling-edge flop
behind it would add one cycle.

We state the shift count through ``BITS`` and not in a comment alone, because
a DEF reader skips comments and takes the length of a chain as the sum of its
``BITS``, which is also what ``MAXBITS`` bounds. A reader that counted the
flops instead would shift the data of ``chain_0`` one bit out of place. The
head flop is still a scan cell. Unlike a lockup latch, which repeats the bit of
the flop ahead of it, it holds a bit of its own after a load, namely the bit
applied in the last shift cycle.

The chains start and stop at the ports rather than at the port buffers. The
buffers, and any inverter pairs that repair puts between a port and the
first or last element, are placed, sized and named anew in each layout, while
the ports are what the tester and the chip connect. The definition is traced
through them, and a chain that inverts on such a path is refused, so the
ports see exactly the values of the end elements. A tool that reorders the
chains must keep these buffers with their ports.

Chains whose flops all share one clock and edge form the partition named
after them (``clk_core_rising``). A chain that holds several clocks is a
partition of its own, so no element is swapped between it and another chain.
``MAXBITS`` is the largest shift count of the layout, so that no repartition
makes a chain shift longer than the longest one.

Lockup latches and edges
~~~~~~~~~~~~~~~~~~~~~~~~

A lockup latch stands where a chain passes from one clock to another between
flops of the same edge. It is clocked by the launching flop's clock and is
transparent in that clock's second half (``DLLx1`` after a rising-edge flop,
``DHLx1`` after a falling-edge one), so it holds the bit through the capturing
edge and gives the capturing flop half a period of hold. Where a chain passes
from a falling-edge flop to a rising-edge flop of another clock, no latch is
needed, because the capturing edge comes half a period after the launching
one.

A falling-edge flop must follow the scan input or another falling-edge flop
of its own clock directly:

* A rising-edge flop ahead of it would pass its bit on within the same
  period, so the two flops would hold the same bit and could not be loaded
  apart.
* A lockup latch ahead of it would open on the same edge on which it
  captures, which leaves no hold margin.

The stitch therefore takes the clocks with falling-edge flops first and puts
those flops at the head of their part of a chain.

Pin levels
----------

===================================== ===== ===== =======
port                                  setup shift capture
===================================== ===== ===== =======
``test_mode``                         1     1     1
``scan_en``                           1     1     0
``rst_core_n``                        0     1     pattern
``rst_fabric_n``                      0     1     pattern
``trst_n``                            0     1     pattern
``tms``                               1     1     1
``clk_core``, ``clk_fabric``, ``tck`` low   pulse pulse
``scan_in``                           any   data  any
every other input                     any   any   pattern
===================================== ===== ===== =======

Setup is applied once before the first load. With ``test_mode`` high and the
clocks stopped, the three resets are held low for at least one shift period
while ``tms`` is high. This clears the 15 flops without scan. ``tms`` then
stays high, so the TAP controller remains in Test-Logic-Reset, with IDCODE as
its instruction and no macro-BIST request, through every ``tck`` edge of
shift and capture.

``scan_en`` and ``test_mode`` are held constant within each mode by the
constraints, so their switching is not timed. The tester changes them only
between shift and capture, with the clocks stopped for at least one shift
period around each change.

Shift
-----

Every shift cycle pulses ``clk_core``, ``clk_fabric`` and ``tck`` together.
The times below follow from the shift constraints, which leave 2 ns of each
5 ns period to the tester on the scan ports (Timing constraints, section
Shift budgets).

============================== ==================================
event                          time after the rising edge (ns)
============================== ==================================
clocks rise                    0
scan inputs change             0 to 2
clocks fall                    2.5
scan outputs strobed           3 to 5
clocks rise again              5
============================== ==================================

The shift count of a chain is the number of shift cycles from the cycle in
which a bit is applied at ``scan_in[c]`` to the cycle in which it is strobed
at ``scan_out[c]``. A bit applied after the rising edge reaches a rising-edge
flop at the next rising edge, so every rising-edge flop adds one cycle. The
TAP's ``tdo`` register at the head of ``chain_0`` is clocked on the falling
edge of ``tck``. It takes its bit in the cycle in which the bit is applied, so
``chain_0`` shifts in one cycle fewer than it has flops:

============================== ===== ============
chains                         flops shift cycles
============================== ===== ============
``chain_0``                    356   355
``chain_1`` to ``chain_28``    356   356
``chain_29`` to ``chain_31``   355   355
============================== ===== ============

A load or unload takes 356 shift cycles, the largest shift count, and chains
with a smaller count are padded at their scan input. The scan chain definition
states the same counts through ``BITS``.

Capture
-------

The capture constraints hold ``test_mode`` at 1 and ``scan_en`` at 0 and
then read the functional constraints. Capture is therefore timed with each
clock at its functional period (943 ps for ``clk_core``, 2.5 ns for
``clk_fabric``, 20 ns for ``tck``), and the three clocks are asynchronous to
each other. Paths between them have a bound of 943 ps and no hold check. A
pattern therefore relies only on paths within one clock:

* An at-speed pattern pulses one clock twice, launch and capture one
  functional period apart. A stuck-at pattern pulses it once.
* Where a pattern pulses more than one clock, the flops that take data from
  another clock must be masked (treated as unknown) by ATPG.
* The ten SRAM macros are not on the chains, so their read data is unknown
  to ATPG. They are tested by macro BIST through the TAP.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

Each reset synchronizer ends in a bypass (``AO22x1`` and an inverter) that
passes the reset pin itself while ``test_mode`` is high. The reset of each
domain then follows its pin directly, and it acts on the scan flops through
their data inputs, like any other logic. During shift the resets are held
high. In capture a pattern may drive any of them low to capture the reset
values of its domain. The capture constraints bound each reset pin to the
flops at one core period. A low ``trst_n`` also resets the TAP controller
asynchronously, which changes nothing while ``tms`` keeps it in
Test-Logic-Reset.

Flops without scan
------------------

The 15 flops below have an asynchronous reset, and ASAP7 has no scan flop
with an asynchronous set or reset, so they keep their ``DFFASRHQNx1`` cells.
The definition writer lists them in its log at every run. Their netlist names
carry a suffix from synthesis, for example ``u_tap.tap_state[0]$_DFF_PN0_``.

===================================== ===== ============== ================ ===================================
flops                                 count clock          reset            function
===================================== ===== ============== ================ ===================================
``u_rst_core.stage_1``, ``stage_2``   2     ``clk_core``   ``rst_core_n``   core reset synchronizer
``u_rst_fabric.stage_1``, ``stage_2`` 2     ``clk_fabric`` ``rst_fabric_n`` fabric reset synchronizer
``u_rst_tap.stage_1``, ``stage_2``    2     ``clk_core``   ``trst_n``       ``trst_n`` synchronizer of the core
``u_tap.tap_state[3:0]``              4     ``tck``        ``trst_n``       TAP controller
``u_tap.instruction[3:0]``            4     ``tck``        ``trst_n``       instruction register
``u_tap.mbist_req``                   1     ``tck``        ``trst_n``       macro-BIST request
===================================== ===== ============== ================ ===================================

The reasons differ between the two groups:

* A reset synchronizer must assert its domain's reset at once, without a
  clock, so its two stages reset asynchronously. In test mode the bypass
  takes the pin around them, and their outputs reach no logic.
* ``tck`` may be stopped in mission mode, so IEEE 1149.1 has ``trst_n`` reset
  the TAP controller, its instruction and the request flop without a clock.
  During scan test they stay in Test-Logic-Reset and are constant for ATPG.
  The macro-BIST simulation of the netlist exercises them.

Checks
------

``make scan-def`` traces every chain through the netlist of the database
from its scan input: through ``SI`` and ``QN`` of each flop, ``D`` and ``Q``
of each lockup latch, and any buffer or inverter, to its scan output. It
fails where a chain is cut, forks, inverts between two elements or ends at
another port, where an element is reached twice, where a scan flop is on no
chain, and where the trace differs in any cell, kind or clock from the chain
table of the placement stage. ``make scan-def-fails`` shows it failing on a
chain table in which two flops of one chain have changed places. CI writes
the same definition from the placed database.

``make scan-sim`` shifts every chain of the netlist as the definition lists
it, with the setup and shift levels, the shift waveform and the inversion of
the tables above. A chain passes when its bits reach the scan output after
exactly the shift count of the definition (the sum of its ``BITS``), and when
the table in section Shift gives the chain the same count and flops. The scan
inputs change and the outputs are strobed in the middle of their windows. A
window that holds a clock edge is refused, because the result would then
depend on where in the window the tester acts. The cells have no delay, so the
simulation checks connection, order, inversion and shift counts under the
waveform, but not the setup and hold margins of the shift table, which the
``shift`` mode of sign-off covers. ``make scan-sim-fails`` shows the check
failing on ``chain_0`` alone where the definition or this note gives it one
shift cycle too many, and where the scan inputs change after the falling edge.
Capture is not simulated, and no ATPG has been run on the block, so its fault
coverage is not known.

The simulation reads the pin levels, the element table, the shift waveform and
the table of shift cycles from this note, so their columns and the names of
the events must stay as they are.

Six-engine derivative
---------------------

The six-engine derivative (``grackle_bist_e6``) has the same scan
architecture, ports, waveform and pin levels as the ten-engine block. Only its
chain lengths differ, and its package carries a copy of this note with its own
counts in the tables above. This section is left out of every package.

========================== ==================================
chains                     32
scan flops                 9,144, 285 or 286 on each chain
lockup latches             2
flops without scan         15
========================== ==================================

============================== ===== =============
derivative's chains            flops shift count
============================== ===== =============
``chain_0``                    286   285
``chain_1`` to ``chain_23``    286   286
``chain_24`` to ``chain_31``   285   285
============================== ===== =============

A load or unload of the derivative takes 286 shift cycles. The counts come
from its placement's chain table and agree with its scan chain definition and
with the scan shift simulation of its routed netlist (``signoff_record_e6_link``).
