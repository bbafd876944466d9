Release 1.7
===========

Release 1.7 releases revision 4 and the six-engine derivative again with the
link across core reset (``runs/core_reset_link.rst``). Revision 4 is a new
layout of its RTL, and the derivative a new layout of its own with the same
settings as before. The 1.06 GHz and 1.3 GHz grades and revisions 2 and 3 stay
byte for byte as release 1.5 built them. The release is commit ``3813875``,
on which the runs below were made. Later commits add the two levels' rows to
the released-view list, the records and documents.

Runs
----

On a clean clone of ``3813875`` with ``build/`` a link to an empty cache
folder:

- ``make -j 2 layout-rev3 layout-base layout-rev4 layout-rev2 layout-1g3
  layout-e6`` (``release17_layouts``) built all six levels from their RTL to
  their hand-off packages in 523 s, two at a time on eight threads. The four
  released levels' 23 views each equal release 1.5's list
  (``scripts/released_views.py check``), and revision 4's and the derivative's
  23 views each equal those of their recorded runs (the GDS apart from its time
  stamps).
- ``make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--release`` and then the same
  for ``REVISION=e6`` (``signoff_release17_rev4``, ``signoff_release17_e6``),
  each the whole sign-off command with the release bars and the own checks on
  the routed netlist.

The runs ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grackle_bist_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults
    correlation check: FAIL, 6 of 6 references and 20 paths
    signoff: failed: correlation

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS grackle_bist_e6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off command and every own check passed

Revision 4 took 1,303 s and the derivative 987 s on 15 cores (sign-off ``-j
10``), each alone. Every figure equals the recorded runs
(``signoff_record_rev4_link``, ``signoff_record_e6_link``), which the
``record`` check confirms. Every own check passed on both routed netlists but
revision 4's flow-to-sign-off correlation, six shift paths up to 6.3 ps above
sign-off against the limit of 2 ps (``runs/core_reset_link.rst``). The
core-reset sweep and its failing case passed on both levels.

The 23 views of each level from these runs were appended to
``signoff/released_views.txt`` with ``scripts/released_views.py add``, after
the ``drop`` of release 1.5's and 1.6's rows of the two levels.

The four other levels were not signed off again: their views are the ones that
release 1.6's run signed off (``signoff_release16_clean``), and the flow change
of this release (the scan stitch's ``SCAN_TAIL_HELD``) is unset for them.
