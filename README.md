# Keid-KDP

Keid-KDP is the kicker-array drive processor of a synchrotron wideband transverse
damper. It takes four 8-bit corrections per cycle from the slice processor, delays
them by one revolution less the processing time in a two-port SRAM, maps them
through a per-bucket 4x4 matrix for each of six kicker segments, equalizes each
segment with a four-tap four-phase FIR, and drives six 40-bit DAC words into the
converter interface. It is hardened on IHP SG13G2 as two levels: six copies of the
segment tile `kdp_tile`, and the L-shaped top level `kdp_top` with the seven SRAMs.
One layout serves two speed grades of its single clock: 135 MHz for the 560 m
ring, and 150 MHz for a ring whose revolution is 256 cycles of 150 MHz (1.707 us).

![kdp_top layout](doc/images/kdp_top.png)

The picture shows the routed top of release 2.0 (run r27), with the six tiles,
the seven SRAMs and the empty notch; the fill is left out of the picture, and
the tiles show their obstructions on Metal5.

## Status

Release 2.0 is commit b4ba02d, which records run r27 (`--record` at both grades
on the layouts of commit 298f2a0). In run r27:

- `kdp_tile`, `kdp_tile_150`, `kdp_top` and `kdp_top_150`: SIGNOFF PASS on the
  same layouts (28, 28, 30 and 30 checks passed).
- Every project check and deck passed at 150 MHz, and flat timing at 135 MHz.

Run r28 was `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit b4ba02d, with an empty build folder and the locked limits beside it. The
rebuilt layouts equalled the committed digests byte for byte, and all 28 steps
passed in 65 minutes: SIGNOFF PASS for `kdp_tile` and `kdp_tile_150` (29 checks
each) and for `kdp_top` and `kdp_top_150` (31 each), every project check and
every deck. The commits after b4ba02d change only the README and the run
records.

Run r26, the first whole run of release 2.0 (commit 822ed08, before the tile
groups had reset registers), passed 27 of its 28 steps; `kdp_top` failed its
`record` check, since it took the tile's power from the 150 MHz tile run, which
commit 7086cd2 mended.

Release 2.0 is a new mask set. Against release 1.3 it

- carries the segment enable (configuration tag 0x42) in the RTL proper, where
  release 1.3 had it as a metal-only change on release 1.2's masks;
- registers the D = 255 check with the offset write and gives the turn delay and
  the segment enable decode their own copies of the classified word;
- copies `hold_q`, the tap strobes and the tap fields once for each pair of
  tiles, gives each pair a reset register of its own, and places each copy
  between its two tiles;
- is synthesized, placed and repaired at 6.666 ns, with the shift mode timed
  and repaired beside the mission mode, and keeps its fill four spacings from
  the one-cycle nets into the tiles as from clock wires.

Every port is cycle-for-cycle as in release 1.3: the locked testbenches of
release 1.3 pass unchanged, with a latency of 15 cycles and 24 samples per
advancing cycle. The RTL was frozen at commit e4a2a37, after the first routed
pass at 150 MHz (run r24). Three RTL changes followed, each with its reason:
commit 875a878 took out the tile groups' own reset synchronizers, with which
the sign-off gate-level simulation of the reset runs failed (run r25); commit
8c28bb3 rewords a comment and leaves the netlist byte for byte the same; and
commit 298f2a0 gives each tile group a reset register fed from the top's
synchronizer, which the review's finding G4 asks for and whose bypass form
passes that simulation (run r27).

Releases 1.2 (commit 5fbf02c) and 1.3 (commit 48fcbbc) build from their commits
with `make signoff`, and each was judged against the locked limits as they
stood at that release; release 1.3 was signed off by one whole passing run on
commit 9aba0ab (run r22). Main no longer carries their metal-only change stage.

The 150 MHz limits now carry power goals at the workload: at most 17.6 mW for
`kdp_tile_150` and at most 152 mW for `kdp_top_150`, against 18.93 and
162.55 mW for release 2.0's layouts (run r27). The power work of release 2.1
is in main and its sign-off runs are under way; this section is rewritten with
their figures.

## Targets and results

Figures are from run r27 (`--record`) on the layouts of commit 298f2a0,
recorded in commit b4ba02d, and run r28 rebuilt the same layouts and gave the
same figures. The tile's layout is the one of runs r25 and r26, whose figures
it repeats. The sign-off command's timing leaves the fill out, since its
extraction does not read it; the flat timing rows are the project's own
extraction with the fill.

| Target | Limit | `kdp_tile` | `kdp_top` |
| --- | --- | --- | --- |
| clock, 150 MHz grade (slow, 1.08 V, 125 C, 5% OCV, 220 ps) | 6.666 ns | setup slack +0.274 ns | setup slack +0.462 ns |
| clock, 135 MHz grade, same layouts | 7.407 ns | setup slack +1.015 ns | setup slack +1.203 ns |
| hold (slow and fast, 50 ps) | no negative slack | +0.191 / +0.034 ns | +0.354 / +0.118 ns |
| scan shift and capture at the shift clock, recovery and removal of `rst_n` | 20.0 ns | setup +3.063 ns | setup +5.556 ns |
| flat timing across both levels, with fill, 150 / 135 MHz | no negative slack | | setup +0.211 / +0.952 ns, hold +0.102 ns |
| flat timing in the shift mode, with fill | no negative slack | | setup +3.420 ns |
| `hold_q`, taps, coefficient control and reset into every tile, flat with fill at 6.666 ns | one cycle | | setup +2.234 ns, hold +0.399 ns (+2.337 ns without fill); reset paths +4.426 ns |
| slice input, control input, DAC output budgets | 2.96, 4.07, 2.59 ns | | met in both grades (sign-off `sdc`, `slack`) |
| notch | 30% of the bounding rectangle | | 30.0000% |
| outline (goal) | 384,900 to 385,100 um2; 7,773,000 to 7,775,700 um2 | 384,998 um2 | 7,774,357 um2 |
| static IR drop, power at 150 MHz | 3% (1.8% tile, 1.2% top) | 0.142% | 0.608% |
| static drop, both levels together, 150 MHz | 3% | | VDD 0.751%, VSS 0.571% |
| power at the workload, 135 / 150 MHz (typical) | | 17.0 / 18.9 mW a tile | 146.3 / 162.6 mW, tiles and SRAMs included |
| density, project deck | kit's minima and maxima | met on every layer | met over the L |
| stricter antenna deck | no marker | 0 | 0 |
| worst antenna ratio, stricter deck | under 200 | 194.8 | 199.7 (Metal2, in the top) |
| timing models against flat timing, three corners, edges of 0.03 to 0.4 ns and loads of 5 to 80 fF | 10 ps or 2% | | 5.9 ps worst of 11,754 |
| clock insertion and skew (slow), with fill | | 1.50 to 1.60 ns, 101 ps | 2.13 to 2.40 ns, 272 ps (flat) |
| latency, slice port to DAC port less D | at most 17 cycles | | 15 cycles (bench), both grades |
| samples per advancing cycle | 24 | | 24 (bench), both grades |
| DRC (kit deck, main and extra rules, density in the tile), LVS, router violations | none | none; LVS pass; 0 | none; LVS pass; 0 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 100%, 100% |
| spare cells (floorplan checks) | about 2% tile, 5% top | 13 groups, 2.11% | 19 groups, 5.35% |
| cells | planned 28,000 tile, 4,100 top | 13,569 synthesized, 15,177 placed | 2,155 synthesized, 7,841 placed |

The planned sizes were set from the first synthesis, and nothing was added to
reach them; the spare cells are part of the placed counts.

Changes against release 1.3 (release 1.2's layout, run r21, and this release's run r27):

| Figure | Release 1.3 | Release 2.0 |
| --- | --- | --- |
| functional clock of the layout's repairs | 7.407 ns | 6.666 ns, both grades signed off |
| segment enable | metal-only change on spare cells | in the RTL |
| top setup slack at 7.407 ns | +0.618 ns | +1.203 ns |
| flat setup with fill at 7.407 ns | +0.152 ns | +0.952 ns |
| one-cycle paths into the tiles, flat with fill | +0.485 ns at 7.407 ns | +2.234 ns at 6.666 ns |
| fill's cost on those paths | 0.60 ns | 0.10 ns |
| fill's largest change of a port figure | 348 ps | 299 ps |
| static drop, both levels | 0.620% | 0.751% (power at 150 MHz) |
| top placed cells, cell area | 7,236, 124,938 um2 | 7,841, 140,885 um2 |

Open and weak points:

- The top's cell area grew by 15% against the layout of run r25 (140,885 um2
  against 122,849), because the clock stage's repair, which in that layout
  resized the whole design for area after one failing endpoint, had no failing
  endpoint to start from (run r27). Nothing was done to win it back.
- The groups' reset bypass takes the top synchronizer's output, not `rst_n`,
  because the sign-off gate-level simulation in Verilator 5.046 failed the
  reset runs with the other forms while the RTL passed; why the simulator
  computes those forms wrongly was not traced (run r27).
- tool: the sign-off command's extraction leaves the fill out, whatever the
  database holds, so its timing and power figures are without fill; tried
  again with version 1.6d in run r27, it read the same wires from the filled
  tile as the project's extraction without fill. The project's own extraction
  with the fill stands in for the flat timing, the timing models and the
  hand-off SPEF; the command fails no item for it, so no pending row is
  listed.
- The project counts fill as grounded metal, which overstates its coupling.
  Counted so, the fill moves a port figure by up to 299 ps and the flat clock
  insertion by up to 45 ps (`make fill-effect`, run r27). The tile's Metal2 and Metal3,
  whose fill is at its densest, give up the spacing from clock and one-cycle
  nets.
- The flow times and repairs the 150 MHz and shift modes; the 135 MHz grade is
  judged on the same layout and is not repaired for on its own.
- The top's own layout reads the tile's abstract without its TopMetal
  obstructions, since the grid generator cuts a strap at any obstruction on its
  layer; the grid stage's own lane check holds the straps to the full abstract,
  and the sign-off command's routing check reads the full one.
- The top's static drop counts each tile as a block drawing the power of its own
  run, with the supply fed at the strap ends on the L's outer edges.
- The equivalence of the final netlists with the RTL rests on random cycles for
  the multiplier compare points that the proof did not close (the `rtl` check's
  note).
- The hold proof treats the multipliers' outputs as free values and leaves the
  reset out; the hold comparison's locked testbench almost never writes the
  segment enable, so the segment enable under hold rests on the proof and the
  main testbench's segment runs.
- The stricter antenna deck finds no marker, but its margin is small: the worst
  gate reaches a metal ratio of 199.7 of 200, on Metal2 in the top, near the
  first tile group's registers (run r27).
- At a release the tile's mutants count only the top's bench of the tile's
  design file; the tile's own testbench counts only in a normal run.
- The top's design file runs six base runs and the six segment enable runs;
  the other six base runs are the top's extra bench, which does not count at a
  release. The tile's design file runs all twelve base runs on the whole top.
- The sign-off command lists the test-mode reset bypass as a crossing taken on
  its reason, not verified; its recovery and removal are timed.
- Two testbenches carry simulator workarounds for Verilator 5.046 (a handle for
  shared state, and inputs driven a fraction of a period after the edge).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels at 135 MHz and the design and bench checks at 150 MHz,
synthesizes and places the tile, proves its placed netlist equal to the RTL,
runs the early constraint checks of both levels at 150 MHz, synthesizes and
places the top, holds both placed designs to their floorplan and scan targets
(and shows that each of those checks fails on a bad input), runs the bounded
hold proof and the hold comparison, and shows the hold comparison, the tile's
testbench and the main testbench failing on broken variants. It prints one line
a step and `N passed, N failed` at the end (19 steps; 10 minutes on a clean
clone of commit b4ba02d, beside a sign-off run).

| Command | Result |
| --- | --- |
| `make sim`, `make sim-verilator` | the twelve bench runs of the design file in the simulator, or in Verilator |
| `make place-tile`, `make layout-tile` | the tile through detailed placement, or through routing, fill, GDS and views |
| `make place-top`, `make layout-top` | the top through detailed placement, or through routing, fill, GDS and views |
| `make fill-tile`, `make fill-top` | a level's fill stage alone: the filled GDS and the database with the metal fill |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists, and the SDC of both grades |
| `make sim-tile` | the tile's own testbench in the simulator |
| `make sim-broken-segment` | the seven broken variants of the segment enable, each failing the bench runs that it names |
| `make proof` | the bounded hold proof (`make proof-fail` shows it failing on broken variants) |
| `make hold-compare` | DAC samples of two copies with and without hold patterns (`make hold-compare-fail`) |
| `make checks` | the project's own checks on the final layouts, at 150 MHz and flat timing at 135 MHz |
| `make fill-effect` | flat timing and the port figures with and without the fill, side by side |
| `make decks` | the stricter antenna deck, its margin run with lowered limits, and the density rules on both filled GDS files |
| `make test-checks` | each project check on a bad input on which it must fail |
| `make doc-images` | the layout pictures in `doc/images`, scaled from the final layouts' pictures |
| `make release-digests`, `make check-release` | the digests of both levels' final DEF and GDS, written once for a release, and the rebuilt layouts held to them |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on `kdp_tile`, `kdp_tile_150`, `kdp_top` and `kdp_top_150`, the checks and the decks (`SIGNOFF_FLAGS=--record` or `--release` passes on to the command) |

Every stage saves its database under `build/` and reruns only when the content
of its inputs changes. `build/` can be a link to a cache folder. Every job runs
at `THREADS` threads, 8 unless make is given another count. Placement and
routing repeat exactly only at the same count, so every layout stage takes that
one count.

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
| `constraints/` | SDC by level, mode and grade |
| `designs/` | the tile's design file |
| `flow/` | layout scripts, one a stage, for the tile, the top and both |
| `scripts/` | the project's own sign-off checks and floorplan checks |
| `signoff/` | sign-off configurations of both grades, their shared parts, and the locked limits |
| `runs/` | the table of runs, a record of each run that decided something, the recorded figures and the release's layout digests |
| `tools/` | everything that names the team's four programs |
| `tests/cases/` | bad inputs on which the project's checks are seen to fail, and the segment enable's broken variants |
