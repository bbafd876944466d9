# Grackle-BIST

Grackle-BIST is the built-in self-test controller of an automotive safety
microcontroller. At cold boot it loads sequence lists and seeds from a
one-time-programmed record and runs memory tests on its March engines (north
edge) and logic tests on four logic-test controllers of 128 scan channels each
(south edge). Software starts run-time tests over AHB-Lite behind a two-word
key and a configuration watchdog. Its own ten SRAM macros are tested through an
IEEE 1149.1 TAP. One flat level in ASAP7 with full scan in 32 chains.

Six levels are built. Five share the ten-engine pins and the outline of
312.5 x 63.2 um: the 1.06 GHz grade (core clock 943 ps at SS) and the 1.3 GHz
grade (769 ps) of revision 1; revision 2, an ECO of the 1.06 GHz layout that
reads back each logic-test signature; revision 3, a new layout with spare
cells and clock gating; and revision 4, a new layout in which a write that the
key refuses raises the configuration fault and a link shows the AHB bridge
every core reset, however short (IDCODE `0x4047B001`). The sixth,
`grackle_bist_e6`, is revision 4's function at `NUM_ENGINES` = 6 for the
family's smaller microcontroller (IDCODE `0x1047C001`), laid out in a strip of
292.0 x 59.4 um with the same neighbours and pin sides.

![Six-engine derivative](doc/layout_e6.png)

The six-engine derivative, routed: SRAM macros in green (`doc/layout.rst`
pictures every level).

Documents: `doc/spec.rst` (specification, with every revision and the
derivative), `doc/interface.rst` (ports, registers, TAP),
`doc/integration.rst` (hand-off and taking each level), `doc/ports_e6.rst`
(the derivative's ports against the ten-engine block's),
`doc/design_review.rst`, `doc/constraints.rst`, `doc/layout.rst`,
`doc/test_protocol.rst`, `doc/netlist_simulation.rst`. Runs and releases are
in `runs/`.

## Status

**Release 1.7 is commit `3813875`.** It releases revision 4 and the
six-engine derivative again with a link between the AHB bridge and the
register bank, so that a locked write taken before a core reset's release,
however short the reset, ends in ERROR without effect or configuration fault
(interface specification, section "Core reset"). Revision 4 is a new layout
of its RTL; release 1.5's metal-only ECO of it stays in the tree and runs at
`333dd4d`. On a clean clone of `3813875` all six levels were built from their
RTL (523 s): the 1.06 and 1.3 GHz grades and revisions 2 and 3 equal release
1.5's views (`signoff/released_views.txt`), and revision 4 and the derivative
equal their recorded runs. `make signoff-grade SIGNOFF_ARGS=--release` then
gave **SIGNOFF PASS** with the release bars for revision 4
(`signoff_release17_rev4`, 30 checks, 1,303 s) and for the derivative
(`signoff_release17_e6`, 29 checks, 987 s). Every own check passed on both routed
netlists but revision 4's flow-to-sign-off correlation
(`runs/release_1_7.rst`, `runs/core_reset_link.rst`). Later commits add the
two levels' rows to the released-view list and the records and documents.

Closed: both grades at revision 1 (release 1.1), revision 2 (release 1.2),
revision 3 with clock gating (release 1.4), revision 4 and the six-engine
derivative with the link (release 1.7). The derivative's outline is a locked
goal that its sign-off passes (`die_area_um2` 17,346.7 against 17,347), and
its hand-off package, port table (`doc/ports_e6.rst`) and integration notes
are done.

Open: the correlation misses of revisions 3 and 4, revision 3's global-route
overflow of one track, and the items below. The correlation misses are listed
misses (`signoff/listed_misses.tsv`): the check runs and fails on them, and
`make signoff` passes a level with them only while they occur exactly at their
listed figures.

## Targets

Figures are sign-off's unless the last column names a project check, each from
its level's recorded whole run (`signoff_record_1g06`, `signoff_record_1g3`,
`signoff_record_rev2`, `signoff_record_rev3_gated`, `signoff_record_rev4_link`,
`signoff_record_e6_link`) and the project checks on the same layouts
(`runs/runs.csv`), with the core-reset sweep from `core_reset_rev4`.

| target (specification) | limit | 1.06 GHz | 1.3 GHz | rev 2 | rev 3 | rev 4 | six engines | from |
|---|---|---|---|---|---|---|---|---|
| setup at SS, func, capture, mbist | >= 0 | +117.3 ps | +10.7 ps | +117.3 ps | +63.2 ps | +72.9 ps | +57.9 ps | `slack` |
| setup at SS, shift | >= 0 | +147.4 ps | +120.4 ps | +145.7 ps | +92.6 ps | +91.4 ps | +85.9 ps | `slack` |
| hold, every mode, SS / FF | >= 0 | +27.8 / +8.1 ps | +26.9 / +6.8 ps | +27.8 / +7.9 ps | +26.6 / +6.5 ps | +29.2 / +8.8 ps | +20.5 / +8.4 ps | `slack` |
| port registers from the mean clock arrival | 30 ps | 14.4 ps | 18.6 ps | 14.0 ps | 19.8 ps | 23.5 ps | 17.2 ps | `clocks` |
| locked write across a core reset of 0.5 to 5 ns: ERROR, no fault | every case, at the rated clocks and the slowest fabric and core clocks | | | | | 0 of 4,144 failed at each | the same | `make core-reset-sim` |
| March pass, 4,096 words | <= 41,000 cycles | 40,960 | 40,960 | 40,960 | 40,960 | 40,960 | 40,960 | bench |
| cells, synthesized / placed | bar 150,000 | 37,063 / 49,826 | 37,517 / 50,823 | 37,181 / 50,397 | 35,732 / 50,709 | 35,721 / 50,579 | 29,271 / 41,233 (bar 60,000) | `size`, `placement` |
| ECO: cells added, moved, removed, resized; nets rerouted | rev 2: 600, 0, 0, 0; 1,400 | | | 571, 0, 0, 0; 1,303 | | new layout | | `frozen`, `goals` |
| outline, ports, pins, pin order | die <= 19,744 um2; six engines <= 17,347 um2 | 312.498 x 63.18 um | frozen | frozen | frozen | frozen against rev 3 | 292.032 x 59.4 um (17,346.7 um2) | `goals`, `frozen` |
| global-route overflow | none | 0 | 0 | 0 | 1 track over M4 (missed) | 0 | 0 | flow |
| SLVT share; hold buffers | <= 28%; < 8% of area | 0; 6.0% | 0.1%; 6.5% | 0; 6.0% | 0.03%; 6.6% | 0.01%; 6.6% | 0.01%; 6.5% | `make check-targets` |
| scan chains, longest to shortest | within 1% | 355 to 356 | 355 to 356 | 355 to 357 | 356 to 357 | 356 to 357 | 285 to 286 | `make check-floorplan` |
| spare cells | about 1%, every site within 25 um | | | | 494 (1.19%), 21.0 um | 494 (1.19%), 21.0 um | 418 (1.23%), 20.3 um | `make check-floorplan` |
| scan shift; TAP-run macro BIST | every chain; IDCODE | 32/32; `1047b001` | 32/32; `1047b001` | 32/32; `2047b001` | 32/32; `3047b001` | 32/32; `4047b001` | 32/32; `1047c001` | `make scan-sim`, `mbist-sim` |
| static IR drop at peak, VDD / VSS | <= 2.4% | 1.89 / 1.32% | 2.10 / 1.56% | 1.89 / 1.32% | 1.34 / 0.93% | 1.17 / 0.87% | 1.09 / 1.41% | `ir` |
| power of the workload (estimate) | rev 3 and 4: goal 55.0 mW | 81.9 mW | 100.2 mW | 82.0 mW | 47.96 mW | 47.99 mW | 41.40 mW (no goal) | `power`, `goals` |
| coverage, lines / branches; mutants | 90%; 26/30, 14/20 | 99.3 / 98.9%; 29/30, 19/20 | the same | the same | the same | 99.5 / 98.9%; 29/30, 19/20 | 99.5 / 98.9%; 29/30, 19/20 | `coverage`, `mutants` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | `drc`, `lvs`, `routing` |
| equivalence | proved | placed, routed | the same | synthesis, ECO netlist | RTL, synthesis, routed | RTL, synthesis, routed | RTL, synthesis, routed | `equiv`, `rtl`, `make equiv*` |
| flow against sign-off, worst paths | ref. within 1 ps, flow <= 2 ps above | | | | one path 3.3 ps above (listed miss) | six shift paths 3.6 to 6.3 ps above (listed misses) | passes | `make correlation` |

The SRAMs have a typical timing view only, so macro paths, power and IR drop
are estimates. `rtl/` is frozen at `b08a066`; each revision's changes are the
patches in `eco/`, `eco/rev3/`, `eco/rev4/` and `derivatives/e6/`, applied to a
copy in the build folder.

## Open items

- Revision 3 (release 1.4): the flow reads the shift path from `scan_in[0]`
  to the TAP's `tdo` flop 3.3 ps above sign-off (limit 2 ps), because the two
  extractors split long M6 and M7 wires differently. The derivative extracts
  nets whole and passes.
- Revision 4's new layout extracts nets whole too, and still misses: the flow
  reads `scan_in[0]` to the `tdo` flop 5.9 ps above sign-off and five paths
  from `rst_core_n` through the register bank's reset logic to `bus_rdata`
  3.6 to 6.3 ps above (shift mode, 163.8 to 208.3 ps of slack at sign-off).
  Timed with sign-off's parasitics, the flow reads these six paths from
  0.3 ps below to 0.9 ps above sign-off, so the gap lies in the parasitics.
- Both misses can be met only by other parasitics in the flow, and the flow's
  parasitics are a released view of each level, so neither is met. The check
  keeps its limits and fails on both levels. Its seven failures are listed
  misses with their figures and reasons in `signoff/listed_misses.tsv`:
  `make signoff` and `make signoff-grade` print them and pass the level only
  if the check fails on exactly those failures at those figures. A new
  failure, a changed figure or a listed miss that no longer occurs fails the
  level, and `make listed-misses-fails` shows the comparison failing
  (`runs/flow_signoff_correlation.rst`, section "Listed misses"). The
  hand-off SPEF of revisions 3 and 4 is the flow's extraction, so a top
  timed with it reads these paths as fast as the flow does.
- Revision 3's global route ends one track over the adjusted capacity of one
  M4 edge, with free tracks there; detailed routing finished clean.
- In the derivative's one-engine tiles each controller's 257 pins stand beside
  its seed store at 13.4 a micron, not spread over the whole tile as the plan
  has it. Spreading them missed the port skew (`runs/e6_floorplan.rst`), and
  the CPU cluster's side must meet them there (`doc/integration.rst`).
- `tck` arrives 240.5 ps at SS in revision 4 and 222.4 ps in the derivative
  (sign-off), against revision 3's 127 ps (flow), because the TAP's `tdo`
  flop (the falling-edge head of `chain_0`) was placed at x = 163 um and
  139 um, far east of the TAP, and the tree reaches it through one more
  level. The port registers are within 0.7 and 1.2 ps of their mean, and the
  integration notes give the new insertion. Keeping that flop in the west
  column is a placement change that these layouts do not make.
- The derivative's delay buffers behind the clock gates still run while their
  gate is open, so the saving is 0.30 mW of the 0.57 mW on the full-rate clock.
- The release run took 12,990 s against a predicted 8,100 s: under `-j 5`
  each level's `exceptions` check ran its four audits two at a time. The next
  run should give each level `-j 8` or more (`runs/release_1_6.rst`).
- Revision 4 is a new layout, so every mask differs from revision 3's. Release
  1.5's metal-only ECO of revision 4 (`flow/eco_spares.tcl`,
  `flow/eco_route.tcl`, `flow/eco_final.tcl`, `scripts/def_splice.py`, the
  mask list `scripts/mask_list.py` with `scripts/gds_move_shape.py`) stays in
  the tree outside the build and CI, and runs at commit `333dd4d`
  (`runs/eco_rev4.rst`).
- The core-reset sweep runs on the RTL only, at the ends of the clock range
  and at the rated clocks. The other benches run at the rated clocks, so the
  rest of the range rests on the handshakes' design.
- No equivalence proof of revision 3's gated synthesis against release 1.3's
  ungated revision 3 RTL (`tools/README.rst`).
- Two mutants survive on every level (the seed window's address bit 7, fail
  log 2's busy flag), equivalent at the ports and guarded by bound assertions
  outside sign-off's score. The cases that need three engines in one fail log
  run at the ten-engine levels only (`runs/e6_bench.rst`).
- The crossings of `rst_core_n` and `trst_n` in the test modes are scheme
  `other`, taken on their reason.
- No ATPG was run, so fault coverage is unknown, and no outside tool has read
  the scan DEF or the TAP description (no 1149.1 or 1687 tool here).
- Revisions 3 and 4 and the derivative leave the tiles' outputs, the status
  mirrors and the response registers ungated, and the released levels of
  revisions 1 and 2 keep their older flow (port budgets from a register up to
  11.8 ps off the mean).

## Build and test

    make ci

runs, in four lanes: the 1.06 GHz grade's model tests, unit testbenches,
sign-off's design, bench, coverage and mutant checks, bound assertions,
synthesis, placement with the floorplan check, scan-port clocks, equivalence,
scan shift, TAP-run macro BIST, reset checks, sign-off's early run and the
listed-miss comparison's failing cases; the
1.3 GHz grade's placement and early run with revision 4's model, unit, bench
and assertion checks and the core-reset sweep with its failing case; revision
3's checks on its patched copy, its placement and early run; and the
six-engine derivative's model, unit, bench, coverage, mutant and assertion
checks, its core-reset sweep, its placement with the floorplan check and its
early run. Each own check has a
`-fails` target that shows it failing on a bad input. `.ci/run` on a clean
clone of `25e785f` with an empty `HOME` passed in 750 s on 15 cores, alone on
the machine (`ci43_clean`). Later commits change records and documents only.

`make signoff` builds all six levels from their RTL to GDS with their hand-off
packages, two layouts at a time, then runs the whole sign-off command on each,
three levels at a time, with the own checks on each routed netlist and the
comparison with the released views. A level passes if sign-off passes and every
own check passes, or if the correlation check fails only on the listed misses
of that level at their figures; the last lines then list those misses.
On a clean clone of `25e785f`, `make signoff` passed
in 6,698 s on 15 cores (`signoff43_clean`): SIGNOFF PASS at all six levels,
every released view equal to its list, every own check passed at the 1.06 and
1.3 GHz grades, revision 2 and the derivative, and revisions 3 and 4 passed with
their one and six listed misses. `SIGNOFF_ARGS=--release` applies the
release bars, and `make signoff-grade` takes one level (`GRADE=1g3`, or
`REVISION=rev2`, `rev3`, `rev4` or `e6`). A revision builds in
`build/REVISION/` from a copy of `rtl/`, `tb/`, `model/`, `tap/` and `tests/`
with its patches applied. Stages rebuild when their inputs' content changes,
and `build/` may be a link to a cache folder.

The project needs the installed sign-off command `signoff`, the open tools
(OpenROAD, Yosys, Verilator, KLayout) and the synthesis, layout, simulation
and equivalence tools that `tools/README.rst` names with their versions and
steps.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (`grackle_bist` is the top) |
| `eco/` | revision 2's patches of the RTL, model, testbench and TAP description; `eco/rev3/` and `eco/rev4/` revisions 3 and 4's, applied on top in turn |
| `derivatives/e6/` | the six-engine derivative's patches, applied on top of revision 4's (`REVISION=e6`) |
| `tap/` | the TAP description: instruction register and IDCODE (BSDL terms), data registers (ICL), macro-BIST procedure (PDL) |
| `tb/` | the top-level testbench and its port models, the core-reset testbench of revision 4 and the derivative; `tb/unit/` the unit testbenches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `sim/macros/` | the project's models of the three SRAM macros |
| `constraints/` | the common SDC, the flow's own additions and one SDC for each mode |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock tree, Vt recovery, routing, GDS, ECO, view and power scripts, the common settings and each level's |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each level, their common part, the supply bumps of each outline, the locked limits, the pending list, the digests of the released views and the listed misses of the own checks |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something, releases included |
| `doc/` | specification, interface, integration notes, port table, review table, constraints, layout, scan test protocol, netlist simulation |
