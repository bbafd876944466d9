Revision 2: the ECO on the 1.06 GHz grade
=========================================

Revision 2 adds LT_SIGNATURE and IDCODE version 2 to the 1.06 GHz grade as an
ECO on the routed database of release 1.1 (``final_1g06_release11``). The stage
is ``flow/eco_rev2.tcl`` (``make final REVISION=rev2``). It reads the release's
database and parasitics, edits the netlist by query, legalizes the new cells
with every release cell locked, stitches the four new flags into chains, repairs
the new nets, routes incrementally and writes the same views as the release.
Synthesis of the patched RTL (``build/rev2/synth``, 37,181 cells by sign-off's
``size``, the figure of ``runs/signoff.csv``; the synthesis log's 37,191 counts the
ten macros too) serves only
as the reference of the equivalence proofs. All runs used eight threads and
take about two minutes.

Edits
-----

The edits are ORs (one AND for IDCODE bit 28) at the D inputs of the registers
whose next state the patch changes, found by their RTL names in the routed
database:

=========================================== ========== ==============================================
registers                                   new cells  new term
=========================================== ========== ==============================================
``u_regs.kind[0,1,3]``, ``u_regs.store``    17         decode of offsets 0xA0 to 0xBC in BANK_DECODE
``u_tap.dr_shift[28,29]``                   6          Capture-DR with IDCODE selected
``answer_q`` of each tile's seed store      3 or 4     store code 10 + k on the tile's access bus
``signature_read_q`` (new flop, a tile)     3          the same hit with LT_STATUS.DONE
``response_data_q[63:0]`` of each tile      128        the flag and the MISR bit
=========================================== ========== ==============================================

The plan expected about 64 AND-OR cells a tile. The scan flops have the
inverted output alone, so the flag and the MISR bits come as their
complements, and each bit takes a NOR (flag and MISR bit) and an OR into the
old D input: 128 cells a tile. With the decodes and the 10 buffers of the slew
repair on the flags' nets, the ECO adds 571 cells, 1.1% of the 50,397 placed.
The core reset of each tile's decode is the net at the input of that tile's
answer flop that traces back to the reset bypass without inversion.

Each flag enters its chain ahead of the nearest scan flop on its own leaf clock
net, which is the tile's answer flop in all four tiles. Chains 8, 14, 18 and 25
grow from 356 to 357 flops, a spread of 355 to 357 (0.56%).
``scripts/eco_chains.py`` rewrites the chain table, ``make scan-def`` traces
the new scan DEF from the routed netlist, and ``scripts/protocol_counts.py``
writes the test protocol of revision 2 with its counts.

Runs
----

=============== ============================================= =================================================
run             change                                        result
=============== ============================================= =================================================
eco_trial_1     first script                                  stopped: the release cells were dont_touch
                                                              before the edits, and the database refused to
                                                              disconnect their D inputs (ODB-0370)
eco_trial_2     dont_touch set after the edits                stopped: two cells carry the name
                                                              ``u_tap.instruction[2]`` (the flop and a tie
                                                              cell named after it)
eco_trial_3     only flops in the register table              hold repair at the flow's 10 ps margin added
                                                              1,265 buffers on release paths (worst release
                                                              hold +7.7 ps); 18 tracks of overflow
eco_trial_4     hold margin of 5 ps                           still 905 buffers on release paths; stopped
eco_trial_5     no hold repair before routing; hold judged    571 cells; 57 tracks of overflow on 56 gcell
                at the changed registers after extraction     edges in tile 1, all with free tracks
eco_trial_6     reserve lowered to 0.10 on M2 and M3, 0 on M4 41 tracks of overflow, same place
eco_trial_7     new gates anchored at their MISR and response 0 overflow, detailed routing to 0 violations;
                flops, lowered reserve                        setup +109.0 ps, hold +8.0 ps
eco_trial_8     nets named apart from cells                   as eco_trial_7; sign-off's frozen check:
                                                              571 added, none moved, removed or resized,
                                                              1,276 nets rerouted
eco_trial_9     the release's reserve, anchored gates         0 overflow, 0 violations
eco_rev2_final  the release's reserve                         571 cells, 0 overflow, 0 violations; changed
                                                              registers setup +306.1 ps, hold +8.3 ps
=============== ============================================= =================================================

Hold repair. The hold repair of the flow (``repair_timing -hold``) treats every
endpoint under its margin, and the release has 22 under 10 ps and a worst of
+7.7 ps in the flow's view. It buffered 1,265 release paths at 10 ps and 905 at
5 ps, although none of them fails, because the new nets have only placement
estimates there. The ECO therefore repairs slew and capacitance on the new nets
and judges hold at the 273 changed registers after extraction, where the stage
stops below ``ECO_HOLD_MARGIN`` (5 ps, under the release's own worst of 8.0 ps).
They read +8.3 ps.

Overflow. Placed at the mean of the cells on their nets, the NOR gates of tile 1
gathered between the MISR (x 110 to 149 um) and the flag at the answer flop
(x 135 um), in the two gcell columns at x 124.8 and 130.0 um under fail log 1
where the via stacks of the M5 straps already take M4 tracks
(``runs/global_route_overflow.rst``):

.. code-block:: text

   [INFO GRT-9010] 56 gcell edges exceed the adjusted capacity by 57 tracks; all have free tracks.
   violation type: Horizontal congestion
       srcs: net:eco_rev2_165 net:eco_rev2_227 net:eco_rev2_267 net:eco_rev2_289 net:g_tile\[1\].u_lbist._0156_
       comment: capacity:3 usage:5 congestion:2
       bbox = (125.9700, 13.1100) - (126.5400, 13.6800) on Layer -

A lower reserve left 41 tracks over in the same place, so the reserve was not
the cause. Placing each NOR at its MISR flop and each OR at its response flop
leaves one wire a bit from the controller to the seed store and spreads them
over the tile. That alone gives 0 overflow at the release's reserve
(eco_trial_9), and the final stage keeps the release's settings.

Rerouted nets. 1,161 nets were routed again: the 571 new nets and the 590 release
nets whose pins changed (the MISR, flag, decode and reset nets that gained a
load, the old D nets, the clock leaf nets of the flags and the scan nets at the
four insertions). The router rewired 115 neighbouring nets besides, for 1,276
in all. The wires of every other net are kept in the database, and the router
changes them only where it must clear a violation. The goal on nets rerouted is
1,400, set from eco_trial_8.

Sign-off
--------

The recorded whole run of ``grackle_bist_rev2`` (``signoff_record_rev2``, on
``eco_rev2_final``) gave SIGNOFF PASS with 29 checks passed, and wrote its
figures to ``runs/signoff.csv``. ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` had nothing to judge. The frozen check and the goals
read:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  goals        7 of 7 items passed
   figures: cells_added=571 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1303

The final run rerouted 1,303 nets where the trial rerouted 1,276, within the
goal of 1,400. Sign-off's figures against the release's own recorded run
(``signoff_record_1g06``):

=========================================== ====================== ======================
figure                                      release 1.1, 1.06 GHz  revision 2
=========================================== ====================== ======================
setup, func, capture, mbist (SS)            +117.3 ps              +117.3 ps
setup, shift (SS, ``tdo``)                  +147.4 ps              +145.7 ps
hold, SS                                    +27.8 ps               +27.8 ps
hold, FF                                    +8.1 ps (``ahb_haddr[3]``) +7.9 ps (MISR bit 48 to the response register of tile 1)
port registers from the mean arrival (SS)   14.4 ps                14.0 ps
IR drop, VDD and VSS                        1.89%, 1.32%           1.89%, 1.32%
workload power at TT                        81.9 mW                82.0 mW
cells placed                                49,826                 50,397
cell utilization of the core                62.2%                  62.5%
nets rerouted against the release           none                   1,303
=========================================== ====================== ======================

The worst hold of revision 2 is a new path: the MISR bit leaves a gated-clock
flop and reaches the response register through the NOR and the OR, a few
micrometres away. It meets hold by 7.9 ps at FF, 0.2 ps less than the
release's worst, and no repair was made.

The project's own checks on the same layout (``make signoff-grade
REVISION=rev2`` less the sign-off run):

- ``make check-targets``: SLVT 0 of 50,397 cells, hold buffers 6.0% of the cell
  area (6,451 cells, as in the release).
- ``make check-floorplan`` on the routed DEF and the new chain table: 94 of 94,
  chains of 355 to 357 flops.
- ``make scan-sim``: 32 of 32 chains shift with the counts of the new scan DEF
  and test protocol.
- ``make mbist-sim``: IDCODE ``2047b001``, four runs of March C- on ten macros.
- ``make reset-sim`` and ``reset-sim-netlist``: 10 control outputs known.
- ``make check-scan-clocks``, ``port-skew`` and ``mode-paths`` pass.
- Equivalence: the patched synthesis against the patched RTL, and the ECO
  netlist against that synthesis, EQUIVALENT. ``make equiv-eco-fails`` finds a
  planted inversion at tile 1's flag.

Not done: the 22 release endpoints that the flow's own hold view puts under
10 ps were left as they are, as in release 1.1, and no hold margin was added
to the new paths beyond what placement gave them.
