Link across core reset
======================

Revision 4 and the six-engine derivative promise that a transfer whose address
phase is taken before a core reset is released ends in ERROR, is not executed
and raises nothing. A short ``rst_core_n`` pulse broke that promise: a locked
write to CFG taken at fabric edge F0 with a 0.71 ns pulse from 0.22 ns before
F0 was executed after the reset and raised the configuration fault 8.1 ns
after F0, with its ERROR answer ending at 20 ns.

Cause
-----

The bridge learned of a core reset only through ``core_alive`` and its
two-flop synchronizer. A pulse shorter than a fabric cycle could pass between
two of its samples, the bridge raised its request on a view of the core taken
before the address phase, and it abandoned a request on a view two fabric
cycles old. The bank raised ``core_alive`` and left its settle steps in its
third core edge after the release, before the bridge could have seen the
reset, and it finished a request that the bridge had withdrawn. The two ends
disagreed about whether a request came before or after the reset.

Fix
---

A level each way (``eco/rev4/rtl.patch``, which the derivative inherits):

- The bank clears ``core_alive`` in core reset and raises it only when it sees
  the bridge's new ``bus_link`` low and no request high. It takes requests
  only once ``bus_link`` is high again.
- The bridge drops ``bus_link`` when it sees ``core_alive`` low and raises it
  only between transfers. A transfer whose data phase meets either level low
  ends in ERROR.
- The bank's request and link synchronizers and the bridge's ``core_alive``
  synchronizer keep sampling through their own domain's reset. The bank's
  settle steps go, and a request found high in its first cycle after reset is
  still answered as aborted.

Every request that the bank executes was then raised after the bridge had seen
the latest core reset, for any pulse width and clock ratio. The cost is one
more fabric cycle of ERROR answers after a long core reset. The unit
testbench's cut-write sweep now issues writes up to 22.5 ns after the reset,
so that some are still executed, and the top testbench waits six fabric cycles
after ``sys_boot_ready`` before its next transfer. Both were in revision 4's
patches already.

The new testbench
-----------------

``tb/gb_core_reset_tb.sv`` sweeps pulses of 0.5 to 5 ns over the address
phase of a locked write to CFG and to CTRL, at eight core clock phases, and
checks the ERROR answer, ``sys_fault[2]`` and STATUS (``make core-reset-sim``,
run ``core_reset_rev4``; the derivative gives the same counts). A read taken 5
core plus 8 fabric cycles after the release must be forwarded.

================== ============ ============ =========================================
clocks (core,      without the  with the     longest ERROR window seen after the
fabric)            link         link         release (polled reads)
================== ============ ============ =========================================
943 ps, 2.5 ns     650 of 4,144 0 of 4,144   14.75 ns (bound 24.7 ns)
943 ps, 40 ns      4,144        0            ends inside the write's own ERROR
10 ns, 2.5 ns      0            0            52.25 ns (bound 70 ns)
================== ============ ============ =========================================

"Without the link" is the same revision with ``tests/cases/core_reset_unmended``
applied (``make core-reset-sim-fails``); every failing case fails on
``sys_fault[2]`` and CFG_FAULT alone. At the 10 ns core clock a core reset
lasts at least two core cycles, so the bridge always saw it even before.

Layouts
-------

The change adds three flops and a state to the register bank, which the spare
gates of revision 3's layout cannot build without spare flops on the clock
tree, so revision 4 is laid out afresh from its patched RTL with revision 3's
measures (``make handoff REVISION=rev4``, about 4 minutes on eight threads).
The derivative's flow takes the new RTL as it stands. Both routed with no
router violation and no global-route overflow.

The first layout of revision 4 ended ``chain_16`` on the boot list collar's
``bist_active`` flop, whose output the mbist mode's case analysis holds, so
``make check-scan-clocks`` failed::

    scan clocks: FAIL mbist scan_out[16] has no timed path

The scan stitch now keeps a flop that matches ``SCAN_TAIL_HELD`` (revision 4:
the collars' ``bist_active`` flops) away from a chain's end, as it keeps a
synchronizer's first stage, and the second layout passes in all four modes.
The setting is unset for every other level, and the derivative's placement
came out as before.

Sign-off
--------

``make signoff-grade REVISION=e6 SIGNOFF_ARGS=--record``
(``signoff_record_e6_link``, 19 minutes for the sign-off command with ``-j
10``) ended::

    SIGNOFF PASS grackle_bist_e6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: the sign-off command and every own check passed

``make signoff-grade REVISION=rev4 SIGNOFF_ARGS=--record`` on the second
layout (``signoff_record_rev4_link``, 23 minutes) ended::

    PASS  frozen       4 of 4 items passed
    SIGNOFF PASS grackle_bist_rev4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    correlation check: FAIL shift rst_core_n -> u_regs.bus_rdata[22]$_DFFE_PP_/D: the flow reads +6.3 ps above sign-off
    signoff: failed: correlation

Every other own check passed on both: scan shift through 32 of 32 chains,
TAP-run macro BIST (``4047b001``, ``1047c001``), the four-state reset checks,
the floorplan, scan-port clocks, targets, port skew, mode paths, equivalence
from RTL to routed netlist, the core-reset sweep and its failing case, and the
derivative's port table and correlation.

=========================================== ================ ================ ================ ================
figure                                      revision 4,      revision 4,      derivative,      derivative,
                                            release 1.6      with the link    release 1.6      with the link
=========================================== ================ ================ ================ ================
setup at SS, func, capture, mbist           +17.0 ps         +72.9 ps         +56.3 ps         +57.9 ps
setup at SS, shift                          +92.6 ps         +91.4 ps         +75.4 ps         +85.9 ps
hold, SS / FF                               +26.6 / +6.5 ps  +29.2 / +8.8 ps  +30.0 / +7.1 ps  +20.5 / +8.4 ps
port registers from the mean arrival        19.9 ps          23.5 ps          19.4 ps          17.2 ps
core clock insertion at SS (sign-off)       513.4 ps         515.6 ps         466.5 ps         490.3 ps
tck insertion at SS (sign-off)                               240.5 ps                          222.4 ps
cells, synthesized / placed                 35,672 / 50,709  35,721 / 50,579  29,253 / 40,783  29,271 / 41,233
power of the workload (TT)                  47.96 mW         47.99 mW         41.16 mW         41.40 mW
static IR drop, VDD / VSS                   1.34 / 0.93%     1.17 / 0.87%     1.02 / 1.11%     1.09 / 1.41%
coverage, lines / branches                  99.5 / 99.1%     99.5 / 98.9%     99.5 / 99.1%     99.5 / 98.9%
mutants, all / control                      29/30, 19/20     29/30, 19/20     29/30, 19/20     29/30, 19/20
=========================================== ================ ================ ================ ================

Revision 4's setup gains back what its metal-only ECO cost (the spare inputs'
wires on the register bank's kind flops). The same two mutants survive as
before, both equivalent at the ports.

What failed or went unchecked
-----------------------------

- The first recorded run of revision 4 failed ``gatesim`` on two runs
  (``case file ... signature_a.hex is missing or empty``, and a signature read
  in ``sequencing``), because the revision's source copy was rebuilt by another
  make call while the run read it. The same compiled bench with the same seed
  passes, and the second run passed all 24. No make call with the same
  ``REVISION`` may run beside a sign-off of that revision.
- Revision 4's flow reads six shift paths up to 6.3 ps above sign-off (limit
  2 ps): ``scan_in[0]`` to the TAP's ``tdo`` flop (+5.9 ps, with the
  reference register and the end wire read differently) and ``rst_core_n``
  through the register bank's reset logic to ``bus_rdata`` (+3.6 to +6.3 ps,
  where the stages of slow slew differ). The paths hold about 165 and 200 ps
  of slack at sign-off. The metal-only revision 4 read +1.1 ps at worst. This
  stays a listed miss, as revision 3's does.
- ``tck`` arrives 240.5 ps at SS in revision 4 (the flow reads 237.0 ps, and
  127 ps in revision 3), because the TAP's ``tdo`` flop was placed at x =
  163 um and its tree has one more level. The port registers stay within
  0.7 ps of their mean. The derivative's is 222.4 ps, as before.
- The core-reset sweep runs on the RTL only. The routed netlists were checked
  by equivalence and by the bench, not by a sweep with delays.
