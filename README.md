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

The picture shows the routed top of release 1.2 (run r20), with the six tiles,
the seven SRAMs and the empty notch; the fill is left out of the picture, and the
tiles show their obstructions on Metal5.

## Status

Release 1.2 is commit 5fbf02c. Release 1.3 is commit 48fcbbc, which adds the
digests of release 1.2's layouts and shares the cores of `make signoff` among
its steps; commit fc3cbd1 then mends the recipe of the `fill-effect` report,
and the commits after it change only documents and run records.

- Release 1.2 is the base for changes in metal. Against release 1.1 it gives
  each DAC word its own clock gate, carries spare cells at both levels (17
  groups in the top, 13 in the tile), gives `fb_enable_q` a buffer for each
  DAC word, keeps the fill four spacings from clock wires, and buffers far
  outputs beside their drivers.
- Release 1.3 adds the segment enable (configuration tag 0x42, specification
  section Segment enable) as a metal-only ECO on release 1.2's routed and
  filled top: the RTL, model and bench changes are a patch in `eco/`, and the
  ECO stage edits the netlist onto 67 spare cells, routes the changed nets and
  keeps the base's fill where the new wires leave room.

Run r20 recorded both with `--record`: SIGNOFF PASS for `kdp_tile`,
`kdp_top` and the ECO's top `kdp_top_eco`. Run r21, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 48fcbbc with an empty
build folder and the locked limits beside it, rebuilt release 1.2 byte for byte
as run r20 had (the ECO stage's digest check passed), made the ECO, and judged
all three levels at the release bars:

- `kdp_tile`: SIGNOFF PASS (29 passed).
- `kdp_top`: SIGNOFF PASS (31 passed).
- `kdp_top_eco`: SIGNOFF PASS (32 passed, `frozen` among them).
- Every project check and deck passed on both tops, except `fill-effect`,
  which failed on both from a fault of its own recipe (it stopped before the
  clock report that it reads). Mended in commit fc3cbd1 and rerun on run r21's
  build, it passes on both.

The sign-off command thus signs off every level of both releases. Because
`fill-effect` passed only on the rerun, a whole run in which every step passes
is still to be made from commit fc3cbd1 or later.

The top is judged as a partition: its locked limits leave out the kit's
density deck, whose 800 um windows across the notch's edges can only be judged
with the converter interface in the notch. The project's `density-top` judges
the L, and the tile keeps the kit's density rules in the sign-off command
([integration notes](doc/integration.rst), section Fill and density).

ECO figures (run r20): `cells_added` 0, `cells_moved` 0, `cells_removed` 0,
`nets_rerouted` 133 by the command's count (121 nets whose pins changed and 4
neighbours that the router moved, by a comparison of the DEF files), and the
masks made again are Metal1 to Metal5 and Via1 to Via4, with the fill of
Metal2 to Metal5 (integration notes, section Masks of release 1.3). No layer
below Metal1 and neither TopMetal layer changes.

Release 1.1 is commit d2a8ece (run r19) and release 1.0 is commit 10b344f (run
r13); both still build from their commits.

The hand-off files are built by `make handoff` into `build/top/views/` (release
1.2) and by `make layout-eco` into `build/top_eco/views/` (release 1.3): the
filled GDS with the tiles and SRAMs merged (`kdp_top.gds`), the abstract with
antenna figures (`kdp_top.lef`), the netlists (`kdp_top.v`, `kdp_tile.v`),
Liberty models and SPEF with the fill at the slow, typical and fast corners, and
the constraints (`kdp_top.sdc`, `kdp_top.model.sdc`). The
[integration notes](doc/integration.rst) tell how to place and time the block.

## Targets and results

Sign-off figures are from run r20 (release 1.2, and release 1.3 where marked
ECO), and the project's checks and decks from run r21. The sign-off command's
timing leaves the fill out, since its extraction does not read it (run r14);
the flat timing and model rows are the project's own extraction with the fill.

| Target | Limit | `kdp_tile` | `kdp_top` |
| --- | --- | --- | --- |
| clock (slow, 1.08 V, 125 C, 5% OCV, 220 ps) | 7.407 ns | setup slack +0.540 ns | setup slack +0.979 ns; ECO +0.618 ns |
| hold (slow and fast, 50 ps) | no negative slack | +0.195 / +0.049 ns | +0.384 / +0.134 ns; ECO +0.386 / +0.137 ns |
| scan shift and capture at the shift clock, recovery and removal of `rst_n` | 20.0 ns | setup +2.755 ns | setup +5.800 ns; ECO +5.786 ns |
| flat timing across both levels, with fill | no negative slack | | setup +0.452 ns, hold +0.087 ns; ECO +0.152 / +0.087 ns |
| flat timing in the shift mode, with fill | no negative slack | | setup +0.405 ns; ECO +0.393 ns |
| `hold_q`, taps and coefficient control into every tile | one cycle | | setup +0.485 ns, hold +0.419 ns (flat, with fill); ECO +0.483 / +0.419 ns |
| notch | 30% of the bounding rectangle | | 30.0000% |
| density, project deck | kit's minima and maxima | met on every layer | met over the L, both tops |
| stricter antenna deck | no marker | 0 | 0, both tops |
| worst antenna ratio, stricter deck | under 200 | 199.8 | 199.8 (in a tile), both tops |
| timing models against flat timing, three corners, edges of 0.03 to 0.4 ns and loads of 5 to 80 fF | 10 ps or 2% | | 5.9 ps worst of 11,754, both tops |
| static drop, both levels together | 3% | | VDD 0.620%, VSS 0.497% |
| clock insertion and skew (slow), with fill | | 1.58 to 1.65 ns, 78 ps | 2.27 to 2.56 ns, 283 ps (flat) |
| slice input, control input, DAC output budgets | 2.96, 4.07, 2.59 ns | | met (sign-off `sdc`, `slack`), both tops |
| outline (goal) | 384,900 to 385,100 um2; 7,773,000 to 7,775,700 um2 | 384,998 um2 | 7,774,357 um2 |
| static IR drop per rail | 3% (1.8% tile, 1.2% top) | 0.129% | 0.491%, ECO 0.491% |
| latency, slice port to DAC port less D | at most 17 cycles | | 15 cycles (bench), both tops |
| samples per advancing cycle | 24 | | 24 (bench), both tops |
| DRC (kit deck, main and extra rules, density in the tile), LVS, router violations | none | none; LVS pass; 0 | none; LVS pass; 0; ECO the same |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100%; patched RTL 100%, 100% |
| mutants caught, all and control | 85%, 70% | 100%, 100% (93.3% by the top's bench alone, which binds at a release) | 100%, 100%; patched RTL 100%, 100% |
| spare cells (floorplan checks) | about 2% tile, 5% top | 13 groups, 2.13% | 17 groups, 5.34% |
| ECO: cells added, moved, removed | 0 | | 0, 0, 0 (`frozen`) |
| cells | planned 28,000 tile, 4,100 top | 13,671 synthesized, 15,077 placed | 2,046 synthesized, 7,236 placed; ECO 2,091 synthesized |

The planned sizes were set from the first synthesis, and nothing was added to
reach them; the spare cells are part of the placed counts.

Changes against release 1.1 (run r17 figures there):

| Figure | Release 1.1 | Release 1.2 (run r20) |
| --- | --- | --- |
| clock gates of the DAC words | one for all six | one for each word |
| spare groups, top / tile | none | 17 (5.34%) / 13 (2.13%) |
| fill beside clock wires | 0.42 um on Metal1 to Metal5 | 1.68 um, on the wire's layer and the next ones |
| outputs driven from far | port buffer at the port | 8x buffer beside the driver (21 outputs) |
| tile's retimed reset | repaired as any net | tree by place, kept whole |
| tile setup slack, `func` / `shift` | +0.634 / +0.417 ns | +0.540 / +2.755 ns |
| top setup slack | +1.180 ns | +0.979 ns |
| hold slack, tile / top, fast | +0.055 / +0.126 ns | +0.049 / +0.134 ns |
| static drop, tile / top | 0.117% / 0.460% | 0.129% / 0.491% |
| top placed cells, cell area | 6,316, 107,334 um2 | 7,236, 124,938 um2 |
| top's density deck in sign-off | failed on the window rows | not set (partition) |
| flat setup / hold, with fill | +0.551 / +0.119 ns | +0.452 / +0.087 ns |
| one-cycle paths into the tiles, setup / hold | +1.018 / +0.392 ns | +0.485 / +0.419 ns |
| flat clock insertion and skew, slow | 1.75 to 2.13 ns, 380 ps | 2.27 to 2.56 ns, 283 ps |
| fill's largest change of a port figure, of the flat insertion | 635 ps, 200 ps | 348 ps, 49 ps |
| worst antenna ratio, stricter deck | 197.8 tile, 198.3 top (run r18) | 199.8 (in a tile) |

Open and weak points:

- tool: the sign-off command's extraction leaves the fill out, whatever the
  database holds (run r14), so its timing and power figures are without fill.
  The project's own extraction with the fill stands in for the flat timing, the
  timing models and the hand-off SPEF; the command fails no item for it, so no
  pending row is listed.
- The project counts fill as grounded metal, which overstates its coupling.
  Counted so, the fill still moves a port figure by up to 348 ps and the flat
  clock insertion by up to 49 ps, and costs the one-cycle paths into the tiles
  0.60 ns of setup (+1.085 ns without fill, +0.485 ns with it; run r21,
  `make fill-effect`). The fill keeps four spacings from clock wires, but
  the tile's Metal2 and Metal3, whose fill is at its densest, give that up.
- The ECO routes the nets whose pins changed, and the router also moved the
  wires of 4 neighbouring nets that the edit did not touch (run r20). The ECO
  stage runs no timing repair: its figures rest on the spare cells where they
  stand. The change costs 0.361 ns of the top's setup slack (+0.618 ns) and
  0.300 ns of flat setup (+0.152 ns with fill), on a path from
  `u_stream_rx.word[3]`, whose output now also drives a disable bit's
  inverter.
- The change used 67 spare cells of 13 of the 17 top groups, among them 21 of
  the 34 strong buffers; a second change of this size would find the strips
  near the DAC words short of buffers.
- The change was written, and its ECO stage committed, before release 1.2 was
  recorded, though the plan orders it after; release 1.2's build reads none of
  its files, and the ECO stage holds the base to release 1.2's digests.
- The patched design's bench takes at most twelve runs, so six runs of the base
  run as the configuration's extra bench, which counts for coverage and mutants
  but not in the bench check at a release.
- The flow's repairs time the mission mode alone. The shift mode is judged by
  the sign-off command at each level and, across the levels, by
  `check-flat-timing-shift`. The top's scan enable tree and the tile's reset
  tree are kept whole against the repairs for that reason (runs r16 and r20).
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
  1 to 17 cycles (`make hold-compare`), not proved. The patched design of
  release 1.3 is not in the proof.
- The timing models were compared with flat timing at input edges of 0.03 to
  0.4 ns and loads of 5 to 80 fF; at release 1.1 a probe at a 1.0 ns edge with
  200 fF put one figure 0.3 ps over the limit (run r18), and the probe was not
  repeated.
- The stricter antenna deck finds no marker, but its margin is small: run
  again with the limits lowered to a quarter, it puts the worst gate at a
  metal ratio of 199.8 of 200, on Metal3 in a tile, with 4 gate shapes of the
  tile and 29 of the top at 90% or more (run r21).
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
the hold comparison, shows the hold comparison and the tile's testbench
failing on broken variants, and runs lock, design, bench, coverage and mutants
on release 1.3's patched copy of the sources.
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
| `make eco-src`, `make eco-sim`, `make eco-bench` | release 1.3's patch applied to a copy of the sources, its bench runs in the simulator, and the sign-off command's lock, design and bench checks on it |
| `make layout-eco`, `make eco-masks` | the ECO stage on release 1.2's top (it stops unless the base matches `eco/release_1.2.sha256`), the change's GDS, fill and views in `build/top_eco/`, and the list of changed masks |
| `make release-digests` | the digests of both levels' final DEF and GDS, written once for a release |
| `make signoff` | every level from a clean checkout to GDS, the ECO, the sign-off command on the tile, the top and the ECO's top, the checks and the decks (`SIGNOFF_FLAGS=--record` or `--release` passes on to the command) |

Every stage saves its database under `build/` and reruns only when the content
of its inputs changes. `build/` can be a link to a cache folder. Every job runs
at `THREADS` threads, 8 unless make is given another count. Placement and
routing repeat exactly only at the same count, so every layout stage takes that
one count. Two clean builds at 8 gave byte-identical DEF files and filled GDS
at both levels (runs r14, and r20 against r21, whose ECO stage checks it).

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
| `signoff/` | sign-off configurations (the ECO's with its `[frozen]` table) and the locked limits |
| `eco/` | release 1.3's patch, its broken variants, and release 1.2's layout digests |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's four programs |
| `tests/cases/` | bad inputs on which the project's checks are seen to fail |
