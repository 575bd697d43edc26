Keid-KDP verification
=====================

Keid-KDP is verified by its testbench and by the sign-off command at each level
and in both speed grades, and by a few checks of the project's own for what the
command does not measure.


Testbench
---------

Bench and model
~~~~~~~~~~~~~~~

``tb/kdp_tb.sv`` is the self-checking testbench of ``kdp_top``, written from the
Keid-KDP specification. The tiles are tested where they stand, as ``u_tile0`` to
``u_tile5`` inside the top, and ``kdp_tile`` has a second testbench at its own
ports (see Tile testbench). ``model/kdp_model.sv`` is the reference model, a
cycle model of the specification edge by edge, with the reset synchronizer, the
classification, the turn delay with its write count and realignment, the feeders,
the shadow and active matrices, both arithmetic stages and the collector. The
model tracks which coefficients are known, and the bench fails when an unknown
one could reach a DAC word.

After every rising edge the bench compares all 24 DAC samples and ``dac_valid``
with the model. The source behaves as the specification asks of the slice
processor. It repeats its word while it holds ``ctl_hold``, sends a ring position
word after every reset, and writes every coefficient before it raises
``ctl_fb_enable``. Idle and held cycles carry random or unknown tags and data.
Random numbers come from the bench's own generator, so a seed gives the same
stimulus in every simulator, and each run prints a signature of all driven values
and DAC words. The bench drives ``scan_en`` low and ``scan_in`` to zero, and
drives ``scan_mode`` only in the ``reset`` and ``segment_reset`` runs.

The bench has eighteen runs, twelve of the base function and six of the segment
enable. The sign-off command takes at most twelve runs from a design file, so
they are shared out as below.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Where
     - Runs
     - At a release
   * - ``design.json``, the top's design file
     - ``workload``, ``holds``, ``config``, ``feedback``, ``reset``,
       ``random`` and the six segment runs
     - counted by the bench check, coverage and mutants
   * - the top's extra bench (``signoff/kdp_top.shared.toml``)
     - ``offset``, ``taps``, ``tags``, ``directed``, ``random`` with seeds 2
       and 3
     - not counted, since the command counts an extra bench only outside a
       release
   * - the top's second extra bench, the digit bench (see Digit runs)
     - ``coefficient_digits``, ``tap_digits``
     - not counted
   * - ``designs/kdp_tile.json``, the tile's design file
     - the twelve base runs, on the whole top
     - counted by the tile's bench check

Every run is thus part of a bench check that counts at a release, at one level
or the other. The 150 MHz configurations read design files that make writes
from these two with the period of 6.666 ns (``make designs-150``), so the bench
runs at the clock of each grade, at 7.407 ns in ``function-top`` and
``function-tile`` and at 6.666 ns in ``function-top-150`` and
``function-tile-150``. The bench counts cycles, so a run gives the same cycles,
figures and signature at either period.

``make sim`` runs the design file's twelve runs in the four-state simulator and
``make sim-verilator`` in Verilator, which the sign-off command also uses. A run
passes when its last line is ``BENCH PASS``. The run takes ``+test=NAME``,
``+seed=N`` and ``+period_ns=T``.

Base runs
~~~~~~~~~

Cycles are from the four-state simulator at commit 7593a1c. A held edge is one
with ``hold_q`` high, after a hold cycle, a configuration word or a reset.

.. list-table::
   :header-rows: 1
   :widths: 13 51 12 12 12

   * - Run
     - Exercises
     - Cycles
     - Advancing
     - Held
   * - ``workload``
     - Sustained random data at D = 40 with about 2% idle words, 7,000 measured
       words. Gives the samples per cycle, the latency and the activity for
       power.
     - 8,999
     - 7,419
     - 1,581
   * - ``holds``
     - Holds of 1 to 17 cycles starting at 12% of the words, random words in
       30% of the held cycles, then one hold of each length from 1 to 17.
     - 7,074
     - 2,708
     - 4,367
   * - ``config``
     - Thirty random configuration packets with feedback enabled and holds
       (coefficient rows, taps, turn offsets including 255, ring positions,
       tags that select no feeder or tile, unused tags).
     - 5,513
     - 2,871
     - 2,643
   * - ``offset``
     - Turn offsets 0 to 7, 64, 130, 253, 254 and the refused 255, ring
       position words between them and at each of the four phases, and
       changes of D by +4, -4, -4, +8 and +8 with feedback enabled and a
       different matrix in every bucket, whose zeroed words and next two
       buckets are checked against values worked out by the bench.
     - 7,799
     - 3,056
     - 4,744
   * - ``feedback``
     - ``ctl_fb_enable`` toggled inside holds of 80 to 200 cycles, dropped and
       raised during a reload of all 1,536 coefficient words, and toggled at
       random.
     - 5,532
     - 1,404
     - 4,129
   * - ``reset``
     - Resets of the minimum 4 cycles in mid-traffic with a data, tap or ring
       position word in the first cycle taken, a longer reset, a reset under
       hold, resets inside coefficient bursts, then the same with
       ``scan_mode`` high (whole cycles and part of one cycle), and
       ``scan_mode`` rising between the top's and the tiles' reset.
     - 6,483
     - 4,327
     - 2,157
   * - ``taps``
     - The same tap writes followed by data and by holds, and 40 single tap
       writes with and without holds.
     - 2,955
     - 1,028
     - 1,928
   * - ``tags``
     - All coefficients written while ``ctl_hold`` comes at 25% of the words,
       idle cycles with configuration tags and unknown values, and a burst of 60
       rows with holds at 20% of the words.
     - 8,498
     - 1,619
     - 6,880
   * - ``directed``
     - Diagonal matrices and impulses at D = 0, 5 and 254 whose DAC words are
       worked out by hand, including saturation and the tail of taps 1 and 2.
     - 2,970
     - 1,400
     - 1,571
   * - ``random``, seeds 1 to 3
     - Twelve random phases each of holds, junk in held cycles, idle words,
       feedback toggles, resets of 4 to 7 cycles, holds of 18 to 120 cycles
       and random packets.
     - 5,264, 5,723, 6,608
     - 2,143, 2,357, 2,336
     - 3,122, 3,367, 4,273

All twelve pass in the four-state simulator. The six of the design file also
pass in Verilator and print the same signatures there.

Segment enable runs
~~~~~~~~~~~~~~~~~~~

Besides the comparison with the model, these runs check the enables against the
bench's own record of the 0x42 words that it sent. A segment disabled by a word
taken in cycle c must have a zero DAC word from cycle c + 4 until four cycles
after a word enables it again. Where a run names them, the other words must not
change at a held edge, ``dac_valid`` must follow the advancing edges, and every
enabled segment must show a non-zero word. The payload bits above the enables
carry random values. Cycles are from the four-state simulator at commit 7593a1c.

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 10 10

   * - Run
     - Exercises
     - Cycles
     - Advancing
     - Held
   * - ``segment_flow``
     - 0x42 words between data words with feedback enabled and about 2% idle
       words (review E1): each segment disabled alone, twelve random sets of
       enables, two words one data word apart, then all six enabled.
     - 2,563
     - 961
     - 1,603
   * - ``segment_hold``
     - A segment disabled just before a hold of 400 cycles, and another just
       before a reload of all 1,542 coefficient words and a ring position word
       (review E2). The disabled word is zero from cycle c + 4 and the other
       five keep their values over the 401 and 1,544 held edges.
     - 4,122
     - 595
     - 3,528
   * - ``segment_burst``
     - Eight packets of coefficient rows, a tap, a turn offset and a ring
       position with four 0x42 words inside, two of them back to back, beside
       words with tags 0x43, 0x46, 0x4a, 0x52, 0x62, 0xc2 and 0x02 whose
       payload would switch every segment, and holds at 15% of the words in
       every other packet.
     - 3,074
     - 1,066
     - 2,009
   * - ``segment_reset``
     - Resets of the minimum 4 cycles in mid-traffic with segments disabled,
       after which all six show samples again, a 0x42 word in the first cycle
       taken and in each of the last three cycles before ``rst_n`` falls, then
       with ``scan_mode`` high a 2-cycle reset and five resets within a cycle
       with a data, tap, ring position, idle or 0x42 word first.
     - 3,178
     - 1,526
     - 1,653
   * - ``segment_feedback``
     - A segment disabled while feedback is disabled stays zero when feedback
       returns, all six are enabled again under feedback disabled, feedback is
       toggled inside three holds of 60 to 120 cycles, and at random with ten
       random sets of enables.
     - 3,158
     - 1,336
     - 1,823
   * - ``segment_masks``
     - Enables 0x00 (payload 0xffffffc0) for about 380 cycles with a 30-cycle
       hold, ``dac_valid`` checked at every edge, then 0x3f (0x5a5a5a7f), 0x00
       and 0x3f around a hold, 0x00 written under feedback disabled
       (0x00000040) and 0x3f again (0x8000003f).
     - 2,541
     - 905
     - 1,637

All six pass in the four-state simulator and in Verilator, with the same
signature in both.

Each run was seen to fail on broken variants of the RTL, which are patches in
``tests/cases/segment_enable``. ``make sim-broken-segment``, a step of ``make
ci``, applies each variant to a copy of ``rtl/``, stops if a hunk needs an offset
or fuzz, runs the six segment runs in the four-state simulator, and fails unless
every run that the variant's ``fails:`` line names ends in ``BENCH FAIL``. A
crash, a time-out or the bench's watchdog counts as a miss. The first failure of
each is below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 20 24

   * - Variant
     - Change
     - Runs that fail
     - First failure
   * - ``late_write``
     - The enables are loaded from a second register stage, one edge late.
     - all six
     - ``segment_flow`` at cycle 1803, ``segment 0 is disabled, but its DAC
       word is 1705006033``
   * - ``gate_without_enable``
     - Each word's clock gate is enabled by ``~hold_q | ~fb_enable_q`` alone.
     - ``segment_hold``, ``segment_burst``, ``segment_masks``
     - ``segment_hold`` at cycle 1803, the first edge of the hold at which the
       word should be zero. ``segment_flow`` passes, because there the edge
       after each write advances.
   * - ``gated_register``
     - The enable register is clocked by word 0's gated clock.
     - all six
     - ``segment_flow`` at cycle 1803. ``segment_feedback`` passes its writes
       under feedback disabled and fails at the first write with feedback
       enabled (cycle 2105).
   * - ``loose_decode``
     - The strobe decodes ``tag[7:4]`` = 4 and ``tag[1]`` alone.
     - ``segment_burst``
     - Cycle 1771, four cycles after the first 0x43 word, which zeroed
       segment 0.
   * - ``synchronous_reset``
     - The enable register is reset synchronously.
     - ``segment_reset``
     - Cycle 2604, after the first reset within a cycle, which left segment 1
       disabled.
   * - ``write_needs_feedback``
     - The enables are written only while feedback is enabled.
     - ``segment_feedback``, ``segment_masks``
     - ``segment_feedback`` at cycle 1762, when feedback returns with the
       segment still enabled.
   * - ``valid_on_enables``
     - ``dac_valid`` is held low while every segment is disabled.
     - ``segment_masks``
     - Cycle 1703, ``dac_valid is 0 after an edge that advanced``.

Digit runs
~~~~~~~~~~

``tb/kdp_digit_tb.sv`` is a second testbench of ``kdp_top``. It takes the main
bench's stimulus, model and checks as they are, so all 24 DAC samples and
``dac_valid`` are compared with the model after every edge, and it drives only
the top's ports. Its two runs write taps and coefficients that give every
radix-4 digit value at every digit position of every product in every tile. The
recoded operand is the coefficient in the matrix (four digits) and the tap in
the equalizer (five digits), so each tile has 16 matrix and 16 equalizer
products to cover. The value +2 can't be formed at the lowest position, because
the bit below the operand is zero, which leaves 19 values for a matrix product
and 24 for an equalizer product.

The bench counts a digit value only where a change of that one digit must move
a DAC sample. Its product must be the one non-zero term of its sum, its
multiplicand a multiple of 16 in the matrix or of 256 in the equalizer, and its
sample inside the limits of 511 and -512. A matrix product also needs taps of
256, 0, 0, 0, which pass its sample through unchanged. A run fails if a value
was not counted, and names the tile, product, position and value. The runs print
no figures. Cycles are from Verilator.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 10 10

   * - Run
     - Exercises
     - Cycles
     - Advancing
     - Held
   * - ``coefficient_digits``
     - Taps 256, 0, 0, 0 in every tile and every feeder row from the
       coefficients 45, 30, -56, 99, -122, -128, 127, -1, 1, 85 and -86, which
       change with the bucket, row, column and tile. Then 340 words with one
       slice of 16, 32 or 48 of either sign, the column turning with each word.
     - 1,999
     - 419
     - 1,581
   * - ``tap_digits``
     - Coefficient 64 in row b mod 4 and column b / 4 mod 4 of bucket b, and
       words of slices +64 and -64, so that every cycle carries one sample of
       +256 or -256 and each equalizer output is one tap or its negative.
       Thirteen sets of taps drawn from 295, -331, -392, 394, 30, 256, -256,
       341, -342, 510, -510, 1 and -1 are written to all six tiles, each
       followed by 24 words.
     - 2,323
     - 431
     - 1,893

Both runs count for coverage and mutants in a normal sign-off run and not at a
release, since the bench is an extra bench of the top's configuration.
``make sim-digits`` runs them in the four-state simulator. ``make
test-sim-digits`` applies ``tests/cases/digits/plus_two_digit_one.patch``, which
reads the +2 of digit 1 as zero in every product, to a copy of the RTL and
fails unless both runs fail on DAC samples that differ from the model.

Figures
~~~~~~~

Each run prints ``FIGURE cycles N``. The workload run also prints the two
figures that the top's sign-off configuration holds to the specification's
limits.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Line
     - Measured
     - Limit
     - Source
   * - ``FIGURE samples_per_cycle``
     - 24
     - at least 24
     - workload run
   * - ``FIGURE latency_cycles``
     - 15
     - at most 17
     - workload run

The samples per cycle count DAC samples over the advancing cycles of the
measured window, and the run fails on any other count than 24. The latency is the
largest over the measured words from the slice port cycle to the DAC cycle, less
D, for words with no hold between.

Tile testbench
~~~~~~~~~~~~~~

``tb/kdp_tile_tb.sv`` drives ``kdp_tile`` alone, at its ports as the Keid-KDP
interface lists them in Tile ports, which allows more than the top's feeders
present. ``model/kdp_tile_model.sv`` is its reference model, a cycle model of
the tile's registers: the reset retiming register, the input register, the
shadow and active matrices, the three matrix and three equalizer stages with the
history, the output register and the tap bank, which is written at held edges
too. It takes rounding, saturation and the matrix product from the top's model.
After every rising edge the bench compares ``seg_data`` and ``seg_valid`` with
the model.

The bench drives ``coef_load`` low at every row index, and in held cycles it
presents other row words (stray words) than the one that is loaded at the next
advancing edge. Rows come in phase order with ``coef_swap`` on row 0, as from
the feeders, or in random order, and ``coef_swap`` comes only with a row 0
word. Inputs that the tile does not read in a cycle are driven unknown at
random: ``bcast_data`` and ``bcast_valid`` in held cycles, ``coef_data`` and
``coef_index`` with ``coef_load`` low, and the tap ports with ``tap_write``
low. The bench drives ``scan_en`` low and ``scan_in`` to zero.

The bench copies its data and control inputs to the tile's ports from a process
of its top module, 0.1 of a period after the falling edge. Verilator 5.046 does
not evaluate a clock gate's enable again after a write through a virtual
interface, and with the ports driven from the bench's class no shadow row was
ever loaded. ``rst_n`` and ``scan_mode`` are driven directly, for the resets
within a cycle.

``make sim-tile`` runs the five runs in the four-state simulator, and the
sign-off command of the tile runs them in Verilator as an extra bench, which
counts for coverage and mutants. Each run prints the same signature in both.

.. list-table::
   :header-rows: 1
   :widths: 18 58 12 12

   * - Run
     - Exercises
     - Cycles
     - Held
   * - ``rows``
     - Diagonal matrices and fixed slices, a junk row with ``coef_load`` low
       at each index, a held junk row at each index followed by another row,
       a row word presented through a hold and loaded at the next advancing
       edge, row 0 loaded with the swap, and tap writes at held and advancing
       edges. Each step is checked against words worked out by hand.
     - 311
     - 17
   * - ``resets``
     - Resets of 4 to 7 cycles in mid-traffic with a row load and a tap write
       from the last reset cycle to the first one taken, a reset under hold,
       a 40-cycle reset, then with ``scan_mode`` high resets of 1 to 3 cycles
       and three within a cycle, and ``scan_mode`` changing while the
       retiming register holds another level than ``rst_n``.
     - 1,505
     - 540
   * - ``mixed``, seeds 1 to 3
     - Twelve random phases each of holds of 1 to 20 cycles, stray words in
       held cycles, ``coef_load`` low in 5% to 50% of the rows, feeder or
       random row order, idle words, tap writes at any edge, unknown values
       on inputs that are not read, and resets of 4 to 7 cycles.
     - 4,310, 4,142, 3,843
     - 1,605, 1,236, 1,358

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

The sign-off command measures line and branch coverage of the RTL and runs
mutants of it against the benches. At the top these are the twelve runs of the
top's design file, the six of its extra bench and the two of the digit bench,
and at the tile the twelve base
runs of the tile's design file and the five of the tile testbench. ``function-top`` and ``function-tile``, steps of ``make ci``, run both
checks at every landing. The 150 MHz configurations simulate the same RTL and run
the bench alone. At a release the command counts only the runs of the design
file, which must reach the bars by themselves.

With the top's testbench alone two mutants of the tile survived (run r04),
both in the enable of a shadow row's clock gate in ``rtl/kdp_tile_coef.v``,
``~hold & coef_load & row_select[row]``. Mutant 2 sets ``~hold & coef_load`` to
1 in row 1, and mutant 19 sets ``coef_load`` to 1 in row 2. Inside the top
neither can change a DAC word.

- The feeders keep ``coef_load`` low only with ``coef_index`` = 0. The feeder
  registers ``coef_load`` and ``coef_index`` together through the same stages,
  which reset to zero, and ``read_valid`` rises at the first advancing edge after
  reset and stays high until the next reset. So the pairs that reach the tile
  before the first valid read are (0, 0), and every later pair has
  ``coef_load`` high. A reset of the top alone, with ``scan_mode`` high, clears
  the same stages.
- ``hold`` is the tile group's copy of ``hold_q``, which also freezes the
  feeder's output registers. At a held edge the feeder still presents the word
  that the tile loads at the next advancing edge, so mutant 2 loads that word
  early into row 1, and no swap comes in between.

The tile's port table allows ``coef_load`` low with any ``coef_index`` and any
row word at a held edge, so the tile testbench drives both, and each of its five
runs fails on either mutant. The ``rows`` run fails first, at the junk row with
``coef_load`` low (``coef_load low at row 1: sample 1 is 511, by hand 16`` for
mutant 2, and the same at row 2 with 24 for mutant 19). A copy of the RTL with
row 1's enable set to ``coef_load & row_select[row]``, without ``~hold``, fails
in the ``rows`` run at the held junk row. At a release the command counts only
the bench that the tile's design file names, which is the top's.

Hold proof
~~~~~~~~~~

The bounded proof that a hold pattern changes no DAC sample, only its timing, is
described in the Keid-KDP hold proof, with its bound, models and results (``make
proof``). When the tap bank was written one tap per block, the register list
first named the four slices of each tile's bank as registers that no strobe may
change, and the proof failed at the held edge of a tap write. The list now takes
each slice as a target of the tap strobe.

The property itself is checked in simulation by ``make hold-compare``: two
copies of ``kdp_top`` take one stream, one of them with hold patterns of every
length from 1 to 17 cycles, and their DAC samples are compared in order and in
timing. The Keid-KDP hold proof, section Comparison testbench, gives its runs.
``make hold-compare-fail`` sees it fail on a broken variant.


Project checks
--------------

The sign-off command judges the bench on RTL and netlists, equivalence, timing
and clocks at each level on its own, the layout, the power grid and its drop, DRC
and LVS. The checks below cover the rest. ``make checks`` runs them on the final
layouts and prints one result line for each, and ``make test-checks`` runs each
one on a bad input on which it must fail. ``make signoff`` builds both levels,
holds them to the release's digests once those are committed, runs the command
on ``kdp_tile`` and ``kdp_top`` at 135 MHz and on ``kdp_tile_150`` and
``kdp_top_150`` at 150 MHz, each tile before its top, runs the checks and the
decks, and writes the table of results to ``build/checks/signoff.txt``. The
checks read the 150 MHz runs and constraints, except ``check-flat-timing-135``,
which reads the 135 MHz ones. A missing input, a line that cannot be read, a
crash or a run past its time limit fails a check.

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - Check
     - Measures
     - Limit
     - Seen to fail on
   * - ``check-scan-tile``, ``check-scan-top``
     - Chains traced in the final netlist (at the top with the tiles as their
       final netlists), then a four-state simulation of shift mode with
       ``scan_mode`` high: zeros, a walking one, ones, a walking zero,
       alternating bits and alternating pairs. Then one capture with
       ``scan_mode`` still high, once with zeros in the reset flops (the
       synchronizer's stages, the tiles' retiming registers) and once with
       ones.
     - 3 chains in the tile and 21 at the top. ``scan_out`` is ``scan_in``
       delayed by the traced length, the measured length is the traced one,
       and no flop but a reset flop captures differently in the two runs
       (review R6 and S4).
     - A tile netlist with one scan flop's scan input tied low. A tile
       netlist whose reset bypass follows ``scan_en``, which shifts cleanly
       and fails the capture.
   * - ``check-reset-rtl``, ``check-reset-netlist``
     - Four-state simulation of the top from all unknown, with ``rst_n`` low
       for the minimum reset of 4 cycles and the data inputs unknown, then 40
       idle cycles. Registers are read from the simulator's dump.
     - After reset ``dac_valid`` and ``scan_out`` are known and the DAC words
       zero. Every configuration and control register bit, the tile groups'
       copies and the synchronizer's stages included, is known after reset
       and after the idle cycles, and ``dac_valid`` is high after them (review
       R4).
     - An RTL copy in which the turn offset has no reset.
   * - ``check-flat-timing``, ``check-flat-timing-135``,
       ``check-flat-timing-shift``
     - Both final netlists linked flat, with the tile's parasitics read for
       each of ``u_tile0`` to ``u_tile5`` and then the top's, timed at the slow
       and fast corners with the top's ``func`` constraints of 150 MHz and of
       135 MHz and with its ``shift`` constraints. The parasitics are the
       project's extraction with the fill.
       These classes are timed without the clear arcs, as sign-off times
       them. The reset's assertion is then timed through every register's
       clear into every SRAM input pin but the clocks, from the
       synchronizer's second stage in ``func`` and from ``rst_n`` in
       ``shift``, and reported for each SRAM and pin group.
     - No negative setup or hold slack over all paths (recovery and removal
       included), through every tile's ``hold``, ``rst_n``,
       ``coef_index``, ``coef_load``, ``coef_swap`` and tap pins, and from
       the reset through a clear into any SRAM pin. Each of the seven SRAMs
       is reached by such a path. No loaded driver without parasitics.
     - The ``func`` constraints at twice the clock rate. The ``func``
       constraints with 7 ns on the clear arcs of the feeders' write strobes
       at the slow corner (``test-check-flat-timing-reset``,
       ``tests/cases/reset_assertion``).
   * - ``check-clock-tile``, ``check-clock-top``, ``check-clock-flat``
     - Insertion delay and skew at the register, SRAM and tile clock pins in
       the ``func`` mode, and the rising and falling slew at every pin that
       the clock reaches (the port, buffers and inverters, clock gate inputs
       and outputs, multiplexers, antenna diodes, register and macro clock
       pins), in the ``func`` and ``shift`` modes at the slow and the fast
       corner. The report lists the pins by kind with the worst of each.
     - Every reading at most the mode's ``set_max_transition -clock_path``
       limit, which each mode's SDC must set for every clock. Every register
       clock pin is reached through a buffer or an inverter, every clock pin
       has an arrival and a slew, every clock is propagated, and no driver of
       a clock net lacks parasitics.
     - The synthesized tile netlist, which has no clock tree
       (``test-check-clock``), the final tile against a functional limit of
       30 ps (``test-check-clock-slew``), and ``tests/cases/clock_gate_slew``,
       where a weak buffer on a long trunk gives 169 ps at a clock gate input
       at the slow corner while its registers see 36 ps
       (``test-check-clock-gate``), and the same case with no limit in its
       shift constraints (``test-check-clock-limit``).
   * - ``check-ir``
     - Static drop of each rail in the tile plus that in the top, from the
       sign-off reports of ``kdp_tile_150`` and ``kdp_top_150``.
     - 3% per rail. The shares of 1.8% and 1.2% are judged by the command.
     - ``tests/cases/ir_total_over``, with 3.2% on ``VDD``.
   * - ``check-tm2``
     - TopMetal2 in the top's GDS. Parts of lines wider than 5 um against
       every line, where they face each other over more than 50 um.
     - At least 5 um apart (the kit's TM2.bR), power straps and rings
       included.
     - ``tests/cases/tm2_spacing/tm2_spacing.gds``, generated by
       ``make_case.py`` beside it, with two pairs that break the rule and
       four that do not.
   * - the grid stage's lane check (``flow/top/grid.tcl``), with
       ``test-check-grid-lanes``
     - Every TopMetal1 and TopMetal2 strap of the top that crosses a tile,
       against the TopMetal obstructions of the tile's full abstract, which
       are the tile's fill.
     - No strap enters an obstruction, and each tile is crossed by at least
       as many straps of each layer as it keeps lanes. The stage stops
       otherwise.
     - The grid stage on the placed tiles with the tiles' lanes taken 5 um
       east of where the tile keeps them (``TOP_TILE_LANE_X``).
   * - ``check-sram-reset``
     - Registers whose outputs reach an ``A_*`` or ``B_*`` pin of the seven
       SRAMs in mission mode (``scan_mode`` and ``scan_en`` low), and the
       source of each one's asynchronous clear.
     - Each is cleared by the second stage of the top's reset synchronizer or has
       no reset, never by ``rst_n`` directly (review R7).
     - A top netlist in which one feeder address register's reset pin is on
       ``rst_n``.
   * - ``check-models``
     - The top's slow, typical and fast timing models against flat timing of
       both final netlists with each corner's parasitics with the fill, at
       three points of input edge and output load (0.03 ns with 5 fF, 0.1 ns
       with 20 fF, 0.4 ns with 80 fF): input setup and hold and clock to
       output, rise and fall, at every port.
     - Each figure within 10 ps or 2% of flat timing, whichever
       is larger.
     - Slow and fast models written from the nominal parasitics and a typical
       model from the slow corner's.
   * - ``antenna-tile``, ``antenna-top``
     - A run-time copy of the kit's antenna deck in which a gate counts as
       unprotected until a diode's diffusion joins it, on the final GDS of the
       tile and of the top with its tiles.
     - No marker.
     - A generated layout with a long Metal2 wire into a kit inverter whose
       driver joins only on Metal3, which the kit's own deck passes.
   * - ``antenna-margin-tile``, ``antenna-margin-top``
     - The same stricter deck with the limits of Ant.a to Ant.d lowered to a
       quarter of the kit's, so that every gate shape over that share is
       listed with its per-layer ratios; the step reports the worst metal and
       via ratio against the kit's limit and how many gate shapes lie at 90%
       or more of it. Ant.a and Ant.c markers carry no ratio and are counted.
     - No gate shape at or over a limit of the kit.
     - The generated antenna case, whose Metal2 ratio is 516.5 of 200.
   * - ``density-tile``, ``density-top``
     - The kit's density rules on both filled GDS files, every layer at each
       level. A window marker counts unless the deck's own ratio for the part
       of the window inside the prBoundary meets the limit.
     - No layer or window under a minimum or over a maximum.
     - A generated square with every counted layer at 45% passes. A Metal2
       plate over the maximum fails, and so does the square with Metal3 left
       empty.

   * - ``check-floorplan-tile``, ``check-floorplan-top`` (spare items)
     - Spare groups: their area against the placed cells, their count by
       region against the regions' register counts, every spare flip-flop's
       clock traced to ``clk`` through buffers and inverters alone, its reset
       to the top's synchronized reset, its scan pins to a chain, every other
       spare input to a tie cell and every spare output open.
     - Area 4% to 6% of the other placed cells at the top and 1.5% to 2.5% in
       the tile, and every rule above.
     - The bad floorplans in ``tests/cases``, with a spare flip-flop on a
       gated clock, a reset from ``rst_n``, a flip-flop off its chain, untied
       inputs and a driven output, and too few groups.
   * - ``check-floorplan-top`` (one-cycle item)
     - Every tile's ``hold``, coefficient control and tap pins, traced back
       through repeaters to the register that drives them, and every tile's
       ``rst_n``, traced back to its scan bypass and the one register behind
       it; the distance of each such cell from the tile that it drives.
     - Every one-cycle pin driven from a register without logic between,
       every ``rst_n`` from a bypass whose other inputs come from ports or
       from the top's synchronizer, and every such cell within 350 um of its
       tile.
     - The bad floorplan in ``tests/cases/top_floorplan_bad``, with a hold
       register about 980 um from its tile. The ``rst_n`` part was seen to
       fail once, by hand, on the placed top of commit 250c753, whose tiles
       take ``rst_n`` from the top's one synchronizer: six faults,
       ``u_tile0/rst_n comes from u_reset_sync._01_ through logic`` and the
       like for the other tiles.
   * - ``products``, with ``products-fail``
     - Each product's Booth rows and constant share (``kdp_tile_booth``) at
       8x8 bits for an 18-bit sum and 10x10 bits for a 22-bit sum, against the
       simulator's own product sign-extended to the sum's width, over every
       operand pair (2^16 and 2^20), and the same product alone through the
       sum's tree (``tb/kdp_tile_booth_tb.sv``). Both are steps of ``make ci``,
       because the equivalence checks hold a netlist only to the RTL.
     - No wrong or unknown sum, and every pair of each width counted.
     - ``tests/cases/products``: a digit decode that reads -2 as zero (8,160
       wrong pairs at 8x8, 130,944 at 10x10), a constant share formed for one
       product's width (every pair wrong by 2^16 or 2^20), and a tree that drops
       a carry.
   * - ``sim-tile-taps``, with ``sim-tile-taps-fail``
     - The tile built at ``EQ_TAPS`` 2 and 3, with an idle stream of all-zero
       slices (``tb/kdp_tile_idle_tb.sv``, 2,996 words) and the tile
       testbench's five runs, against the model at the same tap count. The
       locked tile, bench and model are copied into the build folder with the
       tap count changed.
     - Every sample equal to the model's, and every idle sample zero.
     - The constant row formed for one product's width: every run fails, and
       the idle stream gives -512 on 2,986 of 2,996 words at both counts.
   * - ``proof-trees``, with ``proof-trees-fail``
     - The compressor tree proof of every sum of products at ``EQ_TAPS`` 2, 3
       and 4 and the checks of their constant rows (Keid-KDP compressor tree
       proof).
     - Every task proved; an undecided or timed-out task fails.
     - ``tests/cases/trees``: a dropped carry and a bit in the wrong column
       fail every tree task, a constant row of one product's share fails every
       row task, and shares of one product's width fail at ``EQ_TAPS`` 2 and 3.
   * - ``power-split``
     - Each sign-off run's power per instance (typical corner, workload),
       summed by part (flip-flops, clock tree, clock gates, hold, repair and
       port buffers, reset and scan-enable trees, other logic, SRAMs, tiles)
       and by unit, into ``build/power/split_*.txt``. The top counts each tile
       at the tile run of its own grade.
     - Figures only. The parts add up to the run's ``power_mw`` to within a
       millionth, and every line of the report is read.
     - ``tests/cases/power_split``, a report with a line cut short and one
       whose total is not the run's (``test-power-split``, in CI).
   * - ``power-stream``
     - Both levels' power on the workload and on a window of 3,000 advancing
       cycles (edges 3,001 to 6,000), at both grades, from the final
       netlists' zero-delay toggle counts under the main testbench and the
       parasitics without the fill, as the sign-off figure is made.
     - Figures only. The workload figure of each run within 1% of the
       sign-off ``power_mw``, and no held edge in the window.
     - A window over the first coefficient load (``test-power-stream``).
   * - ``power-own``
     - Each of ``u_tile0`` to ``u_tile5`` at its own activity, and the block
       as the top's own cells and SRAMs plus the six tiles so counted, on the
       workload at 150 MHz from the figures that ``power-stream`` leaves in
       ``build/power/stream/figures.json``. Those figures name the digests of
       the DEF and SPEF files that they were measured on, and are refused
       when a file has changed since. The limits are the ``power_mw`` goals
       of the locked 150 MHz limits of the tile and of the top, and the
       measured clock period must equal theirs. The report
       ``build/power/stream/own.txt`` also gives each tile on the workload
       and in streaming against ``u_tile0``, by part and by unit.
     - Every tile within the tile's goal and the block within the top's. A
       miss listed in ``signoff/pending`` under ``power-own-tiles`` or
       ``power-own-block`` still fails, with the row's reason in the result
       line, and a listed row whose item passes fails too.
     - ``tests/cases/power_own``: a tile over its goal, the same miss listed,
       a row over a passing item, a layout changed since its figures, and a
       limits file without the goal, each failing for its stated reason,
       beside a case within both goals that passes (``test-power-own``, in
       CI).
   * - ``check-release``
     - SHA-256 digests of both levels' final DEF and GDS files against
       ``runs/release_2.1.sha256``. ``make signoff`` runs it after the layouts
       once that file is committed.
     - Every file present and equal byte for byte.
     - A copy of the layouts with one byte of the top's DEF changed
       (``test-check-release``).

The latency and the samples per cycle are the bench's ``FIGURE`` lines, which
the sign-off configuration of the top holds to their goals.

``make fill-effect`` is a report, not a check. It repeats flat timing and the
model check on the extraction without the fill and lists the worst slacks and
port figures with and without it. It fails only when a report is missing or the
two sets do not cover the same figures.

The checks have these limits:

- The simulations run the kit's cell models without delays. They show the
  chains and the reset values, not timing, which the command judges in its
  ``shift`` and ``func`` modes.
- The capture test compares two captures and does not predict the captured
  values.
- ``scan_out`` is read after reset only, because a chain may end on a register
  loaded from an SRAM word that was never written, which is unknown by the
  specification.
- In flat timing a net across a tile's edge takes the top's parasitics, which
  include the load of the tile's pin but not the tile's wire behind it.
- The drop sum adds the worst point of each level, which may lie at different
  tiles, so it bounds the total from above.
- Only the TopMetal2 drawing layer (134/0) is measured.
- The project's timing checks count each fill shape as grounded metal, which
  couples more than the floating fill does, so their setup figures with fill are
  pessimistic. They are the extraction of OpenROAD with the kit's rules, not the
  sign-off command's.
- The density check's rule for windows that cross the prBoundary was seen only
  on the top's layout, where the deck's ratios for the part inside the L lie
  between 35.8% and 47.1%. No generated L-shaped case tests it.
