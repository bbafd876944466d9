Released views held to release 1.5
===================================

Before the six-engine derivative changed any shared layout script, the views
of the five released levels were listed with their digests in
``signoff/released_views.txt``, written by ``scripts/released_views.py`` from
release 1.5's clean rebuild of ``c369000`` (``signoff_release15_clean``). Each
level has 23 views: the routed database, DEF, netlist and SPEF, the GDS, and
the 18 files of its hand-off package but the manifest, which names the commit
that built it. A GDS is digested over its records with the time stamps of
BGNLIB and BGNSTR set to zero, every other file byte for byte.

The comparison runs wherever a released level is built: ``make final`` checks
the database, DEF, netlist and SPEF, ``make gds`` the GDS and ``make handoff``
the package, and ``make signoff`` runs ``released-views`` and its failing case
for each level. The failing case links the level's views into a folder of its
own, rewrites the GDS's time stamps, which must pass, and moves one cell in
the DEF, which must fail on that view alone::

    released-views-fails: PASS, new GDS time stamps passed and one moved cell in the DEF failed: FAIL, 1 of 23 views of grackle_bist_rev2 (final, handoff) differ or are missing

Rebuild with the derivative's scripts
-------------------------------------

After the derivative's settings went into the shared scripts (the outline and
its stamp in the floorplan, the clock balance behind the gates, the power
estimate's split), the five levels were rebuilt from their RTL to the hand-off
package on the tree of ``9fe3d4b`` (``make handoff`` and ``make
released-views`` for each, eight layout threads):

============================ ======== ===============================================
level                        time     result
============================ ======== ===============================================
``grackle_bist``             395 s    23 views equal the released ones
``grackle_bist_1g3``         415 s    23 views equal the released ones
``grackle_bist_rev2``        210 s    23 views equal the released ones
``grackle_bist_rev3``        544 s    23 views equal the released ones
``grackle_bist_rev4``        214 s    23 views equal the released ones
============================ ======== ===============================================

Every setting that the derivative added is off for these levels, and their
floorplans, placements, clock trees, routes and views came out byte for byte
as released. Sign-off was not run on the rebuilt levels here; the next release
run does that with the same comparison.

Release 1.6
-----------

The release run of release 1.6 (``signoff_release16_clean``, ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of ``4671b37``) compared all five
levels' 23 views with the list, in the layout step and again in each level's
sign-off, and every one was equal::

    released views: PASS, 23 views of grackle_bist (final, handoff) equal the released ones
    released views: PASS, 23 views of grackle_bist_1g3 (final, handoff) equal the released ones
    released views: PASS, 23 views of grackle_bist_rev2 (final, handoff) equal the released ones
    released views: PASS, 23 views of grackle_bist_rev3 (final, handoff) equal the released ones
    released views: PASS, 23 views of grackle_bist_rev4 (final, handoff) equal the released ones

The derivative's 23 views from that run were then appended to the list with
``scripts/released_views.py add``, which refuses a level that the list already
holds and leaves every earlier row as it stands. The derivative's views equal
those of its recorded layout (``signoff_record_e6``), the GDS apart from its
time stamps. ``grackle_bist_e6`` is now a released level, and its builds and
sign-off compare with the list as the other five do. The failing case on the
release run's build of the derivative::

    released-views-fails: PASS, new GDS time stamps passed and one moved cell in the DEF failed: FAIL, 1 of 23 views of grackle_bist_e6 (final, handoff) differ or are missing
