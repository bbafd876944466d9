Global route: the M6 wall in tile 1
===================================

The first global route (``grt_m6_wall``) held back 25% of every layer from M2
to M7 and ended with 730 tracks of overflow, 653 of them on M6:

.. code-block:: text

   M4              401576        164271           40.91%             3 /  0 / 17
   M6              307441        154842           50.36%             3 /  0 / 653
   Total          2382030        678825           28.50%             9 /  6 / 730
   Tightest area (103.7, 37.6) (106.0, 39.9) um: 114% of what detailed routing can fill

Every marker of the congestion report lay between x = 100 and 110 um, over the
full height of the strip. There, seed store 1 (south, to 22.14 um) and fail log
1 (north, from 20.64 um) stood 0.56 um apart. Since the two macro heights add
up to more than the core's height, their obstructions closed M1 to M4 along
every horizontal line across the tile, and all east-west wires of the strip had
to cross on M6, the only horizontal layer above the macros below the supply
layers.

M5 to M7 carry no cell pins, so their reserve only covers vias from below. We
took it to 0.1, then 0.05 and then 0 (``grt_upper_reserve``), and kept 0.25 on
M2 to M4. A trial that held back nothing on M6 over the gap alone, by region,
made things worse (757 tracks) and was dropped.

==================  ===============  ===================
                    ``grt_m6_wall``  ``grt_upper_reserve``
==================  ===============  ===================
overflow (tracks)   730              15, then 0 after repair
M6 usage            50%              35%
setup WNS (ps)      +17              +40
==================  ===============  ===================

This routed clean at first, but the channel was full: after the next RTL change
the router left 48 violations in the same place (see the record of the macro
channel).
