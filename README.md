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
(`LT_SIGNATURE`) and carries IDCODE `0x2047B001`.

![Layout](doc/layout.png)

The 1.06 GHz grade: ten SRAM macros in green, standard cells in grey. The
1.3 GHz grade and revision 2 are pictured in `doc/layout.rst`.

The design is described in `doc/spec.rst` (the specification, with floorplan,
clocking, the derived budgets of both grades and revision 2) and
`doc/interface.rst` (ports, registers, formats, the TAP and the outcome of every
collision, for both revisions). `doc/design_review.rst` holds the review table,
`doc/integration.rst` the notes for chip integration with the hand-off table,
`doc/constraints.rst` the constraints by mode and grade, `doc/layout.rst` the
floorplan and back end, `doc/test_protocol.rst` the scan test protocol, and
`doc/netlist_simulation.rst` the project's own netlist checks. Releases and
runs are recorded in `runs/`.

## Status

**Release 1.2 is commit `fe9070d`.** `make signoff SIGNOFF_ARGS=--release` on a
clean checkout of it (`signoff_release12_clean`) rebuilt both speed grades and
revision 2 of the 1.06 GHz grade, gave **SIGNOFF PASS** with sign-off's release
bars for each of the three levels (`grackle_bist`, `grackle_bist_1g3`,
`grackle_bist_rev2`; 29, 30 and 30 checks, `record` among them) and passed
every own check on each routed netlist, in 5,659 s on 15 cores. Later commits
change only records and documents. Each level's figures come from its recorded
whole run, which the clean run matched.

Closed: both speed grades at revision 1 (release 1.1, whose routed databases
`make` still rebuilds byte for byte) and revision 2 of the 1.06 GHz grade, an
ECO of release 1.1's routed layout (`runs/eco_rev2.rst`): 571 cells added, none
moved, removed or resized, 1,303 nets rerouted, with ports, pins, outline,
placement and clock tree frozen against the release apart from the four new
flags. Nothing is pending, so there is no `signoff/pending` and no
`tb/pending`. Open items are listed below. Release records are in
`runs/release_1_1.rst` and `runs/release_1_2.rst`.

Figures are sign-off's unless the last column names a project check. Each
level's sign-off figures come from its recorded whole run (`signoff_record_1g06`,
`signoff_record_1g3`, `signoff_record_rev2`), and the project checks' from the
same layouts (`final_1g06_release11`, `final_1g3_release11` and `eco_rev2_final`
in `runs/runs.csv`).

| target (specification) | limit | 1.06 GHz grade | 1.3 GHz grade | revision 2 (1.06 GHz) | from |
|---|---|---|---|---|---|
| setup at SS, func, capture, mbist | >= 0 | +117.3 ps (address counter into `mt_addr[15]`) | +10.7 ps (`mt_rdata[446]` to an engine's read register) | +117.3 ps (the same path) | sign-off `slack` |
| setup at SS, shift | >= 0 | +147.4 ps (`tdo`) | +120.4 ps (`tdo`) | +145.7 ps (`tdo`) | sign-off `slack` |
| hold, every mode, SS and FF | >= 0 | SS +27.8 ps, FF +8.1 ps (`ahb_haddr[3]`) | SS +26.9 ps, FF +6.8 ps (`ahb_hwdata[29]`) | SS +27.8 ps, FF +7.9 ps (MISR bit to the response register) | sign-off `slack` |
| port registers from the mean clock arrival | 30 ps | 14.4 ps | 18.6 ps | 14.0 ps | sign-off `clocks` |
| ten-operation March pass, 4,096 words | <= 41,000 cycles | 40,960 | 40,960 | 40,960 | bench `workload` |
| cells | bar 150,000 (1.3 GHz: 111,000) | 37,063 synthesized, 49,826 placed | 37,517, 50,823 | 37,181 synthesized (reference), 50,397 placed | sign-off `size`, `placement` |
| ECO: cells added, moved, removed, resized | goals 600, 0, 0, 0 | | | 571, 0, 0, 0 | sign-off `frozen`, `goals` |
| ECO: nets rerouted | goal 1,400 (trial 1,276) | | | 1,303 | sign-off `frozen`, `goals` |
| outline | die area <= 19,744 um2 | 312.498 x 63.18 um | the same, frozen against the 1.06 GHz layout | the same, frozen against release 1.1 | sign-off `goals`, `frozen` |
| global-route overflow before detailed routing | none | 0 | 0 | 0 | flow (`final_1g06_release11`, `final_1g3_release11`, `eco_rev2_final`) |
| SLVT share | <= 28% of cells | 0 cells | 26 of 50,823 (0.1%) | 0 cells | `make check-targets` |
| SLVT cells on paths with more than 100 ps of slack | reported | none | none | none | `make slvt-report`, `make check-targets` |
| hold buffers | < 8% of cell area | 6.0% | 6.5% | 6.0% (the release's 6,451) | `make check-targets` |
| scan chains | longest within 1% of shortest | 32 chains of 355 to 356 flops | the same | 355 to 357 flops (chains 8, 14, 18, 25 gain a flag) | `make check-floorplan` |
| scan shift under the protocol's waveform | every chain | 32 of 32 | 32 of 32 | 32 of 32 | `make scan-sim` |
| TAP-run macro BIST, IDCODE | passes | `1047b001` | `1047b001` | `2047b001` | `make mbist-sim` |
| static IR drop at peak load | <= 2.4% per rail | VDD 1.89%, VSS 1.32% | VDD 2.10%, VSS 1.56% | VDD 1.89%, VSS 1.32% | sign-off `ir` |
| power of the workload (estimate) | none | 81.9 mW at TT | 100.2 mW | 82.0 mW | sign-off `power` |
| coverage | 90% lines and branches | 99.3%, 98.9% | 99.3%, 98.9% | 99.3%, 98.9% | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean | clean | clean | sign-off `drc`, `lvs`, `routing` |
| equivalence | proved | placed and routed netlists | the same | synthesis against RTL, ECO netlist against synthesis | sign-off `equiv`, `rtl`; `make equiv`, `make equiv-eco` |
| Liberty views against the block | our tolerance: 2 ps | within 0.7 ps | within 0.7 ps | within 0.7 ps | `make view-check` |

The SRAMs have a typical timing view only, so every figure that rests on them
(macro paths, power and IR drop) is an estimate. RTL freeze is declared at
commit `b08a066`, and `rtl/` has not changed since. Revision 2's RTL change is
the patch `eco/rtl.patch`, applied to a copy in the build folder.

## Open items

- Two mutants of sign-off's draw survive on both revisions: the seed window's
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
  estimates. The workload power is more than twice the plan's estimate of
  35 mW.
- No ATPG was run, so the block's fault coverage is not known, and the
  capture rules of the scan test protocol are not verified by a test tool.
  No DEF reader other than the simulation's own has read the scan DEF, so the
  `BITS 0` of chain 0's falling-edge head flop is untested with a test tool.
- The TAP description (BSDL terms, ICL, PDL) has been read only by the
  project's own reader and by the netlist simulation that plays it. No 1149.1
  or 1687 tool is installed here, and a BSDL checker will refuse the file,
  since the block has no boundary register.
- The Vt recovery judges each swap with the flow's constraints, which time the
  functional clocks only. Shift, capture and mbist are left to sign-off, and
  its whole-design check allows setup to lose up to 1 ps below its floor.
- The flow's repair stages (clock tree and global route) and the hand-off views
  still read the constraints before the parasitics, so their port budgets count
  from a register up to 11.8 ps before the mean clock arrival. The final
  reports now read them in the right order and lie below sign-off
  (`runs/flow_signoff_correlation.rst`). The fix of the repair stages would
  change both grades' layouts and is left to the next layout.
- Single paths can still read up to 2.1 ps above sign-off in the flow
  (`scan_in[0]` in shift), from extraction and the timer, so a flow slack
  within 3 ps of a limit must be confirmed in sign-off.
- The 1.06 GHz grade of release 1.1 is not release 1.0's layout, and revision 2
  is not release 1.1's netlist or GDS, so a chip takes the new views of the
  level it uses (pins and outline unchanged, `doc/integration.rst`).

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
1.3 GHz grade through synthesis and placement with its floorplan check and its
own early run, and runs revision 2's model tests, unit testbenches, sign-off
lock, design, bench, coverage and mutant checks and bound assertions on the
patched copy, and shows the ECO's chain-table and protocol scripts failing on
bad inputs (`make eco-scripts-fails`). Each of the project's own checks has a
`-fails` target that shows it failing on a bad input. `.ci/run` on a clean clone
of `fe9070d`, with an empty `HOME`, passed in 1,045 s (17 minutes) on 15 cores,
at low priority beside the clean `make signoff` of the same commit.

`make signoff` builds both grades from the RTL to GDS and a hand-off package
each, then revision 2 as an ECO of the 1.06 GHz grade with its own package
(`make handoff`, `make handoff GRADE=1g3`, `make handoff REVISION=rev2`:
views from the level's own constraints, the check of each Liberty view against
the block, the scan DEF, the test protocol, the TAP description and a manifest,
in `build/handoff/`, `build/1g3/handoff/` and `build/rev2/handoff/`). It runs
the whole sign-off command on each level and then the project's own checks on
each routed netlist: scan shift through every chain, TAP-run macro BIST, the
four-state reset check, floorplan, scan-port clocks, SLVT share and hold
buffers, port skew, each mode's worst paths and equivalence (for revision 2,
its synthesis against its RTL and the ECO netlist against that synthesis).
`make signoff SIGNOFF_ARGS=--release` applies the release bars. On a clean
checkout it takes about 95 minutes on 15 cores (5,659 s for release 1.2), most
of it in the three sign-off runs. A single level
is `make signoff-grade`, `make signoff-grade GRADE=1g3` or
`make signoff-grade REVISION=rev2`, and any stage or check takes `GRADE=1g3` or
`REVISION=rev2`. Revision 2 builds in `build/rev2/` from a copy of `rtl/`,
`tb/`, `model/`, `tap/` and `tests/` with the patches of `eco/` applied
(`make rev2-src`, run by any target with `REVISION=rev2`). Stages rebuild when
their inputs' content changes. `build/` may be a link to a cache folder.

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names with their versions and steps.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`grackle_bist` is the top) |
| `eco/` | revision 2's patches of the RTL, model, testbench and TAP description |
| `tap/` | the TAP description: instruction register and IDCODE (BSDL terms), data registers (ICL), macro-BIST procedure (PDL) |
| `tb/` | the top-level testbench and its port models; `tb/unit/` the unit testbenches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `sim/macros/` | the project's models of the three SRAM macros |
| `constraints/` | the common SDC, the flow's own additions and one SDC for each mode, for both grades |
| `flow/` | floorplan, power grid, scan, placement, clock tree, Vt recovery, routing, GDS, ECO and view scripts, the common settings, the fast grade's and revision 2's |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each level, their common part and the locked limits (no pending list, since nothing in sign-off is open) |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something, releases included |
| `doc/` | specification, interface, review table, integration notes, constraints, layout, scan test protocol, netlist simulation |
