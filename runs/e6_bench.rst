Six-engine bench: the derivative's cases and a DROP decode fix
==============================================================

The bench of ``grackle_bist_e6`` is revision 4's bench at ``NUM_ENGINES`` = 6.
Its patch in ``derivatives/e6/`` sets the engine count and the expected IDCODE
``0x1047C001``, changes what six engines force, and adds the cases that six
engines bring. The model's patch writes the case files at six engines, and the
TAP description's patch carries the new IDCODE. The description lists the TAP
ports alone, so the narrower ``mt_`` ports change nothing in it. The bench
still has twelve runs, and every new case is folded into one of them.

Cases added
-----------

============================ =========== ========================================================
case                         run         what it shows
============================ =========== ========================================================
``seq_unit_6``               sequencing  a March entry with UNIT 6 at the head of a boot list
                                         raises the sequence fault, no engine or controller runs,
                                         and ``sys_done`` rises, so no outstanding bit was set
``seq_unit_9``               sequencing  the same with UNIT 9, March SS and the checkerboard
``boot_ten_engine_list``     boot        a list written for the ten-engine part loads correctly,
                                         runs engines 0 to 5 and stops at the entry for engine 6
                                         with the sequence fault, and no controller shifts
``fail_single_engine_logs``  fail_logs   engines 2 and 5, alone in logs 1 and 3, fail every read
                                         of March C- over 48 words, and each log keeps all 240
                                         records in order with nothing dropped
DROP 6 to 9, RESULT 9:6      regs,       read 0, and writes end in ERROR without effect or
                             fail_logs   configuration fault, locked, unlocked and after the
                                         fail-log cases with drops on engines 0, 1, 3 and 4
============================ =========== ========================================================

The register bank's unit bench reads 0 from DROP 8 and 9 at its eight
engines, with its counter inputs for them not zero.

A decode copy that accepts UNIT up to 9 fails ``seq_unit_6``,
``seq_missing_engine`` and ``boot_ten_engine_list``. The last one never ends,
since an outstanding bit is set for engine 6.

Cases that six engines change
-----------------------------

========================== ==================================================================
case                       change
========================== ==================================================================
``seq_order``              the pass on engine 6 moves to engine 4, the same log slot
``fail_boot``              one failing engine in each log: engines 0, 2, 4 and 5 for 0, 3, 6, 9
``fail_run``               engines 1, 2, 3 and 5 for 1, 4, 5, 8
``fail_arbiter_idle``      the two-engine log is log 2 (engines 3 and 4) for log 3 (8 and 9)
``fail_every_bit``,        engines grouped by their slot in the log, which gives the ten-engine
``fail_every_pair``        groups at ten and two groups (0, 2, 3, 5 and 1, 4) at six
``fail_round_robin``,      the same generator gives the two engines of logs 0 and 2, which
``fail_round_robin_log2``  saturate in the last element and drop 29 records each
``resets`` run             the check that ``resets_long`` is running accepts a capture cycle of
                           controller 0, whose entry now comes four entries earlier
register map checks        the first unmapped DROP offset is 0x0068 (past ten engines), not
                           0x0040 + 4 x ``NUM_ENGINES``
========================== ==================================================================

Cases with no six-engine form
-----------------------------

No fail log has three engines at six, so the cases below keep their full form
only at the ten-engine levels (``grackle_bist``, ``grackle_bist_1g3``,
``grackle_bist_rev2``, ``grackle_bist_rev3`` and ``grackle_bist_rev4``).

================================== =============================================================
case                               where it still runs
================================== =============================================================
three-engine round robin of        the ten-engine levels' ``fail_logs`` run. At six the case
``fail_round_robin`` (log 0,       name runs with engines 0 and 1.
engines 0 to 2)
three-engine round robin of        the ten-engine levels' ``fail_logs`` run. At six the case
``fail_round_robin_log2`` (log 2,  name runs with engines 3 and 4.
engines 5 to 7)
fail records with engine 2 of its  the ten-engine levels' ``fail_every_bit``,
log (third group of                ``fail_every_pair`` and both round-robin cases
``fail_every_bit`` and
``fail_every_pair``, engines 2
and 7)
arbiter of a three-engine log      the fail-log unit bench (logs of one, two and three
                                   engines), which runs at every level, this one included
================================== =============================================================

DROP of an engine that is not built
-----------------------------------

The first bench run on the derivative's RTL failed two runs:

.. code-block:: text

   FAIL  bench        15 of 17 items passed, 50 s
           fail run/test=regs: BENCH FAIL, after: %Error: [254847] read of 0058: ERROR, expected  OKAY
           fail run/test=fail_logs: BENCH FAIL

The register bank decoded ``DROP e`` only for ``e`` below ``NUM_ENGINES``, so
every read of DROP 6 to 9 ended in ERROR (33 failures in ``regs``, 8 in
``fail_logs``). The released ten-engine ``regs`` run already reads DROP 7 after
a write to it, and failed the same way. The register bank's unit bench failed
on DROP 8 and 9. The derivative's rule is that every field of an engine that
is not built reads 0 and ignores writes.

The fix is in the derivative's RTL patch and touches ``gb_reg_bank.sv`` alone.
Decode takes ``DROP e`` for every ``e`` from 0 to 9, and the read table gives 0
for an engine at or above ``NUM_ENGINES``, whatever its counter input. At ten
engines this is the released decode. The interface specification now gives
the rule in place of "``DROP e`` for an engine that is not built ends in
ERROR".

Figures
-------

``make model-test unit bench mutant-asserts REVISION=e6 SIGNOFF_JOBS=6`` and
``make reset-sim REVISION=e6``:

================================= ================== ======================
check                             before the fix     after the fix
================================= ================== ======================
model tests                       114 passed         114 passed
unit benches                      9 of 10            10 of 10
bench items                       15 of 17           17 of 17
bench runs together               12.9 s             13.9 s and 16.8 s
``bench_march_cycles``            40,960             40,960
coverage, lines                   not run            99.5% (1,152 of 1,158)
coverage, branches                not run            99.1% (539 of 544)
mutants, all                      not run            29 of 30
mutants, control                  not run            19 of 20
mutant-asserts                    not run            12 of 12
reset-sim (RTL)                   PASS               PASS
================================= ================== ======================

The workload at six engines prints ``FIGURE march_cycles 40960``, against the
limit of 41,000. The two survivors are the ones of every level, equivalent at
the ports and guarded by bound assertions: the seed window's word address bit
7 (survivor 6 here) and fail log 2's busy flag lost from the sequencer's OR
(survivor 91).

Not run, or failing
-------------------

* ``make mbist-sim`` needs a netlist, the placed one by default, and the
  derivative has none yet. A run with the RTL in place of the netlist printed
  the bench's own verdict (``mbist-sim: PASS, IDCODE 1047c001, opcodes and
  lengths as described, 4 runs of March C- on 10 macros``), but the target
  fails it, because the RTL's concurrent assertions fire in the first core edge
  before this bench applies reset. It does not count.
* ``make mutant-asserts-fails REVISION=e6`` fails on its log-drain case. The
  assertion fires on the early-done copy for all six engines, but the target
  looks for the message of engine 7, which is not built. The seed-window and
  TAP cases pass.
* The scan shift simulation builds its bench from a netlist's chains and has
  no engine count of its own. It was not run.

These three were settled later. The failing case of the log-drain assertion
now looks for the last engine of a log at the level's engine count (engine 5
at six), and ``make mutant-asserts-fails REVISION=e6`` passes in CI. The
macro-BIST and scan shift simulations ran on the routed netlist of the first
full pass and passed (``runs/e6_first_pass.rst``).
