Second whole sign-off run and the supply grid
=============================================

With the trunk nets renamed, the second whole run (``signoff_whole_second``)
passed 26 checks and failed three:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   FAIL  ir           fail drop/VDD: 2.8217 % (at most 2.4), 19.8 mV at core_clock_macro_4 (210.33, 62.37)
                      fail drop/VSS: 4.8236 % (at most 2.4), 33.8 mV at g_tile[2].u_seed...u_macro (236.402, 10.992)
   ERROR record       runs/signoff.csv has no row for grackle_bist

``ahb_htrans[0]`` is unread by design: ``htrans[1]`` alone separates NONSEQ and
SEQ from IDLE and BUSY, and the bridge answers SEQ as NONSEQ. It is now listed
under ``[[allow]]`` with that reason.

The workload measured 81.9 mW at the typical corner, more than twice the
specification's estimate of 35 mW, about 4.2 W/mm2 over the core. The drop map
showed a floor of 12.6 mV on VSS even at the cells nearest a bump, and the worst
points between bumps. Two causes were read from it:

* The bump sources were two points on the M9 straps at each bump's centre row,
  so all of a bump's current entered the strap at a point. The plan has each
  bump feed the M9 straps under its 20 um footprint. The feed points now run
  every 2 um along each strap within the footprint (340 points on VDD, 231 on
  VSS).
* The M8 and M9 straps (1.6 um wide, one a rail every 10.8 and 10 um) carried the
  spread between bumps. M8 and M9 carry no signals, so both now have 2.0 um
  straps (the layer's widest) every 6 um for each rail, with the 1.0 um spacing
  that wide wires need.

The layout was rebuilt with the new grid and routed with no violation. A run of
``power`` and ``ir`` alone (``ir_grid``) then read:

========  ================================  ================================
rail      ``signoff_whole_second``          ``ir_grid``
========  ================================  ================================
VDD       2.82% (19.8 mV)                   1.73% (12.1 mV)
VSS       4.82% (33.8 mV)                   1.36% (9.5 mV)
========  ================================  ================================

Both changes went into one run, so their shares of the gain are not separated.
The macros' power is what the specification states (2.5 and 1.5 mW), and the
drop is an estimate for that reason.
