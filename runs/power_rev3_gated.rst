Power of the gated revision 3
=============================

Release 1.3's layout of revision 3 read 78.88 mW on the workload against its
goal of 77.0 mW, because the macros' views charge every clock edge and the core
clock reached 11,163 of the 11,410 flops at full rate (``runs/power_rev3.rst``).
Revision 3 now gates each macro's clock with its chip enable and 1,819 static
flops with their load conditions, in 61 clock gates written in the RTL
(Grackle-BIST specification, section Clock gating of revision 3). Sign-off's
``power`` reads 47.96 mW on the recorded run ``signoff_record_rev3_gated``
against the new goal of 55.0 mW.

Before and after
----------------

Sign-off's power of the three routed layouts, sorted by ``make
power-breakdown`` (revision 2 from ``signoff_record_rev2``, release 1.3's
revision 3 from ``signoff_record_rev3``, the gated revision 3 from
``signoff_record_rev3_gated``):

========================  ===========  ===========  ===========  ===========
Category                  Revision 2   Revision 3,  Revision 3,  Change from
                          (mW)         release 1.3  gated        release 1.3
                                       (mW)         (mW)         (mW)
========================  ===========  ===========  ===========  ===========
Macros                          46.82        46.82        18.30       -28.52
Clock tree buffers               8.08         6.29         5.88        -0.41
Clock gates                      0.11         0.14         0.18        +0.03
Flop clock pins and data        19.58        18.61        16.24        -2.37
Hold buffers                     1.23         0.81         0.94        +0.14
Port buffers                     1.69         1.95         1.93        -0.02
Other logic                      4.48         4.20         4.44        +0.24
Spare cells                         -         0.07         0.07        -0.00
Standard cells                  35.17        32.06        29.66        -2.40
Total                           81.98        78.88        47.96       -30.92
========================  ===========  ===========  ===========  ===========

=====================================  ===============  ===============
figure                                 release 1.3      gated
=====================================  ===============  ===============
macro power from the views             29.82 mW         1.30 mW
macro power from the configuration     17.00 mW         17.00 mW
flop clock pins (others held)          13.81 mW         11.48 mW
clock gates in the netlist             34 (15 in RTL)   110 (76 in RTL)
clock gate area                        9.4 um2          30.5 um2
clock tree buffers                     945              1,326
clock leaves, median sinks a leaf      713, 16          847, 12
hold and delay cells, area             5,869, 425 um2   7,586, 535 um2
synthesized cells                      37,181           35,732
standard-cell area                     7,686.8 um2      7,623.2 um2
=====================================  ===============  ===============

What each change gained:

- **Macro gates**, 28.52 mW. The views' internal power fell from 28.53 to
  0.01 mW, and the 1.29 mW of leakage and the configured 17.0 mW remain.
- **Register gates**, 2.33 mW in the flops' clock pins (13.81 to 11.48 mW).
  The FIFO entries, mask halves and register-bank groups sit still through the
  workload. The flops' data power rose by 0.14 mW.
- **Clock tree**, 0.41 mW less, although the balance step placed 392 delay
  buffers for 108 groups, against 113 for 42 in release 1.3. The gated groups
  are small, so their trees reach the registers early and take delay buffers
  ahead of the gate, where the clock still runs at full rate. The leaves
  behind closed gates draw nothing.
- **Hold buffers**, 0.14 mW more, with 1,717 more hold and delay cells. More
  groups leave more skew between gated and free branches for hold repair to
  cover, 6.6% of the cell area against 5.2%.
- **Other logic**, 0.24 mW more, with 1,521 fewer cells. Other logic includes
  the gates' enables, and the Vt recovery left different cells in LVT.

Toggle rates
------------

From sign-off's activity of the recorded run, in toggles a core-clock cycle
(the free clock toggles twice):

================================================  ==========  ===========
net                                               gated       release 1.3
================================================  ==========  ===========
``clk_core``                                      2           2
a seed store's macro ``clk`` (four)               0.00122     2
the boot list's macro ``clk``                     0.00059     2
the run list's and fail logs' macro ``clk``       0           2
an X-mask half's gate output (eight, two copies)  0.00005     -
a FIFO entry's gate output (40)                   0           -
``u_regs`` request, decode and window gates       0           -
an engine's, controller's or the sequencer's      1.9996 to   the same
gate output                                       2
================================================  ==========  ===========

The workload reads each seed store's parameter block and the boot list, logs
no failure and makes no bus transfer, so the FIFO entries, the fail logs and
the register bank stay still. The unit gates stay open for almost the whole
workload, as in release 1.3.

The layout's estimates
----------------------

The estimates of the stages take their activity from ``make power-activity``,
a two-state workload run of the stage's own netlist. Revision 2's activity,
read by pin name, holds every macro and flop clock pin at full rate, so it
shows no saving:

========================================  ==========  ========  ==================
stage and activity                        macro       cells     run
                                          views (mW)  (mW)
========================================  ==========  ========  ==================
placement, revision 2's activity          29.82       90.61     ``place_rev3_gated``
placement, the placed netlist's activity  1.30        90.38     ``place_rev3_gated``
clock tree, the stage's netlist           1.30        29.92     ``cts_rev3_gated_b``
routed, sign-off                          1.30        29.66     ``signoff_record_rev3_gated``
========================================  ==========  ========  ==================

At placement there is no clock tree, so a flop's clock slew is 8.9 ns and its
clock pin reads about six times its routed power. Those cell figures only
compare activities. On release 1.3's ungated clock-tree database the stage's
own activity gave 32.463 mW of cells, where sign-off's activity gave
32.449 mW.

Not checked
-----------

- The workload's activity comes from a simulation without cell delays, so
  glitch power is not counted, as before.
- The macro estimate of 17.0 mW is the configuration's, and a compiled SRAM
  would draw far less on a deselected cycle than its view charged.
- The tiles' output registers, the status mirrors and the response registers
  stay ungated (specification, section Clock gating of revision 3), so about
  9,500 flop clock pins still run at full rate.
