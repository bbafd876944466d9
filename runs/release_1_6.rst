Release 1.6
===========

Release 1.6 adds the six-engine derivative (sign-off level
``grackle_bist_e6``) as a released level beside the five of release 1.5. Its
outline is now a goal of its locked limits (``die_area_um2`` at most 17,347,
die 292.032 x 59.4 um). The five earlier levels stay byte for byte as release
1.5 built them.

What changed
------------

- The derivative's locked limits gain the outline goal. Its sign-off now has
  two goals, the March pass and the die area.
- The floorplan check holds every level's die to the outline of the
  specification's table (``--die``), and its failing case fails on that item
  too.
- ``make signoff`` covers all six levels and runs them side by side (plan
  below). The derivative's hand-off package is built there as the other
  levels' are, with each view read back.
- The test protocol gains a section on the derivative's chains. The section
  is left out of every package, so the released levels' protocol files keep
  their bytes.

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
