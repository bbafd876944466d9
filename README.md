# Grackle-BIST

Grackle-BIST is the built-in self-test controller of an automotive safety
microcontroller. At cold boot it takes a one-time-programmed record from the
system controller, loads its sequence lists and seeds, and walks a linked list of
test entries, sending memory tests to ten March engines (remote memory collars on
the north edge) and logic tests to four logic-test controllers (128 scan channels
each on the south edge) that run in parallel. Software starts run-time tests over
AHB-Lite behind a two-word key and a configuration watchdog. Its own ten SRAM
macros are tested through an IEEE 1149.1 TAP. The block is one flat level in
ASAP7, 312.5 x 63.2 um, with full scan (32 chains) and a core clock of 943 ps at
the slow corner.

![Layout](doc/layout.png)

The design is described in `doc/spec.rst` (the specification, with floorplan,
clocking and the derived budgets) and `doc/interface.rst` (ports, registers,
formats and the outcome of every collision). `doc/design_review.rst` holds the
review table, `doc/integration.rst` the notes for chip integration,
`doc/constraints.rst` the constraints by mode, `doc/layout.rst` the floorplan and
back end, and `doc/netlist_simulation.rst` the project's own netlist checks.

## Status

**Signed off.** `make signoff` on a clean checkout of commit `8b3f742`
(`signoff_clean` in `runs/`) rebuilt the block from the RTL to GDS and gave
**SIGNOFF PASS**: 29 checks pass, `record` among them against the figures of
`runs/signoff.csv`, and five have nothing to judge (no frozen start, no antenna
rules in the kit, no rebuilt views, no hardened blocks, no planted faults). The
project's own checks all passed on the routed netlist in the same run. The
figures below come from the recorded run `signoff_whole_third` on the layout of
commit `874d947`, which the clean rebuild reproduced within the `record` bar.

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +121 ps worst (a scan input), every mode and corner | sign-off `slack` |
| hold, every mode, SS and FF | >= 0 | +6.7 ps worst (FF) | sign-off `slack` |
| fabric, TCK, scan shift clocks | 2.5 ns, 20 ns, 5 ns | met in all four modes | sign-off `slack` |
| port registers from the mean clock arrival | 30 ps | 14 ps at SS, 9 ps at FF | sign-off `clocks`, `make port-skew` |
| ten-operation March pass, 4,096 words | <= 41,000 cycles | 40,960 | bench `workload` |
| cells | about 50,000 (size bar 150,000) | 36,936 synthesized, ten engines | sign-off `size` |
| outline | about 5:1, 52% at the start | core 311.4 x 62.1 um (5.0:1), 52.0% | `make check-floorplan` |
| layers | M1 to M7 signal, M8 and M9 power | as stated | sign-off `routing`, `make check-floorplan` |
| SLVT share | <= 28% of cells | 1.5% | `make check-targets` |
| scan chains | longest within 1% of shortest | 32 chains of 355 to 356 flops | `make check-floorplan`, `make scan-sim` |
| hold buffers | < 8% of cell area | 5.9% | `make check-targets` |
| static IR drop at peak load | <= 2.4% per rail | VDD 1.73%, VSS 1.36% | sign-off `ir` |
| power of the workload (estimate) | none | 81.8 mW at TT | sign-off `power` |
| coverage | 90% lines and branches | 99.3%, 98.9% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean (no router violation) | sign-off `drc`, `lvs`, `routing` |

The SRAMs have a typical timing view only, so every figure that rests on them
(macro paths, power and IR drop) is an estimate.

RTL freeze is declared at commit `b08a066`: the first whole sign-off run asked
for no RTL change, and the outline (die 312.5 x 63.2 um, 19,744 um2, from 52%
starting utilization) is fixed with it. A later RTL change needs a reason from a
report, a review or a failing test.

## Open items

- The scan ports of the fabric and TCK chains are timed against `core_clk`
  outside shift. The worst setup path of every functional mode is such a path
  (`scan_in[0]` to `u_ahb.ahb_hresp`), and repair spent an inverter chain on it.
- A fabric lockup latch feeds the TAP's falling-edge `tdo` flop on chain 0, where
  it gives no half cycle of hold; buffers hold it in the shift mode.
- Three mutants of sign-off's draw survive, each traced to a change that no
  port-level test can see (`tb/README.rst`).
- Sign-off lists the crossings of `rst_core_n` and `trst_n` in the test modes
  as scheme `other`, taken on their reason and not verified.
- The SRAM views are typical only, so macro paths, power and drop are
  estimates. The workload power (81.8 mW) is more than twice the plan's
  estimate of 35 mW.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit testbenches, sign-off's design, bench and
mutant checks, synthesis and the layout through global placement with the
floorplan check, the equivalence proof of the placed netlist against the RTL, the
scan shift and four-state reset checks, and sign-off's early run on the placed
layout. Each of the project's own checks has a `-fails` target that shows it
failing on a bad input.

`make signoff` rebuilds the layout to GDS and the hand-off views (`make gds
views`), runs the whole sign-off command, and then the project's own checks on the
routed netlist (scan shift through every chain, TAP-run macro BIST, the four-state
reset check, floorplan, SLVT share and hold buffers, port skew, equivalence).
Stages rebuild when their inputs' content changes. `build/` may be a link to a
cache folder.

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and steps.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`grackle_bist` is the top) |
| `tb/` | the top-level testbench and its port models; `tb/unit/` the unit testbenches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `sim/macros/` | the project's models of the three SRAM macros |
| `constraints/` | the flow's SDC and one SDC for each mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, ECO and view scripts, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes |
