Release 1.2
===========

Release 1.2 adds revision 2 of the 1.06 GHz grade (sign-off level
``grackle_bist_rev2``), an ECO on the routed database of release 1.1 that lets
software read each logic-test signature and gives IDCODE ``0x2047B001``. The
1.3 GHz grade stays at revision 1. The ECO's runs are in ``runs/eco_rev2.rst``.

Release 1.1 in this release
---------------------------

The release's RTL, bench, model, TAP description and layout scripts are
unchanged. Revision 2 reads patched copies (``eco/``, ``make rev2-src``). The
flow changes of this release leave both grades' databases as they were:

- The final, named-path, mode-path and SLVT reports read the parasitics before
  the constraints (``runs/flow_signoff_correlation.rst``). The final stage of
  the 1.06 GHz grade, rerun with it, gave the routed netlist, DEF and
  parasitics byte for byte as release 1.1's hand-off (``final_1g06_correlation``
  and ``final_1g3_correlation`` in ``runs/runs.csv``).
- ``scripts/check_floorplan.py`` reads the connections of a routed DEF before
  its wiring. On the placed DEF of each grade it gives the same 94 results.

Recorded whole runs
-------------------

Both grades keep the recorded runs of release 1.1 (``signoff_record_1g06``,
``signoff_record_1g3``). Revision 2 has its own (``signoff_record_rev2``):

.. code-block:: text

   SIGNOFF PASS grackle_bist_rev2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote the level's figures to ``runs/signoff.csv``. Sign-off refuses
``--release`` together with ``--record``, so the release bars are applied by
the clean rebuild below.

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of each candidate,
with ``build/`` a new link to an empty cache folder, eight threads for the
layout, ``-j 10`` for sign-off and four for the simulator, on 15 cores:

- ``f416fd2`` (``signoff_release12_clean_1``, 5,840 s): both grades gave
  SIGNOFF PASS with the release bars (29 and 30 checks, ``record`` among them)
  and passed every own check. Their routed netlists, DEFs and parasitics were
  byte for byte those of release 1.1. Revision 2's layout was the recorded one
  byte for byte, and its own checks passed, but sign-off failed ``gatesim``,
  ``size``, ``equiv`` and ``record``: ``files.synth`` did not exist, because
  only the equivalence targets after the sign-off run built the synthesis of
  the patched RTL. The working build had it from the first trial.
- ``fe9070d`` builds that synthesis before the revision's sign-off run.
  Its clean run (``signoff_release12_clean``, 5,659 s) gave SIGNOFF PASS
  with the release bars for all three levels (29, 30 and 30 checks,
  ``record`` among them) and passed every own check on each routed netlist.
  The two grades' routed netlists, DEFs and parasitics were again release
  1.1's byte for byte. Every hand-off package equals the working build's,
  the GDS apart from time stamps:

  .. code-block:: text

     SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS grackle_bist_1g3: 30 passed; not applicable: antenna, rebuilt, levels, faults
     SIGNOFF PASS grackle_bist_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
     signoff: 5659 s on 15 cores, layout 8 threads, sign-off -j 10, simulator 4 threads
     gds compare: PASS, 8158473 records equal apart from time stamps

  ``.ci/run`` on a clean clone of ``fe9070d`` with an empty ``HOME`` passed
  in 1,045 s at low priority beside this run.
