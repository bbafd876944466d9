First synthesis of the six-engine derivative
============================================

The derivative's RTL (revision 4's patches and ``derivatives/e6``, with
``NUM_ENGINES`` = 6) was synthesized at the slow corner with revision 3's
settings (``make synth REVISION=e6``). It counts 29,312 cells and 4,570.3 um2,
against the plan's estimate of about 30,000 cells and 4,760 um2, and against
revision 4's 35,672 cells and 5,596.8 um2 at ten engines. The estimate came from
release 1.0's ten-engine table, while revision 4's clock gates had already taken
the hold muxes out of the engines, so the derivative comes in 4% under it.

=========================== ================= =================== =================
unit                        revision 4        six engines         difference
=========================== ================= =================== =================
engines                     10 x 1,367 cells  6 x 1,358 cells     -5,521 cells
engine area                 10 x 239.0 um2    6 x 238.7 um2       -958.4 um2
controllers (4)             8,552 cells       8,581 cells         +29 cells
fail logs (4)               2,378 cells       2,165 cells         -213 cells
seed stores (4)             2,090 cells       2,075 cells         -15 cells
tile repeaters (4)          1,092 cells       1,076 cells         -16 cells
top level (port buffers)    2,691 cells       2,089 cells         -602 cells
rest                        5,199 cells       5,177 cells         -22 cells
total cells                 35,672            29,312              -6,360
total area                  5,596.8 um2       4,570.3 um2         -1,026.5 um2
flops                       11,408            9,220               -2,188
=========================== ================= =================== =================

Four engines fewer remove 5,521 cells, and the 648 memory-test ports that go
with them remove 602 port buffers. The fail logs lose a little with the smaller
grant arbiters of one- and two-engine logs. The synthesis estimate of the layout
meets 943 ps with no margin (the latest path runs from an engine's address
direction flop to its ``mt_addr`` port register), as at ten engines.

Outline
-------

At 52% starting utilization the cells and the ten macros (4,253.6 um2) need
16,969 um2 of core. At 5:1 that is 58.26 um high, which rounds to 216 rows
(58.32 um), and 290.952 um wide on the site grid. With the ten-engine layout's
core margin of 0.54 um, the die is 292.032 x 59.4 um (17,346.7 um2). The
floorplan derived it from the netlist and reads 52.0% and 4.99:1, and
``flow/settings_e6.mk`` now fixes it as ``CORE_SIZE``. The plan's estimate was a
core of about 294 x 59 um and a die of about 17,700 um2. A 42 um macro flush
north leaves 15.2 um of rows below its halo (at least 14 um), and 42 um plus
21.6 um exceeds the core height, so north and south macros still cannot share
an x range.

RTL freeze
----------

The six-engine bench then found that the register bank refused reads of the
drop counters of engines 6 to 9, which the interface specification gives as
reading 0. The fix in ``derivatives/e6/rtl.patch`` decodes all ten offsets and
reads 0 for an engine that is not built, and lets synthesis drop the register
bank's 64 captured bits of those four counters. The frozen RTL synthesizes to
29,253 cells and 4,546.8 um2 (register bank 1,368 to 1,255 cells and 522 to 458
flops), which starts at 51.9% in the fixed outline, within the floorplan
check's point of 52%. The outline stays the one sized above.

Source files: ``build/e6/synth/units.rst`` (six engines, first synthesis and
freeze) and release 1.5's ``rev4/synth/units.rst`` from its clean rebuild of
``c369000``.
