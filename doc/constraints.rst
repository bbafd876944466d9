Timing constraints
==================

Grackle-BIST has three functional clocks that are asynchronous to each other,
and a scan shift in which the tester drives all three from one edge. The flow
times one SDC with the functional clocks and the test inputs free. Sign-off
times four modes, each of which holds the test inputs by case analysis. Times
are in ps and capacitances in fF, the units of the ASAP7 libraries.

The block comes in two speed grades, 1.06 GHz (core period 943 ps) and 1.3 GHz
(769 ps). One set of files serves both. The core period is read from the
environment variable ``CORE_PERIOD_PS``, which the grade's flow settings export
and each mode of the grade's sign-off configuration sets. Everything that
follows from the period is computed from it in ``constraints/grackle_bist.sdc``.
The six-engine derivative runs at the 1.06 GHz grade's period with the same
files. Its ports are found by name patterns (``mt_rdata*`` and the like), so
the narrower memory-test buses need no change.

================================ ======== =====================================
file                             used by  contents
================================ ======== =====================================
constraints/grackle_bist.sdc     all      clocks, derates, drivers, port
                                          budgets, crossings and reset bounds
constraints/implementation.sdc   flow     the common file, and the flow's own
                                          false path from ``test_mode``
constraints/func.sdc             sign-off ``test_mode`` 0, ``scan_en`` 0, then
                                          the common file
constraints/capture.sdc          sign-off ``test_mode`` 1, ``scan_en`` 0, then
                                          the common file
constraints/mbist.sdc            sign-off as ``func``, with every collar held
                                          in BIST
constraints/shift.sdc            sign-off all clocks at 5 ns, scan and shift
                                          budgets
================================ ======== =====================================

Clocks
------

========== ========== =============== ============= ============
clock      port       period          setup uncert. hold uncert.
========== ========== =============== ============= ============
core_clk   clk_core   943 or 769      28.3 or 23.1  10
fabric_clk clk_fabric 2500            75            10
tck        tck        20000           600           10
========== ========== =============== ============= ============

The core clock's setup uncertainty is 3% of its period, rounded to 0.1 ps.
Release 1.0 of the 1.06 GHz grade had 28 ps, the specification's figure
rounded down. Taking both grades from one formula gives 28.3 ps, which changed
synthesis at 943 ps and so the whole layout of that grade (see the runs record
of release 1.1). The other clocks do not change between the grades.

In ``shift`` all three clocks have a period of 5000 ps with the same waveform,
and 150 ps of setup and 10 ps of hold uncertainty. They are synchronous there,
so chains that change domain are timed like any other path.

Every cell and net has a 5% derate, early and late. The three SRAM macros
(``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_256x32``) have a typical
view only, so their cell delays carry 10%. Figures that depend on them are
estimates.

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_L`` and every
output has a load of 5 fF.

Port budgets
------------

Each external delay counts from the mean clock arrival at the port registers,
which the SDC takes from the sign-off helper (``at_mean_arrival``). Before the
clock tree is built this is the ideal clock edge. The flow must source the SDC
again after the tree is built so that its later repair sees the same
reference. The reference is taken as the SDC is read, from the wires known at
that moment, so revision 3's repair stages read it once the tree's wires are
estimated, and its hand-off views after the extracted parasitics. Minimum
delays are 0 everywhere.

What is left inside the block for clock-to-output, wire and setup is the
period less the external delay and the setup uncertainty:

=========================== ====== ======== =========================== =========================
interface                   clock  external inside the block, 1.06 GHz    inside the block, 1.3 GHz
                                   delay
=========================== ====== ======== =========================== =========================
memory-test collars, north  core   470      943 - 470 - 28.3 = 444.7    769 - 470 - 23.1 = 275.9
logic-test channels, south  core   425      943 - 425 - 28.3 = 489.7    769 - 425 - 23.1 = 320.9
boot and fault, east        core   330      943 - 330 - 28.3 = 584.7    769 - 330 - 23.1 = 415.9
scan ports of the core      core   330      943 - 330 - 28.3 = 584.7    769 - 330 - 23.1 = 415.9
domain, east
``scan_in[0]``, east        tck    8000     10000 - 8000 - 600 = 1400   as 1.06 GHz
AHB-Lite, west              fabric 1000     2500 - 1000 - 75 = 1425     as 1.06 GHz
``tms`` and ``tdi``, west   tck    8000     20000 - 8000 - 600 = 11400  as 1.06 GHz
``tdo``, west               tck    8000     10000 - 8000 - 600 = 1400   as 1.06 GHz
=========================== ====== ======== =========================== =========================

The external delays belong to the neighbouring blocks and do not scale with
the period, so the fast grade's core interfaces lose the whole 174 ps of
period and gain 4.9 ps of uncertainty. The north budget falls to 276 ps, 36%
of the period.

``tdo`` is launched on the falling edge of ``tck`` (IEEE 1149.1) and sampled
outside on the rising edge, so its delay is given against the rising edge and
only half a period is left. The 5% derate takes about 22 ps more of the north
budget at 1.06 GHz and about 14 ps at 1.3 GHz, which leaves about 423 and
262 ps for a register next to its pin.

Each scan port is timed on the clock of the flop at its end of the chain: a
scan input on the clock of the chain's first flop and a scan output on that of
its last. The placement stage puts the TAP's flops at the head of chain 0, so
``scan_in[0]`` belongs to ``tck`` and every other scan port to ``core_clk``
(``constraints/scan_ports.sdc`` holds the lists, and ``make check-scan-clocks``
fails where a path from or to a scan port changes clock in any mode). The scan
ports carry no data outside shift. There we give the core-domain ones the east
edge's 330 ps and ``scan_in[0]`` the 8000 ps of ``tms`` and ``tdi``. Its first
flop is the falling-edge ``tdo`` register, so half a period is left, as for
``tdo`` itself. ``scan_en`` and ``test_mode`` hold still through every shift
and capture and change only between them, so they get an external delay of 0
and are timed like register outputs. This keeps the scan-enable tree and the
reset-bypass selects timed in the flow, where both are free, without making
them critical.

Shift budgets
-------------

The specification gives the scan ports 40% of the shift period (2000 ps) in
and out. The functional ports in ``shift`` are covered by our own numbers
against the shift clocks:

- The core and fabric interfaces keep their functional delays (470, 425, 330
  and 1000 ps), because the delay belongs to the neighbouring block and does
  not scale with the period.
- The TAP ports take 2000 ps, 40% of the period as their 8 ns is of 20 ns.
  ``tdo`` then has 2500 - 2000 - 150 = 350 ps from the falling edge.
- Scan ports count from the clock of the flop at their end of the chain, as in
  the other modes. ``scan_in[0]`` feeds the falling-edge ``tdo`` register, so
  it has 2500 - 2000 - 150 = 350 ps inside the block.

Modes
-----

======= ========= ======= =========== =========================================
mode    test_mode scan_en clocks      further case analysis
======= ========= ======= =========== =========================================
func    0         0       functional  none
shift   1         1       5 ns        none
capture 1         0       functional  none
mbist   0         0       functional  ``bist_active`` of every collar held at 1
======= ========= ======= =========== =========================================

In ``mbist`` the collar select register (``bist_active`` in each ``u_collar``)
is held through its inverted output (``QN`` at 0), so that only the collar's
own March generator drives each macro and the functional side of the
multiplexer is not timed. The owner register keeps every functional access
away from the macros during the run.

Case analysis on ``test_mode`` cuts the raw resets only where the bypass
multiplexer of each reset synchronizer is a cell of its own. Synthesis builds
the multiplexer of an asynchronous input with a consensus term to avoid a
glitch, and through that term the timer and the crossing search see
``rst_core_n`` reach every core flop in ``func`` and ``mbist``. The bypass is
therefore an ``AO22x1`` and an inverter instantiated in the reset synchronizer.

Note that ``scan_en`` at 0 does not remove the scan input arcs of the ASAP7
scan flops, and ``scan_en`` at 1 does not remove their data arcs. Each of
``SI``, ``D`` and ``SE`` of ``SDFHx1`` has three setup and three hold arcs
against ``CLK`` in the Liberty files. Two carry a ``when`` condition (``SI``
has ``D & SE`` and ``!D & SE``), which case analysis on ``scan_en`` makes false
and so disables. The third has no condition, and the timer keeps it whatever
``scan_en`` holds. Scan paths therefore stay timed in the functional modes, and
functional paths in ``shift``. This is why each scan port needs the right clock
in every mode. Timed from ``core_clk``, ``scan_in[0]`` was the worst setup path
of ``func``, ``capture`` and ``mbist`` (into the fabric's ``ahb_hresp``
register, which headed chain 0 then), and timing repair buffered a path that
carries no data. We take no exception on these arcs, since a false path from
the scan ports would also drop their hold checks in shift.

Exceptions
----------

Every exception has its reason in a comment beside it in the SDC. There is no
clock group and no multicycle path, and sign-off reads no full false path.

Flow only. ``constraints/implementation.sdc`` adds a false path from
``test_mode``. Every sign-off mode holds ``test_mode`` by case analysis (0 in
``func`` and ``mbist``, 1 in ``shift`` and ``capture``), and the test protocol
changes it only with the clocks stopped, so no mode has a timed path from it.
Left timed in the flow, where it is free, its way through the reset bypasses
into the fabric domain read -56 ps against the one-period crossing bound at
769 ps (placement input delay 408 ps, the mean core clock arrival), and repair
spent 6,126 resized cells and 4,432 Vt swaps chasing it. The data inputs of the
bypasses (the reset pins) stay timed.

The same file gives ``tdo`` and ``scan_in[0]`` the shift mode's share. Both meet
the falling-edge ``tdo`` register, so half a ``tck`` period is theirs: 350 ps in
``shift`` (2500 - 2000 - 150) against 1400 ps at 20 ns. The flow times only the
functional clocks, so it saw 1400 ps. At 943 ps it once left the ``tdo`` output
behind three repair buffers and a slew buffer, -70 ps in ``shift``
(``final_1g06_tdo`` in the run table). The flow's external delays of the two
ports are therefore 9050 ps, which leaves them 350 ps of the 20 ns period as
in ``shift``. This tightens and drops no check.

Crossings. Every path between two functional clocks ends at a two-flop
synchronizer or at data held stable while a synchronized handshake qualifies
it. Each pair of clocks that has such paths gets a maximum delay of one core
period (943 or 769 ps, the shortest period) with ``-ignore_clock_latency``, and
a hold false path:

============ ============ ===================================================
from         to           what crosses
============ ============ ===================================================
fabric_clk   core_clk     AHB request, held address and write data
core_clk     fabric_clk   acknowledge, held read data and response, core
                          reset state
tck          core_clk     macro-BIST request, held selection and set
core_clk     tck          macro-BIST acknowledge, held results
============ ============ ===================================================

The bound keeps held data settled one core period after launch, while its
qualifier needs at least two edges of the receiving clock to pass the
synchronizer. The same bound covers the scan paths through lockup latches in
the functional modes. There is no bound between ``fabric_clk`` and ``tck``,
because no functional path joins them. The one path between them is in chain 0,
from the TAP's lockup latch into the fabric's first scan flop. Outside shift it
carries no data, and the timer times it against the nearest edges of the two
clocks, as for any pair of clocks without an exception.

Asynchronous resets. ``rst_core_n``, ``rst_fabric_n`` and ``trst_n`` have no
input delay. Each has a maximum delay of one core period and a hold false path
in every mode. In ``func`` and ``mbist`` they reach the reset synchronizers, and
``trst_n`` also the asynchronous reset of the TAP controller, its IR and its
request flop. Their release is not synchronized, so ``tms`` must be held high
while ``trst_n`` rises, and the controller then stays in Test-Logic-Reset. In ``shift``
and ``capture`` the resets pass the synchronizers and reach the synchronous
reset logic of every flop, so the bound also sets the reset tree.

Shift hold. In ``shift`` the functional data inputs (``D``) of flops fed from
another domain are not used, yet the timer still checks their hold across two
clock trees that the flow did not balance against each other. Their hold
checks are false in this mode, for each of the four clock pairs above. Scan
inputs keep every check. A chain that changes domain must do so through a
lockup latch clocked by the launching domain, so that the latch input stays
inside one clock and the latch output ends at a scan input.

Case analysis. ``test_mode`` and ``scan_en`` in every sign-off mode, and the
collar select in ``mbist``, as in the mode table.

Checks
------

We read every SDC with the static timer on a synthesized netlist of the RTL,
and ran the early sign-off run on it. Its ``sdc``, ``constrained`` and
``exceptions`` checks pass in all four modes. On the same netlist, linked
without a layout, every crossing entry of the sign-off configuration matches
its structure once the reset bypass is built from those two cells.

Slack, the port-register window after the tree, the scan paths through lockup
latches and the shift hold of the stitched chains are judged only by the full
sign-off run on the routed layout.
