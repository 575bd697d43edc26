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

The picture shows the routed top of release 2.2 (run r37), with the six tiles,
the seven SRAMs and the empty notch; the fill is left out of the picture, and
the tiles show their obstructions on Metal5.

## Status

Release 2.1 recovers power at the 150 MHz grade with the function, ports,
outline, macros and pins of release 2.0. It is commit 9d72e66, which records
run r31 (`--record` at both grades on the layouts of commit fc63a3c). In run
r31:

- `kdp_tile`, `kdp_tile_150`, `kdp_top` and `kdp_top_150`: SIGNOFF PASS on the
  same layouts (28, 28, 30 and 30 checks passed), with the locked power goals
  of the 150 MHz grade met: 17.586 of 17.6 mW a tile and 149.445 of 152 mW for
  the block at the workload.
- Every project check and deck passed at 150 MHz, and flat timing at 135 MHz,
  except `fill-effect`, whose reader did not take the clock checks' new slew
  column; mended, it passed on the same build (run r31).

Run r32 was `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of
commit 9d72e66, with an empty build folder and the locked limits beside it.
The rebuilt layouts equalled the committed digests byte for byte, and all 30
steps passed in 76 minutes: SIGNOFF PASS for `kdp_tile` and `kdp_tile_150`
(29 checks each) and for `kdp_top` and `kdp_top_150` (31 each), every project
check, every deck and the power tables. The commits after 9d72e66 change only
the README, the run records and one broken variant's patch (commit 7551ad2),
which CI on the release commit had refused for applying with an offset.

Release 2.0 is commit b4ba02d and builds from it with `make signoff`, judged
against the locked limits of its time. Under the present limits its layouts
fail the two power goals (18.93 and 162.55 mW, run r27). Releases 1.2
(commit 5fbf02c) and 1.3 (commit 48fcbbc) build from their commits in the same
way.

Release 2.1 is a new mask set. Against release 2.0 it

- builds the tile's clock tree of inverters and buffers, with its leaves aimed
  at 110 ps at the slow corner under the 150 ps clock-pin limit, and gives the
  top's tree the same limit;
- builds the tile's products with a radix-4 Booth multiplier and a Dadda tree
  of its own, each product registered in the same stage as before, and shows
  each width equal to the plain product over every operand pair in CI;
- recovers power after the hold repair, as a step of its own at the tile's
  clock tree stage and the top's clock stage, in both modes, with the
  hand-built SRAM clock buffers and pads, tile clock pads and scan-enable and
  reset trees kept out of it;
- loads each tile group's tap fields only at a tap write to one of its tiles,
  and the feeders' payload word only at an address or data write, so the long
  wires to the tiles and the feeders stay still while the stream flows.

Every port is cycle-for-cycle as in release 2.0: the locked testbenches pass
unchanged, with a latency of 15 cycles and 24 samples per advancing cycle.

## Targets and results

Figures are from run r31 (`--record`) on the layouts of commit fc63a3c, and
run r32 rebuilt the same layouts and gave the same figures. The
sign-off command's timing and power leave the fill out, since its extraction
does not read it; the flat timing rows are the project's own extraction with
the fill.

| Target | Limit | `kdp_tile` | `kdp_top` |
| --- | --- | --- | --- |
| clock, 150 MHz grade (slow, 1.08 V, 125 C, 5% OCV, 220 ps) | 6.666 ns | setup slack +0.457 ns | setup slack +0.444 ns |
| clock, 135 MHz grade, same layouts | 7.407 ns | setup slack +1.198 ns | setup slack +1.185 ns |
| hold (slow and fast, 50 ps) | no negative slack | +0.187 / +0.052 ns | +0.387 / +0.124 ns |
| scan shift and capture at the shift clock, recovery and removal of `rst_n` | 20.0 ns | setup +3.125 ns | setup +4.871 ns |
| flat timing across both levels, with fill, 150 / 135 MHz | no negative slack | | setup +0.402 / +1.143 ns, hold +0.063 ns |
| flat timing in the shift mode, with fill | no negative slack | | setup +2.587 ns |
| `hold_q`, taps, coefficient control and reset into every tile, flat with fill at 6.666 ns | one cycle | | setup +1.945 ns, hold +0.372 ns |
| slice input, control input, DAC output budgets | 2.96, 4.07, 2.59 ns | | met in both grades (sign-off `sdc`, `slack`) |
| power at the workload, 150 MHz (typical, goal) | 17.6 mW a tile, 152 mW the block | 17.586 mW | 149.445 mW, tiles and SRAMs included |
| power at the workload, 135 MHz (typical) | | 15.827 mW | 134.510 mW |
| power in steady streaming, 150 / 135 MHz (`make power-stream`) | | 21.119 / 19.006 mW | 177.524 / 159.780 mW |
| clock-pin slew, slow / fast corner | 150 ps | 97 / 40 ps | 97 / 40 ps (flat) |
| clock insertion and skew (slow), with fill | | 1.19 to 1.25 ns, 62 ps | 1.88 to 2.17 ns, 288 ps (flat) |
| notch | 30% of the bounding rectangle | | 30.0000% |
| outline (goal) | 384,900 to 385,100 um2; 7,773,000 to 7,775,700 um2 | 384,998 um2 | 7,774,357 um2 |
| static IR drop, power at 150 MHz | 3% (1.8% tile, 1.2% top) | 0.114% | 0.508% |
| static drop, both levels together, 150 MHz | 3% | | VDD 0.621%, VSS 0.516% |
| density, project deck | kit's minima and maxima | met on every layer | met over the L |
| stricter antenna deck | no marker | 0 | 0 |
| worst antenna ratio, stricter deck | under 200 | 178.3 | 196.3 (Metal3, in the top) |
| timing models against flat timing, three corners, edges of 0.03 to 0.4 ns and loads of 5 to 80 fF | 10 ps or 2% | | 5.5 ps worst of 11,754 |
| latency, slice port to DAC port less D | at most 17 cycles | | 15 cycles (bench), both grades |
| samples per advancing cycle | 24 | | 24 (bench), both grades |
| DRC (kit deck, main and extra rules, density in the tile), LVS, router violations | none | none; LVS pass; 0 | none; LVS pass; 0 |
| coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| mutants caught, all and control | 85%, 70% | 100%, 100% | 96.7%, 100% |
| spare cells (floorplan checks) | about 2% tile, 5% top | 13 groups, 2.07% | 18 groups, 5.22% |
| cells | planned 28,000 tile, 4,100 top | 13,553 synthesized, 14,945 placed | 2,322 synthesized, 7,234 placed |

Power by part at 150 MHz, at the workload, in mW (`make power-split`, runs r29
and r31):

| Part | Release 2.0 | Release 2.1 |
| --- | --- | --- |
| tile: flip-flops | 9.494 | 9.480 |
| tile: clock tree | 3.150 | 2.332 |
| tile: other logic | 5.151 | 4.870 |
| tile: repair, hold and port buffers, clock gates | 1.135 | 0.904 |
| one tile | 18.931 | 17.586 |
| top: SRAMs | 28.546 | 27.559 |
| top: flip-flops | 9.254 | 8.968 |
| top: repair buffers | 5.703 | 2.462 |
| top: clock tree, SRAM clock buffers and pads included | 3.949 | 3.618 |
| top: hold buffers | 0.594 | 0.409 |
| top: port buffers, clock gates, other logic, fill | 0.921 | 0.910 |
| top's own cells and SRAMs | 48.968 | 43.926 |
| block, six tiles at the tile run | 162.551 | 149.445 |
| block in steady streaming | 192.599 | 177.524 |

Each lever's saving at 150 MHz, with that lever left out of the release's
commit, at the workload and in steady streaming, in mW (run r30):

| Lever | Tile, workload | Tile, streaming | Top's own, workload | Top's own, streaming |
| --- | --- | --- | --- | --- |
| clock trees for the slew limit | 0.836 | 1.007 | -0.105 | -0.125 |
| Booth multipliers and Dadda trees | 0.275 | 0.337 | 0.293 (noise) | 0.254 (noise) |
| power recovery after hold | 0.037 | 0.045 | 0.963 | 1.016 |
| still tap fields and payload word | 0.174 | 0.173 | 3.734 | 4.300 |

The figure is the sign-off
command's: activity from the zero-delay run of the locked workload, typical
corner, without the fill, so neither glitches nor the fill's capacitance is in
it, and no lever is credited with them.

Changes against release 2.0 (run r27 and this release's run r31):

| Figure | Release 2.0 | Release 2.1 |
| --- | --- | --- |
| tile setup slack at 6.666 ns | +0.274 ns | +0.457 ns |
| top setup slack at 6.666 ns | +0.462 ns | +0.444 ns |
| flat setup with fill at 6.666 ns, flat hold | +0.211 ns, +0.102 ns | +0.402 ns, +0.063 ns |
| one-cycle paths into the tiles, flat with fill | +2.234 ns | +1.945 ns |
| tile insertion delay, slow, with fill | 1.50 to 1.60 ns | 1.19 to 1.25 ns |
| fill's largest change of a port figure | 299 ps | 434 ps |
| static drop, both levels | 0.751% | 0.621% |
| top placed cells, cell area | 7,841, 140,885 um2 | 7,234, 122,704 um2 |
| worst antenna ratio in the top | 199.7 | 196.3 |

Open and weak points:

- The power goals are met on the sign-off command's figure, which counts all
  six tiles at `u_tile0`'s activity. Each tile at its own activity draws
  17.59 to 18.65 mW, and the block 153.80 mW at the workload at 150 MHz, over
  the 152 mW goal (`make power-stream`, run r31). The tile's margin on its
  goal is 14 uW.
- The long wires across the L are buffered by the repairs and sized down by
  the recovery, not by a plan of repeater size and spacing for each class of
  net. Their repeaters draw 2.46 mW at 150 MHz, half of it on the broadcast
  data to the tiles (run r30).
- The top's tree builder is not given its cells, so whether it builds
  inverters depends on the netlist, and the top's tree lever saves nothing
  beyond the layouts' noise of about 0.3 mW (run r30).
- Hold is repaired by buffers where it fails: 504 in the top, 210 of them on
  the DAC word outputs and 72 on the turn delay's write data. No class of path
  was changed at its cause to need fewer.
- The new multipliers save 0.28 mW a tile, not the 0.5 mW planned, since
  synthesis already built the plain products as radix-4 Booth multipliers;
  they are 2.7% larger in area and lengthen the tile's insertion delay by
  0.09 ns (run r30).
- At release 2.1 one mutant in the top's run survived (96.7%): a stuck-at in
  the +2 decode of Booth digit 1 of `u_tile1`'s equalizer tap 3, which the main
  testbench never drives in that tile. The top's digit bench, an extra bench
  that gives every Booth digit value at every position of every product in
  every tile, now catches it, and the top catches 30 of 30 in a normal run
  (run r35). At a release the command counts the design file's runs alone,
  which still catch 29 of 30.
- The fill moves a port figure by up to 434 ps (299 ps in release 2.0) and the
  flat clock insertion by up to 77 ps, counted with the fill as grounded
  metal, which overstates its coupling (`make fill-effect`, run r31).
- tool: the sign-off command's extraction leaves the fill out, whatever the
  database holds, so its timing and power figures are without fill. The
  project's own extraction with the fill stands in for the flat timing, the
  timing models and the hand-off SPEF; the command fails no item for it, so no
  pending row is listed.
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
- The equivalence of the final netlists with the RTL rests on random cycles for
  the multiplier compare points that the proof did not close (the `rtl` check's
  note).
- The hold proof cuts the multipliers' outputs to free values and leaves the
  reset out; the hold comparison's locked testbench almost never writes the
  segment enable, so the segment enable under hold rests on the proof and the
  main testbench's segment runs.
- At a release the tile's mutants count only the top's bench of the tile's
  design file; the tile's own testbench counts only in a normal run.
- The top's design file runs six base runs and the six segment enable runs;
  the other six base runs and the two digit runs are the top's extra benches,
  which do not count at a release. The tile's design file runs all twelve base runs on the whole top.
- The sign-off command lists the test-mode reset bypass as a crossing taken on
  its reason, not verified; its recovery and removal are timed.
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
and the hold comparison, checks the tile's multiplier over every
operand pair, and shows the hold comparison, the multiplier check, the power
split, the tile's testbench, the digit bench and the main testbench failing on
bad inputs. It prints one line a step and `N passed, N failed` at the end
(23 steps; the 22 before the digit bench took 15 minutes on a clean clone of
commit 0c83f6a).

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
