Power of revision 2 by category and unit
========================================

Revision 2 of the 1.06 GHz grade reads 81.98 mW at TT in sign-off's ``power``
check on the workload test (recorded run ``signoff_record_rev2``, mode func).
The standard cells take 35.17 mW of it and the ten SRAM macros 46.82 mW.
Revision 3 must bring the whole to 77.0 mW with the macros as they are, so the
cells must lose about 5.2 mW. We split the cells' figure by kind of cell, by
unit and, for hold buffers, by the path that they sit on, to find where that
can come from.

The breakdown reads sign-off's per-instance power (``power/instances.tsv``),
its figures (``report.json``) and its pin activity (``activity/activity.tcl``)
from the run folder, with the routed netlist and the cell LEFs:

.. code-block:: text

   SIGNOFF_RECORD=build/rev2/signoff/record SPLIT_TSV=flop_split.tsv CORE_PERIOD_PS=943 \
     openroad -exit -no_init flow/power_split.tcl
   FLOPS 11410
   python3 scripts/power_breakdown.py --run build/rev2/signoff/record \
     --netlist build/rev2/final/grackle_bist.v --lef ... (CELL_LEFS and MACRO_LEFS) \
     --flop-split flop_split.tsv --out power_rev2_tables.rst --json power_rev2.json
   cells 35.17 mW, macros 46.82 mW, total 81.98 mW

Every instance of the netlist is in sign-off's table and in exactly one
category, and the categories add up to sign-off's internal, switching and
leakage power to within 0.01 mW. The clock tree is found by connectivity:
from ``clk_core``, ``clk_fabric`` and ``tck`` through buffers, inverters and
clock gates, keeping the buffers whose output reaches a clock pin. That finds
878 buffers, every one of the 35 clock gates, and no buffer that carries a
clock as data.

By category
-----------

==========================  =========  ==========  =============  ==============  ============  ==========
Category                    Instances  Area (um2)  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
==========================  =========  ==========  =============  ==============  ============  ==========
Macros                             10     4,253.6          28.53            0.00         1.289       46.82
Clock tree buffers                878       148.8           3.25            4.82         0.002        8.08
Clock gates                        35         9.7           0.05            0.06         0.000        0.11
Flop clock pins and data       11,410     4,159.7          17.73            1.82         0.029       19.58
Hold buffers                    7,502       529.2           0.62            0.61         0.002        1.23
Port buffers                    1,828       134.4           0.52            1.17         0.001        1.69
Other logic                    28,744     2,740.9           2.11            2.34         0.027        4.48
Standard cells                 50,397     7,722.8          24.28           10.82         0.062       35.17
Total                                                                                                81.98
==========================  =========  ==========  =============  ==============  ============  ==========

The macros' 46.82 mW is sign-off's macro power. 29.82 mW of it comes from the
macros' typical views (2.98 mW each) and 17.00 mW from the configuration's
per-macro estimate (``power.macro_mw``), so the whole macro figure is an
estimate. Leakage is small throughout, because every standard cell of the
layout is LVT (the SLVT allowance is unused).

The flops dominate, and their internal power is mostly clock-pin power. We
read it again in a timing session of our own (``flow/power_split.tcl``: TT
libraries, the recorded database and TT parasitics, the functional
constraints and the recorded activity) with every flop pin but the clock held
still. That session gives the same 17.73 mW for the flops as sign-off, of
which 14.34 mW is clock pins and 3.39 mW data. A core-domain flop's clock pin
takes 1.33 uW. The clock pins, the clock tree and the gates together take
22.5 mW, 64% of the cells' power.

Hold buffers are the 6,451 cells named ``hold*`` and every other delay cell
(HB*): 1,035 input, 9 output and 7 scan-input port buffers whose cell hold
repair changed to a delay cell. Port buffers are the remaining buffers that
read an input port or drive an output port. Four cells named as port buffers
meet their port through a hold buffer and are counted as other logic.

By unit
-------

A cell named without a unit (hold, repair, port and clock buffers, and the
top level's own logic) is given the unit of its loads, followed through other
such cells. Loads in several units give *shared* (the clock trunk, the
scan-enable tree and configuration fan-out), and a cell that drives only ports
takes the unit of its driver. Totals leave out the macros.

==============  =========  ==========  ===============  ==========  =========  ==========  ==========
Unit            Instances  Area (um2)  Clock tree (mW)  Flops (mW)  Hold (mW)  Other (mW)  Total (mW)
==============  =========  ==========  ===============  ==========  =========  ==========  ==========
g_tile[0..3]       20,090     5,896.5             2.25        7.68       0.56        2.47       12.96
g_engine[0..9]     21,582     3,459.6             3.60       10.06       0.66        3.67       17.99
u_regs              1,941       319.7             0.10        0.70       0.00        0.00        0.80
u_boot              1,102       164.7             0.15        0.28       0.00        0.00        0.44
u_seq                 576        92.0             0.09        0.19       0.00        0.00        0.28
u_mbist               534        80.8             0.03        0.17       0.00        0.00        0.20
u_boot_list           516       780.6             0.02        0.15       0.00        0.00        0.18
u_run_list            511       780.2             0.03        0.15       0.00        0.00        0.18
u_owner               495        69.0             0.00        0.13       0.00        0.00        0.14
u_ahb                 387        58.2             0.02        0.05       0.00        0.00        0.06
u_tap                 656       103.5             0.01        0.01       0.00        0.00        0.02
resets                 29         4.1             0.00        0.01       0.00        0.00        0.01
shared              1,988       167.5             1.89        0.00       0.00        0.02        1.92
==============  =========  ==========  ===============  ==========  =========  ==========  ==========

The table sums the four tiles and the ten engines. Each tile takes 3.17 to
3.34 mW and each engine 1.72 to 1.85 mW. The per-instance rows are in the
script's output. The areas of the tiles and the two list units include their
macros.

Hold buffers by path
--------------------

A hold buffer is on a scan path when the chain of hold and port buffers that
it belongs to ends at a flop's SI pin, a lockup latch or a scan output, and
from an input port when that chain starts at one.

================  =========  ==========  ==========  ===================
Path              Instances  Area (um2)  Total (mW)  No toggle (of them)
================  =========  ==========  ==========  ===================
From input ports      4,179       319.1        1.07                  122
Scan paths            2,934       184.1        0.14                1,772
Other data paths        389        26.0        0.02                  305
================  =========  ==========  ==========  ===================

The input-port buffers sit on the memory-test read data (``mt_rdata``, 2,327
buffers, 0.57 mW, about 3.2 per bit) and the logic-test responses (``lt_so``,
1,730 buffers, 0.51 mW, 3.4 per bit). The bench drives both in every cycle,
so these buffers toggle. The rest (boot record, AHB, scan inputs) are still
in the workload. Of the scan-path buffers, 1,772 never toggle in functional
mode. The other 1,162 do, because an SI net follows the previous flop's
output in every mode, but all of them together take 0.14 mW. The hold buffers
take 6.9% of the cell area (limit 8%) and 3.5% of the cells' power.

Clock tree
----------

=================  =========  ==========  =============  ==============  ==========
Buffers            Instances  Area (um2)  Internal (mW)  Switching (mW)  Total (mW)
=================  =========  ==========  =============  ==============  ==========
Leaf                     677       111.1           2.43            3.85        6.28
Trunk and balance        201        37.7           0.83            0.98        1.80
=================  =========  ==========  =============  ==============  ==========

The 677 leaf buffers (392 BUFx6f, 229 BUFx8, 51 BUFx12f, 5 BUFx4) drive
11,420 clock pins, a median of 18 and at most 21, because the tree builder's
cluster size is 20 (``CLOCK_CLUSTER_SIZE``, diameter 30 um). Most leaves are
9 to 13 buffers below the port. The trunk and balance buffers are 105 BUFx12f
and 89 BUFx4 balance pads. Of the 4.82 mW of switching, the sink pins take
about 2.9 mW (11,420 pins of 0.49 fF at 2.12 G transitions/s and 0.7 V), the
extracted wire of the clock nets (2.52 pF) about 1.3 mW and the buffers'
input pins the rest. The core clock toggles at full rate at 11,163 of the
flops: the engine and tile clock gates are open for almost the whole
workload.

Flop data activity
------------------

Of the 11,410 flops, 5,910 (52%) never change their output in the workload.
They still take 7.58 mW of internal power, about 1.28 uW each, which is their
clock pins.

==================  =====  ========  =============  =============  ===========
Units               Flops  Q static  Internal (mW)  Of static Q    Clock pins
                                                    flops (mW)     (mW)
==================  =====  ========  =============  =============  ===========
g_tile[0..3]        4,406     2,435           6.86           3.24         5.66
g_engine[0..9]      5,420     1,953           9.03           2.59         6.85
control units       1,426     1,364           1.82           1.74         1.82
u_tap, resets         158       158           0.02           0.02         0.02
==================  =====  ========  =============  =============  ===========

The control units are ``u_regs``, ``u_boot``, ``u_seq``, ``u_mbist``,
``u_owner``, ``u_ahb`` and the two list units. The TAP's flops run on
``tck`` at 50 MHz.

By kind of register (the name that synthesis gave the flop):

===========================  =====  ========  ==========  =============
Kind                         Flops  Q static  Internal    Of static Q
                                              (mW)        flops (mW)
===========================  =====  ========  ==========  =============
With enable (DFFE, SDFFE)    5,833     3,513        8.88           4.42
Without enable (DFF, SDFF)   5,575     2,395        8.85           3.16
===========================  =====  ========  ==========  =============

The largest static groups are the engines' FIFO entries (``fifo[0..3]``, 1,160
flops with enable, 1.54 mW), the tiles' MISR masks (``u_lbist.mask_q``, 447 of
512), the tiles' access and dispatch outputs (``u_tile.access_out``,
``access_rsp_out``, ``dispatch_out``, 692 flops without enable, 0.92 mW), the
response registers of the seed stores and fail logs (510 flops, 0.68 mW) and
the register file's status mirrors (``u_regs.status_*``, 248 flops, 0.33 mW).

Macros
------

Every macro reads 2.85 mW internal power from its typical view, whatever it
does: the view charges 1.345 pJ on each clock edge, and the clock runs at full
rate. The chip enables are almost never asserted in the workload (``ce_in``
duty 0.061% on the seed stores, 0.027% on the boot list, 0 on the fail logs
and the run list).

Measures
--------

The goal is 35.17 to at most 30 mW in the cells. Measured means a figure of
sign-off's power on this netlist, the rest are estimates from the tables above.

- **Vt.** Confirmed. Every cell is LVT. Measured on this netlist by ``make
  power-vt-swap REVISION=rev2`` (run ``power_rev2_vt_swap``): flops and clock
  gates to RVT save 0.77 mW, flops and clock buffers 1.11 mW, every cell
  1.65 mW (cells 35.17 to 33.52 mW). These are power figures of swapped cells on the same
  wires. We count on 1.1 mW from the flops and clock buffers and up to 0.5 mW
  more from relaxed logic, as far as timing at SS holds in every mode.
- **Clock tree.** Confirmed, about 1.0 to 1.5 mW (estimate). The leaf fan-out
  is held to 20 by the cluster size, so the tree needs 677 leaf buffers and up
  to 13 levels. A cluster size of 32 to 40, within the same slew, would about
  halve the leaf buffers (leaf internal power 2.43 mW) and drop one level of
  trunk. The sink pins' 2.9 mW cannot move without gating. Judged at clock
  tree with the stage power estimate.
- **Clock gating inferred in synthesis.** Not on the list, and the largest
  lever that keeps the RTL as it is. 5,833 flops have an enable, 3,513 of them
  never change in the workload, and their clock pins take 4.42 mW. Gates
  inferred by synthesis on their enables would stop those clock pins and the
  leaf buffers below the gates (about 0.55 uW a sink). Against that, a gate
  costs about 3 uW at full rate, and about 400 gates would be needed. We
  estimate 3 to 4 mW. The gates must take ``scan_en`` as test enable, like
  the existing ones, and the equivalence proof then needs the synthesis hints
  for gating.
- **Hold buffers.** Confirmed, small: at most 1.23 mW in all. The scan-path
  buffers take 0.14 mW, which is the most that removing them could save. The
  input-port buffers (1.07 mW) are on toggling read data and responses. Port
  budgets counted from the built tree (up to 11.8 ps later than in revision
  2's repair) and a larger delay cell in place of chains of HB1xp67 should
  halve them, about 0.5 mW (estimate).
- **Downsizing and RVT on relaxed paths.** The RVT part is counted above.
  Other logic takes 4.48 mW, most of it in x1 cells already, so downsizing
  gives under 0.3 mW (estimate). Rejected as a main lever.
- **Wire length.** Data-net switching (outside the clock) is 6.0 mW, of which
  we take about half to be wire. 10% less wire would give about 0.3 mW
  (estimate, not measured).
- **Synthesis mapping of relaxed logic.** Other logic in the units is 3.52 mW,
  and 2,201 repair buffers (``rebuffer*``) take 0.40 mW. A mapping for area
  on relaxed logic may give 0.2 to 0.3 mW (estimate). Rejected as a main
  lever.

Without inferred gating the levers add up to about 3 to 4.5 mW, short of the
5.2 mW needed. With it they reach about 6 to 8 mW. Gating registers that are
clocked without need is an RTL matter in this revision, so inferred gating was
not used and stands among the proposals below. Revision 3 took the other
levers and reached 32.06 mW in the cells (``runs/power_rev3.rst``).

Proposals for the RTL
---------------------

None of these is for revision 3, which keeps the RTL. The gains are estimates
in sign-off's terms.

- **Gate each macro's clock with its chip enable** in the SRAM wrapper.
  Gain in sign-off's figure: about 28.5 mW (10 times 2.85 mW, for a gate of
  about 3 uW each). This rests on the macros' abstract view, which charges the
  clock whether or not the macro is enabled. A compiled SRAM draws little on
  a deselected cycle, so the gain on silicon is far smaller. The configured
  17.0 mW is not affected.
- **Load the tiles' output registers only when valid.** ``u_tile.access_out``,
  ``access_rsp_out`` and ``dispatch_out`` (692 static flops) and the seed and
  fail-log response registers (510) have no enable. With one, synthesis can
  gate them: about 1.5 mW with their leaf buffers.
- **One gate for the register file.** ``u_regs`` has 523 flops, all static in
  the workload (0.69 mW). The status mirrors (248) are loaded every cycle; a
  gate opened on a bus write or a status change would save about 0.6 mW.
- **Gate the engines' FIFO entries by entry.** 1,160 static flops (1.54 mW)
  with enables. Inferred gating covers them. If it is not used, a clock-gate
  wrapper per entry gives about 1.5 mW.

Checks of the script
--------------------

The script stops with a message and exit code 1 on a missing input, on a line
that it cannot read, on an instance of the netlist that is missing from
sign-off's table (fill and tap cells aside, which must have no power), and on
sums that differ from sign-off's by more than 0.01 mW. It was run on a copy
of the run folder with three bad tables:

.. code-block:: text

   (instances.tsv cut at 8,000,000 bytes)
   power_breakdown: .../power/instances.tsv line 157866 cannot be read: 'FILLER_51_5593\tFILLER_ASAP7_75t_L\t0.0\t0.'
   (instances.tsv cut at 200,000 lines)
   power_breakdown: 48483 instances of the netlist are missing from instances.tsv, e.g. ['_08411_', ...]
   (u_regs._1370_ given 0.02 mW more)
   power_breakdown: instances.tsv adds up to 65.003 mW, sign-off reports 64.983 mW

With ``--before`` and the JSON of this run, it prints a table by category
with the change in mW and percent, all zero against itself. Revision 3's run
will be compared with this one that way.

Not checked
-----------

- The workload's activity comes from a simulation without cell delays, so
  glitch power is not counted.
- No measure was run. Every gain above except the Vt swaps is an estimate.
