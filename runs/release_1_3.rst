Release 1.3
===========

Release 1.3 adds revision 3 of the 1.06 GHz grade (sign-off level
``grackle_bist_rev3``), a new layout of revision 2's function with IDCODE
``0x3047B001``, 494 spare cells in 26 clusters, the version ties and the flow
fixes of the repair stages. The 1.3 GHz grade stays at revision 1, and
revision 2 stays as released. Its power goal of 77.0 mW is open at 78.88 mW
(``runs/power_rev3.rst``).

The released levels in this release
-----------------------------------

The release's RTL, bench, model and TAP description are unchanged, and
revision 3 reads patched copies (``eco/`` and ``eco/rev3/``, ``make
rev3-src``). Revision 3's flow changes are switched by its own settings, so
the layout scripts leave the released levels as they were. Rebuilt from the
working tree before the first commit of revision 3, the routed netlist, DEF
and parasitics of both grades were byte for byte those of release 1.2.

Recorded whole run
------------------

Revision 3 has its own recorded run (``signoff_record_rev3``):

.. code-block:: text

   SIGNOFF OPEN grackle_bist_rev3 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

It wrote the level's figures to ``runs/signoff.csv``. The power goal is the
one open item, in ``signoff/pending``. An open item fails the release bars,
so revision 3 cannot pass them until the goal is met or changed.

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ``d93105e``
(``signoff_release13_clean``), with ``build/`` a new link to an empty cache
folder, eight threads for the layout, ``-j 10`` for sign-off and four for the
simulator, on 15 cores, took 8,058 s:

.. code-block:: text

   SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_1g3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL grackle_bist_rev3 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
   signoff: 8058 s on 15 cores, layout 8 threads, sign-off -j 10, simulator 4 threads
   signoff: failed in: rev3

- Both grades and revision 2 passed the release bars and every own check. Their
  routed netlists, DEFs and parasitics are byte for byte those of release 1.2's
  clean run (``signoff_release12_clean``).
- Revision 3 failed the release bars in ``goals`` alone (``power_mw`` 78.877
  against 77), since the release bars count the pending goal as a failure.
  ``record`` passed against ``signoff_record_rev3``, and the layout is the
  recorded one byte for byte. Every own check passed on its routed netlist:
  scan shift through 32 of 32 chains, TAP-run macro BIST reading IDCODE
  ``3047b001``, the four-state reset checks, the floorplan with 26 spare
  clusters, 494 spare cells, 52 spare flops on no chain and the eight version
  ties, scan-port clocks, SLVT share and hold buffers, port skew, each mode's
  worst paths, equivalence of the placed netlist with its RTL and of the routed
  one with the placed one, and the correlation of the ten worst setup paths of
  func and shift (references within 1 ps of the mean, no path above sign-off).
- Every hand-off package equals the working build's, the GDS apart from time
  stamps (``scripts/gds_compare.py``, 8,137,448 records for revision 3).

``.ci/run`` on a clean clone of ``48edc97`` with an empty ``HOME`` and the
system Python, which refuses pip, passed in 1,201 s at low priority beside
this run, with pytest from the distribution.

Later commits change the CI script, records and documents only.
