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
formats, the TAP and the outcome of every collision). `doc/design_review.rst`
holds the review table, `doc/integration.rst` the notes for chip integration
with the hand-off table, `doc/constraints.rst` the constraints by mode,
`doc/layout.rst` the floorplan and back end, `doc/test_protocol.rst` the scan
test protocol, and `doc/netlist_simulation.rst` the project's own netlist
checks.

## Status

**Release 1.0 is commit `deeec38`.** `make signoff` on a clean checkout of it
(`signoff_release_clean`, 34.6 minutes) rebuilt the block from the RTL and gave
**SIGNOFF PASS** with 29 checks, `record` among them, and every own check
passed (`runs/release_1_0.rst`). Later commits change only records and
documents, none of the build inputs.

The figures below come from the recorded whole run `signoff_whole_fourth`
(`runs/signoff.csv`) on the release layout, which the clean rebuild reproduced
within the `record` bar (its views are byte for byte the same). That run gave
SIGNOFF PASS, and so did the run with sign-off's release bars
(`signoff_release`), in which nothing failed, so there is no `signoff/pending`.
Sign-off's DRC reads a draw of 45 of the die's 224 windows; three more draws
were clean too.

| target (specification) | limit | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 943 ps, setup slack >= 0 | +161 ps in func, capture and mbist (`mt_rdata[482]` to an engine's read register); +160 ps in shift (`tdo`) | sign-off `slack` |
| worst path outside the scan ports, each mode | as above | func, capture, mbist +161 ps at SS; shift +160 ps at SS | sign-off `slack` reports |
| hold, every mode, SS and FF | >= 0 | +7.1 ps worst (FF, `ahb_haddr[7]`) | sign-off `slack` |
| fabric, TCK, scan shift clocks | 2.5 ns, 20 ns, 5 ns | met in all four modes | sign-off `slack` |
| port registers from the mean clock arrival | 30 ps | 15 ps | sign-off `clocks`, `make port-skew` |
| ten-operation March pass, 4,096 words | <= 41,000 cycles | 40,960 | bench `workload` |
| cells | about 50,000 planned (size bar 150,000) | 36,936 synthesized at ten engines (sign-off counts 36,902), the top of the range; nothing added | sign-off `size` |
| outline, frozen at RTL freeze | die area <= 19,744 um2 | 312.498 x 63.18 um = 19,744 um2, 52.0% at the start | sign-off `goals`, `make check-floorplan` |
| layers | M1 to M7 signal, M8 and M9 power | as stated | sign-off `routing`, `make check-floorplan` |
| SLVT share | <= 28% of cells | 0.9% | `make check-targets` |
| scan chains | longest within 1% of shortest | 32 chains of 355 to 356 flops, 2 lockup latches | `make check-floorplan`, `make scan-sim` |
| lockup latches | our rule: none into a flop of the other edge | none; shift hold at FF into `tdo` +2,555 ps | `make mode-paths` |
| hold buffers | < 8% of cell area | 5.7% | `make check-targets` |
| static IR drop at peak load | <= 2.4% per rail | VDD 1.64%, VSS 1.28% | sign-off `ir` |
| power of the workload (estimate) | none | 81.8 mW at TT, 46.8 mW of it in the SRAM macros | sign-off `power` |
| coverage | 90% lines and branches | 99.3%, 98.9% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean (no router violation) | sign-off `drc`, `lvs`, `routing` |
| Liberty views against the block | our tolerance: 2 ps | within 0.7 ps at every port, SS, FF and TT | `make view-check` |

The size was planned at about 50,000 cells. Ten engines, the top of the
range that the specification allows, give 36,936 cells, and nothing was
added to reach the plan. The SRAMs have a typical timing view only, so every
figure that rests on them (macro paths, power and IR drop) is an estimate.

RTL freeze is declared at commit `b08a066`, and the RTL has not changed
since. The outline (die 312.498 x 63.18 um, from 52% starting utilization) is
fixed with it and is now a locked goal.

## Open items

- Two mutants of sign-off's draw survive: the seed window's word-address bit 7
  (the 128-word seed store ignores it) and fail log 2's busy flag (it falls
  before its last engine's done event reaches the sequencer). Both are
  equivalent at the ports. Assertions in `tb/gb_bound_checks.sv` guard the
  invariants their arguments rest on and fire on broken copies
  (`make mutant-asserts-fails`), but sign-off's bench may not reach inside
  the design, so they run from `make mutant-asserts` and not in sign-off's
  score (`tb/README.rst`).
- Sign-off lists the crossings of `rst_core_n` and `trst_n` in the test modes
  as scheme `other`, taken on their reason and not verified.
- The SRAM views are typical only, so macro paths, power and drop are
  estimates. The workload power is more than twice the plan's estimate of
  35 mW.
- No ATPG was run, so the block's fault coverage is not known, and the
  capture rules of the scan test protocol are not verified by a test tool.
- The TAP description (BSDL terms, ICL, PDL) has been read only by the
  project's own reader and by the netlist simulation that plays it. No 1149.1
  or 1687 tool is installed here, and a BSDL checker will refuse the file,
  since the block has no boundary register.
- The scan shift simulation changes the scan inputs before the rising edge,
  while the protocol's tester changes them after it. Under the tester's timing
  chain 0, which starts with the falling-edge `tdo` register, takes one shift
  cycle fewer than its flop count. That timing is not simulated.
- `scan_in[0]` crosses the die from its east-edge pin to the TAP at the west
  end. Placement buffers it for its length, and the first sizing pass of
  timing repair makes those four inverters SLVT although the path has about
  1,100 ps of slack.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit testbenches, sign-off's design, bench,
coverage and mutant checks, the bench with the bound assertions, synthesis and
the layout through global placement with the floorplan check, the scan-port
clock check, the equivalence proof of the placed netlist against the RTL, the
scan shift (from the scan DEF), TAP-run macro BIST (from the TAP description)
and four-state reset checks, and sign-off's early run on the placed layout.
Each of the project's own checks has a `-fails` target that shows it failing
on a bad input. A clean run takes about 7 minutes on 15 cores.

`make signoff` rebuilds the layout to GDS and the hand-off package (`make
handoff`: views, the check of each Liberty view against the block, the scan
DEF, the TAP description and a manifest in `build/handoff/`), runs the whole
sign-off command, and then the project's own checks on the routed netlist
(scan shift through every chain, TAP-run macro BIST, the four-state reset
check, floorplan, scan-port clocks, SLVT share and hold buffers, port skew,
each mode's worst paths, equivalence). Stages rebuild when their inputs'
content changes. `build/` may be a link to a cache folder.

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and steps.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`grackle_bist` is the top) |
| `tap/` | the TAP description: instruction register and IDCODE (BSDL terms), data registers (ICL), macro-BIST procedure (PDL) |
| `tb/` | the top-level testbench and its port models; `tb/unit/` the unit testbenches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `sim/macros/` | the project's models of the three SRAM macros |
| `constraints/` | the flow's SDC and one SDC for each mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, GDS, ECO and view scripts, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration and the locked limits (no pending list, since nothing in sign-off is open) |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes, constraints, layout, scan test protocol, netlist simulation |
