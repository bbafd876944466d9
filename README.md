# Grackle-BIST

Grackle-BIST is the built-in self-test controller of an automotive safety
microcontroller. At cold boot it loads sequence lists and seeds from a
one-time-programmed record and runs memory tests on ten March engines (north
edge) and logic tests on four logic-test controllers of 128 scan channels each
(south edge). Software starts run-time tests over AHB-Lite behind a two-word
key and a configuration watchdog. Its own ten SRAM macros are tested through an
IEEE 1149.1 TAP. One flat level in ASAP7, 312.5 x 63.2 um, full scan in 32
chains.

Five levels share the pins and outline: the 1.06 GHz grade (core clock 943 ps
at SS) and the 1.3 GHz grade (769 ps) of revision 1; revision 2, an ECO of the
1.06 GHz layout that reads back each logic-test signature; revision 3, a new
layout of revision 2 with spare cells and clock gating (workload power 82.0 to
48.0 mW); and revision 4, a metal-only ECO of revision 3 built from its spare
cells, in which a write that the key refuses raises the configuration fault
(IDCODE `0x4047B001`). Revision 4 re-cuts M2 to M4 and V1 to V3 only.

A sixth level is in progress for release 1.6: the six-engine derivative
`grackle_bist_e6`, revision 4's function at `NUM_ENGINES` = 6 (part number
`0x047C`, IDCODE `0x1047C001`) for the family's smaller microcontroller, laid
out afresh in its own strip of 292.0 x 59.4 um with the same neighbours and pin
sides.

![Revision 4's ECO](doc/layout_rev4_eco.png)

Revision 4, west end: SRAM macros in green, spare clusters in grey, the wires
that the ECO routed (`doc/layout.rst` pictures every level).

Documents: `doc/spec.rst` (specification, with every revision),
`doc/interface.rst` (ports, registers, TAP), `doc/design_review.rst` (review
table), `doc/integration.rst` (hand-off and taking each revision),
`doc/constraints.rst`, `doc/layout.rst`, `doc/test_protocol.rst`,
`doc/netlist_simulation.rst`. Runs and releases are in `runs/`.

## Status

**The six-engine derivative is work in progress.** Its RTL is frozen (the
patches in `derivatives/e6/`, last changed in `925e4d1`), its outline is
sized from its first synthesis (die 292.032 x 59.4 um, 17,346.7 um2), and its
first full pass (`e6_first_pass`, `make signoff-grade REVISION=e6` on the tree
of `c7ccf8e`) passed 28 sign-off checks and every own check on its routed
netlist, with `record` its one miss since the level had no recorded run. The
recorded run of the same layout, `signoff_record_e6` on the tree of
`2d1a03c`, gave **SIGNOFF PASS** with `signoff/pending` empty and every own
check passed, and a run with the release bars on `9f5def0` passed too, with
its 29 checks (`runs/e6_first_pass.rst`). Its hand-off package, integration
notes and release follow, and the outline is to join its locked limits as a
goal on `die_area_um2`. The five released levels'
views are held to the digests of release 1.5 in `signoff/released_views.txt`
(`scripts/released_views.py`), which every build of those levels and `make
signoff` compare. Rebuilt from their RTL on the tree of `9fe3d4b`, with the
derivative's settings in the shared scripts, all five levels' views equal the
list (`runs/released_views.rst`).

**Release 1.5 is commit `c369000`.** `make signoff SIGNOFF_ARGS=--release`
on a clean checkout of it (`signoff_release15_clean`, 15,910 s on 15 cores)
rebuilt all five levels, and all five gave **SIGNOFF PASS** with the release
bars (`record` among the checks). The four released levels' routed databases
are byte for byte release 1.4's (rebuilt from `c9e224d` on the same machine),
and revision 4's those of its recorded run. Every own check passed on every
routed netlist but revision 3's flow-to-sign-off correlation, so the run ends
with `failed in: rev3` (`runs/release_1_5.rst`). Later commits add the
six-engine derivative and the released-view list; the settings they add to the
shared scripts are off for the released levels, whose rebuilt views are
unchanged.

Closed: both grades at revision 1 (release 1.1), revision 2 (release 1.2),
revision 3 with clock gating (release 1.4), and revision 4 by its recorded run
`signoff_record_rev4` on the tree of `30f0197` (documents only changed since):
**SIGNOFF PASS**, 29 checks, `signoff/pending` empty, with no cell added,
removed, moved or resized and 32 nets rerouted against the goal of 35, and
every own check passed on its routed netlist (`runs/eco_rev4.rst`).

Open: revision 3's flow-to-sign-off correlation miss and its global-route
overflow of one track, and the items under Open items.

## Targets

Figures are sign-off's unless the last column names a project check, each from
its level's recorded whole run (`signoff_record_1g06`, `signoff_record_1g3`,
`signoff_record_rev2`, `signoff_record_rev3_gated`, `signoff_record_rev4`) and
the project checks on the same layouts (`runs/runs.csv`). The derivative's
column is its first full pass, `e6_first_pass`, whose layout and figures its
recorded run `signoff_record_e6` repeats.

| target (specification) | limit | 1.06 GHz | 1.3 GHz | rev 2 | rev 3 | rev 4 | six engines | from |
|---|---|---|---|---|---|---|---|---|
| setup at SS, func, capture, mbist | >= 0 | +117.3 ps | +10.7 ps | +117.3 ps | +63.2 ps | +17.0 ps | +56.3 ps | `slack` |
| setup at SS, shift | >= 0 | +147.4 ps | +120.4 ps | +145.7 ps | +92.6 ps | +92.6 ps | +75.4 ps | `slack` |
| hold, every mode, SS / FF | >= 0 | +27.8 / +8.1 ps | +26.9 / +6.8 ps | +27.8 / +7.9 ps | +26.6 / +6.5 ps | +26.6 / +6.5 ps | +30.0 / +7.1 ps | `slack` |
| port registers from the mean clock arrival | 30 ps | 14.4 ps | 18.6 ps | 14.0 ps | 19.8 ps | 19.9 ps | 19.4 ps | `clocks` |
| March pass, 4,096 words | <= 41,000 cycles | 40,960 | 40,960 | 40,960 | 40,960 | 40,960 | 40,960 | bench |
| cells, synthesized / placed | bar 150,000 | 37,063 / 49,826 | 37,517 / 50,823 | 37,181 / 50,397 | 35,732 / 50,709 | 35,672 / 50,709 | 29,253 / 40,783 (bar 60,000) | `size`, `placement` |
| ECO: cells added, moved, removed, resized; nets rerouted | rev 2: 600, 0, 0, 0; 1,400. rev 4: 0, 0, 0, 0; 35 | | | 571, 0, 0, 0; 1,303 | | 0, 0, 0, 0; 32 | | `frozen`, `goals` |
| masks changed against the level before | rev 4: M2 to M4, V1 to V3 | | | | | M2, V1, V2, M3, V3, M4 | | `make mask-list` |
| outline, ports, pins, pin order | die <= 19,744 um2 | 312.498 x 63.18 um | frozen | frozen | frozen | frozen against rev 3 | 292.032 x 59.4 um, no goal yet | `goals`, `frozen` |
| global-route overflow | none | 0 | 0 | 0 | 1 track over M4 (missed) | 0 | 0 | flow |
| SLVT share; hold buffers | <= 28%; < 8% of area | 0; 6.0% | 0.1%; 6.5% | 0; 6.0% | 0.03%; 6.6% | 0.03%; 6.6% | 0.02%; 6.2% | `make check-targets` |
| scan chains, longest to shortest | within 1% | 355 to 356 | 355 to 356 | 355 to 357 | 356 to 357 | 356 to 357 | 285 to 286 | `make check-floorplan` |
| spare cells | about 1%, every site within 25 um | | | | 494 (1.19%), 21.0 um | 14 used; free spares within 21.0 um | 418 (1.23%), 20.3 um | `make check-floorplan` |
| scan shift; TAP-run macro BIST | every chain; IDCODE | 32/32; `1047b001` | 32/32; `1047b001` | 32/32; `2047b001` | 32/32; `3047b001` | 32/32; `4047b001` | 32/32; `1047c001` | `make scan-sim`, `mbist-sim` |
| static IR drop at peak, VDD / VSS | <= 2.4% | 1.89 / 1.32% | 2.10 / 1.56% | 1.89 / 1.32% | 1.34 / 0.93% | 1.34 / 0.93% | 1.02 / 1.11% | `ir` |
| power of the workload (estimate) | rev 3 and 4: goal 55.0 mW | 81.9 mW | 100.2 mW | 82.0 mW | 47.96 mW | 47.96 mW | 41.16 mW (no goal) | `power`, `goals` |
| coverage, lines / branches; mutants | 90%; 26/30, 14/20 | 99.3 / 98.9%; 29/30, 19/20 | the same | the same | the same | 99.5 / 99.1%; 29/30, 19/20 | 99.5 / 99.1%; 29/30, 19/20 | `coverage`, `mutants` |
| DRC, LVS, routing | clean | clean | clean | clean | clean | clean | clean | `drc`, `lvs`, `routing` |
| equivalence | proved | placed, routed | the same | synthesis, ECO netlist | RTL, synthesis, routed | RTL, synthesis, ECO netlist | RTL, synthesis, routed | `equiv`, `rtl`, `make equiv*` |
| flow against sign-off, worst paths | ref. within 1 ps, flow <= 2 ps above | | | | one path 3.3 ps above (missed) | passes (+1.1 ps worst) | passes | `make correlation` |

The SRAMs have a typical timing view only, so macro paths, power and IR drop
are estimates. `rtl/` is frozen at `b08a066`; each revision's changes are the
patches in `eco/`, `eco/rev3/` and `eco/rev4/`, applied to a copy in the build
folder.

## Open items

- The six-engine derivative: its hand-off package (views, scan DEF, test
  protocol and TAP description are built by `make handoff REVISION=e6` but
  not yet compared or described), its integration notes and its release are
  still to come, and `make signoff` covers the five released levels only
  (`make signoff-grade REVISION=e6` takes the derivative). Its outline is not
  yet a locked goal.
- In the derivative's one-engine tiles each controller's 257 pins stand beside
  its seed store at 13.4 a micron, against the plan's spread over the whole
  tile. Spreading them split the port registers round the seed store and
  missed the port skew (`runs/e6_floorplan.rst`); the layout routes clean as
  it is.
- The released levels were rebuilt with the derivative's scripts and compared
  with `signoff/released_views.txt` (all equal), but not signed off again
  since release 1.5; the next release run does both.
- The derivative's mutant survivors are the released levels' two, and the
  cases that need three engines in one fail log run at the ten-engine levels
  only (`runs/e6_bench.rst`).
- Revision 3 (release 1.4): the flow reads the shift path from `scan_in[0]`
  to the TAP's `tdo` flop 3.3 ps above sign-off (limit 2 ps). The cause is the
  extraction: sign-off lumps each wire's load at its far node, the flow's
  extractor cuts it into 50-ohm pieces (0.65 to 1.38 ps a net on long M6 and
  M7 wires). Fixing it in the flow would change a released database, so the
  check stays and fails on revision 3; revision 4 extracts nets whole and
  passes (`runs/flow_signoff_correlation.rst`).
- Revision 3's global route ends one track over the adjusted capacity of one
  M4 edge, with free tracks there; detailed routing finished clean.
- Revision 4's ECO costs setup: +63.2 to +17.0 ps, from the spare inputs'
  wires on the register bank's kind and state flops, which also drive the
  read-data paths.
- Sign-off's `layers` item of `[frozen]` counts a new V1 via whose M1
  landing lies inside a cell's M1 pin as an M1 change, so revision 4 keeps M1
  by `base_layers` and by the mask list over both GDS files (M1 unchanged),
  not by that item (`doc/design_review.rst`, R38).
- No equivalence proof of revision 3's gated synthesis against release 1.3's
  ungated revision 3 RTL (`tools/README.rst`).
- Two mutants survive on every level (the seed window's address bit 7, fail
  log 2's busy flag), equivalent at the ports and guarded by bound assertions
  outside sign-off's score; a hand-made mutant of revision 4 (`!writable` to
  `!unlocked`) survives and is equivalent (R38).
- The crossings of `rst_core_n` and `trst_n` in the test modes are scheme
  `other`, taken on their reason.
- No ATPG was run: fault coverage is unknown, and no outside tool has read the
  scan DEF or the TAP description (no 1149.1 or 1687 tool here).
- Revision 3 and 4 leave the tiles' outputs, the status mirrors and the
  response registers ungated (about 9,500 flop clock pins at full rate).
- The released levels of revision 1 and 2 keep their older flow: port budgets
  count from a register up to 11.8 ps off the mean, and paths read up to
  2.1 ps above sign-off.

## Build and test

    make ci

runs, in four lanes: the 1.06 GHz grade's model tests, unit testbenches,
sign-off's design, bench, coverage and mutant checks, bound assertions,
synthesis, placement with the floorplan check, scan-port clocks, equivalence,
scan shift, TAP-run macro BIST, reset checks and sign-off's early run; the
1.3 GHz grade's placement and early run with revision 4's model, unit, bench
and assertion checks; revision 3's checks on its patched copy, its
placement and early run and the mask list's failing case; and the six-engine
derivative's model, unit, bench, coverage, mutant and assertion checks, its
placement with the floorplan check and its early run. Each own check has a
`-fails` target that shows it failing on a bad input. `.ci/run` on a clean
clone of `1c83bbd` with an empty `HOME` passed in 995 s on 15 cores, alone on
the machine (1,092 s on `7c4c51a`, 851 s with three lanes at release 1.5).

`make signoff` builds every level from its RTL to GDS with its hand-off
package (`make handoff`, with `GRADE=1g3` or `REVISION=rev2`, `rev3`,
`rev4`), runs the whole sign-off command on each, then the own checks on each
routed netlist and the comparison with the released views; `SIGNOFF_ARGS=--release` applies the release bars, and
`make signoff-grade` takes one level. Revision 4 is `make final REVISION=rev4`,
a scripted metal-only ECO on revision 3's routed database, with `make
mask-list REVISION=rev4` and `make spare-table REVISION=rev4`. A revision
builds in `build/REVISION/` from a copy of `rtl/`, `tb/`, `model/`, `tap/` and
`tests/` with its patches applied. Stages rebuild when their inputs' content
changes; `build/` may be a link to a cache folder.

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
| `tb/` | the top-level testbench and its port models; `tb/unit/` the unit testbenches |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `sim/macros/` | the project's models of the three SRAM macros |
| `constraints/` | the common SDC, the flow's own additions and one SDC for each mode, for both grades |
| `flow/` | floorplan, power grid, scan, placement, spare cells, clock tree, Vt recovery, routing, GDS, ECO, view and power scripts, the common settings, the fast grade's and the revisions' |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration of each level, their common part, the supply bumps of each outline, the locked limits, the pending list and the digests of the released views |
| `runs/` | the table of runs, the sign-off record and a record of each run that decided something, releases included |
| `doc/` | specification, interface, review table, integration notes, constraints, layout, scan test protocol, netlist simulation |
