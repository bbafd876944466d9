Release 1.6
===========

Release 1.6 adds the six-engine derivative (sign-off level
``grackle_bist_e6``) as a released level beside the five of release 1.5. Its
outline is now a goal of its locked limits (``die_area_um2`` at most 17,347,
die 292.032 x 59.4 um). The five earlier levels stay byte for byte as release
1.5 built them. The release is commit ``4671b37``, on which the release run
below was made. Later commits make the derivative a released level (its rows
in the released-view list, the Makefile's list of released levels and the
list's ``add`` command) and add the records and documents.

What changed
------------

- The derivative's locked limits gain the outline goal. Its sign-off now has
  two goals, the March pass and the die area. On the recorded layout,
  ``signoff run signoff/grackle_bist_e6.toml --only placement,bench,goals``
  with an ``--out`` of its own (``e6_goals``) passed both: ``die_area_um2``
  17,346.7 (at most 17,347) and ``bench_march_cycles`` 40,960.
- The floorplan check holds every level's die to the outline of the
  specification's table (``--die``), and its failing case fails on that item
  too.
- ``make signoff`` covers all six levels and runs them side by side (plan
  below). The derivative's hand-off package is built there as the other
  levels' are, with each view read back.
- The test protocol gains a section on the derivative's chains. The section
  is left out of every package, so the released levels' protocol files keep
  their bytes.
- A port table of the derivative against the ten-engine block is generated
  from the two hand-off LEFs (``scripts/lef_ports.py``, the document Ports of
  the six-engine derivative). The derivative's sign-off regenerates it and
  compares it with the committed one, and the generator fails on a LEF with
  ``tdo`` moved to the east edge.
- The integration notes gain a section on taking the six-engine part.

Why the last release run took so long
-------------------------------------

Release 1.5's run took 15,910 s for five levels, one level after another at
``-j 10``, against 7,999 s for four in release 1.4. We read the recorded run
of revision 4 (``signoff_record_rev4``), the release run's log
(``signoff_release15_clean``) and the ``exceptions`` check's files in its
build folders.

- The check audits every exception, port delay and hold check in each mode at
  the slow corner. Each mode's audit is one single-threaded process, and the
  four run side by side. In release 1.5 they took 27 to 37 minutes each, and
  the check ended last in every level (2,536 to 2,933 s into the run).
- Nothing that sizes the audit changed between the releases. The constraints
  and the sign-off configuration of the four earlier levels are the same at
  ``c9e224d`` and ``c369000``. In release 1.5 each level's audit held 71,238
  to 74,282 rows a mode, about 2,876 of them port items and as many hold
  items, and the five levels' audits differ by under 1%. Release 1.4's run
  folder was not kept, so its audit cannot be compared row by row.
- Every other check slowed by a similar factor in that session. The
  ``parasitics`` check ended 619 s into the 1.06 GHz grade's release run and
  766 s into revision 4's recorded run, against 326 s in the third whole run
  of release 1.0, and the per-level time rose from about 2,000 s (release 1.4,
  layouts included) to about 3,180 s.

We therefore put the growth down to the speed of the machine in that session,
not to the design or its constraints. The processor of neither run was
recorded, so this is an inference. This run records it (Intel Xeon at
2.00 GHz, 15 cores, 47 GB).

The 33 exceptions are not per-bit. The audit's size follows the ports (2,876
timed ports), which the released levels keep, so no constraint was rewritten.

Plan of the run
---------------

The audit is the long pole of every level, and it uses four cores for about
half an hour, so levels fit side by side.

- Layouts first, two at a time with eight threads each (the count with which
  the released levels repeat exactly). Revision 3 then revision 4 in one
  slot, and the 1.06 GHz grade, revision 2 and the 1.3 GHz grade in the
  other, then the derivative. Release 1.5's layouts took 1,778 s one after
  another (``released_rebuild_9fe3d4b``).
- Then each level's sign-off and own checks, three levels at a time with
  ``-j 5`` each: the 1.06 GHz grade, the 1.3 GHz grade and revision 3 first,
  then revision 2, revision 4 and the derivative. Each level has its own
  build folder and ``--out``.
- No check is left out, and every level compares its views as before.

Predicted wall time: layouts about 1,300 s, sign-off about two rounds of
3,400 s, so about 8,100 s (2 hours 15 minutes) in all, against 15,910 s for
release 1.5.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ``4671b37``
(``signoff_release16_clean``), with ``build/`` a new link to an empty cache
folder, took 12,990 s on 15 cores:

.. code-block:: text

   layout base: built in 283 s
   layout rev3: built in 480 s
   layout 1g3: built in 298 s
   layout rev4: built in 164 s
   layout e6: built in 274 s
   layout rev2: built in 116 s
   SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   level base: pass in 5399 s
   SIGNOFF PASS grackle_bist_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   correlation check: FAIL shift scan_in[0] -> u_tap.tdo$_DFF_N_/SI: the flow reads +3.3 ps above sign-off
   level rev3: fail in 5542 s
   SIGNOFF PASS grackle_bist_1g3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   level 1g3: pass in 5898 s
   SIGNOFF PASS grackle_bist_e6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   level e6: pass in 4540 s
   SIGNOFF PASS grackle_bist_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   level rev2: pass in 5863 s
   SIGNOFF PASS grackle_bist_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mask list: 6 layers differ: M2, V1, V2, M3, V3, M4
   level rev4: pass in 6586 s
   signoff: 12990 s on 15 cores, layouts 862 s (2 at a time, 8 threads), sign-off 12128 s (3 levels at a time, -j 5, simulator 4 threads)
   signoff: failed in: rev3

- All six levels gave SIGNOFF PASS with the release bars, ``record`` among the
  checks, and every figure equal to its level's recorded run within the
  record's rounding. The derivative's goals passed 2 of 2 (``die_area_um2``
  17,346.7 against 17,347 and ``bench_march_cycles`` 40,960 against 41,000).
- The five released levels' 23 views each equal release 1.5's list, checked
  in the layout step and again after each level's sign-off. The derivative's
  routed database, DEF, netlist, SPEF and hand-off package equal those of its
  recorded layout, and its GDS too apart from time stamps.
- Every own check passed on every routed netlist but revision 3's
  flow-to-sign-off correlation, as in releases 1.4 and 1.5, so the run ends
  with ``failed in: rev3``. On the derivative: scan shift through 32 of 32
  chains with the protocol's waveform, the TAP-run macro BIST reading IDCODE
  ``1047c001``, the four-state reset check on RTL and netlist, the floorplan
  check (103 items, the die as specified among them), equivalence of RTL,
  placement and routed netlist, correlation, port skew, mode paths, and the
  port table with its failing case.
- The sign-off memory peaked at 35.3 GB used of 47 GB, early in the first
  three levels' runs, and the load stayed at or under 19.

Wall time against the plan
--------------------------

================================ ============= ==============
step                             predicted     measured
================================ ============= ==============
layouts, two at a time           about 1,300 s 862 s
sign-off and own checks          about 6,800 s 12,128 s
whole run                        about 8,100 s 12,990 s
================================ ============= ==============

The layouts took less than planned, and the sign-off far more. Each level's
``exceptions`` check ran its four audits two at a time under ``-j 5``, where
release 1.5's ``-j 10`` ran all four together, so the check took 4,376 to
5,903 s a level against 2,536 to 2,933 s. While the second pair ran, the
other checks had ended and the machine stood at a load of about 6. The next
release run should give each level ``-j 8`` or more, so that its four audits
start together, and keep three levels side by side. Every figure below equals
the level's recorded run: the ``record`` check passed at every level, and
each recorded figure equals ``runs/signoff.csv`` to its rounding.

===================== ========== ================ ==========================
level                 level time exceptions ended setup / hold, power
===================== ========== ================ ==========================
``grackle_bist``      5,399 s    5,159 s          +117.3 / +8.1 ps, 81.92 mW
``grackle_bist_1g3``  5,898 s    5,611 s          +10.7 / +6.8 ps, 100.21 mW
``grackle_bist_rev2`` 5,863 s    5,438 s          +117.3 / +7.9 ps, 81.98 mW
``grackle_bist_rev3`` 5,542 s    5,266 s          +63.2 / +6.5 ps, 47.96 mW
``grackle_bist_rev4`` 6,586 s    5,903 s          +17.0 / +6.5 ps, 47.96 mW
``grackle_bist_e6``   4,540 s    4,376 s          +56.3 / +7.1 ps, 41.16 mW
===================== ========== ================ ==========================

What failed or went unchecked
-----------------------------

- Revision 3's correlation, as before (flow 3.3 ps above sign-off on
  ``scan_in[0]`` to ``u_tap.tdo``).
- The derivative's ``tck`` insertion is 220.5 ps at SS against revision 4's
  127.2 ps. Its port registers stand within 1.3 ps of their mean, so the port
  budgets hold, and the integration notes give the figure. Read after the run
  from the routed DEF and netlist: the TAP's ``tdo`` flop (the falling-edge
  head of ``chain_0``) stands at x = 124.4 um near the south edge, against
  14.7 um in revision 4, so the tree's root sits at x = 46 um and one more
  level reaches it (16 buffers against 15). Keeping the flop in the west
  column would need a new layout of the derivative.
- The wall time missed the prediction for the reason above.
