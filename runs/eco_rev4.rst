Revision 4: the metal-only ECO of revision 3
============================================

Revision 4 adds the refused-write fault to the register bank and sets IDCODE
VERSION 4 on revision 3's routed database, with every cell where revision 3
placed it. The stage is ``make final REVISION=rev4`` (``flow/eco_spares.tcl``,
``flow/eco_route.tcl``, ``scripts/def_splice.py``, ``flow/eco_final.tcl``)
and takes about 30 s on eight threads.

How the stage works
-------------------

- The edit session reads revision 3's routed database and its SPEF, finds
  every object by name (the register bank's flops by their RTL names, the
  spares by the cluster prefix, the ties by ``u_tap.u_version.u_*``) and
  connects spare gates near the register bank. Each spare input leaves its
  cluster's tie-low net. The nets whose pins changed lose their wires. A net
  wired above M4 stops the stage, since routing it again would cut another
  mask.
- The routing session reads the edited DEF, turns every other signal net into
  a special net whose wires become special wiring, and routes the changed nets
  alone on M2 to M4. The router leaves special wiring as it is, so no held
  net, clock trunk or via stack can move.
- The changed nets' wires are spliced from that session's DEF into the edited
  DEF, which the final session reads to write the database, netlist and SPEF.
  Fill and every cell are untouched.

The configuration fault's D gate is an AO32 that ANDs the core reset into both
of its terms, and the nets of those terms (the expiry ``u_regs._0887_``, the
held fault ``net857``) and the reset buffers near it run on M5 to M7. The
refused write is therefore ORed in at the flop's D pin (AOI21 and an inverter,
with the old D net on B), and the reset comes from the nearest leaf of the
reset tree that stays below M5 (``net2832``, 28.8 um from the state
register). The flop is on the free core clock, so no gate enable changes.

Spares used
-----------

Fourteen spare gates in three clusters, and three spare ties:

==================  =========  ====================  =====================================
spare               cluster    function              inputs
==================  =========  ====================  =====================================
spare_c00_buf_0     spare_c00  kind bit 0, inverted  QN of ``kind[0]``
spare_c00_buf_1     spare_c00  kind bit 3, inverted  QN of ``kind[3]``
spare_c00_xor2_0    spare_c00  bits 3 and 0 differ   the two buffers
spare_c00_inv_0     spare_c00  kind bit 1            QN of ``kind[1]``
spare_c00_nand3_1   spare_c00  not CTRL or store     ``kind[2]`` inverted, bit 1, XOR
spare_c00_nor3_1    spare_c00  bit 2 alone, low      ``kind[2]`` inverted, bit 1, XOR
spare_c00_nand2_0   spare_c00  not CFG               ``kind[3]`` buffer, NOR3
spare_c00_nand2_1   spare_c00  CTRL, CFG or store    NAND3, NAND2
spare_c02_nand2_0   spare_c02  not while locked      kind, QN of ``unlocked``
spare_c00_nor2_0    spare_c00  locked write          NAND2, ``request_write`` inverted
spare_c04_nand3_1   spare_c04  not state 0x5 low     QN of ``state[3]``, ``state[1]``, reset
spare_c04_nor3_1    spare_c04  execute step          ``state[2]``, ``state[0]`` inverted
spare_c04_aoi21_0   spare_c04  fault set, inverted   locked write, execute, old D
spare_c04_inv_1     spare_c04  fault set             AOI21, drives the flop's D
u_spare_0           version    VERSION bit 0 = 0     tie-low
u_spare_1           version    VERSION bit 1 = 0     tie-low
u_spare_2           version    VERSION bit 2 = 1     tie-high
==================  =========  ====================  =====================================

``spare_c00`` is the cluster nearest the kind and lock flops (west half of the
west column), ``spare_c04`` the one nearest the state flops, and the third
NAND2 comes from ``spare_c02``. The ties trade nets with the cells that drove
the bits before, so the tie left over drives the open net its spare had.
``make spare-table REVISION=rev4`` lists what remains (480 spares), and
``make check-floorplan REVISION=rev4`` finds every site still within 21.0 um
of a cluster with free spares. Per kind, the free spares reach every site
within 21.0 um, but for AOI21 (30.8 um) and BUFx2, NAND2 and XOR2 (42.7 um).

Nets
----

35 nets have new pins: the 14 outputs of the spare gates, and 21 of revision 3
(ten register-bank taps, the fault flop's old D net, the reset leaf, the three
version bits, the three open nets of the ties and the tie-low nets of the three
clusters). The three open nets carry no wire, so 32 nets are routed, and
sign-off's ``frozen`` counts 32 nets rerouted against the goal of 35, with no
cell added, removed, moved or resized. Global routing of the session ended with
no overflow (tightest gcell at 25%), and the detailed router with no violation
after its repair passes. The new wiring is 523 um with 538 vias.

Timing
------

The first trial connected the spare inputs to the flops' QN nets. The kind
flops drive about 1 fF there, and the wire to a cluster 12 to 18 um away adds
3 to 5 fF, which took 60 ps from a SDFHx1 output: the flow read -11.6 ps on
``kind[0]`` to ``bus_rdata[25]``. Each tap is now chosen by slack among the
flop's QN net and the buffers and inverters after it, the two kind bits with
the least slack enter through spare buffers (0.5 fF inputs), and the decode
takes bit 0 once and bit 3 twice:

==================================  ==========  ==========  ==========
flow, worst setup at SS             QN taps     buffered    buffered,
                                                            nets whole
==================================  ==========  ==========  ==========
worst path                          -11.6 ps    +5.0 ps     +1.0 ps
``kind[0]`` QN                      -11.6 ps    +7.5 ps
``kind[1]`` QN                      -7.7 ps     +5.0 ps
``kind[3]`` QN                      -7.7 ps     +17.9 ps
``state[3]`` QN                     +3.7 ps     +5.3 ps
==================================  ==========  ==========  ==========

The last column is the flow's extraction with nets left whole, which
revision 4 uses for the correlation with sign-off
(``runs/flow_signoff_correlation.rst``). The new paths themselves have slack
to spare: in the flow the fault flop's D pin has +171.5 ps of setup and
+88.7 ps of hold, and every spare input at least +286 ps and +88 ps.

Masks
-----

``make mask-list REVISION=rev4`` compares the two GDS files layer by layer
(``build/rev4/final/mask_list.rst``): M2, V1, V2, M3, V3 and M4 differ, and
every other layer and every cell placement is revision 3's. Each new V1 via
lands inside its cell's M1 pin, so the M1 mask is unchanged, while sign-off's
``layers`` check counts each such via as an M1 change (27 of them in a trial
with M1 listed). M1 is therefore held by ``base_layers`` and the mask list, and
``layers`` keeps V0 and every layer from V4 up. No net needed M5.
``make mask-list-fails`` shows the script failing on a copy of revision 3's GDS
with one M1 shape moved by 0.1 um.

Sign-off against revision 3
---------------------------

``make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--record`` on the tree of
``30f0197`` with only documents changed (``signoff_record_rev4``, 74 minutes on
15 cores with revision 3 rebuilt from its RTL first) gave

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 282 s
   PASS  slack        84 of 84 items passed, 773 s
   PASS  goals        8 of 8 items passed, 0 s
   goals nets_rerouted 32 (at most 35); cells_added, cells_removed, cells_moved, cells_resized 0 (at most 0)
   SIGNOFF PASS grackle_bist_rev4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check on the routed netlist passed: scan shift through 32 of 32
chains, TAP-run macro BIST reading ``4047b001``, the four-state reset checks,
the floorplan (112 items, the 14 spares used among them), scan-port clocks,
SLVT share and hold buffers, port skew, each mode's worst paths, the
correlation (6 references within 1.0 ps of the mean, the 20 paths at most
2.0 ps above sign-off; the shift path that misses on revision 3 reads 1.1 ps
above), the mask list and its failing copy, and the equivalence of revision
4's synthesis with its RTL (8 s) and of the ECO netlist with that synthesis
(23 s), with the planted fault found. Revision 3's routed netlist, DEF and
SPEF rebuilt for the run are byte for byte those of release 1.4's, rebuilt
from ``c9e224d``.

========================================  ===========================  ===========================
sign-off figure                           revision 3 (release 1.4)     revision 4
========================================  ===========================  ===========================
setup at SS, func, capture, mbist         +63.2 ps                     +17.0 ps (``kind[1]`` to
                                                                       ``bus_rdata[25]``)
setup at SS, shift                        +92.6 ps                     +92.6 ps
hold at SS and FF                         +26.6, +6.5 ps               +26.6, +6.5 ps
fault flop's D pin, setup SS, hold FF     (no such paths)              +186.4 ps, +85.7 ps
port registers from the mean (core_clk)   19.8 ps                      19.9 ps
power of the workload (TT)                47.959 mW                    47.960 mW
IR drop, VDD and VSS                      1.34%, 0.93%                 1.34%, 0.93%
wire length                               374,622 um                   375,068 um
cell area                                 7,623.15 um2                 7,623.15 um2
cells synthesized from the RTL            35,732                       35,672
========================================  ===========================  ===========================

The setup cost, 63.2 to 17.0 ps, is the load of the spare inputs' wires on the
register bank's kind and state flops, which drive the read-data and window
paths too. The fault flop's own paths keep more than 85 ps. The scan DEF and
test protocol are revision 3's: no flop was added, removed or restitched.

Not checked here
----------------

- Hold was repaired by nothing: the new paths meet it with at least 85.7 ps
  at sign-off, so no spare buffer went to hold.
- The synthesized cell count (35,672) is that of revision 4's RTL, which
  sign-off's ``equiv`` compares with the layout; the layout keeps revision 3's
  50,709 placed cells.
