Release 1.5
===========

Release 1.5 adds revision 4 of the 1.06 GHz grade (sign-off level
``grackle_bist_rev4``), a metal-only change of release 1.4's revision 3: one
safety fix in the register bank and IDCODE ``0x4047B001``, made on revision
3's routed database with every cell, filler and base layer as it was. Both
grades at revision 1, revision 2 and revision 3 stay as released.

What changed
------------

- Function (``eco/rev4/``, applied on top of revisions 2 and 3's patches): a
  write that the register bank executes and refuses for the key raises the
  configuration fault (``STATUS.CFG_FAULT``, ``sys_fault[2]``) and still ends
  in ERROR. VERSION bits 0 to 2 move to their spare ties. Patches of the RTL,
  model, top testbench, the register bank's unit testbench and the TAP
  description; the specification's section Revision 4 and the interface
  sections Key and watchdog, STATUS, Fabric reset and Core reset.
- Layout: ``make final REVISION=rev4``, a scripted ECO on revision 3's routed
  database that connects 14 spare gates and three spare ties, routes the 32
  wired nets whose pins changed on M2 to M4 while every other net is held,
  and extracts nets whole (``runs/eco_rev4.rst``).
- Checks: ``make mask-list REVISION=rev4`` over both GDS files (M2, V1, V2,
  M3, V3 and M4 differ, every base layer and placement is revision 3's) and
  ``mask-list-fails``; the floorplan check with the spares used and the reach
  of the rest; ``make spare-table REVISION=rev4``; equivalence of the ECO
  netlist with revision 4's synthesis and its failing case.
- Sign-off configuration ``signoff/grackle_bist_rev4.toml``: [frozen] against
  revision 3's routed DEF (ports, pins, pin order, outline, clock tree,
  base layers, and the layers V0 and V4 up), goals of no cell added, removed,
  moved or resized, at most 35 nets rerouted and at most 55.0 mW.
  ``signoff/pending`` is empty.
- CI in three lanes: 851 s alone on a clean clone of ``1b762ed``
  (``ci_rev4_clean``), against 1,235 s for release 1.4.

Recorded whole run
------------------

``make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--record`` on the tree of
``30f0197`` with only documents changed (``signoff_record_rev4``) wrote the
level's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 282 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=35672 ... cell_area_um2=7623.2 wire_length_um=3.7507e+05 power_mw=47.96 period_ns=0.943 setup_slack_ns=0.017001 hold_slack_ns=0.006502 ...
   SIGNOFF PASS grackle_bist_rev4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on its routed netlist (``runs/eco_rev4.rst``).

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ``c369000``
(``signoff_release15_clean``), with ``build/`` a new link to an empty cache
folder, eight threads for the layout, ``-j 10`` for sign-off and four for the
simulator, on 15 cores, took 15,910 s:

.. code-block:: text

   SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_1g3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   correlation check: FAIL shift scan_in[0] -> u_tap.tdo$_DFF_N_/SI: the flow reads +3.3 ps above sign-off
   SIGNOFF PASS grackle_bist_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   mask list: 6 layers differ: M2, V1, V2, M3, V3, M4
   correlation check: PASS, 6 references within 1.0 ps of the mean, 20 paths at most 2.0 ps above sign-off
   signoff: 15910 s on 15 cores, layout 8 threads, sign-off -j 10, simulator 4 threads
   signoff: failed in: rev3

- All five levels gave SIGNOFF PASS with the release bars, ``record`` among
  the checks.
- The four released levels' routed databases, netlists, DEFs and parasitics
  are byte for byte those of release 1.4, rebuilt with ``make final`` from a
  clean checkout of ``c9e224d`` on the same machine (``release14_rebuild``;
  release 1.4's own run folder was not kept).
- Revision 4's routed database, netlist, DEF and parasitics are byte for byte
  those of its recorded run, its GDS too apart from time stamps
  (``scripts/gds_compare.py``, 8,055,682 records), and every file of its
  hand-off package equals the recorded run's. The hand-off packages of the
  other levels were not compared, since no earlier package of them was kept on
  this machine.
- Revision 4's scan DEF and test protocol are byte for byte revision 3's.
- Every own check passed on every routed netlist but one: revision 3's
  flow-to-sign-off correlation, as in release 1.4, so the run ends with
  ``failed in: rev3``. On revision 4 the same check passes.

Revision 4 by figure
--------------------

==============================  ==========================  ==========================
sign-off figure                 revision 3 (release 1.4)    revision 4 (release 1.5)
==============================  ==========================  ==========================
setup, func (SS)                +63.2 ps                    +17.0 ps
setup, shift (SS)               +92.6 ps                    +92.6 ps
hold, SS and FF                 +26.6, +6.5 ps              +26.6, +6.5 ps
port registers from the mean    19.8 ps                     19.9 ps
power of the workload (TT)      47.96 mW                    47.96 mW
IR drop, VDD and VSS            1.34%, 0.93%                1.34%, 0.93%
cells placed                    50,709                      50,709 (14 spares used)
wire length                     374,622 um                  375,068 um
masks                                                       M2, V1, V2, M3, V3, M4
==============================  ==========================  ==========================

Open at this release
--------------------

- Revision 3's correlation miss (scan_in[0] to ``u_tap.tdo``, flow 3.3 ps
  above sign-off), diagnosed at the two extractions and left on revision 3,
  whose database a fix would change (``runs/flow_signoff_correlation.rst``).
  Revision 4 extracts nets whole and passes.
- Revision 3's one track of global-route overflow over the adjusted M4
  capacity.
- Revision 4 holds M1 by ``base_layers`` and the mask list, not by the
  ``layers`` item of [frozen], which counts each new V1 via landing inside an
  M1 pin as an M1 change (R38).
- The other open items in the README.
- The release run took 15,910 s for five levels, against 7,999 s for four in
  release 1.4. Each level's sign-off spent most of its time in the
  ``exceptions`` check (2,766 s of the 2,781 s of revision 4's recorded run,
  its four modes' audits running side by side); the cause of the longer time
  on this machine was not looked into.
