Core clock tree: trunk, gate copies and balance
===============================================

The first tree (``cts_trunk``) had the designed trunk: a feed of three buffers
from the east pin to the middle of the strip, then three balanced levels to eight
taps at the odd sixteenths of the core width. The tree builder grew a leaf tree
under each tap and under each of the 15 clock gates, which hung on their nearest
tap with the registers. Each leaf tree came out tight, but the tree builder does
not balance the listed nets against each other:

.. code-block:: text

   Clock net "core_clock_tap_5" has 183 sinks.
    Latency 50.9 - 53.1 ps, skew 2.1 ps
   Clock net "g_engine\[8\].u_engine._0312_" has 539 sinks.
    Path depth 6 - 6
    Latency 167.5 - 170.4 ps, skew 2.9 ps
   core_clk  143.53 min (a macro)  497.68 max  354.14 skew

Two causes stood out. Every engine's 16-bit drop counter is placed by the
sequencer, 130 um from its engine, so one gated tree had to span both places and
grew six levels deep. And a gated register is one gate and one tree level deeper
than a free register on the same tap.

We changed three things (``cts_balanced``):

- A gate whose registers fall under several taps gets a copy for each tap that
  holds at least six of them, with the same enables. 21 copies were made.
- The gates hang on the tap buffer itself, and the free registers on a buffer of
  their own beside it. Each group (one gate, or one tap's free registers) is then
  brought to the latest group by delay buffers in front of its root, each driving
  that single pin. The target is fixed by the first round; a moving target let
  every overshoot drag the rest after it, and the groups drifted from 360 to
  490 ps in twelve rounds.
- The SRAMs hang one level above their tap, each through a buffer of its own
  beside its clock pin, and delay buffers in front of that buffer bring it to
  60 ps ahead of the registers at the fast corner. A first attempt put the delay
  buffers after the macro's buffer, where each drove the 25 fF clock pin and
  overshot by 30 ps.

.. code-block:: text

   clock: balance round 1, groups 281.6 to 369.3 ps, 42 delay buffers added
   clock: balance round 5, groups 357.4 to 381.8 ps, 0 delay buffers added
   clock: core_clk slow insertion 366.4 ps (353.0 to 380.5), port registers -13.1 to +13.9 ps of the mean
   clock: core_clk fast insertion 219.9 ps (210.6 to 229.6), port registers -8.5 to +9.7 ps of the mean, macro lead 51.3..62.7 ps

=============================  ==============  ================
core clock, estimated wires    ``cts_trunk``   ``cts_balanced``
=============================  ==============  ================
latency at SS (ps)             144 to 498      353 to 381
port registers from the mean   not measured    -13 to +14 ps
macro lead at FF               not measured    51 to 63 ps
hold buffers                   not repaired    4,881 (4.7%)
=============================  ==============  ================

The extracted, routed block later read 366 to 395 ps at SS with the port
registers within -16 and +14 ps of the mean (``final_channel``). Sign-off's
clocks check on it passed (``signoff_clocks``):

.. code-block:: text

   port_skew/func/SS/core_clk | 0.021088 ns (at most 0.04715) ... mean 0.2835; 0 of 2759 port registers over
   slew/func/TT | 22.316 ps (at most 60); 0 of 11406 pins over

Its extraction puts the mean core clock arrival at 283 ps at SS, a third below
the flow's 381 ps, so the flow's own latency figures are pessimistic; the
spread of the port registers agrees.
