Netlist simulation of the placed netlist
========================================

We ran the three netlist simulations on the placed netlist at ten engines
(about 42,500 cells without taps, 11,389 scan flops on 32 chains of 355 and 356,
two lockup latches in ``chain_0``) and the reset check on the RTL. Each
``-fails`` target failed its check on its bad inputs for the expected reason.

===================== ======== ==================================================
target                result   time (s)
===================== ======== ==================================================
``scan-sim``          pass     7.6, of which 5 for the cell models
``reset-sim`` (RTL)   pass     0.3
``reset-sim-netlist`` fail     1.1
``mbist-sim``         pass     1.9 (four runs of March C-, 28 us simulated)
``scan-sim-fails``    pass     5.3
``reset-sim-fails``   pass     0.4
``mbist-sim-fails``   pass     4.1
===================== ======== ==================================================

Times exclude synthesis and placement (35 s). Each simulation ran on four
threads.

``scan_out`` is unknown in functional mode
------------------------------------------

The netlist leaves some ``scan_out`` bits unknown after every reset::

   scan_out          never           651 of 651        FAIL unknown from 227.5 ns in bits 0000000000000827
   reset-sim: FAIL, 1 of 11 control outputs unknown after reset

The RTL ties ``scan_out`` low, but after stitching each port is the output of
the last flop of its chain. Chains 0, 1, 2, 5 and 11 end on data registers that
have no reset (``u_regs.window_wdata``, ``u_mbist.fail_addr`` and the like), so
their ports stay unknown until those registers are loaded, and in functional use
they follow the register. Which chains are hit changes with each placement. The
fix is for the stitching to drive each ``scan_out`` through an AND with
``test_mode``, which gives the RTL's value in functional mode and leaves shift
unchanged, or else to end every chain on a flop with a reset. Until then
``reset-sim-netlist`` fails.

The TAP's falling-edge flop behind a lockup latch
-------------------------------------------------

In ``chain_0`` the fabric flops hand over to the TAP's flops through the lockup
latch ``scan_lockup_0_91``, and the first TAP flop is ``u_tap.tdo``, which takes
the falling edge. The latch opens on the same falling edge on which ``tdo``
samples it, so this step is a same-edge hold check from ``fabric_clk`` to
``tck``. The simulation, which has no skew, counts ``tdo`` as a full stage and
agrees with the listed length of 356. If the hold were missed, the chain would
shift in one cycle fewer. A rising-edge flop needs no latch in front of a
falling-edge flop, because that step has half a period of hold margin. Without
the latch, though, ``tdo`` takes its bit in the same cycle, and the chain
definition would have to give the chain one cycle fewer than it has flops.
Whichever is chosen, the ``shift`` mode of sign-off must show hold met on this
path as long as the latch is there.

Not checked
-----------

* Timing, and hold at the lockup latches in particular.
* The routed netlist, which is not built yet.
