Detailed route: seed stores off the M4 tracks
=============================================

The first detailed route (``route_macro_access``) stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_tile\[3\].u_seed.u_collar.u_sram.g_128x64.u_macro/rd_out[0]
   (fakeram7_128x64). 552 pins have none ... 552 pins of blocks lie on no track of their layer

All three SRAM types have their M4 pins a whole number of M4 pitches (48 nm)
above their origin, plus the 12 nm track offset, so a macro's pins meet the
tracks only when its origin lies on a multiple of 48 nm. The north macros,
with their tops flush at 62.64 um, start at 20.64 um (430 pitches) and were on
the grid. The seed stores, flush with the core's south edge at 0.54 um
(11.25 pitches), were a quarter pitch off.

The floorplan now puts a macro on the first M4 grid line inside its edge, which
moves the seed stores up by 36 nm to 0.576 um. The floorplan checks accept a
macro within one M4 pitch of its edge as flush. The next route ended with no
violations in 2 minutes.
