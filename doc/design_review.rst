Design review
=============

Before design work the architecture went to reviewers who had only the
requirements and the architecture itself. They worked concrete cases through
it, recomputed its budgets and reported only faults that they could show. Rows
R1 to R14 come from that review. Rows R15 to R19 come from a second review of
the architecture together with the interface, and their fixes are now stated in
the Grackle-BIST interface specification. Rows R20 and R21 come from the review
of the plan for the 1.3 GHz grade, and their fixes are in that grade's locked
limits. Rows R22 to R25 come from the review of revision 2, and their fixes
are in the interface specification and in revision 2's sign-off
configuration. Rows R26 to R30 come from the review of revision 3, and their
fixes are in revision 3's layout flow, its floorplan check and the
integration notes. Rows R31 to R34 come from the review of revision 3's clock
gating, and their fixes are in revision 3's RTL patch, its clock stage, its
power estimates and a testbench of the response buses. Rows R35 to R38 come
from the review of revision 4 as a metal-only ECO of revision 3, and their
fixes are in revision 4's patches, the ECO stage and its sign-off
configuration. Revision 4 is now a new layout of its RTL, so the fixes of R37
and R38 that belong to the ECO stage run at commit ``333dd4d`` and no longer in
the build. Rows
R39 to R41 come from the review of the six-engine derivative, and their fixes
are in its configuration, the list of released views and the specification.
The Grackle-BIST specification carries the fixes of all rows.

The bench runs named below are ``workload``, ``boot``, ``regs``,
``sequencing``, ``fail_logs``, ``logic``, ``mbist`` and ``resets``. In the
testbench as revision 2 patches it, ``logic`` also runs the signature cases,
which ``+test=signature`` runs alone. "Passes"
in the last column means the run or check named there was made on the design
at the commit that the README names and passed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - List "March on engine 0, March on engine 0, wait-for-all, end". The
       sequencer judged units by their busy flags, which come back through the
       tile repeaters several cycles late. It sent the second entry while the
       first was still starting, wait-for-all found all units idle, and
       ``sys_done`` reported a pass about 41,000 cycles early.
     - high
     - One outstanding bit per unit, set at dispatch and cleared only by that
       unit's done event. Dispatch and wait-for-all read only these bits.
     - ``sequencing``: back-to-back entries for one unit and a wait-for-all
       just after a dispatch (passes)
   * - R2
     - A TAP start during a cold-boot load was accepted because the sequencer
       was not yet busy, and the collars overwrote the lists while load records
       kept arriving. A TAP start and a run-time start two cycles apart were
       both accepted. A window write during macro BIST got OKAY.
     - high
     - One owner register in the core domain grants the ten macros and decides
       each request in one cycle, with a stated order for requests in the
       same cycle.
     - ``mbist``: start during a boot load, same-cycle starts, window access
       during macro BIST (passes)
   * - R3
     - In mission mode TCK is stopped, so TAP flops with a synchronous reset
       were never reset. A request flop that powered up at 1 started macro
       BIST over the lists after core reset.
     - high
     - The TAP controller, IR and request flop reset asynchronously on
       ``trst_n`` and are off the chains. The core ignores TAP requests while
       its synchronized ``trst_n`` is asserted.
     - sign-off ``gatesim``: every bench run, ``resets`` with ``trst_n`` and
       TCK stopped among them, on the synthesized and routed netlists from
       three random starts and from all ones; four-state reset simulation of
       the RTL and the routed netlist (passes)
   * - R4
     - A macro-BIST request still high through a core reset alone started a
       second run two cycles after release. An AHB write did the same when the
       core reset was shorter than the synchronizer latency.
     - high
     - Every four-phase receiver leaves reset waiting for its request to be
       low, and the sender sees the transfer as aborted.
     - ``resets``: each domain reset alone with a request in flight (passes)
   * - R5
     - Clock gates opened only while busy, so the synchronous resets got no
       clock edge at power-up. ``mt_ce``, ``mt_we`` and ``lt_se`` stayed
       unknown, and the lock flag could come up unlocked.
     - high
     - Gates are open for the whole of core reset and while a pipeline or FIFO
       holds data. Key state, watchdog, busy flags and crossings run on the
       free clock.
     - four-state reset simulation, ``regs``: watchdog expiry with no AHB
       traffic after unlock (passes)
   * - R6
     - A core reset at record 137 of a 400-record load made record 138 the
       next header, so the block ran a half-written list or wrote seeds into
       the boot list.
     - high
     - Fixed type code in the header, lengths checked against each memory, a
       closing checksum. Any mismatch raises the boot fault and the port waits
       for a new header.
     - ``boot``: malformed header, over-length header, wrong checksum.
       ``resets``: core reset in mid-load (passes)
   * - R7
     - A run-time logic test folded the first unload, which holds the CPU
       cluster's live state (X in four-state simulation), into the MISR, where
       it stayed.
     - high
     - The MISR keeps its seed until the first capture. Its fold window is
       ``lt_se`` delayed by the round trip to the MISR.
     - ``logic``: X or random data on ``lt_so`` before the first capture,
       signature checked against the model (passes)
   * - R8
     - A clock trunk fed from the east end put tile 0 140 to 250 ps behind the
       east column, so the ``sys_`` registers sat over 70 ps from the mean
       against 47 ps allowed, and gated branches added about 40 ps.
     - high
     - Unloaded feed to the middle of the strip, then a balanced trunk with
       equal wire and buffer depth to every tap. Port registers within 30 ps of
       the mean at both corners.
     - port-skew script and the sign-off clocks check after the first clock
       tree (passes)
   * - R9
     - Columns of 30 + 4 x 70 + 40 + 20 = 370 um on a 330 um outline gave 46%
       at 5.6:1. The two 42 um lists cannot stack in 66 um, and side by side
       they left 6.6 um of a 40 um column, under the 14 um row minimum.
     - high
     - Columns of 26, 4 x 58, 52 and 20 um, scaled with the real area. Both
       lists flush north in the centre facing a common channel, the sequencer
       in the full rows below.
     - CI floorplan check on the first placed design (passes)
   * - R10
     - VDD and VSS bumps alternating on one 50 um grid over a 66 um strip left
       each VDD bump 100 um from the next, feeding about 6,600 um2. Scaled, the
       drop came to 3.2 to 6% against 2.4% at peak.
     - high
     - Each rail has its own 50 um grid, VSS offset from VDD by half a pitch
       (VDD rows at 8 and 58 um, VSS at 33 um). Both rails are judged, and the
       grid is sized against an early drop estimate.
     - sign-off ``ir`` with these bumps (passes after the grid was widened,
       ``runs/`` records ``signoff_whole_second`` and ``ir_grid``). No early
       drop estimate was made before placement.
   * - R11
     - At 10 engines log 0 serves engines 0 to 2. With all failing under
       March C-, engines 0 and 2 read on the same cycles and a fixed-priority
       arbiter never served engine 2.
     - medium
     - Round-robin arbitration.
     - ``fail_logs``: all engines of one log failing all reads, records and
       drop counts checked per engine (passes)
   * - R12
     - March SS with solid and then checkerboard backgrounds gave identical
       records for different reads, so a log could not be decoded.
     - medium
     - The record carries element, read index, background and the engine
       within its log.
     - ``fail_logs``: records checked against the model's (passes)
   * - R13
     - The load filled whole memories in address order. A 16-entry list and
       13 words for each controller needed 68 records, but reaching seed
       store 3 took 653.
     - medium
     - The header gives a length for the boot list and for each seed store,
       and each memory loads from its address 0.
     - ``boot``: cold boot with short lists (passes)
   * - R14
     - The unit estimates give 46,000 cells at 8 engines and 49,000 at 9, so
       the sizing rule picks 9, and log 0 then serves three engines, which the
       pair-based tiles did not allow for.
     - medium
     - Tiles are defined by fail log, so any count from 6 to 10 fits. The
       count is still set from the first synthesis.
     - record of the first synthesis, bench runs at the chosen count
       (passes)
   * - R15
     - List "March on engine 3, end". The end entry did not wait for running
       tests, so ``sys_done`` could rise before engine 3 reported a failure,
       and the owner register could release the macros to a TAP start while a
       controller still had checkpoints to read.
     - high
     - An end entry and every sequence fault stop dispatch, and the sequence
       ends only when every outstanding bit is clear and the fail logs have
       written their last record. Then ``sys_done`` rises and the macros are
       released.
     - ``sequencing``: end and a faulty entry just after a dispatch.
       ``mbist``: TAP start while units still run (passes)
   * - R16
     - Macro BIST cleared a seed store, and the next header loaded only the
       list. The logic test then read a seed, shift count and pattern count of
       zero, compared a zero MISR with a zero signature, and passed without
       running.
     - high
     - A zero PRPG seed, shift count or pattern count is an invalid setup, and
       the test fails with ``LT_STATUS.INVALID``.
     - ``logic``: each of the three fields zero, and a logic test after macro
       BIST without a reload of the seeds (passes)
   * - R17
     - An AHB write in the first cycles after fabric reset was lost but
       answered OKAY.
     - high
     - An address phase taken while the bridge is held in reset is answered
       with ``ahb_hreadyout`` low until the bridge leaves reset, and then with
       ERROR.
     - ``resets``: transfers during and in the first cycle after fabric reset
       (passes)
   * - R18
     - A core reset shorter than the sender's clock period left the receiver
       waiting for its request to fall and the sender waiting for the
       acknowledge, and the handshake deadlocked.
     - high
     - A receiver that leaves reset and finds its request high answers it as
       aborted and completes the four phases.
     - ``resets``: short core reset with an AHB and a TAP request in flight
       (passes)
   * - R19
     - One rule let a fail log be read once its own engines were idle, and
       another refused every window access while the sequencer held the
       macros, so a read during a run had no defined outcome.
     - medium
     - Every window access, fail logs included, ends in ERROR while the
       sequencer holds the macros. The macros are released only after all
       units are done and the fail logs have written their last record.
     - ``fail_logs``: log read while other engines run, and after the
       sequence ends (passes)
   * - R20
     - The plan for the 1.3 GHz grade set the port budgets at the same share
       of the period as at 943 ps (49.9%, 45.1% and 35.0%), which gives the
       neighbours 384, 347 and 269 ps in place of the specification's 470,
       425 and 330 ps. A collar, CPU cluster or system controller built to
       the released budgets would then fail against a drop-in block, and
       the plan's margins came only from that relaxation.
     - not rated
     - The fast grade keeps the specification's absolute budgets (470, 425
       and 330 ps). Its port registers sit at their pins with their fanout
       buffered from there, and the paths between them are sized for 769 ps.
     - sign-off ``sdc`` and ``slack`` of the fast grade's configuration,
       run ``signoff_record_1g3`` (passes)
   * - R21
     - The fast grade's cell ceiling was copied from the first estimate of
       100,000 cells. Its size bar of 150,000 is four times the 36,936
       synthesized, so timing-driven synthesis at 769 ps could grow the
       netlist without failing the size check.
     - not rated
     - The ceiling is 74,000 cells, twice the corrected estimate of 37,000
       (bar 111,000). The released grade's limits stay as they are.
     - sign-off ``size`` of the fast grade's configuration, run
       ``signoff_record_1g3`` (passes)
   * - R22
     - The ECO adds one signature-read flop a tile on an existing leaf clock
       net. The frozen check, which keeps the clock tree, finds four sinks that
       the start layout does not have and fails, so ``grackle_bist_rev2`` could
       never give SIGNOFF PASS.
     - serious
     - The four flops are listed under ``except`` by their final names, with
       the reason that they are new sinks on existing leaf nets. The clock
       tree stays kept, so any other change to it fails.
     - sign-off ``frozen`` of ``grackle_bist_rev2``, with
       ``g_tile[k].u_seed.signature_read_q`` under ``except`` (passes)
   * - R23
     - The plan expected 0 from a read during a test. A run-time sequence
       with a logic entry for controller 0 clears DONE, but the owner register
       is SEQ, so a read of ``0x00A0`` is refused with ERROR, and SEQ is
       released only after DONE is set. The 0 can never be seen.
     - minor
     - A read during a boot load, a sequence or macro BIST ends in ERROR. A
       read returns 0 only while DONE is clear and the owner register is
       IDLE, that is after core reset before the first test or after a core
       reset that cut a test.
     - revision 2's ``logic``: read during a sequence (ERROR) and after a
       core reset in mid-test (0) (passes)
   * - R24
     - After test A the low half is read. A key, ``CTRL.START`` and test B on
       controller 0 follow before the high half is read, which returns B's
       high half, or 0 after a core reset in between.
     - minor
     - The interface specification states that the halves are two
       independent reads and that software issues no start between them.
     - interface specification, section "Signature registers".
       Revision 2's ``logic``: core reset between the two halves (passes)
   * - R25
     - The detailed router rewires neighbouring nets as well as the ECO's
       own, and tile 1's new nets cross the tightest cut of the strip under
       fail log 1. A bound on nets rerouted taken from the roughly 300
       touched nets is exceeded, and sign-off ``goals`` fails.
     - minor
     - The bound is set from a trial run of the ECO stage, and untouched
       wires are held where the router allows.
     - sign-off ``goals`` and ``frozen`` figures of ``grackle_bist_rev2``,
       with the bound from the trial run, recorded in the ECO's run record
       ``runs/eco_rev2.rst`` (passes)
   * - R26
     - About 30 clusters give about 60 spare scan flops. With their clock on
       a tie-low net, the timer finds about 60 unclocked register pins in
       every mode at SS and FF, and ``constrained`` has no allow list, so
       ``grackle_bist_rev3`` could never pass. Making them dont_touch on the
       tree instead stops the tree builder.
     - serious
     - The spare flops hang on the core clock with D, SI and SE tied low and
       are not dont_touch, so the tree builder gives each the nearest leaf.
       The spares are placed after the first global placement, fixed, so the
       placement that CI runs for the released levels is unchanged.
     - sign-off ``constrained`` and ``clocks`` of ``grackle_bist_rev3``
       (passes); ``make check-floorplan REVISION=rev3`` lists 52 spare flops
       on no chain (passes)
   * - R27
     - The placement step deletes tie cells without a load after scan
       stitching, and gives loads ties of their own, so the wrapper's four
       spare ties are gone from the routed netlist and a metal-only change
       cannot find them.
     - minor
     - The eight ties carry ``keep`` in the RTL, and they and their nets are
       dont_touch before scan stitching, whose clean-up passes over dont_touch
       cells. They are fixed beside ``u_tap.dr_shift[28]`` to ``[31]``.
     - ``make check-floorplan REVISION=rev3`` finds the eight ties by name in
       the layout, and ``check-floorplan-fails`` fails on a layout with one
       missing (passes)
   * - R28
     - The wrapper holds only cell instances, so its constant VERSION bits
       would read 0% toggle coverage.
     - minor
     - Sign-off's coverage of this design counts lines and branches, and the
       wrapper has neither, so it adds no point. An exclusion of the wrapper
       fails sign-off ("this exclusion matches 0 points"), so none is listed.
     - sign-off ``coverage`` of ``grackle_bist_rev3`` without an exclusion,
       99.3% of lines and 98.9% of branches (passes)
   * - R29
     - Revision 2 needed about 64 AND-OR cells and a flop at each tile's
       response register. Two or three clusters within 25 um hold about 20
       gates and 3 AOI and OAI cells, enough for about ten mux bits.
     - minor
     - The spares serve a few gates or one or two flops at one place. A change
       the size of revision 2 needs all layers.
     - integration notes, section Spare cells: count and class of fix by
       region (the table of ``scripts/spare_table.py``)
   * - R30
     - A load set after an extracted parasitics file is timed wrongly until
       the file is read again, so a repair stage that read the constraints
       after such a file would repair the 2,500 port paths without their
       5 fF loads.
     - minor
     - The repair stages read the constraints again once the tree is built
       and its wires are estimated, and estimate the wires again after them.
       The hand-off views read the parasitics before the constraints and again
       after them.
     - flow-to-sign-off correlation of the ten worst setup paths on revision
       3's routed layout (``make correlation REVISION=rev3``): its six
       reference registers lie within 0.1 ps of their clocks' mean arrivals;
       the check fails on one shift path that the flow's extraction reads
       3.3 ps fast, a listed miss
   * - R31
     - The clock stage takes every macro's clock pin off the clock and hangs
       it on a trunk buffer of its own. With a gate in the SRAM wrapper the
       gate stays on a tap and drives nothing, the balance step averages an
       empty group, and without that step every macro runs on the free clock
       (about 73 mW against the goal of 55.0 mW).
     - serious
     - Where a macro's clock pin is driven by its own gate, the gate's clock
       pin takes the macro pin's place on the macro's trunk buffer, and the
       gate stands beside it. The lead is still measured at the macro pin.
       The floorplan check finds each macro's clock pin driven by the gate of
       its own wrapper, and fails on a case where one is not.
     - ``make check-floorplan REVISION=rev3`` and ``check-floorplan-fails``
       (pass); sign-off ``power`` and ``clocks`` of ``grackle_bist_rev3``
       (pass)
   * - R32
     - A fail-log response register gated by ``read_pending`` keeps its word
       after the answer, so a following boot-list read of 0x100 returns
       0x00123556. A core reset in the cycle after a read clears both flags at
       one edge and leaves the word too.
     - serious
     - The response registers on the ORed buses stay ungated and load in
       every cycle.
     - ``tb/unit/gb_response_bus_tb.sv`` at every level (passes), and
       ``make response-bus-fails``, where it fails on two gated copies
       (passes); the locked testbench
   * - R33
     - Gates behind the engine and controller gates get no tree from the
       clock stage, so a nested gate drives its flops directly, about 120 ps
       of slew against 60 ps for a 64-flop mask half.
     - serious
     - One level of gates. Every new gate takes the free core clock and ANDs
       its unit's gate enable into its own. Groups under 16 flops stay
       ungated.
     - sign-off ``clocks`` and ``electrical`` of ``grackle_bist_rev3``
       (pass)
   * - R34
     - The stage estimate reads revision 2's activity by pin name, so every
       macro and flop clock pin keeps its full rate and the estimate shows no
       saving.
     - minor
     - ``make power-activity`` runs the workload on the stage's own netlist,
       and revision 3's estimates read that activity.
     - power record of the gated revision 3, which names the activity of each
       figure
   * - R35
     - Core reset ends and the master writes CFG while locked in the first
       fabric cycle after it. The bridge answers ERROR itself while the core
       settles (revision 4: while the link is down), or the bank answers the
       request as aborted, so the write never
       reaches the bank's execute step, and a bench that expects the fault
       fails. A halfword write to CFG is refused by the bridge in the same way.
     - serious
     - Refused means a write that reaches the bank's execute step to CFG, CTRL
       or a store window while not writable. The bridge's own answers raise
       nothing, and the first write that the bank executes after core reset
       raises the fault when refused.
     - revision 4's ``resets`` run (a write answered while the link is down,
       the first executed write after core reset) and ``regs`` run (halfword
       and byte writes), and the register bank's unit testbench, which cuts
       locked writes with core resets at 32 phases (pass)
   * - R36
     - Software unlocks, writes CFG and CTRL.START, which locks the interface
       and makes the owner busy. A store write then fails the key check,
       which comes first in the execute step, while the first list of
       exemptions said that an owner-busy store write raises nothing.
     - medium
     - The key check takes precedence. A store write while locked raises the
       fault whether or not the owner is busy, and the owner-busy exemption
       holds only while the interface is writable.
     - revision 4's ``regs`` run: a store write while locked with the owner
       busy (fault) and while unlocked with the owner busy (no fault) (pass)
   * - R37
     - The trunk and upper leaf levels route on M4 to M7 and the grid's via
       stacks land on M3 and M4. An ECO's router moves an M4 segment of a
       clock net next to a new net. Frozen layers from V4 up and the clock
       tree's cells and sinks both pass, and one extra net fits in a bound
       with 10% of room, while the arrival at the AHB registers moves.
     - medium
     - The ECO stage holds every unchanged net's wiring as special wiring,
       routes the changed nets alone and splices their wires into the edited
       layout. The goal on nets rerouted is the number of nets whose pins
       changed (35), with no room.
     - sign-off ``frozen`` and ``goals`` of ``grackle_bist_rev4`` as the
       metal-only ECO, recorded at ``333dd4d`` (``runs/eco_rev4.rst``); not
       run on the new layout
   * - R38
     - A write in the watchdog's expiry cycle raises the fault through the
       expiry too. The register bank's unit testbench leaves the fault set
       after its locked writes, so its later STATUS read and expiry wait
       fail. V0 is a cut inside the cells and signal routing starts at M2.
     - minor
     - The specification says that no test tells the two causes apart in the
       expiry cycle. The unit testbench is patched with the top testbench. The
       change cuts at most M2 to M4 and V1 to V3, and the mask list treats V0
       and M1 as kept. Every new V1 via lands inside its cell's M1 pin, which
       sign-off's layers check counts as an M1 change, so M1 is held by
       ``base_layers`` and the mask list rather than by that check.
     - ``make unit REVISION=rev4`` (pass); ``make mask-list REVISION=rev4``
       and ``mask-list-fails`` at ``333dd4d``, not run on the new layout
   * - R39
     - The plan's estimate (4,760 um2 of cells, 4,254 um2 of macros, 52%, 5:1)
       gives a die of 17,718 um2 against a locked bound of 17,720 um2, and its
       own rounded die is 17,730 um2. A first synthesis 1% above the estimate
       would fail either the outline goal or the 52%.
     - serious
     - The derivative's locked limits carry no outline goal until its RTL
       freeze. The specification sizes the outline from the first synthesis
       at 52% and about 5:1, and the outline joins the locked limits as a goal
       on ``die_area_um2`` after the first full pass.
     - first synthesis 29,312 cells, 4,570.3 um2, die 292.032 x 59.4 um
       (17,346.7 um2); ``make check-floorplan REVISION=e6``, 51.9% at the
       frozen RTL (pass); sign-off ``goals`` once the outline is locked (open)
   * - R40
     - The derivative generalizes shared layout scripts. A changed script
       rebuilds revision 3 with other clock buffers, revision 4 is rebuilt on
       it and its frozen check and mask list, which compare with the rebuilt
       revision 3, still pass. A checksum list written by the next release run
       would take the changed views as the reference.
     - serious
     - Before any shared script changed, the digests of the five released
       levels' views from release 1.5's clean rebuild of ``c369000`` were
       committed with their generator (``signoff/released_views.txt``). Every
       build of a released level compares its routed database, DEF, netlist,
       parasitics, GDS without time stamps and hand-off views with the list,
       and ``make signoff`` runs the whole comparison. Behaviour that only the
       derivative needs is a setting that only its configuration turns on.
     - ``make released-views`` on release 1.5's rebuilt levels, and on all
       five rebuilt with the derivative's scripts at ``9fe3d4b`` (pass, 23
       views each); ``make released-views-fails REVISION=rev2`` (pass, new
       time stamps accepted, one moved cell in the DEF found)
   * - R41
     - The plan's average of 3.5 south pins a micron hides the one-engine
       tiles, where a controller's 257 pins sit over about 45 um.
     - minor
     - The plan states the per-tile figure. The derivative keeps each
       controller's pins beside its seed store as the ten-engine block does,
       which in a one-engine tile is 19.2 um, 13.4 pins a micron on M5 and
       M7. Spreading them over the tile split the controller's port registers
       around the seed store and missed the port skew.
     - ``make check-floorplan REVISION=e6``, pins of each controller over its
       span in bit order (pass); global route without overflow and detailed
       route without violations at the frozen RTL

The reviewers recomputed and found sound the macro sizes and total area, the
pin counts per edge against the M5 and M7 tracks, the port budgets (445 ps
north, 490 ps south), the path budget of about 870 ps, the IR limit of 2.4% at
peak, 40,960 cycles for a March C- pass over 4,096 words, two cycles from
``lt_so`` to the MISR and the early macro tap against setup.

The review of revision 2 found these sound:

- A read after a passing, failing or invalid test returns the final MISR,
  because the last fold comes two cycles before DONE, and a read after core
  reset returns 0.
- The owner register settles reads that race a dispatch or a TAP start.
- Store codes 10 to 13 and offsets ``0xA0`` to ``0xBC`` collide with nothing,
  and IDCODE ``0x2047B001`` differs from revision 1's in VERSION alone.
- Resets of a single domain add no case.
- The new paths take about 150 to 200 ps of the 943 ps, and their hold is
  sound.
- One new flop in each of four chains keeps the 1% balance, and the cells
  grow by about 1%.
- Ports, pins, pin order, outline and placement can pass the frozen check.
