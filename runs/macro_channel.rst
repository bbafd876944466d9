Detailed route: a channel between fail log and seed store
=========================================================

After an RTL change added a few hundred cells, the same flow left 48 router
violations (``route_wall_rtl``):

.. code-block:: text

   [WARNING DRT-9910] 48 violations are left after 8 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
   g_tile\[1\].u_seed.u_collar.u_sram.g_128x64.u_macro) ...

All 48 (33 shorts, end-of-line and spacing faults on M3 to M6) lay at x = 102
to 104 um, the gap between seed store 1 and fail log 1 that the global route had
already shown to be full (see the record of the global route). In tiles 0 and 2
the same two macros stood 6.6 um apart, and east-west wires stepped through that
gap on M3 and M5 between the band above the seed store and the band below the
fail log, so those tiles never congested.

The floorplan now keeps at least 6.5 um between a tile's fail log and its seed
store (``MACRO_CHANNEL_X``). Fail log 1 moved from x = 103.84 to 119.93 um and
fail log 3 from 265.25 to 259.25 um; both stay in their tiles with their
engines' pins beside them, and the floorplan checks pass (94 of 94).

=====================  ==================  ==================
                       ``route_wall_rtl``  ``final_channel``
=====================  ==================  ==================
global route overflow  0                   1 track
router violations      48                  0
setup WNS, extracted   not reached         +93 ps
hold WNS, extracted    not reached         +8 ps
=====================  ==================  ==================

The one track left over after global route sits in the 36 nm strip under seed
store 1 at the die's south edge; detailed routing absorbed it.
