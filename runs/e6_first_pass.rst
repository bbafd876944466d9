First full pass of the six-engine derivative
============================================

The frozen RTL of ``grackle_bist_e6`` (revision 4's patches and
``derivatives/e6`` at ``925e4d1``) was built from synthesis to GDS with
``make gds REVISION=e6`` and then signed off whole with ``make signoff-grade
REVISION=e6`` (run ``e6_first_pass``, on the tree of ``c7ccf8e``). The layout
from synthesis to GDS takes about 5 minutes on eight threads, and the sign-off
run with its hand-off views and own checks 33 minutes (sign-off ``-j 10``).

Sign-off gave 28 checks passed and one error, ``record``, because the level
has no recorded run yet. That row is in ``signoff/pending``, and the recorded
run comes with the derivative's closure. The lines of the run::

    PASS  slack        84 of 84 items passed, 456 s
    PASS  clocks       44 of 44 items passed, 1799 s
    PASS  ir           2 of 2 items passed, 1257 s
    PASS  power        5 of 5 items passed, 1146 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  lvs          7 of 7 items passed, 258 s
    PASS  goals        1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for grackle_bist_e6: run once with --record, and commit it
    SIGNOFF FAIL grackle_bist_e6 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

With the pending row, ``signoff run ... --only record`` reads ``OPEN``.

The same layout was then signed off whole with ``make signoff-grade
REVISION=e6 SIGNOFF_ARGS=--record`` (run ``signoff_record_e6``, on the tree of
``2d1a03c``, 37 minutes), which wrote the level's 16 figures to
``runs/signoff.csv`` and ended::

    SIGNOFF PASS grackle_bist_e6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: the sign-off command and every own check passed

Every figure equals the first pass's, since no stage was rebuilt, and the
pending row was taken out.

A third run with the release bars (``SIGNOFF_ARGS=--release``, run
``signoff_release_bars_e6`` on the tree of ``9f5def0``, 35 minutes) compared
the figures with that record and ended::

    SIGNOFF PASS grackle_bist_e6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off command and every own check passed

Figures
-------

=========================================== =============== ===============
figure                                      six engines     revision 4
=========================================== =============== ===============
setup at SS, func, capture, mbist           +56.3 ps        +17.0 ps
setup at SS, shift                          +75.4 ps        +92.6 ps
hold, SS / FF                               +30.0 / +7.1 ps +26.6 / +6.5 ps
port registers from the mean arrival        19.4 ps         19.9 ps
core clock insertion at SS                  466.5 ps        513.4 ps
March pass, 4,096 words                     40,960 cycles   40,960 cycles
cells, synthesized / placed                 29,253 / 40,783 35,672 / 50,709
die                                         17,346.7 um2    19,743.6 um2
utilization, placed                         61.7%           61.9%
wire length                                 319,727 um      375,068 um
router violations, DRC                      0, 0            0, 0
static IR drop at peak, VDD / VSS           1.02 / 1.11%    1.34 / 0.93%
power of the workload (TT)                  41.16 mW        47.96 mW
coverage, lines / branches                  99.5 / 99.1%    99.5 / 99.1%
mutants, all / control                      29/30, 19/20    29/30, 19/20
=========================================== =============== ===============

Both rails are judged from the bump points of the derivative's outline
(``signoff/grackle_bist_e6_bumps.toml``). The worst drop of each lies near the
south edge of tile 3, at (234.4, 3.5) um for VDD and (233.9, 3.8) um for VSS.

Power against revision 4 on the same workload, by ``make power-breakdown``
(revision 4 from release 1.5's rebuilt sign-off run):

========================  ===========  ==========  ===========
category                  revision 4   six         change
                          (mW)         engines     (mW)
                                       (mW)
========================  ===========  ==========  ===========
Macros                          18.30       18.30        -0.00
Clock tree buffers               5.88        4.27        -1.61
Clock gates                      0.18        0.09        -0.09
Flop clock pins and data        16.24       12.87        -3.37
Hold buffers                     0.94        0.71        -0.23
Port buffers                     1.93        1.43        -0.50
Other logic                      4.44        3.44        -1.00
Spare cells                      0.07        0.06        -0.01
Standard cells                  29.66       22.86        -6.80
Total                           47.96       41.16        -6.80
========================  ===========  ==========  ===========

The macros' share is the same, since the derivative keeps all ten. The
standard cells fall by 23%, against the 17% of synthesized cell area that the
four engines took at revision 4, and part of the difference is the clock
balance behind the gates (``runs/e6_floorplan.rst``).

Own checks on the routed netlist
--------------------------------

Every own check that ``make signoff-grade`` runs passed:

- ``scan-sim``: 32 of 32 chains shift with the count of the scan DEF and the
  protocol (285 and 286 flops).
- ``mbist-sim``: IDCODE ``1047c001``, opcodes and lengths as described, four
  runs of March C- on the ten macros.
- ``reset-sim`` on the RTL and ``reset-sim-netlist``: 10 control outputs known
  in 651 samples after reset.
- ``check-floorplan``: 102 passed. ``check-scan-clocks``: 64 scan paths in each
  mode, none on two clocks. ``check-targets``: SLVT 7 of 40,783 cells, hold
  buffers 6.2% of the cell area.
- ``port-skew`` and ``mode-paths``: worst setup +37.6 ps and hold +7.4 ps in
  the flow, with the lockup latches' hold met.
- ``correlation``: 6 references within 1.0 ps of the mean, the 20 paths at most
  2.0 ps above sign-off.
- ``equiv``: the placed netlist against the RTL, and the routed against the
  placed, equivalent.

Not run in this pass: a comparison of the derivative's hand-off package (its
views were written and checked by ``view-check``, but nothing compares them
yet). The released levels were rebuilt with the changed scripts afterwards,
and their views equal release 1.5's (``runs/released_views.rst``).
