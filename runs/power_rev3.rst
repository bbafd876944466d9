Power of revision 3
===================

Revision 3 is a new layout of revision 2's function with the power measures
below. Sign-off's ``power`` check reads 78.88 mW on the workload at TT
(``signoff_record_rev3``) against revision 2's 81.98 mW. The standard cells
fell from 35.17 to 32.06 mW (8.8%), and the macros stay at 46.82 mW. The goal
of 77.0 mW is missed by 1.88 mW, so it stands in ``signoff/pending`` with this
figure. The breakdown of revision 2 that the measures come from is in
``runs/power_rev2.rst``.

Before and after
----------------

Sign-off's power of both routed layouts, sorted by ``make power-breakdown``
(``REVISION=rev3 POWER_BEFORE=build/rev2/power/breakdown.json``):

========================  ===========  ==========  ===========  ==========
Category                  Revision 2   Revision 3  Change (mW)  Change (%)
                          (mW)         (mW)
========================  ===========  ==========  ===========  ==========
Macros                          46.82       46.82        -0.00        -0.0
Clock tree buffers               8.08        6.29        -1.79       -22.1
Clock gates                      0.11        0.14        +0.04       +33.6
Flop clock pins and data        19.58       18.61        -0.97        -5.0
Hold buffers                     1.23        0.81        -0.42       -34.5
Port buffers                     1.69        1.95        +0.26       +15.2
Other logic                      4.48        4.20        -0.28        -6.3
Spare cells                      0.00        0.07        +0.07         n/a
Standard cells                  35.17       32.06        -3.11        -8.8
Total                           81.98       78.88        -3.11        -3.8
========================  ===========  ==========  ===========  ==========

=================================  ==================  ==================
figure                             revision 2          revision 3
=================================  ==================  ==================
standard-cell area                 7,722.8 um2         7,686.8 um2
placed cells                       50,397              50,152
hold buffers (``hold*``)           6,451               5,494
hold and delay cells, area         7,502, 529.2 um2    5,869, 425.4 um2
clock tree buffers                 878 (LVT)           945 (RVT)
clock leaves, sinks a leaf         677, median 18      713, median 16
leakage of the standard cells      0.062 mW            0.008 mW
flop clock pins (others held)      14.34 mW            13.81 mW
=================================  ==================  ==================

What each measure gained
------------------------

- **Vt.** Synthesis reads RVT first, the scan flops are RVT, and the Vt
  recovery turns SLVT to LVT and then LVT to RVT on paths with more than 50 ps.
  On revision 2's netlist, RVT flops alone save 0.77 mW and the clock buffers
  0.34 mW more (``make power-vt-swap REVISION=rev2``). In revision 3 the flops
  and gates fall by 0.93 mW and other logic by 0.28 mW. Leakage is
  small at TT either way.
- **Clock tree.** BUFx4 leaves in clusters of up to 40 within 60 um, RVT
  buffers throughout and RVT balance buffers: 1.79 mW less in the tree.
  The leaf buffers fell from 6.28 to 5.14 mW and the trunk and balance
  buffers from 1.80 to 1.15 mW. The tree builder still stops at a median of 16
  sinks a leaf.
- **Hold buffers.** The RVT flops' longer clock-to-output and RVT delay cells
  took 1,600 cells and 0.42 mW away.
- **Port buffers.** Up by 0.26 mW, with 2,504 port buffers against 1,828. In
  revision 2 hold repair had turned 1,035 input port buffers into delay cells,
  which count as hold buffers, and in revision 3 it turned 317.
- **Spare cells.** 0.07 mW, all of it the clock pins of the 52 spare flops.

Attempts at the clock tree
--------------------------

Each measure was judged after the clock tree with ``make power-estimate``,
which times the stage's database at TT with the pin activity of revision 2's
recorded power run (new cells take the activity that the timer propagates).
It read 35.36 mW on release 1.1's clock-tree database, where sign-off reads
35.17 mW on the routed one. Runs b to g used the settings of
``flow/settings_rev3.mk`` with the overrides named, in folders of their own.

=====  ================================================  ======  =======  ======  ========
run    settings                                          cells   clock    setup   hold
                                                         (mW)    buffers  (ps)    buffers
                                                                 (mW)
=====  ================================================  ======  =======  ======  ========
r1.1   release 1.1 (LVT, leaves BUFx4 to BUFx12f, 20)    35.36   8.32     86      4,881
a      Vt: RVT synthesis, flops and tree; recovery       33.98   8.48     21      3,797
       to RVT; leaves BUFx4 to BUFx12f, 30 in 40 um
b      a, leaves BUFx4 and BUFx6f, 50 um                 32.60   7.20     50      3,797
c      b, cluster 40 in 60 um                            32.42   6.97     41      3,878
d      c, cluster 50                                     32.38   6.96     40      3,859
e      leaves BUFx4 alone, cluster 40 in 60 um (kept)    32.01   6.53     35      4,154
f      e, size recovery (``-recover_power 100``)         31.93   6.53     13      4,149
g      e, placement density 0.75 in place of 0.65        31.82   6.31     7       4,160
=====  ================================================  ======  =======  ======  ========

The three attempts were the Vt measures (a), the clock tree (b to e) and the
sizes and wires of relaxed logic (f and g). Size recovery gave 0.08 mW for
22 ps of setup, and the denser placement 0.19 mW for 28 ps, so both were left
out. Run e's settings went to the routed layout, where the estimate read
32.44 mW on the extracted wires and sign-off 32.06 mW.

Why the goal is missed
----------------------

The flops' clock pins take 13.81 mW with every other pin held still, and the
core clock runs at full rate to 11,163 of the 11,410 flops, because the
engine and tile clock gates are open for almost the whole workload. The
macros' 46.82 mW comes from their typical views, which charge every clock
edge whether or not the macro is enabled, and from the configuration's
estimate. Neither moves in the layout. What the layout can move (clock tree,
hold and port buffers, other logic) was 15.6 mW in revision 2 and is 13.4 mW
now.

Clock gates inferred by synthesis on the 5,833 flops with an enable would
stop the clock pins of the 3,513 that never change in the workload, about 3 to
4 mW by the breakdown. We leave that to the RTL, as the plan for this revision
asks, and list it with the other proposals in ``runs/power_rev2.rst``
(section Proposals for the RTL): gating each macro's clock with its chip
enable, enables on the tiles' output and response registers, one gate for
the register file and gates on the engines' FIFO entries.

Not checked
-----------

- The workload's activity comes from a simulation without cell delays, so
  glitch power is not counted.
- The stage estimates of runs a to g carry revision 2's activity, so cells
  that the layout added take propagated activity.
