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

The picture shows the routed top of release 2.3 (run r40), with the six tiles,
the seven SRAMs and the empty notch; the fill is left out of the picture, and
the tiles show their obstructions on Metal5.

## Status

Release 2.3 times the reset's assertion into the SRAMs and meets it, with the
function, ports, outline, macros, pins, pipeline depth, `EQ_TAPS` and tile
layout of release 2.2. It is commit 376598d, which records run r40
(`--record` at both grades). In run r40:

- `kdp_tile`, `kdp_tile_150`, `kdp_top` and `kdp_top_150`: SIGNOFF PASS on the
  same layouts (28, 28, 30 and 30 checks passed), with the locked power goals
  of the 150 MHz grade met: 14.158 of 16.8 mW a tile and 128.020 of 144 mW for
  the block at the workload.
- The project's power check at each tile's own activity passed: the heaviest
  tile, `u_tile1`, draws 15.223 mW and the block counted that way 132.186 mW.
- 29 of 30 steps of `make signoff` passed. The top's timing models failed,
  because the views stage timed through the clear arcs as the layout's
  stages do; with the arcs off at that stage (commit 9a304f5) the views were
  written again from the same layout and `make check-models` passed.

Run r41 was `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit 376598d, with an empty build folder and the locked limits beside it.
The rebuilt layouts equalled the committed digests byte for byte, and all 31
steps passed in 76 minutes: SIGNOFF PASS for `kdp_tile` and `kdp_tile_150`
(29 checks each) and for `kdp_top` and `kdp_top_150` (31 each), every project
check, the timing models and the reset's assertion into the SRAMs among them,
every deck, the power tables and the power check at each tile's own activity.
The commits after 376598d change only the README and the run records.

Release 2.2 is commit 6f4c07c, and run r38 built it from a clean checkout
with every step passing. Under the flat timing of release 2.3 its layout
fails the reset's assertion into the SRAMs by 2.760 ns at 150 MHz and
2.019 ns at 135 MHz (run r39). Releases 2.1 (commit 9d72e66), 2.0 (commit
b4ba02d), 1.2 (commit 5fbf02c) and 1.3 (commit 48fcbbc) build from their
commits with `make signoff`, judged against the locked limits of their time.

Release 2.3 is a new mask set of the top; the tile's DEF and GDS are release
2.2's byte for byte. Against release 2.2 the top's flow

- times through the registers' clear arcs in every stage, so that its repairs
  see the reset's assertion into the registers at the SRAM pins as a one-cycle
  path, and writes the timing models without them;
- builds the reset tree of `sg13g2_buf_8` and keeps it whole against the
  repairs, as the scan enable's tree is kept.

The RTL and the constraints are unchanged, so every port is cycle-for-cycle as
in release 2.2: the locked testbenches pass unchanged, with a latency of 15
cycles and 24 samples per advancing cycle. The flat timing now times the
reset's assertion through the clears into every SRAM pin, at both corners, at
150 and 135 MHz and in the shift mode, and fails `make signoff` on a negative
slack.

## Targets and results

Figures are from run r40 (`--record`) on the layouts of release 2.3; the
timing models' row is from its rerun of the views. The
sign-off command's timing and power leave the fill out, since its extraction
does not read it; the flat timing rows are the project's own extraction with
the fill.

| Target | Limit | `kdp_tile` | `kdp_top` |
| --- | --- | --- | --- |
| clock, 150 MHz grade (slow, 1.08 V, 125 C, 5% OCV, 220 ps) | 6.666 ns | setup slack +0.345 ns | setup slack +0.541 ns |
| clock, 135 MHz grade, same layouts | 7.407 ns | setup slack +1.086 ns | setup slack +1.282 ns |
| hold (slow and fast, 50 ps) | no negative slack | +0.207 / +0.048 ns | +0.276 / +0.059 ns |
| scan shift and capture at the shift clock, recovery and removal of `rst_n` | 20.0 ns | setup +3.199 ns | setup +7.349 ns |
| flat timing across both levels, with fill, 150 / 135 MHz | no negative slack | | setup +0.287 / +1.028 ns, hold +0.069 ns |
| flat timing in the shift mode, with fill | no negative slack | | setup +2.221 ns |
| `hold_q`, taps, coefficient control and reset into every tile, flat with fill at 6.666 ns | one cycle | | setup +2.787 ns, hold +0.341 ns |
| reset's assertion through the clears into every SRAM pin, flat with fill, 150 / 135 MHz | one cycle | | setup +0.362 / +1.103 ns, hold +0.856 ns |
| the same in the shift mode, from `rst_n` | no negative slack | | setup +5.108 ns, hold +1.078 ns |
| slice input, control input, DAC output budgets | 2.96, 4.07, 2.59 ns | | met in both grades (sign-off `sdc`, `slack`) |
| power at the workload, 150 MHz (typical, goal) | 16.8 mW a tile, 144 mW the block | 14.158 mW | 128.020 mW, tiles and SRAMs included |
| power at each tile's own activity, 150 MHz (`make power-own`) | 16.8 mW a tile, 144 mW the block | 14.159 to 15.223 mW | 132.186 mW |
| power at the workload, 135 MHz (typical) | | 12.742 mW | 115.229 mW |
| power in steady streaming, 150 / 135 MHz (`make power-stream`) | | 17.023 / 15.320 mW | 151.963 / 136.776 mW |
| clock slew at every pin of the clock network, both modes, slow / fast | 150 ps | 134 / 61 ps | 134 / 67 ps (flat) |
| clock insertion and skew (slow), with fill | tile's must not grow | 1.10 to 1.22 ns, 123 ps | 1.82 to 2.05 ns, 235 ps (flat) |
| static drop, both levels together, 150 MHz | 3% | | VDD 0.533%, VSS 0.435% |
| density, project deck | kit's minima and maxima | met on every layer | met over the L |
| stricter antenna deck | no marker | 0 | 0 |
| worst antenna ratio, stricter deck | under 200 | 156.3 | 198.7 (Metal4, in the top) |
| timing models against flat timing, three corners | 10 ps or 2% | | 10.9 ps worst of 11,754 |
| latency, slice port to DAC port less D | at most 17 cycles | | 15 cycles (bench), both grades |
| samples per advancing cycle | 24 | | 24 (bench), both grades |
| DRC, LVS, router violations | none | none; LVS pass; 0 | none; LVS pass; 0 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control, normal run (design file alone) | 85%, 70% | 100% (96.7%), 100% | 100% (96.7%), 100% |
| spare cells (floorplan checks) | about 2% tile, 5% top | 11 groups, 1.99% | 17 groups, 5.26% |
| starting utilization in the frozen outline | 54% tile, 52% top | 48.07% | 52% (unchanged outline) |
| cells | planned 28,000 tile, 4,100 top | 12,277 synthesized, 13,527 placed | 2,322 synthesized, 6,762 placed |

Power by part at 150 MHz, at the workload, in mW (`make power-split` and
`make power-own`, runs r31, r37 and r40):

| Part | Release 2.1 | Release 2.2 | Release 2.3 |
| --- | --- | --- | --- |
| tile: flip-flops | 9.480 | 6.654 | 6.654 |
| tile: clock tree | 2.332 | 1.854 | 1.854 |
| tile: other logic | 4.870 | 4.561 | 4.561 |
| tile: repair, hold and port buffers, clock gates | 0.904 | 1.089 | 1.089 |
| one tile, `u_tile0`'s activity | 17.586 | 14.158 | 14.158 |
| top: SRAMs | 27.559 | 27.559 | 27.559 |
| top: flip-flops | 8.968 | 8.873 | 8.888 |
| top: repair buffers | 2.462 | 1.951 | 2.129 |
| top: clock tree, SRAM clock buffers and pads included | 3.618 | 3.501 | 3.410 |
| top: hold buffers | 0.409 | 0.284 | 0.150 |
| top: port buffers, clock gates, other logic, fill | 0.910 | 0.867 | 0.936 |
| top's own cells and SRAMs | 43.926 | 43.037 | 43.071 |
| block, six tiles at `u_tile0`'s activity | 149.445 | 127.985 | 128.020 |
| block, each tile at its own activity | 153.795 | 132.150 | 132.186 |
| block in steady streaming, each tile at its own | 182.545 | 156.788 | 156.834 |

Each tile at its own activity at 150 MHz, in mW (`make power-own`, runs r33
and r37; release 2.3's tiles are release 2.2's, and run r40 gives the same
figures):

| Tile | Workload, 2.1 | Workload, 2.2 | Streaming, 2.1 | Streaming, 2.2 |
| --- | --- | --- | --- | --- |
| `u_tile0` | 17.587 | 14.159 | 21.119 | 17.023 |
| `u_tile1` | 18.652 | 15.223 | 22.407 | 18.312 |
| `u_tile2` | 18.047 | 14.444 | 21.658 | 17.362 |
| `u_tile3` | 18.566 | 15.124 | 22.296 | 18.193 |
| `u_tile4` | 18.529 | 15.161 | 22.249 | 18.232 |
| `u_tile5` | 18.332 | 14.887 | 22.005 | 17.888 |

Each lever's saving at 150 MHz, in mW (run r36). The tile lever is release 2.1's
tile against release 2.2's; each top lever is left out of release 2.2 alone.

| Lever | Workload | Streaming |
| --- | --- | --- |
| carry-save sums, `u_tile0` / `u_tile1` | 3.428 / 3.429 | 4.096 / 4.095 |
| top: planned long wires | 0.346 | 0.408 |
| top: load multiplexers at the stream word's source | 0.442 | 0.467 |
| top: hold at its cause | 0.290 | 0.301 |
| top: tree cells named to the builder | 0.000 | 0.000 |

The figure is the sign-off command's: activity from the zero-delay run of the
locked workload, typical corner, without the fill, so neither glitches nor the
fill's capacitance is in it, and no lever is credited with them. Each top
lever's saving is about the size of the 0.3 mW that layouts differ by, and run
r36 splits it by the cells that carry it.

Open and weak points:

- The tile's cells fill 48.07% of its frozen outline after the scan swap, under
  the 54% that the requirements set as the starting utilization, because the
  outline must stay while the carry-save sums take 20,500 um2 out of the
  tile. The floorplan check holds the utilization to at most 55%.
- tool: the sign-off command times no path through a clear or set arc, so the
  reset's assertion into the SRAMs rests on the project's flat timing of both
  levels alone. The flat timing's other classes leave the arcs out, as sign-off
  does, so the clears' paths into registers and ports other than the SRAMs are
  timed only by the top's own flow, with the tiles as their timing models.
- No simulation shows the reset's assertion missing on release 2.2's layout: a
  gate-level run with the slow and fast corners' delays (run r39, its bench not
  kept) wrote no coefficient wrong, because the misses lie within the on-chip
  variation and uncertainty of the constraints and the kit's SRAM model checks
  its pins' timing only while its enable is high. The flat timing is the check
  that fails on that layout, and no project testbench gained a test for it.
- Hold at its cause is reached only in part. The top holds 210 hold buffers
  (0.150 mW; 327 in release 2.2). Run r36 counted their classes on release
  2.2, 147 on the DAC words, placed by the top's route stage, which times the
  DAC outputs' hold against another reference register than sign-off does, and
  72 on the turn delay's write data; they were not counted again on release
  2.3.
- The top's hold margins are thin: +0.059 ns at sign-off and +0.069 ns flat,
  since the repair aims at 0.03 ns.
- The top's long nets use one repeater size (`sg13g2_buf_4`); the classes'
  slack is read but does not choose the size. The top's other long nets are not
  planned, and its reset tree is built by place, not by the wires' plan.
- Keeping the reset tree whole and timing the clears cost the top 5,728 um2
  of cell area (125,397 um2, 4.8%) and 0.035 mW.
- Sizing the top's clock drivers undid some of the tree builder's balance: the
  flat skew at the slow corner is 235 ps (288 ps in release 2.1), and the
  tile's own 123 ps (62 ps), while both trees meet the slew limit.
- The stricter antenna deck's worst ratio in the top is 198.7 of 200.
- The fill moves a port figure by up to 370 ps and the flat clock insertion by
  up to 63 ps, counted with the fill as grounded metal, which overstates its
  coupling (`make fill-effect`, run r40).
- tool: the sign-off command's extraction leaves the fill out, whatever the
  database holds, so its timing and power figures are without fill; tried again
  with the command's version 1.6d in run r40, with the same result. The
  project's own extraction with the fill stands in for the flat timing, the
  timing models and the hand-off SPEF; the command fails no item for it, so no
  pending row is listed.
- The compressor tree proof goes column by column and stage by stage, since no
  solver closed a whole tree; it reads the tree's own plan and fails, never
  passes, if the tree is reshaped. The checks of the constant rows are decided
  by constant folding, and the proofs are of the RTL, with the netlists held to
  it by the equivalence checks.
- The top's digit bench counts for the mutants in a normal run only. At a
  release the design file's runs alone give 96.7% in the top (runs r38 and
  r40): the survivor is the +2 partial-product term stuck at 0 in product 0 of
  `u_tile4`'s equalizer phase 2, which the main testbench never drives there
  and the digit bench catches. A digit of +2 can't occur at the lowest
  position, and the bench's multiplicands are multiples of 16 or 256.
- The power check at each tile's own activity judges the figures that the
  streaming power run leaves, tied to them by the layouts' digests; the
  135 MHz grade has no goal at each tile's own activity.
- The flow times and repairs the 150 MHz and shift modes; the 135 MHz grade is
  judged on the same layout and is not repaired for on its own.
- The groups' reset bypass takes the top synchronizer's output, not `rst_n`,
  because the sign-off gate-level simulation in Verilator 5.046 failed the
  reset runs with the other forms while the RTL passed; why was not traced
  (run r27).
- The top's own layout reads the tile's abstract without its TopMetal
  obstructions, since the grid generator cuts a strap at any obstruction on its
  layer; the grid stage's own lane check holds the straps to the full abstract,
  and the sign-off command's routing check reads the full one.
- The top's static drop counts each tile as a block drawing the power of its own
  run, with the supply fed at the strap ends on the L's outer edges.
- The hold proof cuts the compressor trees' outputs to free values and leaves
  the reset out; the hold comparison's locked testbench almost never writes the
  segment enable, so the segment enable under hold rests on the proof and the
  main testbench's segment runs.
- At a release the tile's mutants count only the top's bench of the tile's
  design file; the tile's own testbench counts only in a normal run. Its
  survivor there (96.7%, runs r38 and r40) is the enable of a coefficient
  shadow gate stuck at 1, which the tile testbench's `rows` run catches.
- The top's design file runs six base runs and the six segment enable runs;
  the other six base runs and the digit runs are the top's extra benches, which
  do not count at a release.
- The sign-off command lists the test-mode reset bypass as a crossing taken on
  its reason, not verified; its recovery and removal are timed.
- The clock checks find muxes by cell name, since the library marks none; the
  design has no clock mux.
- Two testbenches carry simulator workarounds for Verilator 5.046 (a handle for
  shared state, and inputs driven a fraction of a period after the edge), and
  so does the streaming power run (its bench's interface is made public).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels at 135 MHz and the design and bench checks at 150 MHz,
synthesizes and places the tile, proves its placed netlist equal to the RTL,
runs the early constraint checks of both levels at 150 MHz, synthesizes and
places the top, holds both placed designs to their floorplan and scan targets
(and shows that each of those checks fails on a bad input), runs the bounded
hold proof, the compressor tree proof (with its broken trees and constants)
and the hold comparison, checks each product's rows over every operand pair,
runs the tile at `EQ_TAPS` 2 and 3, and shows the hold comparison, the product
and tap-count checks, the power split, the power check at each tile's own
activity, the tile's testbench, the digit bench and the main testbench failing
on bad inputs. It prints one line a step and `N passed, N failed` at the end
(28 steps; 25 minutes on a clean clone of commit 376598d, beside run r41).

| Command | Result |
| --- | --- |
| `make sim`, `make sim-verilator` | the twelve bench runs of the design file in the simulator, or in Verilator |
| `make place-tile`, `make layout-tile` | the tile through detailed placement, or through routing, fill, GDS and views |
| `make place-top`, `make layout-top` | the top through detailed placement, or through routing, fill, GDS and views |
| `make fill-tile`, `make fill-top` | a level's fill stage alone: the filled GDS and the database with the metal fill |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists, and the SDC of both grades |
| `make sim-tile` | the tile's own testbench in the simulator |
| `make sim-digits` | the top's digit bench in the simulator (`make test-sim-digits` shows it failing on a broken digit decode) |
| `make sim-broken-segment` | the seven broken variants of the segment enable, each failing the bench runs that it names |
| `make proof` | the bounded hold proof (`make proof-fail` shows it failing on broken variants) |
| `make proof-trees` | the proof that every compressor tree keeps the weighted sum of its rows, and the check of every sum's constant row, in the matrix and at `EQ_TAPS` 2, 3 and 4 (`make proof-trees-fail`) |
| `make products` | each product's Booth rows and constant share, and the product alone through the tree, at 8x8 (18 bits) and 10x10 (22 bits) over every operand pair (`make products-fail`) |
| `make sim-tile-taps` | the tile at `EQ_TAPS` 2 and 3 with an idle stream and its own bench runs, against the model at the same count (`make sim-tile-taps-fail`) |
| `make power-split`, `make power-stream` | each sign-off run's power by part and by unit, and both levels' power on the workload and in steady streaming at both grades |
| `make power-own` | each tile at its own activity and the block counted that way against the 150 MHz power goals, after `make power-stream` |
| `make hold-compare` | DAC samples of two copies with and without hold patterns (`make hold-compare-fail`) |
| `make checks` | the project's own checks on the final layouts, at 150 MHz and flat timing at 135 MHz |
| `make fill-effect` | flat timing and the port figures with and without the fill, side by side |
| `make decks` | the stricter antenna deck, its margin run with lowered limits, and the density rules on both filled GDS files |
| `make test-checks` | each project check on a bad input on which it must fail |
| `make doc-images` | the layout pictures in `doc/images`, scaled from the final layouts' pictures |
| `make release-digests`, `make check-release` | the digests of both levels' final DEF and GDS, written once for a release, and the rebuilt layouts held to them |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on `kdp_tile`, `kdp_tile_150`, `kdp_top` and `kdp_top_150`, the checks, the decks and the power tables (`SIGNOFF_FLAGS=--record` or `--release` passes on to the command) |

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
| `doc/` | specification, interface, floorplan and clocking, integration notes, verification, hold proof, compressor tree proof, design review |
| `rtl/` | Verilog, one module per file |
| `model/`, `tb/` | reference models and the self-checking testbenches of the top and the tile, and the hold comparison |
| `formal/` | the bounded hold proof and the compressor tree proof |
| `constraints/` | SDC by level, mode and grade |
| `designs/` | the tile's design file |
| `flow/` | layout scripts, one a stage, for the tile, the top and both |
| `scripts/` | the project's own sign-off checks and floorplan checks |
| `signoff/` | sign-off configurations of both grades, their shared parts, and the locked limits |
| `runs/` | the table of runs, a record of each run that decided something, the recorded figures and the release's layout digests |
| `tools/` | everything that names the team's four programs |
| `tests/cases/` | bad inputs on which the project's checks are seen to fail, and the segment enable's broken variants |
