Release 1.0
===========

Release 1.0 is the layout of the restitched block with scan ports on their own
clocks (``runs/closure_scan.rst``), its hand-off package and TAP description.
The release commit is ``deeec38``, checked by the clean rebuild at the end of
this record.

Release bars
------------

One run with sign-off's release bars (``signoff_release``, ``--release``) on
the release layout gave SIGNOFF PASS. Nothing failed, so ``signoff/pending``
stays empty:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 396 s
   PASS  drc          3 of 3 items passed, 766 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  clocks       44 of 44 items passed, 1788 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off's DRC deck runs on a draw of 45 of the die's 224 windows. Three more
draws (``--only drc --seed 2``, ``3`` and ``4``) were clean as well. The draws
may overlap, so at least 45 and at most 180 windows have been read. Five checks
had nothing to judge: nothing is frozen, the kit has no antenna rules, no
committed view is compared with a rebuilt one, there is no hardened block, and
the project plants no faults of its own.

Hand-off
--------

``make handoff`` (run by ``make signoff``) writes ``build/handoff/`` with
``MANIFEST.rst``: GDS, LEF, the final netlist, Liberty and SPEF at SS, FF and
TT, the SDC of each mode, the scan DEF, the scan test protocol and the TAP
description (BSDL terms, ICL, PDL), 18 files. ``make view-check`` times each
Liberty view against the routed block. At every corner the worst setup and hold
slack of all 2,876 timed ports agree within 0.7 ps (tolerance 2 ps).

Clean rebuild of the release commit
-----------------------------------

``make signoff`` on a fresh clone of ``deeec38``, with an empty ``build/``
(``signoff_release_clean``), rebuilt the block from the RTL to the hand-off
package, ran the whole sign-off command and then every own check, in 2,075 s
(34.6 minutes) of wall time on 15 cores with eight threads for the layout. Its
views equal those of the release layout byte for byte (the manifest's digests),
apart from the GDS, whose header holds the time it was written.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan-sim: PASS, 32 of 32 chains shift with their listed length and inversion
   mbist-sim: PASS, IDCODE 1047b001, opcodes and lengths as described, 4 runs of March C- on 10 macros
   reset-sim: PASS, 10 control outputs known in 651 samples after reset
   PASS hold buffers of cell area: 5970 cells, 433 of 7656 um2, 5.7% (under 8%)
   equiv: PASS, build/final/grackle_bist.v against build/place/3_place.v, EQUIVALENT in 13 s
   signoff: the sign-off command and every own check passed

The first attempt on the commit before it stopped after 172 s at the hand-off
copy, because ``make handoff`` did not yet ask for the scan DEF. The fix is
the only change in ``deeec38``.
