First synthesis and the engine count
====================================

The first synthesis of the whole RTL (slow corner, LVT with SLVT allowed,
registers kept) was run at eight engines and then at ten, to set
``NUM_ENGINES`` by the sizing rule of the specification: the count within 6 to
10 that comes nearest the planned 50,000 cells.

============ ======== ========== ==================
engines      cells    registers  cell area (um2)
============ ======== ========== ==================
8            33,627   10,310     5,257
10           36,946   11,404     5,803
============ ======== ========== ==================

An engine costs about 1,440 cells, so even ten engines stay well below the
plan's estimate of 3,000 an engine. The logic-test controllers (2,340 cells
each) and the rest of the block are also smaller than planned. Ten engines come
nearest 50,000, so ``NUM_ENGINES`` is 10. Engines 0 to 2 log into fail log 0,
3 and 4 into log 1, 5 to 7 into log 2 and 8 and 9 into log 3, and each tile of
the floorplan holds its log's engines.

The synthesis estimate of the layout meets 943 ps with 9 ps to spare. The
latest path runs from an engine's address direction flop to its ``mt_addr``
port register.

Cells by unit at ten engines
----------------------------

======================  ======  ======  ===========
unit                    cells   flops   area (um2)
======================  ======  ======  ===========
engine (x10, mean)       1,441     542        254
controller (x4, mean)    2,338     660        369
fail log (x4, mean)        593     127         84
seed store (x4, mean)      507     112         65
tile repeater (x4)         273     202         63
register bank            1,490     522        248
boot port                  826     213        127
TAP                        598     152         87
sequencer                  499     140         76
boot list                  462     116         66
run-time list              467     116         66
macro-BIST control         384     125         61
AHB bridge                 241      91         41
owner register             238     101         44
reset synchronizers (x3)     6       2          1
top level (port buffers)  2,458      0        117
total                   36,936  11,404      5,803
======================  ======  ======  ===========

The table is the flow's own count (``build/synth/units.rst``), by top-level
instance; the 10-cell difference from the total above is ties and buffers
outside any unit.
