Grackle-BIST interface specification
====================================

Grackle-BIST is the self-test controller of the safety microcontroller. This
document gives what is seen at its ports and registers, completely enough to
verify the block from. Sizes, floorplan and clocking are in the Grackle-BIST
specification. Numbers are decimal unless written as hexadecimal (``0x``).

The block is built with the parameter ``NUM_ENGINES`` (March engines, 6 to 10).
The ten-engine block and its revisions are built with 10, and the six-engine
derivative with 6. Engine ``e`` logs into fail log ``floor(4 * e / NUM_ENGINES)``,
and its index within that log is ``e`` minus the lowest engine of the log. The
register map has the fields of ten engines at every count, and section "Engines
that are not built" gives what software sees of the others.

The block exists in three revisions. Revision 2 adds the signature registers
(``LT_SIGNATURE``) and a new IDCODE version. Revision 3 is a new layout of
revision 2 with its own IDCODE version and, from release 1.4, clock gating,
which changes nothing at the ports or in the registers. Everything else in
this document holds for all three. Section Revisions gives which grade and release
carries which revision. The six-engine derivative is a part of its own with
revision 4's function (section "Six-engine derivative").

Ports
-----

Every port of a functional interface is registered next to its pin: an input is
sampled by a flop on the rising edge of its clock, and an output comes straight
from a flop. ``tdo`` comes from a flop on the falling edge of ``tck``.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== === ===== ==========================================================
port           dir width description
============== === ===== ==========================================================
clk_core       in  1     core clock, 943 ps
rst_core_n     in  1     core reset, asynchronous assertion, active low
clk_fabric     in  1     fabric clock of the AHB-Lite interface, 2.5 ns
rst_fabric_n   in  1     fabric reset, asynchronous assertion, active low
tck            in  1     test clock, 20 ns
trst_n         in  1     test reset, asynchronous, active low
tms            in  1     test mode select, sampled on the rising edge of ``tck``
tdi            in  1     test data in, sampled on the rising edge of ``tck``
tdo            out 1     test data out, changes on the falling edge of ``tck``
scan_en        in  1     scan shift enable (0 in functional use)
test_mode      in  1     test mode (0 in functional use)
scan_in        in  32    scan chain inputs
scan_out       out 32    scan chain outputs
============== === ===== ==========================================================

The three clocks are asynchronous to each other. Each may run at its stated
period or slower, in any ratio to the others, down to 10 ns for ``clk_core``
and 40 ns for ``clk_fabric``, while TCK may run at any period from 20 ns up. In
scan shift all three are driven at 5 ns from one tester edge.

Memory-test collars (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Engine ``e`` owns bit ``e`` of ``mt_ce`` and ``mt_we`` and the slices
``mt_addr[16e+15:16e]``, ``mt_wdata[72e+71:72e]`` and ``mt_rdata[72e+71:72e]``.

========== === ========== ========= =============================================
port       dir width at   width at  description
               10 engines 6 engines
========== === ========== ========= =============================================
mt_ce      out 10         6         operation in this cycle
mt_we      out 10         6         the operation is a write (only with
                                    ``mt_ce``)
mt_addr    out 160        96        word address, 16 bits an engine
mt_wdata   out 720        432       data of the operation (written data, or the
                                    expected data of a read), 72 bits an engine
mt_rdata   in  720        432       read data, valid exactly ``MT_LATENCY`` = 2
                                    cycles after the read appears on ``mt_ce``
pins           1,620      972       north edge
========== === ========== ========= =============================================

A read that is on ``mt_ce``/``mt_addr`` during cycle ``t`` has its data on
``mt_rdata`` during cycle ``t + 2``. Outside March runs ``mt_ce`` and ``mt_we``
are low, and ``mt_addr`` and ``mt_wdata`` hold their last values (zero after
core reset).

Logic-test channels (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Controller ``k`` owns ``lt_si[128k+127:128k]``, ``lt_so[128k+127:128k]`` and
``lt_se[k]``.

===== === ======= ==================================================================
port  dir width   description
===== === ======= ==================================================================
lt_si out 4 x 128 scan-in channels of the CPU cluster
lt_so in  4 x 128 scan-out channels of the CPU cluster
lt_se out 4       scan enable of the CPU cluster's chains, high in shift cycles
===== === ======= ==================================================================

The CPU cluster's chains take ``lt_si`` and ``lt_se`` without a register of
their own: in a cycle with ``lt_se`` high each chain shifts at the end of the
cycle, taking ``lt_si`` into its first flop, and ``lt_so`` shows its last flop.
In a cycle with ``lt_se`` low the chains capture. Outside logic tests ``lt_se``
is low and ``lt_si`` holds its last value (zero after core reset).

AHB-Lite (west)
~~~~~~~~~~~~~~~

============= === ===== =================================================
port          dir width description
============= === ===== =================================================
ahb_hsel      in  1     slave select
ahb_haddr     in  16    byte address
ahb_htrans    in  2     IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite    in  1     write
ahb_hsize     in  3     transfer size (only 2, a word, is accepted)
ahb_hwdata    in  32    write data
ahb_hready    in  1     previous transfer on the bus has ended
ahb_hrdata    out 32    read data
ahb_hreadyout out 1     this slave's transfer ends
ahb_hresp     out 1     OKAY 0, ERROR 1
============= === ===== =================================================

Boot and fault (east)
~~~~~~~~~~~~~~~~~~~~~

================ === ===== ==========================================================
port             dir width description
================ === ===== ==========================================================
sys_boot_valid   in  1     a boot record is offered
sys_boot_record  in  64    the boot record
sys_boot_ready   out 1     the block takes a record at this edge if one is offered
sys_busy         out 1     boot load, a self-test sequence or macro BIST is running
sys_done         out 1     the last self-test sequence has ended (level)
sys_fault        out 4     bit 0 boot fault, bit 1 sequence fault, bit 2
                           configuration fault, bit 3 test failure (levels)
================ === ===== ==========================================================

Drivers and loads
~~~~~~~~~~~~~~~~~

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives
5 fF. The external delays are those of the specification's port budgets:
memory-test ports 470 ps, logic-test channels 425 ps, boot and fault ports
330 ps, AHB-Lite 1.0 ns and TAP 8 ns, each against its own clock.

Macro ownership
---------------

The ten SRAM macros (two lists, four seed stores, four fail logs) are granted as
a whole by one owner register in the core domain. Its states are:

======= ===== ================================================================
state   code  holder
======= ===== ================================================================
IDLE    0     nobody
BOOT    1     boot port, from an accepted header to the end of the load
WINDOW  2     register bank, for one window access, from the grant until the
              store answers: 3 core cycles for a list, 5 for a seed store, a
              fail log or a signature register
SEQ     3     sequencer, for a boot or run-time sequence
MBIST   4     macro BIST
======= ===== ================================================================

Requests are decided in the cycle in which they reach the owner register. Only
IDLE grants a request. When several requests reach it in the same cycle, they
are granted in this order, and the others are treated as arriving while the
winner holds the macros:

1. boot header (BOOT)
2. macro-BIST start from the TAP (MBIST)
3. run-time start from ``CTRL.START`` (SEQ)
4. window access (WINDOW)

A request that arrives while another holds the macros is answered as follows:

================== ===============================================================
request            outcome when not IDLE
================== ===============================================================
boot header        waits in the boot port until IDLE (``sys_boot_ready`` may
                   drop); while macro BIST holds the macros ``sys_boot_ready`` is
                   low
macro-BIST start   refused; the TAP sees the refusal in ``MBIST_STATUS``
run-time start     refused; ``STATUS.START_REFUSED`` is set
window access      ends in an AHB ERROR, with no effect
================== ===============================================================

A boot load passes the macros straight to SEQ when the boot sequence runs. SEQ
is released only after the sequence has ended, every unit has reported done and
every fail log has written its last record. MBIST is released when every
selected collar has finished. A macro-BIST run writes over every macro that it
tests, so the lists and seeds must be loaded again after it.

Boot port
---------

Handshake
~~~~~~~~~

A record is transferred at each rising edge of ``clk_core`` at which
``sys_boot_valid`` and ``sys_boot_ready`` are both high. ``sys_boot_ready``
falls at the first rising edge of ``clk_core`` after ``rst_core_n`` is asserted,
stays low during core reset and rises within 6 cycles of ``clk_core`` after
``rst_core_n`` is released. It stays
high while the port waits for a header and during a load, and falls after the
checksum record of a correct load. After a checksum fault it is low until the
owner register is IDLE again, at most 7 cycles after the checksum record is
transferred or after ``sys_busy`` rises at the header's grant, whichever is
later, and after an invalid header it stays high. It can drop for a cycle during a load and
while a header waits for the owner register, and it is low while macro BIST
holds the macros (from the cycle after the owner register passes to MBIST). A
record that arrives in the cycle in which ``sys_boot_ready`` falls is held in the
port's input register, so no transferred record is lost.

Records
~~~~~~~

The first record is a header:

======== ====== ================================================================
bits     field  meaning
======== ====== ================================================================
63:56    TYPE   must be ``0xB5``
55:52    SKIP   ``0xA`` skips the boot self-test; any other value runs it
51       SET    March set of the boot sequence: 0 reduced (March C-), 1 full
                (March SS)
50:43    HEAD   pointer to the first entry in the boot list
42:34    LLEN   number of boot-list words to load, 0 to 256
33:26    SLEN0  number of words to load into seed store 0, 0 to 128
25:18    SLEN1  seed store 1, 0 to 128
17:10    SLEN2  seed store 2, 0 to 128
9:2      SLEN3  seed store 3, 0 to 128
1:0      --     must be 0
======== ====== ================================================================

``LLEN + SLEN0 + ... + SLEN3`` load records follow, 64 bits each: first the
boot list from its address 0, then each seed store in turn from its address 0.
The last record is the checksum, which must equal the XOR of the header and
every load record. A header with all lengths zero is followed directly by its
checksum (equal to the header) and runs what the macros already hold.

The port checks the checksum record only once the owner register has granted
the header, which ``sys_busy`` shows by rising. While a header waits for the
grant, the port takes at most the one record that follows it, into its input
register. For a header with words that record is a load record, so the
checksum record is taken after the grant; for a header with all lengths zero
it is the checksum record, which is then checked at the grant.

Errors
~~~~~~

Each of these raises the boot fault (``sys_fault[0]``, ``STATUS.BOOT_FAULT``),
returns the owner register to IDLE and makes the port wait for a new header:

* a record that is not a valid header where a header is due (TYPE is not
  ``0xB5`` or bits 1:0 are not zero),
* a length past a memory's size (LLEN over 256 or a SLEN over 128),
* a checksum record that does not match.

A boot fault stays set until core reset or ``CTRL.CLEAR_FAULTS``. Memory words
written before the fault keep their new contents.

After a correct checksum the owner register passes to SEQ and the boot sequence
starts at HEAD in the boot list, unless SKIP is ``0xA``. Then no sequence runs:
``sys_done`` rises 3 cycles after the checksum record is transferred or after
``sys_busy`` rises at the header's grant, whichever is later, and the owner
register returns to IDLE and ``sys_busy`` falls once the last load write is
answered, at most 4 cycles after ``sys_done`` rises (in the same cycle when
the load has no words), so STATUS can show BUSY and DONE together.
The port takes no further header until the next core reset, except after a
boot fault.

Sequences
---------

List entries
~~~~~~~~~~~~

The boot list and the run-time list hold 256 entries of 64 bits each.

======== ========= ================================================================
bits     field     meaning
======== ========= ================================================================
63:56    NEXT      pointer to the next entry
55:53    TYPE      1 March, 2 logic, 3 wait-for-all, 4 end; 0, 5, 6, 7 invalid
52:49    UNIT      target: engine index (March) or controller index (logic)
48       SET       March set, 0 March C-, 1 March SS (run-time sequences only)
47       BG        background, 0 solid, 1 checkerboard (March)
46:31    FIRST     first word address (March)
30:15    LAST      last word address, at least FIRST (March)
48:42    BASE      seed-store address of the controller's parameter block (logic)
======== ========= ================================================================

Bits that a type does not use are ignored. In the boot sequence the SET of every
March entry is replaced by the header's SET.

Walk
~~~~

The sequencer reads one entry a cycle, starting at the head pointer, and
follows NEXT. It keeps one outstanding bit for every engine and controller,
set in the cycle in which an entry is dispatched to that unit and cleared only
by that unit's done event. Both dispatch and wait-for-all read these bits, never
the units' busy flags.

* A March or logic entry is dispatched when its target's outstanding bit is
  clear, and the walk goes on. If the bit is set, the walk holds on this entry.
  Every engine starts its first operation the same number of cycles after its
  entry is dispatched.
  Entries for one unit therefore run in list order, and units run in parallel.
* A wait-for-all entry holds until every outstanding bit is clear.
* An end entry stops the walk.

The sequence fault (``sys_fault[1]``, ``STATUS.SEQ_FAULT``) is raised, and the
walk stops, on any of:

* an entry with an invalid TYPE (an all-zero entry, as a March test leaves, is
  invalid),
* a March entry whose UNIT is not below ``NUM_ENGINES`` or whose LAST is below
  FIRST, or a logic entry whose UNIT is over 3,
* a walk that reaches a 257th entry without an end (a loop).

Such an entry is refused at decode. No engine is selected and no outstanding
bit is set for it, while units dispatched before it run to their end.

When the walk stops, by an end entry or by a sequence fault, nothing more is
dispatched, and the sequence ends once every outstanding bit is clear and every
fail log has written its last record. Only then does ``sys_done`` rise, the
owner register return to IDLE and ``sys_busy`` fall. A unit that reports a
failure sets its bit in ``RESULT`` and, at the end of the sequence, the test
failure ``sys_fault[3]``. RESULT and ``sys_done`` are cleared when the owner
register grants a header or a run-time start, and LOG_COUNT when a walk starts.
A load that ends in a boot fault or skips the self-test therefore leaves
LOG_COUNT counting the records that the fail logs still hold. The fault bits
stay set until core reset or ``CTRL.CLEAR_FAULTS``.

March engines
-------------

An engine runs one March entry at one operation a cycle with no bubble between
elements, over the word addresses FIRST to LAST.

=========== ======================================================== ==========
set         elements (up: FIRST to LAST, down: LAST to FIRST)           per word
=========== ======================================================== ==========
March C-    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0);     10
            up(r0)
March SS    up(w0); up(r0,r0,w0,r0,w1); up(r1,r1,w1,r1,w0);             22
            down(r0,r0,w0,r0,w1); down(r1,r1,w1,r1,w0); up(r0)
=========== ======================================================== ==========

Elements are numbered 0 to 5 in this order. Within an element every operation
is done on one address before the next address. The reads of an element are
numbered 0, 1, 2 in order. A pass over ``n`` words takes ``10n`` (March C-)
or ``22n`` (March SS) consecutive cycles with ``mt_ce`` high.

The value ``0`` at address ``a`` is the background word ``B(a)`` and ``1`` is
its complement. With the solid background ``B(a)`` is all zeros. With the
checkerboard ``B(a)`` bit ``i`` is ``i[0] XOR a[0]``. ``mt_wdata`` carries the
value of every operation, written or expected.

Each read is compared with its expected value when its data returns. A failing
read makes a 32-bit fail record:

====== ================================================================
bits   field
====== ================================================================
31:16  word address
15:13  element, 0 to 5
12:11  read within the element, 0 to 2
10:4   first failing bit (lowest bit index that differs), 0 to 71
3      more than one bit differs
2      background (0 solid, 1 checkerboard)
1:0    engine within its fail log
====== ================================================================

The record goes into the engine's four-entry fail FIFO if the entry's fail
logging is enabled (``CFG.FAIL_LOG_EN`` at dispatch). The engine never stalls:
when the FIFO holds four records at the start of a cycle, a record made in that
cycle is dropped, and the engine's 16-bit drop counter (``DROP``) counts it,
saturating at ``0xFFFF``. The drop counter is cleared at dispatch, so after a
sequence with two entries for one engine it holds the drops of the second. The engine reports done, with a fail flag that is set if
any read failed, once its last read has been compared and its FIFO is empty.

Fail logs
~~~~~~~~~

Each fail log takes at most one record a cycle from the FIFOs of its engines,
in round-robin order (after a grant to engine ``j`` the next grant goes to the
first engine after ``j``, cyclically, that has a record). The first grant after
core reset is free. It keeps the first 256
records since the start of the sequence, writing them to its 256x32 macro from
address 0, and counts them in ``LOG_COUNT`` (0 to 256). Records past 256 are
taken from the FIFOs and discarded. ``LOG_COUNT`` is cleared when a walk
starts (section "Walk").

Logic-test controllers
----------------------

Parameter block
~~~~~~~~~~~~~~~

A logic entry names a parameter block at address BASE of its controller's seed
store (128 words of 64 bits):

========= ================ ====================================================
word      bits             field
========= ================ ====================================================
BASE      63:0             PRPG seed
BASE+1    63:48            S, shift cycles per pattern
BASE+1    47:32            P, patterns
BASE+1    31:16            I, checkpoint interval in patterns (0: none)
BASE+1    15:8             K, number of checkpoints
BASE+2    63:0             X mask of channels 63:0 (1 masks the channel)
BASE+3    63:0             X mask of channels 127:64
BASE+4    63:0             MISR seed
BASE+5    63:0             expected final signature
BASE+6+k  63:0             expected signature at checkpoint ``k``
========= ================ ====================================================

Addresses wrap within the store (modulo 128). If the PRPG seed, S or P is zero
the controller runs no test and reports done with its fail flag set and
``LT_STATUS.INVALID`` set.

PRPG and phase shifter
~~~~~~~~~~~~~~~~~~~~~~

The PRPG is a 64-bit Fibonacci LFSR for ``x^64 + x^63 + x^61 + x^60 + 1``. One
step is ``s' = {s[62:0], s[63] ^ s[62] ^ s[60] ^ s[59]}``. It starts at the seed,
steps once in each shift cycle and holds in capture cycles.

Channel ``i`` (0 to 127), with ``j = i mod 64`` and ``h = i div 64``, is

``s[j] ^ s[(j + 17 + 20h) mod 64] ^ s[(j + 41 + 11h) mod 64]``

of the PRPG state ``s`` before the step. In shift cycle ``c`` of a test
(counting every shift cycle from 0) ``lt_si`` carries the channels of the state
after ``c`` steps from the seed.

Pattern sequence
~~~~~~~~~~~~~~~~

After dispatch the controller reads its parameter block, then drives
``P + 1`` windows of ``S`` shift cycles (``lt_se`` high). Every window but the
last is followed by ``CFG.CAPTURE_CYCLES + 1`` capture cycles (``lt_se`` low). The
first window loads pattern 0, window ``p`` (1 to ``P - 1``) loads pattern ``p``
and unloads the response to pattern ``p - 1``, and the last window unloads the
response to pattern ``P - 1``. ``lt_se`` is low before the first window and
after the last.

MISR and fold window
~~~~~~~~~~~~~~~~~~~~

The MISR is a 64-bit register that starts at the MISR seed. In each cycle
``t`` with ``lt_se`` high that lies after the first capture cycle, the value of
``lt_so`` in cycle ``t`` is folded in. The first window's ``lt_so`` (the chains'
state from before the test) is never folded. Folding a 128-bit value ``x`` is

* mask: ``y[i] = x[i] & ~mask[i]``,
* compact: ``d[j] = y[j] ^ y[j + 64]`` for ``j`` = 0 to 63,
* shift: ``m' = {m[62:0], m[63] ^ m[62] ^ m[60] ^ m[59]} ^ d``.

``lt_so`` is registered at the pin and folded in the next cycle, so a value on
the pin is in the MISR two cycles later.

Checkpoints and result
~~~~~~~~~~~~~~~~~~~~~~

Checkpoint ``k`` (0 to ``K - 1``) compares the MISR, after the window that
unloads pattern ``(k + 1) * I - 1`` has been folded in, with its expected
signature. Checkpoints with ``(k + 1) * I`` over ``P`` are not compared. After
the last window the MISR is compared with the expected final signature. The
test passes if every compared signature matches. The controller reports done,
with its fail flag, after the last comparison, and records the result in
``LT_STATUS``.

Register interface
------------------

Transfers
~~~~~~~~~

The AHB-Lite slave takes word transfers only. An address phase is taken when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. An IDLE or BUSY
transfer gets a zero-wait OKAY. A transfer with ``ahb_hsize`` other than 2 or
``ahb_haddr[1:0]`` not zero ends in ERROR without effect. Every other transfer
crosses to the core domain as a four-phase request, and ``ahb_hreadyout`` is
low in its data phase until the answer returns. ERROR is the usual two-cycle
response (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high).
Requests are executed in the order they are issued, one at a time.

Register map
~~~~~~~~~~~~

Offsets are byte addresses in ``ahb_haddr``. An access to an offset that is not
listed ends in ERROR without effect. Writes marked *key* need the interface to
be unlocked; while it is locked they end in ERROR without effect, and in
revision 4 they also raise the configuration fault (section "Key and
watchdog"). Reads never need a key. Reserved bits read as 0 and are ignored on
write.

============= ================ ====== ====== =========================================
offset        name             access key    contents
============= ================ ====== ====== =========================================
0x0000        ID               R             ``0x47425354``
0x0004        KEY              W             key words (see below); reads as 0
0x0008        CTRL             W      key    bit 0 START, bit 1 CLEAR_FAULTS; reads as 0
0x000C        CFG              RW     key    bits 7:0 RUN_HEAD, bit 8 FAIL_LOG_EN,
                                             bits 10:9 CAPTURE_CYCLES; reset 0x100
0x0010        STATUS           R             see below
0x0014        RESULT           R             bits 9:0 engine fail flags, bits 19:16
                                             controller fail flags, of the last
                                             sequence
0x0020+4k     LT_STATUS k      R             controller ``k`` = 0..3, see below
0x0040+4e     DROP e           R             bits 15:0 drop counter of engine ``e``
0x0080+4k     LOG_COUNT k      R             bits 8:0 records in fail log ``k``
0x00A0+8k     LT_SIGNATURE k   R             revision 2 only, see below
0x0800-0x0FFF boot list        RW     key    window, 256 words of 64 bits
0x1000-0x17FF run-time list    RW     key    window, 256 words of 64 bits
0x1800+0x400k seed store k     RW     key    window, 128 words of 64 bits, k = 0..3
0x2800+0x400k fail log k       R             window, 256 words of 32 bits, k = 0..3
============= ================ ====== ====== =========================================

Every register but ID and CFG reads 0 after core reset. ``DROP e`` has an
offset for every engine from 0 to 9, built or not, and offsets 0x0068 to
0x007C are not in the map. Writes to the read-only registers and to a
fail-log window end in ERROR.

STATUS:

==== ================ ===========================================================
bit  name             meaning
==== ================ ===========================================================
0    BUSY             as ``sys_busy``
1    DONE             as ``sys_done``
4:2  OWNER            owner register state (IDLE 0, BOOT 1, WINDOW 2, SEQ 3, MBIST 4)
5    UNLOCKED         configuration is unlocked
6    BOOT_FAULT       as ``sys_fault[0]``
7    SEQ_FAULT        as ``sys_fault[1]``
8    CFG_FAULT        as ``sys_fault[2]``
9    TEST_FAIL        as ``sys_fault[3]``
10   START_REFUSED    the last run-time start was refused
==== ================ ===========================================================

CFG_FAULT is set by the watchdog's expiry and, in revision 4, by a write
refused for the key (section "Key and watchdog"). It is set in the cycle in
which the block refuses the write, one core cycle before ``sys_fault[2]``
rises, so a read of STATUS after a refused write always shows it. In revision
4 software that finds CFG_FAULT set without an expiry learns that some master
wrote a key-protected register while the interface was locked.

LT_STATUS k:

====== ================ ===================================================
bits   name             meaning
====== ================ ===================================================
7:0    CHECKPOINT       first failing checkpoint, valid with CP_FAIL
8      DONE             a test has ended since the last dispatch
9      FAIL             the last test failed
10     CP_FAIL          a checkpoint did not match
11     FINAL_FAIL       the final signature did not match
12     INVALID          the parameter block was invalid
====== ================ ===================================================

LT_STATUS is cleared at dispatch to the controller.

Engines that are not built
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``NUM_ENGINES`` below 10 the register map keeps the fields of all ten
engines. Every field of an engine that is not built reads 0 and ignores writes:

========== ================================================================
field      engine ``e`` not built (``NUM_ENGINES`` <= ``e`` <= 9)
========== ================================================================
``DROP e`` reads 0 (OKAY). A write ends in ERROR without effect, as for every
           read-only register, and raises no configuration fault.
RESULT     bit ``e`` reads 0 after every sequence.
========== ================================================================

A March entry with such a UNIT raises the sequence fault (section "Walk"), as
any UNIT not below ``NUM_ENGINES`` does. In the six-engine derivative that is
UNIT 6 to 9, so a list written for the ten-engine part stops with the sequence
fault at its first entry for engine 6 or above, and never runs a test on a
missing engine. The engines it dispatched before that entry run to their end,
and the sequence ends when they have.

Windows
~~~~~~~

Word ``w`` of a 64-bit store lies at ``base + 8w`` (bits 31:0) and
``base + 8w + 4`` (bits 63:32). A write of the low half is held in the register
bank, and a write of the high half writes the held low half and the new high
half to the macro together. The held low half is one register, shared by every
window and master and not reset, so a high-half write takes the low half
written last, by any master to any store, and is unknown if none was written
since power-up. Two masters that interleave 64-bit writes mix their words. Each
read of either half reads the macro. Word
``w`` of a fail log lies at ``base + 4w``.

A window access (read or write, fail logs included) is granted only while the
owner register is IDLE. At any other time (boot load, a sequence, macro BIST)
it ends in ERROR without effect.

Signature registers
~~~~~~~~~~~~~~~~~~~

In revision 2 the MISR of logic-test controller ``k`` can be read as
``LT_SIGNATURE k``, in two 32-bit halves:

=== ============== ============== ===============
k   bits 31:0      bits 63:32     access
=== ============== ============== ===============
0   ``0x00A0``     ``0x00A4``     R
1   ``0x00A8``     ``0x00AC``     R
2   ``0x00B0``     ``0x00B4``     R
3   ``0x00B8``     ``0x00BC``     R
=== ============== ============== ===============

In revision 1 these offsets are not in the map and every access to them ends
in ERROR.

A read of either half is treated like a window read. It is granted only while
the owner register is IDLE, and in the same cycle as other requests it ranks as
a window access (section "Macro ownership"). Reads need no key.

====== ================== ====== ======== ====================================
access owner register     DONE   response read data
====== ================== ====== ======== ====================================
read   IDLE               set    OKAY     the half of controller ``k``'s MISR
read   IDLE               clear  OKAY     0
read   BOOT, SEQ or MBIST any    ERROR    none, no effect
write  any                any    ERROR    none, no effect
====== ================== ====== ======== ====================================

DONE is clear after core reset until the controller's first test has ended,
and so also after a core reset that cut a test. Once DONE is set the MISR holds
the signature of the controller's last test: the final signature of a passing
or failing test, and the MISR seed of the parameter block after an invalid
test, because the controller loads the seed before it stops. Macro BIST does
not change it.

As for every register, a read while the core domain is in reset ends in ERROR,
and so does a read whose transfer meets the first cycles after the core reset
is released, while the bridge still sees the core in reset (section "Core reset
(``rst_core_n``)"). The next read gets 0.

The two halves are two independent reads. A run-time start between them can
replace the signature with that of a new test, and after a core reset between
them the second half reads 0. Software must therefore issue no start between
the two reads of one signature.

Key and watchdog
~~~~~~~~~~~~~~~~

The interface is locked after core reset. Writing ``0x4B455931`` and then
``0x4B455932`` to KEY in two consecutive transfers (no other transfer reaches
the register bank between them; IDLE and BUSY transfers and those that end in
ERROR for their size or alignment do not count) unlocks it and starts the configuration watchdog at
``WATCHDOG_CYCLES`` = 4096 core cycles. While the interface is unlocked:

* every further write of ``0x4B455932`` to KEY reloads the watchdog,
* a write of any other value to KEY locks it again,
* ``CTRL.START`` locks it and stops the watchdog, whether the start is
  accepted or refused,
* expiry of the watchdog locks it and raises the configuration fault
  (``sys_fault[2]``, ``STATUS.CFG_FAULT``).

A reload executed in the cycle in which the watchdog expires is too late: the
interface locks and the configuration fault is raised.

In revision 4 a write that the block refuses for the key also raises the
configuration fault, and still ends in ERROR without effect. The ERROR answer
reaches only the master that made the write, while the fault reaches the
chip's fault collection whatever that master does. Refused means a write to
CTRL, CFG or a store window that the register bank executes while the
interface is not writable:

* while it is locked, including the first such write after core reset and any
  write after a run-time start has locked it,
* in the core cycle in which the watchdog expires, when the expiry raises the
  fault as well.

The key is checked before the owner register, so a store-window write while
the interface is locked raises the fault whether or not the owner register is
busy. Writes to KEY are never refused. A transfer that ends in ERROR without
being refused for the key raises nothing: a transfer that is not a word, every
transfer while the core domain is in reset or settling after it (section
"Core reset"), a write to a read-only register or an unmapped offset, and,
while the interface is unlocked, a window access that is not granted because
the owner register is not IDLE. Reads raise nothing.

The fault is set in the register bank's execute step, ``sys_fault[2]`` rises one
core cycle later, and the ERROR answer reaches the bus two to three fabric
cycles after that (``ahb_hresp`` high), so the master receives its ERROR after
the fault is visible. In revisions 1 to 3 a refused write raises nothing.

``CTRL.START`` asks the owner register for a run-time sequence at
``CFG.RUN_HEAD`` in the run-time list; if it is refused, ``STATUS.START_REFUSED``
is set, and an accepted start clears it. ``CTRL.CLEAR_FAULTS`` clears the four
fault bits and START_REFUSED. Both transfers end OKAY. When START and
CLEAR_FAULTS are written together, the faults are cleared first, so
START_REFUSED shows the outcome of that start. The configuration in CFG
is sampled by each unit when an entry is dispatched to it.

Test access port
----------------

The TAP is an IEEE 1149.1 controller that serves this block alone. It has no
boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided and the
TAP must not be placed in a board's boundary-scan path. ``trst_n`` resets the
controller asynchronously to Test-Logic-Reset, which selects IDCODE. The TAP
description that is delivered with the block (``tap/``) gives the same facts
to test tools: BSDL for the instruction register, the opcodes and IDCODE, ICL
for the data registers and their selection, and PDL for the macro-BIST
procedure.

Instruction register
~~~~~~~~~~~~~~~~~~~~

=================== ================================================
length              4 bits
captured            ``0101`` at Capture-IR
selected at reset   IDCODE (``0001``), by ``trst_n`` or Test-Logic-Reset
updated             at Update-IR
=================== ================================================

Opcodes are written bit 3 first. Bit 0 is shifted in and out first, and every
register shifts from ``tdi`` towards ``tdo``.

=========== ============================ ============== ======
instruction opcode                       data register  length
=========== ============================ ============== ======
IDCODE      0001                         IDCODE         32
MBIST_CTRL  1000                         MBIST_CTRL     12
MBIST_STAT  1001                         MBIST_STAT     106
BYPASS      1111, and 0000, 0010 to 0111 BYPASS         1
            and 1010 to 1110
=========== ============================ ============== ======

Data registers
~~~~~~~~~~~~~~

=========== ====== ============================== ============================
register    length update stage and its reset     captured at Capture-DR
=========== ====== ============================== ============================
BYPASS      1      none                           0
IDCODE      32     none                           ``0x1047B001`` (revision 1),
                                                  ``0x2047B001`` (revision 2),
                                                  ``0x3047B001`` (revision 3),
                                                  ``0x4047B001`` (revision 4),
                                                  ``0x1047C001`` (six-engine
                                                  derivative)
MBIST_CTRL  12     ``0x000`` at Test-Logic-Reset  its own update stage
MBIST_STAT  106    none                           the macro-BIST status below
=========== ====== ============================== ============================

IDCODE:

====== ============= ========== ==========================================
bits   field         value      meaning
====== ============= ========== ==========================================
31:28  VERSION       ``0x1`` to the revision of the block, or of the
                     ``0x4``    six-engine derivative (``0x1``)
27:12  PART_NUMBER   ``0x047B`` part number of the ten-engine block, or
                     or         of the six-engine derivative
                     ``0x047C``
11:1   MANUFACTURER  ``0x000``  no JEDEC manufacturer code is assigned
0      --            1          required by IEEE 1149.1
====== ============= ========== ==========================================

MBIST_CTRL:

====== ======= ==============================================================
bits   field   meaning
====== ======= ==============================================================
9:0    SELECT  macro ``m`` is tested: 0 boot list, 1 run-time list, 2 to 5
               seed stores 0 to 3, 6 to 9 fail logs 0 to 3
10     SET     March C- (0) or March SS (1)
11     START   a request is started at Update-DR
====== ======= ==============================================================

At Update-DR with START set, and no earlier request still in its handshake,
the TAP starts a macro-BIST request with the selected macros and set. The
request crosses to the core domain as a four-phase handshake. The core answers
it with one of three outcomes:

* accepted: the owner register was IDLE and passes to MBIST,
* refused: the owner register was not IDLE,
* aborted: the core domain left reset with the request already high, and
  nothing was run.

The core ignores TAP requests while its synchronized copy of ``trst_n`` is
asserted.

MBIST_STAT:

======== =========== ========================================================
bits     field       meaning
======== =========== ========================================================
0        PENDING     a request is in its handshake
1        ACCEPTED    outcome of the last request
2        REFUSED     outcome of the last request
3        ABORTED     outcome of the last request
4        RUNNING     macro BIST holds the macros
5        VALID       results of the last run are complete (bits 105:6 hold)
15:6     DONE        macro ``m`` was tested in the last run
25:16    FAIL        macro ``m`` failed
105:26   ADDRESS     first failing word address of macro ``m`` at bits
                     26+8m+7:26+8m, 0 where FAIL is clear
======== =========== ========================================================

Bits 105:6 read as zero while VALID is low. VALID falls when a request is
accepted and rises when every selected collar has finished; a refused or
aborted request leaves VALID and the results of the last run as they were, and
core reset clears VALID. Test-Logic-Reset withdraws the request and clears
PENDING and the three outcome bits, but RUNNING, VALID and the results are held
in the core domain and are kept through a test reset alone. Each selected macro
is tested with the chosen set over all its words with the solid background, and
read data is compared in full width. A run over ``n`` words takes ``10n``
(March C-) or ``22n`` (March SS) cycles of ``clk_core`` and at most 64 more.

Macro-BIST procedure
~~~~~~~~~~~~~~~~~~~~

A run is started by one shift of MBIST_CTRL, and MBIST_STAT is shifted until the
run has ended. The PDL gives these steps as procedures of the block:

============= ================== ==================================================
procedure     arguments          operations
============= ================== ==================================================
check_idcode  none               IDCODE must read the part's value (section
                                 "Data registers")
start_mbist   macros, set        MBIST_CTRL with SELECT, SET and START set to 1
wait_mbist    polls              MBIST_STAT until PENDING and RUNNING are 0 and
                                 VALID is 1, at most the given number of times
read_mbist    macros             MBIST_STAT, where VALID and ACCEPTED must be 1,
                                 REFUSED and ABORTED 0 and DONE the selected
                                 macros; FAIL and ADDRESS are read for the datalog
run_mbist     macros, set        start_mbist, wait_mbist with 16 polls, and
                                 read_mbist
============= ================== ==================================================

The set is given by name, ``C_MINUS`` or ``SS``. A poll of MBIST_STAT takes 111
TCK cycles, or 2.2 us at the fastest TCK (20 ns). The longest run, March SS over
256 words, takes at most 5,696 core cycles (5.4 us), so it ends within three
polls, and wait_mbist, whose polls capture at their start, sees VALID by its
fourth. The 16 polls of run_mbist cover the longest run while TCK is at least
3.5 times the core clock period, so a core clock up to 5.7 ns at the fastest
TCK.

Clock gating
------------

Every engine, controller and the sequencer runs on its own gated clock. A gate
is open while its unit is busy, while its pipeline or FIFO holds data, in the
cycle in which it is dispatched to, and during the whole of core reset. The
gates' test enable is ``scan_en``. Gating is not visible at the ports.

Resets
------

Each domain has its own reset. A reset asserts at once and releases on a
rising edge of its clock after a two-flop synchronizer (bypassed when
``test_mode`` is high). A reset of one domain alone leaves the others running.

Core reset (``rst_core_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every core-domain register but the windows' held low half returns to its reset
value: the owner register to
IDLE, the walk, engines and controllers to idle (``mt_ce``, ``mt_we`` and
``lt_se`` low), the interface locked, faults, ``sys_done`` and ``sys_busy`` low,
``sys_boot_ready`` low until the port waits for a header again. The macros keep
their contents. A boot load cut by core reset is abandoned, and after reset the
port waits for a header. While the core domain is in reset:

* every AHB transfer ends in ERROR, including one whose request was in flight
  when the reset began,
* a macro-BIST request from the TAP is not executed. A request still high when
  the core leaves reset is answered as aborted.

The configuration fault is cleared by core reset. In revision 4:

* The AHB bridge sees every core reset, however short, because the register
  bank drops its side of a link between them in core reset and raises it again
  only after the bridge has dropped its own side. While the link is down the
  bridge answers every transfer with ERROR by itself. A transfer whose address
  phase is taken 5 core cycles plus 8 fabric cycles or more after
  ``rst_core_n`` is released is forwarded to the core again.
* A transfer that the bridge answers by itself is not executed and raises
  nothing, and neither does a request that the block answers as aborted. A
  transfer whose address phase is taken before the release is always answered
  this way.
* The interface is locked after core reset, so the first write to CTRL, CFG or
  a store window that the block executes after it is refused and raises the
  configuration fault.
* A core reset during a refused write ends it in ERROR. If the fault was
  already raised, the reset clears it (``sys_fault[2]`` may have been high for
  a cycle), so the fault is clear after the reset either way.

Fabric reset (``rst_fabric_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AHB bridge returns to idle. While ``rst_fabric_n`` is low ``ahb_hreadyout``
is high and ``ahb_hresp`` low, unless an address phase is taken during the
reset. An address phase that is taken while the bridge is held in reset (by
``rst_fabric_n`` or by its synchronizer in the cycles after release) is answered
with ``ahb_hreadyout`` low until the bridge leaves reset, and then with the
two-cycle ERROR response. A transfer whose request was already in flight has
no answer, and it may or may not have taken effect. The bridge leaves reset
waiting until the core's answer to any earlier request has been withdrawn.

In revision 4 a write cut in this way may have been refused for the key and
have raised the configuration fault while the master gets no answer. The
fault stays set through the fabric reset, so software reads STATUS to learn
whether the cut write was refused. A write whose reset comes within its first
data-phase cycle, before the bridge raises its request to the core, is not
executed and raises nothing.

Test reset (``trst_n``)
~~~~~~~~~~~~~~~~~~~~~~~

The TAP goes to Test-Logic-Reset with IDCODE selected, and its request is
withdrawn. A macro-BIST run already accepted runs to its end in the core
domain.

Handshakes across resets
~~~~~~~~~~~~~~~~~~~~~~~~

Every four-phase receiver leaves reset waiting to see its request low. If it
finds the request high, it answers it as aborted without executing it and then
completes the four phases, so that the sender needs no view of the receiver's
reset. A request held through the receiver's reset is therefore never executed
late.

In revision 4 the AHB bridge also has a view of the core reset, the link of
section "Core reset", because a reset shorter than a fabric cycle could
otherwise pass between its views of the core and let a request that it raised
on a view from before the reset be taken as new.

Scan
----

The block has full scan: 32 chains from ``scan_in[c]`` to ``scan_out[c]``,
each within 1% of the shortest in length, with a lockup latch wherever a chain
passes from one clock to another. The chains and their cells are listed in the
scan chain definition that the flow writes. The TAP controller, its instruction
register, its request flop and the reset synchronizers' flops are not on a
chain. With ``test_mode`` high the reset synchronizers are bypassed, so that the
reset pins act directly. Outside scan shift ``scan_out[c]`` shows the last
cell of chain ``c`` and has no functional meaning; it can be unknown after
reset.

========= ============= =========== =========================================
mode      ``test_mode`` ``scan_en`` clocks
========= ============= =========== =========================================
func      0             0           functional
shift     1             1           all three at 5 ns from one tester edge
capture   1             0           functional
mbist     0             0           functional, macro BIST running
========= ============= =========== =========================================

Revisions
---------

The revisions differ only in the signature registers, the IDCODE and, from
revision 4, the configuration fault on a refused write (section "Key and
watchdog") and the link that shows the AHB bridge every core reset (section
"Core reset"). Ports, pins, outline, port budgets and every other register are
the same. In revision 3 the VERSION bits come from tie cells, each with a spare
tie of the other value beside it, so that a metal-only change can set another
version. Revision 4 takes VERSION 4 from the spare ties in a new layout of its
own.

======== ============== ================
revision IDCODE         ``LT_SIGNATURE``
======== ============== ================
1        ``0x1047B001`` not present
2        ``0x2047B001`` present
3        ``0x3047B001`` present
4        ``0x4047B001`` present
======== ============== ================

Revision 2 of the 1.06 GHz grade is made by an ECO of that grade's routed
layout of release 1.1, and revision 3 is a new layout of revision 2's function
with spare cells, and from release 1.4 with clock gates. Release 1.7's revision 4 is a new layout of its own RTL,
which replaces release 1.5's metal-only change. Release 1.3's layout
of revision 3 was not signed off, and release 1.4 replaces it. The 1.3 GHz
grade stays at revision 1:

======== ================== ================
release  1.06 GHz grade     1.3 GHz grade
======== ================== ================
1.1      revision 1         revision 1
1.2      revision 2 (ECO)   revision 1
1.3      revision 3         revision 1
1.4      revision 3, gated  revision 1
1.5      revision 4 (ECO)   revision 1
1.7      revision 4         revision 1
======== ================== ================

Six-engine derivative
---------------------

The family's smaller microcontroller has six memory collars, and its
Grackle-BIST is revision 4's function built with ``NUM_ENGINES`` = 6. It is a
part of its own, so a tester tells it from the ten-engine block by IDCODE
``0x1047C001``: PART_NUMBER ``0x047C`` and VERSION 1. The ten-engine block
keeps PART_NUMBER ``0x047B`` in every revision.

What differs at the ports and registers:

* The memory-test ports carry six engines, 972 pins on the north edge
  (section "Memory-test collars (north)").
* Fail logs 1 and 3 serve one engine each, and no log serves three, so the
  engine field of a fail record is 0 or 1.
* The fields of engines 6 to 9 read 0 and ignore writes, and a March entry
  with UNIT 6 to 9 raises the sequence fault (section "Engines that are not
  built").

VERSION comes from four tie cells, each with a spare tie of the other value
beside it, so that a later metal-only change can move it. The Grackle-BIST
specification gives which cell of each pair is in use (section "Six-engine
derivative"). Everything else in this document
holds for the derivative as for revision 4: the controllers, the ten macros,
the register map, the TAP and its macro-BIST procedure, the scan ports and the
resets.
