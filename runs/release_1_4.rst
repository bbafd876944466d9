Release 1.4
===========

Release 1.4 completes revision 3 of the 1.06 GHz grade (sign-off level
``grackle_bist_rev3``) with clock gating in its RTL and a new layout, and
signs it off. It keeps IDCODE ``0x3047B001``, the spare cells, the version
ties, the [frozen] table against release 1.1 and the flow fixes of release
1.3. Release 1.3's layout of revision 3 missed its power goal and was not
signed off. It stays in its records and at ``d93105e``. Both grades at
revision 1 and revision 2 stay as released.

What changed
------------

- RTL (``eco/rev3/rtl.patch``): each SRAM wrapper gates its macro's clock
  with its chip enable, and the engines' fail-FIFO entries, the controllers'
  mask halves and three register groups of the register bank take gates of
  their own in place of hold muxes. 61 gates are new, each on the free core
  clock with ``scan_en`` on its test enable (Grackle-BIST specification,
  section Clock gating of revision 3).
- Testbench: a new unit testbench of the response buses, which fails on two
  copies whose response registers are gated by their load condition (``make
  response-bus-fails``). The locked benches are unchanged.
- Flow, for revision 3 alone: the macro gates go on the macros' trunk buffers,
  the floorplan check finds every macro clocked by its own gate, the Vt
  recovery keeps paths that no mode times above 20 ps (``runs/vt_recovery_rev3.rst``)
  with 1 ps of tolerance, and the stage estimates read the workload activity
  of the stage's own netlist.
- Goal: ``power_mw`` at most 55.0 mW in place of 77.0 mW. ``signoff/pending``
  is empty.

Recorded whole run
------------------

``make signoff-grade REVISION=rev3 SIGNOFF_ARGS=--record`` on ``63697cf``
(``signoff_record_rev3_gated``) wrote the level's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=35732 ... cell_area_um2=7623.2 ... power_mw=47.959 period_ns=0.943 setup_slack_ns=0.06319 hold_slack_ns=0.006502 ...
   SIGNOFF PASS grackle_bist_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ``c9e224d``
(``signoff_release14_clean``), with ``build/`` a new link to an empty cache
folder, eight threads for the layout, ``-j 10`` for sign-off and four for the
simulator, on 15 cores, took 7,999 s:

.. code-block:: text

   SIGNOFF PASS grackle_bist: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_1g3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS grackle_bist_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   correlation check: FAIL shift scan_in[0] -> u_tap.tdo$_DFF_N_/SI: the flow reads +3.3 ps above sign-off
   signoff: 7999 s on 15 cores, layout 8 threads, sign-off -j 10, simulator 4 threads
   signoff: failed in: rev3

- All four levels gave SIGNOFF PASS with the release bars, ``record`` among
  the checks.
- Both grades and revision 2 passed every own check. Their routed netlists,
  DEFs and parasitics are byte for byte those of release 1.3's clean run
  (``signoff_release13_clean``).
- Revision 3's routed netlist, DEF and parasitics are byte for byte those of
  the recorded run. Its own checks passed but one: scan shift through 32 of
  32 chains, TAP-run macro BIST reading ``3047b001``, the four-state reset
  checks (RTL and routed netlist, the gates' latches starting unknown), the
  floorplan with the spares, the eight version ties and every macro clocked
  by its own gate (110 items), scan-port clocks, SLVT share and hold buffers,
  port skew, each mode's worst paths, and the equivalence of the placed
  netlist with its RTL and of the routed one with the placed one. The
  flow-to-sign-off correlation failed on one shift path, as in the recorded
  run (``runs/flow_signoff_correlation.rst``), so ``make signoff`` ends with
  ``failed in: rev3``.
- Every hand-off package equals the working build's, the GDS apart from time
  stamps (``scripts/gds_compare.py``, 8,052,531 records for revision 3).

``.ci/run`` on a clean clone of ``63697cf`` with an empty ``HOME`` passed in
1,235 s at low priority beside the recorded run.

Revision 3 by figure
--------------------

==============================  ==========================  ==========================
figure                          release 1.3                 release 1.4
==============================  ==========================  ==========================
setup, func (SS)                +51.3 ps                    +63.2 ps
setup, shift (SS)               +91.7 ps                    +92.6 ps
hold, SS and FF                 +28.9, +7.6 ps              +26.6, +6.5 ps
port registers from the mean    19.2 ps                     19.8 ps
power of the workload (TT)      78.88 mW                    47.96 mW
IR drop, VDD and VSS            1.66%, 1.27%                1.34%, 0.93%
cells, synthesized and placed   37,181, 50,152              35,732, 50,709
hold buffers                    5.2%                        6.6%
SLVT cells                      13 (10 on relaxed paths)    16 (none)
clock gates, RTL and netlist    15, 34                      76, 110
==============================  ==========================  ==========================

Open at this release
--------------------

- The correlation check's miss above, and one track of global-route overflow
  over the adjusted M4 capacity before detailed routing on revision 3
  (``runs/runs.csv``, ``final_rev3_gated_b``).
- No proof of the gated synthesis against release 1.3's revision 3 RTL
  (``tools/README.rst``).

Later commits change records and documents only.
