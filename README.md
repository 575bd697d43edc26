# Keid-KDP

Keid-KDP is the kicker-array drive processor of a synchrotron wideband transverse
damper. It takes four 8-bit corrections per cycle from the slice processor, delays
them by one revolution less the processing time in a two-port SRAM, maps them
through a per-bucket 4x4 matrix for each of six kicker segments, equalizes each
segment with a four-tap four-phase FIR, and drives six 40-bit DAC words into the
converter interface. It runs on one 135 MHz clock on IHP SG13G2 and is hardened as
two levels: six copies of the segment tile `kdp_tile`, and the L-shaped top level
`kdp_top` with the seven SRAMs.

![kdp_top layout](doc/images/kdp_top.png)

The picture shows the top's final layout from run r12, with the six tiles,
the seven SRAMs and the empty notch.

## Release 1.0

Release 1.0 is commit 10b344f. `make signoff` on a clean checkout of it,
with an empty build folder and the locked limits beside it, ran the sign-off
command with `--release` on `kdp_tile` and on `kdp_top` and gave SIGNOFF PASS at
both levels, with every project check and deck passing (run r13 in
[runs/](runs/runs.rst)). The figures below are from run r12, the recorded clean
run of commit f0292a6, whose layouts r13 rebuilt unchanged. The RTL is frozen,
and commits after the release change only the documents and run records.

The hand-off files are built by `make handoff` into `build/top/views/`: the GDS
with the tiles and SRAMs merged (`kdp_top.gds`), the abstract with antenna
figures (`kdp_top.lef`), the netlists (`kdp_top.v`, `kdp_tile.v`), Liberty models
and SPEF at the slow, typical and fast corners, and the constraints
(`kdp_top.sdc`, `kdp_top.model.sdc`). The [integration notes](doc/integration.rst)
tell how to place and time the block.

## Targets and results

| Target | Limit | `kdp_tile` | `kdp_top` |
| --- | --- | --- | --- |
| clock (slow, 1.08 V, 125 C, 5% OCV, 220 ps) | 7.407 ns | setup slack +0.634 ns | setup slack +1.145 ns |
| hold (slow and fast, 50 ps) | no negative slack | +0.173 / +0.055 ns | +0.352 / +0.131 ns |
| flat timing across both levels | no negative slack | | setup +0.633 ns, hold +0.122 ns |
| `hold_q`, taps and coefficient control into every tile | one cycle | | setup +1.19 ns, hold +0.39 ns (flat) |
| slice input, control input, DAC output budgets | 2.96, 4.07, 2.59 ns | | met (sign-off `sdc`, `slack`) |
| scan shift and capture at the shift clock | 20.0 ns | met | met |
| outline (goal) | 384,900 to 385,100 um2; 7,773,000 to 7,775,700 um2 | 384,998 um2 | 7,774,357 um2 |
| notch | 30% of the bounding rectangle | | 30.0000% |
| static IR drop per rail, both levels | 3% (1.8% tile, 1.2% top) | VDD 0.107%, VSS 0.083% | VDD 0.471%, VSS 0.388%; total VDD 0.578% |
| latency, slice port to DAC port less D | at most 17 cycles | | 15 cycles (bench) |
| samples per advancing cycle | 24 | | 24 (bench) |
| DRC (kit deck), LVS, router violations | none | 0, pass, 0 | 0, pass, 0 |
| stricter antenna deck, density maxima | no marker | 0, none over | 0, none over |
| timing models against flat timing | 10 ps or 2% | | 5.2 ps worst of 2,612 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| clock insertion and skew (slow) | | 1.12 to 1.21 ns, 93 ps | 1.66 to 1.91 ns, 254 ps (flat) |
| cells | planned 28,000 tile, 4,100 top | 13,671 synthesized, 14,784 placed | 2,036 synthesized, 6,817 placed |

The whole design has 84,062 synthesized cells (95,521 placed) at both levels.
The planned sizes were set from the first synthesis, and nothing was added to
reach them.

Open and weak points:

- No metal or active fill is drawn. Every minimum density rule is left to the
  chip's fill step, and timing with fill was not measured.
- The top's static drop counts each tile as a block drawing the power of its own
  run, with the supply fed at the strap ends on the L's outer edges.
- The equivalence of the final netlists with the RTL rests on random cycles for
  the multiplier compare points that the proof did not close (the `rtl` check's
  note).
- The hold proof treats the multipliers' outputs as free values; the hold
  property with the real products is checked in simulation for hold patterns of
  1 to 17 cycles (`make hold-compare`), not proved.
- The stricter antenna deck finds no marker, but the worst gates read 198 to 199
  of 200 in a probe with lowered limits.
- At a release the tile's mutants count the top's testbench alone (28 of 30);
  its own testbench, which catches the other two, counts only in a normal run.
- The sign-off command lists the test-mode reset bypass as a crossing taken on
  its reason, not verified.
- Two testbenches carry simulator workarounds for Verilator 5.046 (a handle for
  shared state, and inputs driven a fraction of a period after the edge).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on
both levels, synthesizes and places the tile, proves its placed netlist equal to
the RTL, runs the early constraint checks of both levels, synthesizes and places
the top, holds both placed designs to their floorplan and scan targets (and shows
that each of those checks fails on a bad input), runs the bounded hold proof and
the hold comparison, and shows the hold comparison and the tile's testbench
failing on broken variants.
It prints one line a step and `N passed, N failed` at the end.

| Command | Result |
| --- | --- |
| `make sim`, `make sim-verilator` | the twelve bench runs in the simulator, or in Verilator |
| `make place-tile`, `make layout-tile` | the tile through detailed placement, or through routing, GDS and views |
| `make place-top`, `make layout-top` | the top through detailed placement, or through routing and GDS |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists and SDC of the top |
| `make sim-tile` | the tile's own testbench runs in the simulator |
| `make proof` | the bounded hold proof (`make proof-fail` shows it failing on a broken variant) |
| `make hold-compare` | DAC samples of two copies with and without hold patterns (`make hold-compare-fail`) |
| `make checks` | the project's own checks on the final layouts |
| `make decks` | the stricter antenna deck and the density rules on both GDS files |
| `make test-checks` | each project check on a bad input on which it must fail |
| `make doc-images` | the layout pictures in `doc/images`, scaled from the final layouts' pictures |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the tile and then the top, the checks and the decks (`SIGNOFF_FLAGS=--record` or `--release` passes on to the command) |

Every stage saves its database under `build/` and reruns only when the content
of its inputs changes. `build/` can be a link to a cache folder.

Required tools: the `signoff` command, which is the project's sign-off; the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), with their versions and the step that each
runs; OpenROAD, KLayout, Verilator, Yosys with SymbiYosys and Z3; the IHP SG13G2
kit under `$PDK_ROOT` and the OpenROAD flow's IHP platform under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, floorplan and clocking, integration notes, verification, hold proof, design review |
| `rtl/` | Verilog, one module per file |
| `model/`, `tb/` | reference models and the self-checking testbenches of the top and the tile, and the hold comparison |
| `formal/` | the bounded hold proof |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts, one a stage, for the tile, the top and both |
| `scripts/` | the project's own sign-off checks and floorplan checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's four programs |
| `tests/cases/` | bad inputs on which the project's checks are seen to fail |
