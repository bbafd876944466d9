Flow against sign-off: setup on the release 1.1 layouts
=======================================================

The final report of release 1.1 read the worst setup of the 1.3 GHz grade at
+22.3 ps, where sign-off read +10.7 ps, and that of the 1.06 GHz grade at
+109.0 ps against +117.3 ps. A flow that reads 12 ps better than sign-off can
let the next build close on paths that sign-off fails, so we timed the ten worst
setup endpoints of each recorded sign-off run again on the flow's own final
database and took each difference apart.

Runs
----

- Sign-off: the recorded whole runs ``build/signoff/record``
  (``signoff_record_1g06``) and ``build/1g3/signoff/record``
  (``signoff_record_1g3``), both SIGNOFF PASS, read from
  ``timing/MODE/SS/sta.tsv`` and ``setup.rpt``. The ten worst endpoints of
  ``capture`` and ``mbist`` are those of ``func``. ``shift`` has its own, so it
  is listed too.
- Flow: ``build/final/grackle_bist.odb`` with ``build/final/grackle_bist.spef``
  (``final_1g06_release11``) and the same files in ``build/1g3/final``
  (``final_1g3_release11``). ``func`` is timed with the flow's constraints
  (``constraints/implementation.sdc``) and both corners, as in the final
  report. ``shift`` is timed with ``constraints/shift.sdc`` at the slow corner,
  as in ``make mode-paths``.
- ``make correlation`` (``flow/correlation.tcl``) times each sign-off endpoint
  from its sign-off startpoint and writes ``MODE.tsv``, ``MODE.rpt`` and
  ``MODE.log``. The runs are kept in ``build/correlation/``:
  ``1g06_release`` and ``1g3_release`` in the order of release 1.1
  (``SDC_BEFORE_SPEF=1``), ``1g06`` and ``1g3`` with the fix below, and
  ``1g06_signoff_spef`` and ``1g3_signoff_spef`` with the fix and sign-off's
  ``parasitics/SS.spef`` read in place of the flow's.

Path by path
------------

All slacks are setup slacks in ps at SS. The difference is the flow's slack
minus sign-off's, so a positive difference is a flow that reads better than
sign-off.

1.06 GHz grade (core 943 ps):

=====  =================================================  ========  =========  ==========  ===========  ==========
mode   path                                               sign-off  flow, 1.1  difference  flow, fixed  difference
=====  =================================================  ========  =========  ==========  ===========  ==========
func   g_engine[8].descending to g_engine[8].mt_addr[15]     117.3      109.0        -8.3        109.0        -8.3
func   u_seq.entry_unit[0] to run-list SRAM/addr_in[7]       145.9      125.6       -20.3        125.6       -20.3
func   g_engine[2].descending to g_engine[2].mt_addr[15]     149.4      137.3       -12.1        137.3       -12.1
func   mt_rdata[129] to g_engine[1].read_data[57]            155.6      160.1        +4.5        153.1        -2.5
func   u_seq.entry_unit[0] to boot-list SRAM/addr_in[7]      155.7      135.4       -20.3        135.4       -20.3
func   g_engine[8].descending to g_engine[8].mt_addr[14]     158.5      150.6        -7.9        150.6        -7.9
func   sys_boot_valid to u_boot.record[57]                   159.8      162.5        +2.7        155.5        -4.3
func   sys_boot_valid to u_boot.record[47]                   160.0      161.9        +1.9        154.9        -5.1
func   sys_boot_valid to u_boot.record[59]                   160.8      163.6        +2.8        156.6        -4.2
func   sys_boot_valid to u_boot.record[41]                   161.0      163.9        +2.9        156.9        -4.1
shift  u_tap.tdo to tdo                                      147.4      136.2       -11.2        136.0       -11.4
shift  scan_in[0] to u_tap.tdo/SI                            189.9      191.7        +1.8        192.0        +2.1
shift  rst_core_n to u_regs.state[1]                         279.6      276.0        -3.6        276.0        -3.6
shift  rst_core_n to u_boot.record[49]                       285.8      277.0        -8.8        277.0        -8.8
shift  rst_core_n to g_engine[1].mt_addr[7]                  287.6      286.4        -1.2        286.4        -1.2
shift  rst_core_n to u_boot.record[41]                       288.0      279.6        -8.4        279.6        -8.4
shift  rst_core_n to u_regs.cfg[10]                          288.5      282.9        -5.6        282.9        -5.6
shift  rst_core_n to u_boot.record[47]                       289.4      280.2        -9.2        280.2        -9.2
shift  rst_core_n to u_boot.record[52]                       289.7      280.6        -9.1        280.6        -9.1
shift  rst_core_n to u_boot.record[54]                       289.7      281.5        -8.2        281.5        -8.2
=====  =================================================  ========  =========  ==========  ===========  ==========

1.3 GHz grade (core 769 ps):

=====  ==================================================  ========  =========  ==========  ===========  ==========
mode   path                                                sign-off  flow, 1.1  difference  flow, fixed  difference
=====  ==================================================  ========  =========  ==========  ===========  ==========
func   mt_rdata[446] to g_engine[6].read_data[14]              10.7       22.6       +11.9          9.1        -1.6
func   mt_rdata[475] to g_engine[6].read_data[43]              10.8       23.4       +12.6          9.8        -1.0
func   mt_rdata[469] to g_engine[6].read_data[37]              10.9       22.3       +11.4          8.7        -2.2
func   mt_rdata[438] to g_engine[6].read_data[6]               11.2       23.3       +12.1          9.7        -1.5
func   mt_rdata[447] to g_engine[6].read_data[15]              11.3       23.7       +12.4         10.1        -1.2
func   mt_rdata[432] to g_engine[6].read_data[0]               11.3       23.5       +12.2          9.9        -1.4
func   mt_rdata[434] to g_engine[6].read_data[2]               11.5       23.8       +12.3         10.2        -1.3
func   mt_rdata[471] to g_engine[6].read_data[39]              12.0       24.4       +12.4         10.8        -1.2
func   mt_rdata[478] to g_engine[6].read_data[46]              12.8       24.7       +11.9         11.1        -1.7
func   mt_rdata[453] to g_engine[6].read_data[21]              12.9       25.2       +12.3         11.6        -1.3
shift  u_tap.tdo to tdo                                       120.4      114.5        -5.9        114.5        -5.9
shift  rst_core_n to g_tile[0].u_lbist.first_failing_q[6]     133.9      126.2        -7.7        126.2        -7.7
shift  rst_core_n to g_tile[0].u_lbist.first_failing_q[3]     134.0      126.5        -7.5        126.5        -7.5
shift  rst_core_n to u_regs.bus_rdata[24]                     154.0      154.2        +0.2        154.2        +0.2
shift  rst_core_n to u_regs.bus_rdata[14]                     155.2      153.2        -2.0        153.2        -2.0
shift  rst_core_n to g_tile[0].u_lbist.first_failing_q[1]     155.8      148.9        -6.9        148.9        -6.9
shift  rst_core_n to g_tile[0].u_lbist.first_failing_q[5]     156.1      149.0        -7.1        149.0        -7.1
shift  rst_core_n to u_regs.bus_rdata[26]                     156.7      158.3        +1.6        158.3        +1.6
shift  rst_core_n to u_regs.bus_rdata[9]                      156.9      155.1        -1.8        155.1        -1.8
shift  rst_core_n to g_tile[0].u_lbist.first_failing_q[0]     156.9      149.9        -7.0        149.9        -7.0
=====  ==================================================  ========  =========  ==========  ===========  ==========

Cause
-----

The gap has three parts. The first is the flow's and was fixed. The other two
make the flow read worse than sign-off on most paths.

**Reference register of the port budgets.** Every port budget counts from
``at_mean_arrival``, which names the register nearest the mean clock arrival as
``-reference_pin``. It picks that register once, when the SDC is read. The final
stage, ``named_paths.tcl``, ``mode_paths.tcl`` and ``slvt_report.tcl`` read the
SDC before the SPEF, and until the SPEF is read the layout tool times the
database without wires. The pick was therefore made on clock arrivals without
wire delay, and with the wires in place it is an early register. From the
``1g3_release`` and ``1g06_release`` logs:

.. code-block:: text

   correlation: func reference core_clk: g_tile[3].u_fail_log.u_collar.compare_address[1]$_DFF_P_/CLK 336.6 ps, mean 348.4 ps, -11.8 ps from the mean
   correlation: func reference core_clk: g_engine[0].u_engine.compare_tag[10]$_DFF_P_/CLK 343.6 ps, mean 349.9 ps, -6.4 ps from the mean

Sign-off reads its SPEF first and picks ``g_engine[7].u_engine.drop_count[7]``
at 349.6 ps against its mean of 349.4 ps (``nearest`` and ``reference`` in
``sta.tsv``). On the worst path of the fast grade the input delay starts from
these two registers' late arrivals:

.. code-block:: text

   flow (final setup.rpt)      360.34 ^ g_tile[3].u_fail_log.u_collar.compare_address[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               470.00  830.34 v input external delay
   sign-off (func/SS)          0.3742 ^ g_engine[7].u_engine.drop_count[7]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                               0.4700    0.8442 v input external delay

Every core-clock input therefore arrived 13.5 ps early in the flow at 769 ps
and 7.0 ps early at 943 ps. That is more than the fast grade's whole gap of
11.9 ps, of which extraction and the timer take back 1.6 ps. It is also why the
input paths of the 1.06 GHz grade (``mt_rdata[129]``, ``sys_boot_valid``) read
up to 4.5 ps above sign-off. Register-to-register paths do not see it, and
outputs see it the other way round.

**Extraction.** Sign-off extracts its own parasitics with the same rules file,
after setting via resistances on the cut layers. The flow's SPEF has 9% more
capacitance and 2% less resistance than sign-off's:

=================  ========================  ========================
total over nets    flow SPEF                 sign-off ``SS.spef``
=================  ========================  ========================
1.06 GHz grade     69.60 pF, 15.84 Mohm      63.75 pF, 16.12 Mohm
1.3 GHz grade      68.92 pF, 15.95 Mohm      63.02 pF, 16.23 Mohm
=================  ========================  ========================

With the fix, the flow's SPEF against sign-off's moves the 40 paths by -10.0 to
+5.4 ps, and 36 of them read worse. It is the 1.06 GHz grade's gap: on its worst
path the data path takes 774.4 ps with the flow's SPEF and 767.1 ps with
sign-off's (-7.3 ps). On the fast grade's input paths it costs 0.4 to 1.5 ps.

**Timer.** With sign-off's SPEF, the flow's session agrees with sign-off within
1.1 ps on 35 of the 40 paths. On the worst paths, launch and capture latency
agree within 0.7 ps (the clock gates included), and uncertainty (28.3 and
23.1 ps, 150 ps in shift) and library setup agree within 0.3 ps. Three kinds
of path differ:

- Paths through some multi-input AND-OR and OR-AND cells read lower in the
  flow. ``u_seq.entry_unit[0]`` into ``addr_in[7]`` of the two list SRAMs reads
  10.7 and 11.4 ps below sign-off, because the flow times the falling arcs of
  ``OA332x1`` from A3 and ``OA331x2`` from A2 4.4 and 5.9 ps slower.
  ``g_engine[2]``'s ``mt_addr[15]`` reads 5.0 ps below, with 3.8 ps of it in
  one ``AO33x2``. The SRAM pin's load (8.82 fF), its setup time (50 ps) and its
  derate (10%, for the typical-only view) are the same in both.
- ``tdo`` reads 12.6 ps (1.06 GHz) and 11.3 ps (1.3 GHz) below sign-off. The
  flow counts an output budget from the early arrival of the reference
  register and credits 5.8 ps of clock reconvergence. Sign-off counts it from
  the late arrival, with no credit. Elsewhere the credit is the same in
  both.
- The ``rst_core_n`` bounds (``set_max_delay -ignore_clock_latency``) read 0.5
  to 0.9 ps above sign-off.

Equal in both: the constraint files, the derates, the clocks' register sets
(11,159 core-clock registers), the corners and the SRAM views. Sign-off also
loads the RVT libraries, but neither netlist has an RVT cell. It loads copies of
the sequential libraries whose clock gates have no ``when`` on the falling
arc, and no difference in clock latency was seen from that.

Fix
---

``flow/final.tcl`` now reads the constraints after extraction: the SPEF, then
the SDC, then the SPEF again, the same order that sign-off uses. The fill and
the final views are written before that, exactly as before.
``flow/named_paths.tcl``, ``flow/mode_paths.tcl`` and ``flow/slvt_report.tcl``
read the SPEF before the SDC in the same way. Each reference register now lies
within 0.2 ps of its clock's mean.

The changed final stage was run on each routed database into
``build/correlation/final_1g06`` and ``build/correlation/final_1g3``. Its
``.odb``, ``.def``, ``.v`` and ``.spef`` equal those of ``build/final`` and
``build/1g3/final`` byte for byte. The unchanged script in
``build/correlation/final_base_*`` gave the same files, and it gave the release
reports.

=================  =========  ========  ========
worst slack, ps    flow, 1.1  flow now  sign-off
=================  =========  ========  ========
1.06 GHz, setup       +109.0    +109.0    +117.3
1.06 GHz, hold          +7.7      +8.0      +8.1
1.3 GHz, setup         +22.3      +8.7     +10.7
1.3 GHz, hold           +7.4      +7.0      +6.8
=================  =========  ========  ========

The flow's figures are the final stage's worst slack over both corners.
Sign-off's are its setup at SS and its hold at FF.

For the fast grade, ``named_paths.tcl`` now gives +8.7 ps for the read data
and ``mode_paths.tcl`` gives +8.1 ps in ``func`` (one corner), both run into
``build/correlation/reports_1g3``.

``flow/final.tcl`` is an input of the final stage, so the next ``make`` runs
that stage again (about 15 s). It writes the same database with a new date, and
the GDS, picture and views that depend on it are then made again.

Not fixed here
--------------

Both items below change a layout or a hand-off view, so neither was made.

- Repair picks its register the same way. ``cts.tcl`` reads the SDC after the
  tree and before ``estimate_parasitics -placement``, and ``global_route.tcl``
  reads it before ``estimate_parasitics -global_routing``. Each setup and hold
  repair therefore counted the port budgets from a register picked without
  wires. How far that register lay from the mean under each stage's own
  estimate was not measured. At the final stage it was 11.8 ps early at 769 ps.
  The fix is to read the constraints after each stage's first parasitic
  estimate. It changes both grades' layouts. ``eco.tcl`` reads the SDC before
  the final SPEF in the same way, so its repairs would do the same.
- ``view_sdc.tcl``, ``view_timing.tcl`` and the block side of
  ``view_check.tcl`` read the SDC before the SPEF. The hand-off mode SDCs
  therefore name the early registers (for example
  ``u_ahb.ahb_hrdata[16]$_SDFFE_PP0P_/CLK`` for the fabric clock at 1.06 GHz),
  and the Liberty views count their port arcs from them.

Open and unchecked
------------------

- After the fix, single paths can still read up to 2.1 ps above sign-off
  (``scan_in[0]`` into ``u_tap.tdo`` in shift at 1.06 GHz, and
  ``rst_core_n`` into ``u_regs.bus_rdata[26]`` at 1.3 GHz, +1.6 ps). This comes
  from extraction (up to +2.2 ps on a path) and from the timer (up to +0.9
  ps). A flow slack within 3 ps of a limit must be confirmed in sign-off.
- The slower ``OA332x1``, ``OA331x2`` and ``AO33x2`` arcs were measured but
  not traced to their Liberty conditions. The cause of the 9% difference in
  capacitance between the two extractions was not found.
- Only setup was compared path by path. For hold, only the worst endpoint at FF
  was compared (table above), and it reads 0.2 ps above sign-off at 1.3 GHz.
  The ``capture`` and ``mbist`` modes were compared only through their ten
  worst endpoints, which are those of ``func``. Recovery, removal and the
  typical corner were not compared.
- No sign-off run was made for this note. The hand-off package was not rebuilt.

Revision 3
----------

Revision 3's flow reads the constraints again in the repair stages once the
tree's wires are estimated, and its hand-off views read the parasitics before
the constraints (``CONSTRAINTS_AFTER_PARASITICS``). On its routed layout,
against the recorded run ``signoff_record_rev3``, ``make correlation
REVISION=rev3`` now gives a verdict:

.. code-block:: text

   correlation: func reference core_clk: g_engine[6].u_engine.read_tag[2][11]$_DFF_P_/CLK 494.5 ps, mean 494.5 ps, -0.0 ps from the mean
   correlation: func sign-off    51.3 ps, flow    45.3 ps,   -6.0 ps  sys_boot_valid -> u_boot.record[36]$_SDFFE_PP0P_/D
   correlation: shift sign-off   91.7 ps, flow    71.0 ps,  -20.6 ps  u_tap.tdo$_DFF_N_/QN -> tdo
   correlation check: PASS, 6 references within 1.0 ps of the mean, 20 paths at most 2.0 ps above sign-off

Every reference register lies within 0.3 ps of its clock's mean arrival, and
all twenty paths read 1.9 to 20.6 ps below sign-off, so none of revision 3's
paths reads optimistic. Timed in release 1.1's order on the same layout, the
core clock's reference is 5.5 ps off the mean, which ``make correlation-fails
REVISION=rev3`` shows failing the verdict. The released levels keep their
flow, and their open items above stand for them.

The gated layout of revision 3
------------------------------

On the gated layout, against ``signoff_record_rev3_gated``, every reference
register still lies within 0.1 ps of its clock's mean, and 19 of the 20 paths
read 3.6 to 10.1 ps below sign-off. One shift path reads optimistic, so the
verdict fails:

.. code-block:: text

   correlation: shift reference tck: u_tap.dr_shift[57]$_DFFE_PP_/CLK 127.1 ps, mean 127.1 ps, +0.0 ps from the mean
   correlation: shift sign-off    92.6 ps, flow    95.9 ps,   +3.3 ps  scan_in[0] -> u_tap.tdo$_DFF_N_/SI
   correlation check: FAIL shift scan_in[0] -> u_tap.tdo$_DFF_N_/SI: the flow reads +3.3 ps above sign-off
   correlation check: FAIL, 1 of 6 references and 20 paths

The path runs from the west-edge port through an input buffer and four INVx8
to the TAP's falling-edge ``tdo`` flop. Both timers take the same reference
arrival (138.3 ps in the flow, 138.0 ps in sign-off, which picks
``dr_shift[25]``), so the difference lies in the wires. The flow reads each of
the last three stages 0.8 to 0.9 ps faster than sign-off, whose extraction
gives the last net 10.64 fF against the flow's 10.19 fF. Over the whole
layout the two extractions do not differ by a scale: sign-off's net
capacitance is 15% lower in the median, but higher on some nets (``tck``
3.08 fF against 2.71 fF). Setting the cuts' resistance as sign-off does left
this path's figure unchanged, so that was not the cause, and it was taken out
again. The check stays as it is and fails on this layout. Sign-off gives the
path 92.6 ps of slack.

Cause of the gated layout's miss
--------------------------------

We then compared the two extractions net by net on the five nets of that path
(``net6071``, ``net8169``, ``net8172``, ``net15961``, ``net15962``, mostly long
M6 wires with M7 jogs, none with a non-default rule). Timed in the flow's own
session with sign-off's ``SS.spef`` in place of the flow's, the path reads
92.6 ps, sign-off's figure, so the timer is not the cause and the whole gap lies
in the parasitics.

========  ======  ==========  ======  ==========  ==============  ===========  ===============
net       C flow  C sign-off  R flow  R sign-off  resistors       Elmore flow  Elmore sign-off
          fF      fF          ohm     ohm         flow, sign-off  ps           ps
========  ======  ==========  ======  ==========  ==============  ===========  ===============
net6071     9.62        9.70    1042        1052          27, 13         5.13             5.49
net8169    16.16       16.22    1325        1341          32, 23        11.81            12.75
net8172    12.17       11.98     926         936          23, 12         5.52             6.55
net15961    8.38        8.22     763         770          19, 10         2.89             3.46
net15962    9.67       10.12    1021        1029          24, 13         4.59             5.48
total      56.00       56.24                                            29.95            33.72
========  ======  ==========  ======  ==========  ==============  ===========  ===============

The totals agree, and so does the resistance per length (11.9 ohm/um on a
straight M6 stretch in both, 8.14 and 8.2 ohm for a V6 cut). What differs is
where the load sits along the resistance:

- Sign-off keeps each routed wire as one resistor and puts the wire's whole
  load on its far node. On this path those resistors are 234 to 362 ohm (28 um
  of M6 on ``net15962`` is one 337 ohm resistor with 3.69 fF at its end).
- The flow's extractor cuts each wire into pieces of at most 50 ohm and
  spreads the load along them. It has no setting that lumps the load at the
  far end.

Lumping adds up to half of each wire's RC, 0.65 to 1.38 ps a net here. Moving
half of each resistor's far-node load to its near node in sign-off's own SPEF,
on those five nets alone, makes the flow's timer read +3.8 ps above sign-off,
which accounts for the whole gap. The rules, the corner, via resistance,
coupling (44% of the load in the flow's SPEF, 51% in sign-off's, grounded by
both timers), wire widths and the router's patches are not the cause. Sign-off's
model is the pessimistic one, and the gap shows only where long single wires on
M6 and M7 carry a path.

Trials with the flow's extractor on revision 3's routed database:

===========================  ==============  =============  =============
flow extraction              scan_in to tdo  worst of 100,  worst of 100,
                                             func           shift
===========================  ==============  =============  =============
final stage (50 ohm pieces)         +3.3 ps        -3.9 ps        +3.3 ps
pieces of 200 / 400 ohm      +3.2 / +3.0 ps
pieces of 1 kohm                    +1.7 ps        -3.6 ps        +1.7 ps
nets left whole (1 Mohm)            +1.2 ps        -2.2 ps        +1.2 ps
===========================  ==============  =============  =============

Nets left whole come within the bound. They do so because the driver then sees
the net as one resistor with less shielding, not by sign-off's model, so the
gap is narrowed rather than reproduced. Over the hundred worst endpoints this
moves shift paths by -5.1 to -0.4 ps and func paths by -4.6 to +3.0 ps.

Changing revision 3's final extraction would change its released SPEF, so
revision 3 keeps its extraction and its miss (+3.3 ps), with the cause above.
Revision 4's ECO stage extracts its own database with nets left whole
(``RCX_MAX_RES`` in ``flow/settings_rev4.mk``), so its final reports and the
check read the same parasitics, and the check compares them with sign-off's run
of revision 4 (``runs/eco_rev4.rst``). Re-extracting inside the check alone was
tried and also passes on revision 3, but the final stage's own reports would
still read the path 3.3 ps fast, so it was not kept.

Revision 4's new layout
-----------------------

Revision 4's layout of release 1.7 extracts nets whole (``RCX_MAX_RES`` in
``flow/settings_rev4.mk``) and still reads six shift paths more than 2 ps above
sign-off. Both levels were rebuilt from the RTL of this tree (``make
layout-rev3 layout-rev4``, 237 and 224 s), and their routed databases, DEFs,
netlists, SPEFs, GDS and hand-off views equal the released ones (``make
released-views``, 23 of 23 views each). Sign-off's timing was made again with
``signoff run --only slack`` on each (``rev3_slack_rebuilt``,
``rev4_slack_rebuilt``: 84 of 84 items each, setup +63.2 and +72.9 ps, as in the
recorded runs), and ``make correlation`` against those runs gave the recorded
figures:

=====================================================  ========  ==========  ==========  ====================
path (shift, setup at SS)                              sign-off  flow, own   difference  flow with sign-off's
                                                                 parasitics              parasitics
=====================================================  ========  ==========  ==========  ====================
rev 3: ``scan_in[0]`` to ``u_tap.tdo``/SI                 92.6       95.9       +3.3     92.6 (above)
rev 4: ``scan_in[0]`` to ``u_tap.tdo``/SI                163.8      169.8       +5.9     163.5 (-0.3)
rev 4: ``rst_core_n`` to ``u_regs.bus_rdata[27]``        191.8      196.7       +4.8     192.6 (+0.7)
rev 4: ``rst_core_n`` to ``u_regs.bus_rdata[29]``        202.3      207.1       +4.8     203.2 (+0.9)
rev 4: ``rst_core_n`` to ``u_regs.bus_rdata[28]``        203.8      207.3       +3.6     204.4 (+0.7)
rev 4: ``rst_core_n`` to ``u_regs.bus_rdata[23]``        205.6      211.3       +5.7     206.3 (+0.7)
rev 4: ``rst_core_n`` to ``u_regs.bus_rdata[22]``        208.3      214.6       +6.3     209.0 (+0.7)
=====================================================  ========  ==========  ==========  ====================

The last column is ``rev4_signoff_spef``: the same check on revision 4's routed
database with sign-off's ``parasitics/SS.spef`` of ``rev4_slack_rebuilt`` in
place of the flow's SPEF::

   make correlation REVISION=rev4 CORRELATION_MODES=shift \
     CORRELATION_SIGNOFF=build/rev4/signoff/slack \
     CORRELATION_SPEF=build/rev4/signoff/slack/parasitics/SS.spef \
     CORRELATION_DIR=build/rev4/correlation_signoff_spef

All ten shift paths then read from 0.3 ps below to 0.9 ps above sign-off and
the verdict passes, so revision 4's gap lies in the parasitics, not in the
timer or the constraints. The reference registers agree within 0.1 ps of
their means in both sessions. Stage by stage:

- ``scan_in[0]`` to ``tdo``: with the flow's parasitics the tck tree reads
  3.9 ps faster to the launch reference register and 3.6 ps faster to the
  ``tdo`` flop, and the data path 4.5 ps faster, 2.1 ps of it on the last wire
  (9.3 against 11.4 ps, slew 45.8 against 51.6 ps at the pin).
- ``rst_core_n`` to ``bus_rdata[22]``: the fifteen stages read from 0.7 ps
  slower to 1.7 ps faster each, 4.9 ps faster over the path. The largest
  gaps lie on the stages of slow slew (``AO22x2``, ``OR4x2``, ``AO21x1``, 1.0
  to 1.7 ps each), and the endpoint's setup time reads 0.7 ps shorter.

Listed misses
-------------

Only other parasitics in the flow can bring these paths within the limit, and
the flow's SPEF is a released view of revisions 3 and 4 (``make
released-views``), as is every view made from it. Neither miss is met, and
the check keeps its limits of 1 and 2 ps. Its seven failures are listed misses
in ``signoff/listed_misses.tsv``, each with the text and figure that the check
prints and its reason. ``make signoff-grade`` runs the check as it is and
then compares its failures with the list (``scripts/listed_misses.py``). The
level passes only if the check fails on exactly the listed failures, each at
its listed figure, and its last line then names the check. A failure that is
not listed, a changed figure, a listed miss that does not occur, a passing
check with misses listed, or a log without a verdict fails the level.

The comparison was run on the logs of the two rebuilt levels: revision 3
gave its one listed miss and revision 4 its six, each at its listed figure,
and revision 4's log compared as the derivative's failed with six failures
not listed. ``make listed-misses-fails`` writes revision 3's listed miss into
a log and shows the comparison passing it with the listed status, failing it
0.1 ps worse (``+3.4 ps``: not listed, and the listed ``+3.3 ps`` not in the
run), and failing a passing check while the miss is listed.

``make signoff`` on a clean clone of ``25e785f`` with an empty ``HOME``
(``signoff43_clean``) built the six levels (686 s, two at a time) and signed
them off three at a time in 6,698 s in all, exit status 0. Each level gave
SIGNOFF PASS and equal released views. Revision 3's level ended with its one
listed miss (+3.3 ps) and revision 4's with its six (+3.6 to +6.3 ps), each at
its listed figure, the derivative's check passed with none listed, and the
last line read:

.. code-block:: text

   signoff: every level passed the sign-off command and every own check, but for listed misses in: rev3 rev4
