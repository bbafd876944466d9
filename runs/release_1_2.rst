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
