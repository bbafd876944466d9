Sign-off slack on the routed block
==================================

The first routed block (``route_first``) met setup and hold in the flow's own
extracted timing, with one SDC and both corners. Sign-off's slack and electrical
checks on it (``signoff_first``) found two faults:

.. code-block:: text

   fail hold/shift/SS: -0.020611 ns (at least 0), scan_lockup_0_91/Q to u_tap.tdo$_DFF_N_/SI; 1 of 23429 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_fabric_n

The first is a shift-mode path. The lockup latch at the end of the fabric
clock's chain opens on the falling edge, and the next flop, ``tdo``, captures on
the falling edge of TCK, so the path has no half cycle of hold. The flow's
constraints leave the three clocks unrelated and never time it; in shift mode
the tester drives all three from one edge. The clock tree stage now repairs hold
a second time in a session of its own under the shift mode's constraints, which
added 88 buffers. The lockup latch before a falling-edge flop is still a question
for the scan stitching.

The second came from the placement's port buffering, which passed over the
fabric reset. The clock tree stage now gives every switching port without a
buffer one at its pin (five ports).

================  ==================  ==================
                  ``signoff_first``   ``signoff_second``
================  ==================  ==================
setup, worst      +164 ps             +161 ps
hold, worst       -21 ps (shift)      +6 ps (func, FF)
electrical        1 fault             pass
================  ==================  ==================

The clocks check, run on the same layout, passed as well (see the record of the
clock tree). Routing, drop, DRC and LVS await the next full sign-off run.
