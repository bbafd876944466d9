# Grackle-BIST

Grackle-BIST is the built-in self-test controller of an automotive safety
microcontroller. At cold boot it takes a one-time-programmed record from the
system controller, loads its sequence lists and seeds, and walks a linked list of
test entries, sending memory tests to ten March engines (remote memory collars on
the north edge) and logic tests to four logic-test controllers (128 scan channels
each on the south edge) that run in parallel. Software starts run-time tests over
AHB-Lite behind a two-word key and a configuration watchdog. Its own ten SRAM
macros are tested through an IEEE 1149.1 TAP. The block is one flat level in
ASAP7, 312.5 x 63.2 um, with full scan (32 chains). It comes in two speed
grades with the same pins and outline, a core clock of 943 ps (1.06 GHz) and
of 769 ps (1.3 GHz) at the slow corner. Revision 2 of the 1.06 GHz grade, an
ECO of its routed layout, lets software read each logic-test signature
(`LT_SIGNATURE`) and carries IDCODE `0x2047B001`. Revision 3 is a new layout
of revision 2's function with IDCODE `0x3047B001`, spare cells and clock gating
in its RTL, which takes the workload's power from 82.0 to 48.0 mW.

![Layout](doc/layout_rev3.png)

Revision 3 (release 1.4): ten SRAM macros in green, standard cells in grey.
The other levels and revision 3's spare cells are pictured in `doc/layout.rst`.

The design is described in `doc/spec.rst` (the specification, with floorplan,
clocking, the derived budgets of both grades and revisions 2 and 3) and
`doc/interface.rst` (ports, registers, formats, the TAP and the outcome of every
collision, for all revisions). `doc/design_review.rst` holds the review table,
`doc/integration.rst` the notes for chip integration with the hand-off table,
`doc/constraints.rst` the constraints by mode and grade, `doc/layout.rst` the
floorplan and back end, `doc/test_protocol.rst` the scan test protocol, and
`doc/netlist_simulation.rst` the project's own netlist checks. Releases and
runs are recorded in `runs/`.

## Status

**Release 1.4 is commit `c9e224d`.** `make signoff SIGNOFF_ARGS=--release`
on a clean checkout of it (`signoff_release14_clean`, 7,999 s on 15 cores)
rebuilt both speed grades, revision 2 and the gated revision 3. All four gave
**SIGNOFF PASS** with the release bars (29, 30, 30 and 30 checks, `record`
among them). The routed databases of the first three are byte for byte those
of release 1.3, and revision 3's those of its recorded run. Every own check
passed on every routed netlist but one: revision 3's flow-to-sign-off
correlation, which fails on one shift path, so the run ends with `failed in:
rev3` (`runs/release_1_4.rst`). Later commits change records and documents
only.

Closed: both speed grades at revision 1 (release 1.1), revision 2 of the
1.06 GHz grade (release 1.2, an ECO of release 1.1's routed layout), and
revision 3 with its clock gating (release 1.4). Release 1.3's layout of
revision 3 missed its power goal and was never signed off. Revision 3 now
gates each SRAM's clock with its chip enable and 1,819 static flops with their
load conditions (61 gates in its RTL patch), and its recorded run
`signoff_record_rev3_gated` gives **SIGNOFF PASS** with 47.96 mW against the
goal of 55.0 mW and an empty pending list (`runs/power_rev3_gated.rst`).
`make` still rebuilds the routed databases of both grades and of revision 2
byte for byte as released. Open: one miss of the project's own checks on
revision 3 (the flow-to-sign-off correlation), one track of global-route
overflow on revision 3 before detailed routing, and the items listed below.
Release records are in `runs/release_1_1.rst` to `runs/release_1_4.rst`.

Figures are sign-off's unless the last column names a project check. Each
level's sign-off figures come from its recorded whole run (`signoff_record_1g06`,
`signoff_record_1g3`, `signoff_record_rev2`, `signoff_record_rev3_gated`), and
the project checks' from the same layouts (`final_1g06_release11`,
`final_1g3_release11`, `eco_rev2_final` and `signoff_record_rev3_gated` in
`runs/runs.csv`).

| target (specification) | limit | 1.06 GHz grade | 1.3 GHz grade | revision 2 (1.06 GHz) | revision 3 (1.06 GHz) | from |
|---|---|---|---|---|---|---|
| setup at SS, func, capture, mbist | >= 0 | +117.3 ps | +10.7 ps | +117.3 ps | +63.2 ps (a controller's pattern count) | sign-off `slack` |
| setup at SS, shift | >= 0 | +147.4 ps (`tdo`) | +120.4 ps (`tdo`) | +145.7 ps (`tdo`) | +92.6 ps (`scan_in[0]`) | sign-off `slack` |
| hold, every mode, SS and FF | >= 0 | SS +27.8 ps, FF +8.1 ps | SS +26.9 ps, FF +6.8 ps | SS +27.8 ps, FF +7.9 ps | SS +26.6 ps, FF +6.5 ps (`ahb_hwdata[1]`) | sign-off `slack` |
| port registers from the mean clock arrival | 30 ps | 14.4 ps | 18.6 ps | 14.0 ps | 19.8 ps | sign-off `clocks` |
| ten-operation March pass, 4,096 words | <= 41,000 cycles | 40,960 | 40,960 | 40,960 | 40,960 | bench `workload` |
| cells | bar 150,000 (1.3 GHz: 111,000) | 37,063 synthesized, 49,826 placed | 37,517, 50,823 | 37,181, 50,397 | 35,732, 50,709 | sign-off `size`, `placement` |
| ECO: cells added, moved, removed, resized; nets rerouted | goals 600, 0, 0, 0; 1,400 | | | 571, 0, 0, 0; 1,303 | | sign-off `frozen`, `goals` |
| outline, ports, pins, pin order | die area <= 19,744 um2 | 312.498 x 63.18 um | frozen against the 1.06 GHz layout | frozen against release 1.1 | frozen against release 1.1 | sign-off `goals`, `frozen` |
| global-route overflow before detailed routing | none | 0 | 0 | 0 | 1 track over the adjusted M4 capacity, with free tracks (missed) | flow |
| SLVT share | <= 28% of cells | 0 cells | 26 (0.1%) | 0 cells | 16 (0.03%), none above 100 ps of slack | `make check-targets`, flow |
| hold buffers | < 8% of cell area | 6.0% | 6.5% | 6.0% | 6.6% (7,116) | `make check-targets` |
| scan chains | longest within 1% of shortest | 355 to 356 flops | the same | 355 to 357 | 356 to 357, spares out | `make check-floorplan` |
| spare cells | about 1%, every site within 25 um | | | | 494 in 26 clusters (1.19%), 21.0 um; 8 version ties | `make check-floorplan` |
| clock gates | one level, every macro by its own | 15 in the RTL | 15 | 15 | 76 in the RTL, each macro by its own, 110 in the netlist | `make check-floorplan` |
| scan shift under the protocol's waveform | every chain | 32 of 32 | 32 of 32 | 32 of 32 | 32 of 32 | `make scan-sim` |
| TAP-run macro BIST, IDCODE | passes | `1047b001` | `1047b001` | `2047b001` | `3047b001` | `make mbist-sim` |
| static IR drop at peak load | <= 2.4% per rail | VDD 1.89%, VSS 1.32% | 2.10%, 1.56% | 1.89%, 1.32% | 1.34%, 0.93% | sign-off `ir` |
| power of the workload (estimate) | revision 3: goal 55.0 mW | 81.9 mW at TT | 100.2 mW | 82.0 mW | 47.96 mW | sign-off `power`, `goals` |
| coverage | 90% lines and branches | 99.3%, 98.9% | 99.3%, 98.9% | 99.3%, 98.9% | 99.3%, 98.9% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | the same | the same | the same | sign-off `mutants` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| equivalence | proved | placed and routed netlists | the same | synthesis against RTL, ECO netlist against synthesis | RTL, synthesis, placed and routed netlists | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-eco` |
| flow against sign-off, ten worst setup paths | reference within 1 ps, flow at most 2 ps above | | | | 0.1 ps; one shift path 3.3 ps above (missed) | `make correlation` |
| Liberty views against the block | our tolerance: 2 ps | within 0.7 ps | within 0.7 ps | within 0.7 ps | within 1.1 ps | `make view-check` |

The SRAMs have a typical timing view only, so every figure that rests on them
(macro paths, power and IR drop) is an estimate. RTL freeze is declared at
commit `b08a066`, and `rtl/` has not changed since. The revisions' RTL changes
are the patches in `eco/` and `eco/rev3/`, applied to a copy in the build
folder.

## Open items

- The flow-to-sign-off correlation fails on revision 3's gated layout: the
  flow reads the shift path from `scan_in[0]` to the TAP's `tdo` flop 3.3 ps
  above sign-off (limit 2 ps), from differences between the two extractions
  on its wires. Sign-off gives the path 92.6 ps of slack. The check stays and
  fails (`runs/flow_signoff_correlation.rst`), so `make signoff` reports it.
- Global routing of revision 3 ends one track over the adjusted capacity of
  one M4 edge (the router reserves 10% of M4), where free tracks remain, and
  detailed routing then finished with no violation. The target of no overflow
  before detailed routing is missed by that track.
- Revision 3's Vt recovery takes a setup tolerance of 1 ps, as the released
  levels do. Without it the stages stopped 0.003 ps and 0.12 ps under their
  floors on shifts that no watched pin shows.
- The equivalence tool proves revision 3's gated RTL, synthesis and routed
  netlist against each other, but gave no proof of the gated synthesis against
  release 1.3's ungated revision 3 RTL (`tools/README.rst`). That revision 3's
  function is unchanged cycle for cycle rests on the locked testbench, the
  unit testbenches and the response-bus testbench.
- The tiles' output registers, the status mirrors and the response registers
  stay ungated (specification, section Clock gating of revision 3), so about
  9,500 flop clock pins still toggle at full rate in the workload.
- Two mutants of sign-off's draw survive on every revision: the seed window's
  word-address bit 7 (the 128-word seed store ignores it) and fail log 2's busy
  flag (it falls before its last engine's done event reaches the sequencer).
  Both are equivalent at the ports. Assertions in `tb/gb_bound_checks.sv` guard
  the invariants their arguments rest on and fire on broken copies
  (`make mutant-asserts-fails`), but sign-off's bench may not reach inside the
  design, so they run from `make mutant-asserts` and not in sign-off's score.
  A hand-made mutant of revision 2 that drops the reset of `signature_read_q`
  survives the patched bench, and is equivalent because DONE is cleared on the
  first reset edge and a reset lasts two edges.
- Sign-off lists the crossings of `rst_core_n` and `trst_n` in the test modes
  as scheme `other`, taken on their reason and not verified.
- The SRAM views are typical only, so macro paths, power and drop are
  estimates. The macros' 17.0 mW is the configuration's estimate.
- No ATPG was run, so the block's fault coverage is not known, and the
  capture rules of the scan test protocol are not verified by a test tool.
  No DEF reader other than the simulation's own has read the scan DEF, so the
  `BITS 0` of chain 0's falling-edge head flop is untested with a test tool.
- The TAP description (BSDL terms, ICL, PDL) has been read only by the
  project's own reader and by the netlist simulation that plays it. No 1149.1
  or 1687 tool is installed here, and a BSDL checker will refuse the file,
  since the block has no boundary register.
- The released levels (both grades at revision 1, revision 2) keep their flow:
  the Vt recovery judges the functional constraints alone, and the repair
  stages and hand-off views read the constraints before the parasitics, so
  their port budgets count from a register up to 11.8 ps off the mean, and
  single paths read up to 2.1 ps above sign-off
  (`runs/flow_signoff_correlation.rst`).
- Revision 3's spare cells are not yet used by any metal-only change, so the
  reach and the class of fix in the integration notes are as designed, not as
  tried.
- Each level is a different netlist and GDS, so a chip takes the new views of
  the level it uses (pins and outline unchanged, `doc/integration.rst`).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the unit testbenches, sign-off's design, bench,
coverage and mutant checks, the bench with the bound assertions, synthesis and
the layout through global placement with the floorplan check, the scan-port
clock check, the equivalence proof of the placed netlist against the RTL, the
scan shift (from the scan DEF, under the protocol's waveform), TAP-run macro
BIST (from the TAP description) and four-state reset checks, and sign-off's
early run on the placed layout, for the 1.06 GHz grade. It then takes the
1.3 GHz grade through placement with its floorplan check and early run, shows
the ECO's chain-table and protocol scripts failing on bad inputs
(`make eco-scripts-fails`), and runs revision 3's model tests, unit
testbenches, sign-off lock, design, bench, coverage and mutant checks and
bound assertions on its patched copy, shows the response-bus testbench failing
on two copies with gated response registers (`make response-bus-fails`), then
runs its placement with spare cells and macro gates, its floorplan check and
its early run. Revision 3 holds revision 2's function and bench but for the
IDCODE and the clock gates, so revision 2's runs of the same checks were
dropped. Each of the project's own checks has a `-fails` target that shows it
failing on a bad input. `.ci/run` on a clean clone of `63697cf`, with an empty
`HOME`, passed in 1,235 s on 15 cores at low priority beside a whole sign-off
run of revision 3.

`make signoff` builds both grades from the RTL to GDS and a hand-off package
each, then revision 2 as an ECO of the 1.06 GHz grade and revision 3 as a new
layout, each with its own package (`make handoff`, `make handoff GRADE=1g3`,
`make handoff REVISION=rev2`, `make handoff REVISION=rev3`: views from the
level's own constraints, the check of each Liberty view against the block, the
scan DEF, the test protocol, the TAP description and a manifest). It runs the
whole sign-off command on each level and then the project's own checks on each
routed netlist: scan shift through every chain, TAP-run macro BIST, the
four-state reset check, floorplan (with spares, version ties and macro gates for revision
3), scan-port clocks, SLVT share and hold buffers, port skew, each mode's worst
paths, equivalence (for revision 2, its synthesis against its RTL and the ECO
netlist against that synthesis) and, for revision 3, the flow-to-sign-off
correlation. `make signoff SIGNOFF_ARGS=--release` applies the release bars.
A single level is `make signoff-grade` with `GRADE=1g3`, `REVISION=rev2` or
`REVISION=rev3`, and any stage or check takes the same. A revision builds in
`build/REVISION/` from a copy of `rtl/`, `tb/`, `model/`, `tap/` and `tests/`
with its patches applied (`make rev2-src`, `make rev3-src`, run by any target
with `REVISION` set). Stages rebuild when their inputs' content changes.
`build/` may be a link to a cache folder. `make power-estimate`,
`power-breakdown` and `power-vt-swap` give the power by category of a stage's
database or of a sign-off run, and `make power-activity` the workload activity
of a stage's own netlist, which revision 3's estimates read.

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and steps.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`grackle_bist` is the top) |
| `eco/` | revision 2's patches of the RTL, model, testbench and TAP description; `eco/rev3/` revision 3's, applied on top |
| `tap/` | the TAP description: instruction register and IDCODE (BSDL terms), data registers (ICL), macro-BIST procedure (PDL) |
| `tb/` | the top-level testbench and its port models; `tb/unit/` the unit testbenches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `sim/macros/` | the project's models of the three SRAM macros |
| `constraints/` | the common SDC, the flow's own additions and one SDC for each mode, for both grades |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock tree, Vt recovery, routing, GDS, ECO, view and power scripts, the common settings, the fast grade's and the revisions' |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each level, their common part, the locked limits and the pending list (empty) |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something, releases included |
| `doc/` | specification, interface, review table, integration notes, constraints, layout, scan test protocol, netlist simulation |
