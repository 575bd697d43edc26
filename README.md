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

The picture shows the top's routed layout from run r17, with the six tiles,
the seven SRAMs and the empty notch; the fill is left out of the picture, and the
tiles show their obstructions on Metal5.

## Status

Release 1.1 is commit d2a8ece; the commits after it change only documents and
run records. Run r19 rebuilt it from a clean checkout with an
empty build folder and the locked limits beside it, by `make signoff
SIGNOFF_FLAGS=--release` (see [runs/](runs/runs.rst)). Its DEF and GDS files at
both levels are byte-identical to those of run r17, which recorded
`runs/signoff.csv`, and the sign-off command's record check found every figure
equal. Each level is filled on every layer that the kit's density rules count:
the tile fills Metal5, TopMetal1 and TopMetal2 itself, leaving corridors and
lanes in which the top's wires and straps cross it, and the top places its
tiles on the phase of its TopMetal straps.

- `kdp_tile`: SIGNOFF PASS at the release bars (run r19).
- `kdp_top`: not signed off. At the release bars it fails on six window rules
  of the kit's density deck and on nothing else (run r19). The deck counts each
  800 um window that crosses the notch's edges by its whole area, though its own
  ratio for the part inside the L meets the minimum in each, and the smallest
  of those windows has only 23.6% of its area inside the L. The rows can close
  only with shapes in the notch, which the block leaves empty for the converter
  interface, or with a deck that takes a window over the part inside the
  block's boundary; they stand in [signoff/pending](signoff/pending) with
  reasons that begin with 'tool:'.
- Every project check and deck passes (run r19).

Release 1.0 is commit 10b344f (run r13), an unfilled block that was signed off
with `--release` at both levels. A clean checkout of it still builds both levels
with `make layout-top` (run r19's record).

The hand-off files are built by `make handoff` into `build/top/views/`: the
filled GDS with the tiles and SRAMs merged (`kdp_top.gds`), the abstract with
antenna figures (`kdp_top.lef`), the netlists (`kdp_top.v`, `kdp_tile.v`),
Liberty models and SPEF with the fill at the slow, typical and fast corners, and
the constraints (`kdp_top.sdc`, `kdp_top.model.sdc`). The
[integration notes](doc/integration.rst) tell how to place and time the block.

## Targets and results

Figures are from run r17 on commit a361ee1, whose layout release 1.1 rebuilt
byte for byte in run r19, except where a row names run r18. The sign-off
command's timing leaves the fill out, since its extraction does not read it (run
r14); the flat timing and model rows are the project's own extraction with the
fill.

| Target | Limit | `kdp_tile` | `kdp_top` |
| --- | --- | --- | --- |
| clock (slow, 1.08 V, 125 C, 5% OCV, 220 ps) | 7.407 ns | setup slack +0.634 ns | setup slack +1.180 ns |
| hold (slow and fast, 50 ps) | no negative slack | +0.173 / +0.055 ns | +0.396 / +0.126 ns |
| scan shift and capture at the shift clock, recovery and removal of `rst_n` | 20.0 ns | setup +0.417 ns (recovery) | setup +6.378 ns, hold +0.126 ns |
| flat timing across both levels, with fill | no negative slack | | setup +0.551 ns, hold +0.119 ns |
| flat timing in the shift mode, with fill | no negative slack | | setup +2.172 ns (recovery of `rst_n` into tile 4), scan enable +2.258 ns |
| `hold_q`, taps and coefficient control into every tile | one cycle | | setup +1.018 ns, hold +0.392 ns (flat, with fill) |
| slice input, control input, DAC output budgets | 2.96, 4.07, 2.59 ns | | met (sign-off `sdc`, `slack`) |
| outline (goal) | 384,900 to 385,100 um2; 7,773,000 to 7,775,700 um2 | 384,998 um2 | 7,774,357 um2 |
| notch | 30% of the bounding rectangle | | 30.0000% |
| static IR drop per rail, both levels | 3% (1.8% tile, 1.2% top) | VDD 0.117%, VSS 0.084% | VDD 0.460%, VSS 0.382%; total VDD 0.577% |
| latency, slice port to DAC port less D | at most 17 cycles | | 15 cycles (bench) |
| samples per advancing cycle | 24 | | 24 (bench) |
| DRC (kit deck, main and extra rules), LVS, router violations | none | none; LVS pass; 0 | six density window rows open ('tool:'); LVS pass; 0 |
| density, project deck | kit's minima and maxima | met on every layer | met |
| stricter antenna deck | no marker | 0 | 0 |
| worst antenna ratio, stricter deck (run r18) | under 200 | 197.8 | 198.3 |
| timing models against flat timing, three corners, edges of 0.03 to 0.4 ns and loads of 5 to 80 fF (run r18) | 10 ps or 2% | | 11.2 ps worst (within 2%) of 11,754 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85%, 70% | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| clock insertion and skew (slow), with fill | | 1.21 to 1.30 ns, 92 ps | 1.75 to 2.13 ns, 380 ps (flat) |
| cells | planned 28,000 tile, 4,100 top | 13,671 synthesized, 14,784 placed | 2,036 synthesized, 6,316 placed |

The planned sizes were set from the first synthesis, and nothing was added to
reach them.

Changes against release 1.0 (run r12 figures there):

| Figure | Release 1.0 | Release 1.1 (run r17) |
| --- | --- | --- |
| density, global, tile alone | no fill | Activ 37.3%, Metal1 to Metal5 37.9% to 44.1%, TopMetal1 38.3%, TopMetal2 39.7% |
| density, global, top with tiles | Activ 21.7%, Metal2 5.0%, TopMetal1 9.2% over the rectangle | Activ 40.7%, Metal1 to TopMetal2 42.9% to 45.5% over the L |
| tiles' places | u_tile0 and u_tile1 at x = 1,409.28 and 2,050.56 um, the upper row at y = 2,109.24 um | 33.6 um east and 15.12 um south, on the phase of the top's straps |
| top's TopMetal1 and TopMetal2 pitch | 60 um and 60 um | 80.16 um and 56.7 um, in the tiles' lanes |
| feed points of a tile | 130 (60 ``VDD``, 70 ``VSS``) | 98 (42 ``VDD``, 56 ``VSS``) |
| top's row cells | plain fill cells | decap cells, with fill cells in narrow gaps |
| tile setup slack, sign-off | +0.634 ns (`func`) | +0.634 ns (`func`), +0.417 ns (`shift`, recovery of `rst_n`) |
| top setup slack, sign-off | +1.145 ns | +1.180 ns |
| top hold slack, slow / fast, sign-off | +0.352 / +0.131 ns | +0.396 / +0.126 ns |
| flat setup / hold | +0.633 / +0.122 ns (sign-off parasitics) | +0.551 / +0.119 ns (with fill) |
| one-cycle paths into the tiles, setup / hold | +1.19 / +0.39 ns | +1.018 / +0.392 ns (with fill) |
| flat clock insertion and skew, slow | 1.66 to 1.91 ns, 254 ps | 1.75 to 2.13 ns, 380 ps (with fill) |
| static drop, tile / top, VDD | 0.107% / 0.471% | 0.117% / 0.460% |
| power at the workload, typical | 136.7 mW | 136.1 mW |
| top placed cells | 6,817 | 6,316 |
| timing models against flat timing | 5.2 ps of 2,612 (slow, fast; 0.1 ns, 20 fF) | 11.2 ps of 11,754 (slow, typical, fast; three edges and loads; run r18) |

Open and weak points:

- The top's six density window rows, as above ('tool:'), so the top is not
  signed off.
- tool: the sign-off command's extraction leaves the fill out, whatever the
  database holds (run r14), so its timing and power figures are without fill.
  The project's own extraction with the fill stands in for the flat timing, the
  timing models and the hand-off SPEF; the command fails no item for it, so no
  pending row is listed.
- The project counts fill as grounded metal, which overstates its coupling.
  Counted so, the fill moves the slow clock to output of one scan output by
  0.62 ns, the largest change of any port figure (`make fill-effect`).
  The fill is drawn at the kit's minimum spacing of 0.42 um beside every wire.
- The flow's repairs time the mission mode alone. The shift mode is judged by
  the sign-off command at each level and, across the levels, by
  `check-flat-timing-shift`, which found the scan enable tree reshaped by the
  repairs in run r16; that tree is now kept whole, and no other net is.
- The top's own layout reads the tile's abstract without its TopMetal
  obstructions, since the grid generator cuts a strap at any obstruction on its
  layer; the grid stage's own lane check holds the straps to the full abstract,
  and the sign-off command's routing check reads the full one.
- The top crosses a tile on Metal5 only in the tile's 12 corridors of 10 um.
- The top's static drop counts each tile as a block drawing the power of its own
  run, with the supply fed at the strap ends on the L's outer edges.
- The equivalence of the final netlists with the RTL rests on random cycles for
  the multiplier compare points that the proof did not close (the `rtl` check's
  note).
- The hold proof treats the multipliers' outputs as free values; the hold
  property with the real products is checked in simulation for hold patterns of
  1 to 17 cycles (`make hold-compare`), not proved.
- The timing models match flat timing at input edges of 0.03 to 0.4 ns and
  loads of 5 to 80 fF; at a 1.0 ns edge with 200 fF one of 3,918 figures is
  0.3 ps over the limit of 10 ps or 2% (run r18).
- The stricter antenna deck finds no marker, but its margin is small: run
  again with the limits lowered to a quarter (`antenna-margin-tile`,
  `antenna-margin-top`), it puts the worst gate at a metal ratio of 197.8 of
  200 in the tile and 198.3 in the top, with 29 gate shapes of the top at 180 or
  more (run r18, on the layout of run r17).
- At a release the tile's mutants count the top's testbench alone (28 of 30);
  its own testbench, which catches the other two, counts only in a normal run.
- The sign-off command lists the test-mode reset bypass as a crossing taken on
  its reason, not verified; its recovery and removal are timed.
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
| `make place-tile`, `make layout-tile` | the tile through detailed placement, or through routing, fill, GDS and views |
| `make place-top`, `make layout-top` | the top through detailed placement, or through routing, fill and GDS |
| `make fill-tile`, `make fill-top` | a level's fill stage alone: the filled GDS and the database with the metal fill |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists and SDC of the top |
| `make sim-tile` | the tile's own testbench runs in the simulator |
| `make proof` | the bounded hold proof (`make proof-fail` shows it failing on a broken variant) |
| `make hold-compare` | DAC samples of two copies with and without hold patterns (`make hold-compare-fail`) |
| `make checks` | the project's own checks on the final layouts |
| `make fill-effect` | flat timing and the port figures with and without the fill, side by side |
| `make decks` | the stricter antenna deck, its margin run with lowered limits, and the density rules on both filled GDS files |
| `make test-checks` | each project check on a bad input on which it must fail |
| `make doc-images` | the layout pictures in `doc/images`, scaled from the final layouts' pictures |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on the tile and then the top, the checks and the decks (`SIGNOFF_FLAGS=--record` or `--release` passes on to the command) |

Every stage saves its database under `build/` and reruns only when the content
of its inputs changes. `build/` can be a link to a cache folder. Every job runs
at `THREADS` threads, 8 unless make is given another count. Placement and
routing repeat exactly only at the same count, so every layout stage takes that
one count. Two clean builds at 8 gave byte-identical DEF files and filled GDS
at both levels (run r14).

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
