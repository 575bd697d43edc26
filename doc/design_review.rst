Keid-KDP design review
======================

The plan of Keid-KDP was reviewed against its requirements before design work, by
working concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards). Findings R1 to R9 come from the plan as
first written, and S1 to S5 from a second review of the plan after those fixes.
Later changes of the architecture were reviewed in the same way, with findings E1
to E5 and G1 to G5 in the sections below. No review eased a requirement. The last column names the testbench run, the
proof, the project check or the layout run that covers each finding. Bench runs
are ``tb/kdp_tb.sv`` with ``+test=NAME``, and each compares every DAC sample and
``dac_valid`` with the reference model at every edge.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With D = 0 and no holds, a swap taken when phase 0 reaches the matrix
       stage is one edge late. Phase 0 of every bucket is multiplied by the
       previous bucket's matrix, and row 0 of the next bucket enters the
       active matrix.
     - serious
     - ``coef_swap`` travels with the row 0 word and copies the shadow matrix
       when phase 0 enters the tile's input register. The feeder and broadcast
       paths have the same number of stages.
     - ``tb/kdp_tb.sv`` ``+test=offset``, with a different random matrix in
       every bucket and the turn offset set to 0 to 7, 64, 130, 253 and 254,
       most of them not a multiple of four. ``+test=workload`` and
       ``+test=random`` use the same per-bucket matrices.
   * - R2
     - With the collector behind the hold gate, ``ctl_fb_enable`` dropped
       during a long hold or a reload of all 1,536 coefficient words leaves
       the last non-zero DAC words on the port for thousands of cycles.
     - serious
     - The collector's clock gate is enabled by ``~hold_q | ~fb_enable_q``, so
       it loads zeros at every edge while feedback is disabled. ``dac_valid``
       follows hold only.
     - ``tb/kdp_tb.sv`` ``+test=feedback``, which toggles ``ctl_fb_enable``
       inside four holds of 80 to 200 cycles and drops and raises it during a
       reload of all 1,536 coefficient words. The model gives zero DAC words
       from cycle c + 2.
   * - R3
     - A tap write at an advancing edge is lost if the tap ports are
       registered behind the hold gate. Otherwise the new tap applies one
       sample earlier or later depending on whether the next cycle holds, so a
       hold changes sample values.
     - serious
     - The tap bank is loaded at edge 3, a held edge, straight from the tile's
       tap ports, which are a one-cycle path from the top like ``hold``.
     - ``tb/kdp_tb.sv`` ``+test=taps``, which follows the same tap writes by
       data in one part and by holds of 5 to 17 cycles in another, then makes 40
       single tap writes with and without holds. The hold proof (``make
       proof``, see the Keid-KDP hold proof) shows that a held edge with a tap
       write changes only the tap bank, and its broken variant, which loads the
       product stage at that edge, fails.
   * - R4
     - Configuration decoded without ``slice_valid``. A source that parks its
       last 0x2s word with ``slice_valid`` low writes it to 20 more addresses,
       and an unknown tag at power-up leaves the offset and taps unknown.
     - serious
     - A configuration word has ``slice_valid`` high and a tag other than
       0x00, and a valid-low cycle is idle whatever its tag. The configuration
       registers are reset. Words under ``ctl_hold`` are handled as in S1.
     - ``tb/kdp_tb.sv`` ``+test=tags``, whose idle cycles carry tags 0x20 to
       0x25, random tags and unknown tags and data. ``make check-reset-rtl`` and
       ``make check-reset-netlist`` find every configuration and control
       register bit known after a 4-cycle reset from an unknown state.
   * - R5
     - A valid-low cycle taken as a hold gives a DAC cycle without samples
       outside hold.
     - serious
     - A valid-low cycle without ``ctl_hold`` is four zero corrections and
       the datapath advances.
     - ``tb/kdp_tb.sv`` ``+test=workload``, with about 2% idle words among
       the 7,000 measured words. It prints ``FIGURE samples_per_cycle 24`` over
       the advancing cycles and fails on any other count.
   * - R6
     - A zero shifted through the tile's reset retiming register clears the
       tile in mid-shift. Left off the chain, the register is a non-scan
       flip-flop driving the tile's reset.
     - serious
     - The tile has a ``scan_mode`` port that bypasses its retiming register,
       as the top's synchronizer is bypassed.
     - ``make check-scan-tile`` and ``make check-scan-top``, which shift zeros,
       ones, walking bits and alternating patterns through all 3 and 21 chains
       with ``scan_mode`` high, through every reset register (the stages of the
       synchronizer and the tiles' retiming registers).
   * - R7
     - ``rst_n`` clears a register that drives a feeder SRAM at any point of
       the cycle, inside the macro's 0.3 to 1.4 ns setup and hold windows, and
       the corrupted coefficient is kept.
     - serious
     - Reset assertion and release are synchronous to ``clk`` (see S3), and the
       feeder SRAMs keep their contents through reset.
     - ``make check-sram-reset``, which finds every register that drives an
       SRAM input pin cleared by the second stage of the top's synchronizer.
       ``tb/kdp_tb.sv`` ``+test=reset`` resets in the middle of four coefficient
       bursts and then uses the kept coefficients through the DAC words.
   * - R8
     - The two-port SRAM read takes 5.34 ns at the slow corner (0.19 ns clock
       slew, 10 fF) and 5.61 ns with OCV, which leaves about 1.2 ns for wire
       and skew, not 1.5 ns.
     - minor
     - Budget corrected. Capture registers are placed within about 50 um of
       the macro pins, and the clock slew at the SRAM pins is kept near
       0.2 ns.
     - Slow-corner setup of every SRAM read path in the routed and extracted
       top with 5% OCV, in the sign-off of ``kdp_top`` and of ``kdp_top_150``.
       ``make check-floorplan-top`` holds every capture register within 50 um
       of its SRAM's pin edge.
   * - R9
     - About 110 vertical signals go up to the upper tile row, against 104 to
       118 tracks in a 25 um channel.
     - minor
     - A routing strip of about 70 um along the west edge of the west arm.
     - The top's global route ends with no overflow on any layer, and the
       detailed route with no violation (the top's route and final stages).
   * - S1
     - Configuration words are taken under ``ctl_hold``. The slice processor
       stops its stream while ``ctl_hold`` is high, so the port shows one word
       for several cycles, and a coefficient burst writes it to several
       addresses.
     - serious
     - Every word under ``ctl_hold`` is dropped, configuration words included.
       The slice processor presents it again after the hold, where it is
       taken exactly once.
     - ``tb/kdp_tb.sv`` ``+test=holds``, in which 30% of the held cycles carry
       random words and tags, and ``+test=tags``, in which all 1,536
       coefficient words meet ``ctl_hold`` and the source repeats its held word.
       The hold proof's classification property shows that a held cycle makes
       no configuration strobe, with the proviso given for R3.
   * - S2
     - The bucket position ``wpos`` is not tied to the ring. The reset release
       and every configuration or hold cycle move the ring on without moving
       ``wpos``, so buckets meet the wrong matrix.
     - serious
     - Ring position word (tag 0x41). The slice processor sends it after every
       reset and as the last word of every configuration packet.
     - ``tb/kdp_tb.sv`` ``+test=offset``, with ring position words between
       offset changes and at each of the four phases, and ``+test=reset``, with
       a ring position word as the first word taken after a reset.
   * - S3
     - An asynchronous reset assertion clears the receiver's port registers in
       mid-cycle, so a coefficient write under way can still be corrupted
       although the registers at the SRAM inputs are synchronized.
     - serious
     - The whole top takes a reset whose assertion and release are both
       synchronous, from a two-stage synchronizer without asynchronous clear,
       so no register is cleared in mid-cycle.
     - ``tb/kdp_tb.sv`` ``+test=reset``, with resets of the minimum 4 cycles in
       mid-traffic, each followed by a data, tap or ring position word in the
       first cycle taken, and resets inside coefficient bursts. ``make
       check-sram-reset`` as for R7.
   * - S4
     - In scan capture with ``scan_mode`` low, the reset synchronizer and the
       tiles' retiming registers are in the path again, and scanned-in zeros
       in their flip-flops reset the design.
     - serious
     - ``scan_mode`` stays high through shift and capture, and only
       ``scan_en`` changes.
     - ``make check-scan-tile`` and ``make check-scan-top``, which capture once
       with zeros and once with ones in the reset flip-flops, ``scan_mode``
       high, and find no other flip-flop changed. ``tb/kdp_tb.sv``
       ``+test=reset`` runs resets with ``scan_mode`` high, also where it rises
       between the top's and the tiles' reset.
   * - S5
     - An offset change by a multiple of four keeps the phase, but the shadow
       matrix holds rows read for another bucket, so the first bucket after
       the change uses the wrong matrix.
     - serious
     - Realignment replaces read words by zero corrections after reset, after
       every turn offset word and after every ring position word, until a
       bucket whose four rows were all read at the current offset and
       position.
     - ``tb/kdp_tb.sv`` ``+test=offset`` and ``+test=config`` check the
       realignment after every turn offset word, including words that keep D
       and the refused D = 255, and after every ring position word. ``+test=offset`` also
       changes D from 100 by +4, -4, -4, +8 and +8 with feedback enabled, a
       different matrix in every bucket and tap 0 alone, with the first read
       after the change on each of the four phases, and checks the 4 to 7
       zeroed DAC words and the next two buckets against values worked out by
       the bench. It fails at the first change when an offset word does not
       restart the realignment.


Spare cells and the segment enable
----------------------------------

The plan for release 1.2's spare cells and the segment enable (tag 0x42) was
reviewed against the plan and the implemented top. Release 1.3 made the enable in
metal on spare cells of release 1.2's top, and release 2.0 carries it in the RTL,
so the last column names the tests on the present sources. E1 to E4 are serious
and E5 is moderate. The broken variants named below are patches in
``tests/cases/segment_enable``, which ``make sim-broken-segment`` applies to a
copy of the RTL in CI, and each must fail the bench runs that it names.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - 835 of the top's 935 registers sit behind clock gates, so the spare
       flip-flop nearest the collector is almost always on a gated leaf. The
       0x42 write lands at edge 3, a held edge. On a ``~hold_q`` leaf it is
       never taken, and on the collector's leaf only while feedback is
       disabled, so a bench that writes 0x42 with feedback off passes.
     - serious
     - The enable register is clocked by the free-running ``clk`` and keeps
       its value through a multiplexer. Spare flip-flops are sinks of the
       free-running ``clk``, never of a gated net, and each spare group holds
       a clock gate.
     - ``+test=segment_flow``, which writes 0x42 words between data words with
       feedback enabled and fails on the variant with the register on word
       0's gated clock (``gated_register``). The floorplan checks trace every
       spare flip-flop's clock to the ungated tree (``check-floorplan-top``,
       ``check-floorplan-tile``).
   * - E2
     - With one collector gate, a 0x42 word that disables segment 2 followed
       by a reload of all six feeders (1,544 held edges) leaves
       ``dac_word2`` at its last non-zero value for 11.4 us.
     - serious
     - Each DAC word has its own clock gate, enabled by ``~hold_q |
       ~fb_enable_q | segment_off[s]``, and a disabled word loads zeros at
       every edge, held or not.
     - ``+test=segment_hold``, which disables a segment before a hold of 400
       cycles and again before a reload of every coefficient, and asserts its
       word zero from cycle c + 4 and the other five unchanged over the 401
       and 1,544 held edges. It fails on the variant whose gates lack the
       enable (``gate_without_enable``).
   * - E3
     - 2% of the top's 107,334 um2 of cells is about nine spare groups. A
       change in metal needs a strobe, a decode, six enable registers with
       their multiplexers, a gate enable per word at the root of 40 loads with
       a fanout limit of 8, and repeaters on 2.8 to 3.7 mm routes from the
       elbow to the DAC strips. The collector strips hold 240 of the 935
       registers in 4.7% of the row area and get less than one group.
     - serious
     - Spares are spread by register density, at about 5% of the cell area in
       the top and 2% in the tile, with two multiplexers, a clock gate and two
       strong buffers in every group.
     - Release 1.3's change, made on 67 spare cells of 13 groups with no cell
       added (run r20). The floorplan checks hold the spare area of each level
       and the groups of each region to its register count.
   * - E4
     - A rebuild at another thread count or with another tool version places
       the design afresh. A change made on that rebuild passes every
       comparison with it, yet differs from the released masks on Activ and
       GatPoly.
     - serious
     - The digests of each release's DEF and GDS files at both levels are
       committed, and a rebuild is held to them byte for byte.
     - ``check-release`` in ``make signoff``, against the release's digests,
       and ``make test-check-release``, which refuses a copy of the layouts
       with one byte of the top's DEF changed.
   * - E5
     - The locked top limits set the kit's density deck, whose windows across
       the notch's edges count the notch as empty and fail at any fill inside
       the L (run r19), so the top cannot be signed off.
     - moderate
     - The top is judged as a partition without the kit's density deck. Its
       own density run judges the L, the windows across the notch's edges
       are the chip's, and each tile keeps the kit's density rules.
     - Release 1.2's sign-off at both levels (runs r20 and r21), and the
       project's density run on the top (``density-top``) in every ``make
       signoff``.


The 150 MHz speed grade
-----------------------

The plan for the 150 MHz speed grade was reviewed against the plan, the RTL and
constraints of release 1.3, the SRAM models and the run records. G1 to G3 are
serious, and G4 and G5 are moderate. The figures in the failing cases are those
of releases 1.2 and 1.3, moved by the 0.741 ns cut in the period.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A turn of 64 buckets of four cycles is 256 cycles, 1.896 us at 135 MHz
       but 1.707 us at 150 MHz, while light alone takes 1.868 us round the
       560 m ring. The write position counts modulo 256, so at 150 MHz the
       bucket labels slip by about 28 cycles a turn against that ring, and
       every correction meets another bucket.
     - serious
     - The 150 MHz grade serves a ring whose revolution is 256 cycles of
       150 MHz (about 504 m at beta 0.985), and the 560 m ring stays on the
       135 MHz grade. Ports, turn structure and programming are unchanged.
     - The Keid-KDP specification and the integration notes, each in section
       Speed grades. The locked testbench runs the 256-cycle turn at both
       grades, at 7.407 ns in ``function-top`` and at 6.666 ns in
       ``function-top-150``, both steps of ``make ci``.
   * - G2
     - ``u_stream_rx.word[3]`` through the D = 255 check, the offset
       multiplexer, ``wpos_next + ~offset_next`` and the bucket increment
       into ``feed_bucket`` had +0.979 ns in release 1.2, +0.618 ns once the
       word also fed the segment enable, and +0.152 ns flat with fill. At
       6.666 ns that is -0.123 ns, and -0.589 ns flat.
     - serious
     - The D = 255 check is registered with the offset write at edge 2 from
       the port register (``offset_accept``), and the turn delay and the
       segment enable decode take their own copies of the word
       (``delay_word``, ``enable_word``), so the pointer path starts at
       registers beside the turn delay.
     - Setup of that path at 6.666 ns in the sign-off of ``kdp_top_150``,
       and flat with fill in ``check-flat-timing``, both in ``make signoff``
       (runs r25 and r27: +0.462 ns and +0.211 ns in each). The bench's ``offset`` run, which ``function-tile`` and
       ``function-tile-150`` run on the whole top with the other base runs.
   * - G3
     - The plan clocked the collector early. That moves its 241 port
       registers from the mean arrival, which the ``clocks`` check holds to
       about 500 ps, and cuts the fast-corner hold of the DAC outputs
       (0.188 ns) by about 0.21 ns for every 0.5 ns gained at the slow
       corner, although the DAC outputs have about +2.4 ns at 6.666 ns
       against the mean arrival.
     - serious
     - No early clock. The collector stays at the mean clock arrival.
     - The ``clocks``, ``slack`` and ``sdc`` checks of ``kdp_top_150`` in
       ``make signoff`` (passed in runs r25, r26 and r27).
   * - G4
     - Only ``hold_q`` was to be copied. The taps, the coefficient control and
       the tiles' reset belong to the same one-cycle group into every tile,
       with +0.344 ns without fill and -0.256 ns with fill at 6.666 ns.
     - moderate
     - ``hold_q`` and the tap strobes and fields are copied for each tile
       group, each copy loaded from the same source in the same cycle and
       placed between its two tiles. The coefficient control registers are
       already one set per tile in the feeders, beside the tile. The fill
       keeps from all of these nets, and from the reset nets into the tiles,
       as from clock wires.

       The tiles' reset has a register of its own in each tile group
       (``group0_rst_q`` to ``group2_rst_q``), cleared with the top's
       registers and set at the same edge after the synchronized reset is
       released, placed with its scan bypass between its two tiles. It took
       three attempts. A reset synchronizer for each tile group (commit
       6080e93) and then a copy register whose bypass took the ``rst_n`` port
       both failed the sign-off's gate-level simulation (``gatesim``, in
       Verilator with the tiles as RTL) in the ``reset`` and
       ``segment_reset`` runs from every start state, at the cycle where
       ``scan_mode`` first rises (cycle 3530 of ``reset``). A trace of the
       second showed the synchronizer's bypass output at 0 while its select,
       ``rst_n`` and the synchronizer's stage were all 1, so the top's
       registers and the tiles cleared. The RTL
       and the four-state simulator passed. With the copies' bypass taking
       the synchronizer's output, which equals ``rst_n`` in scan mode, both
       netlists pass. Why the simulator computes the bypass wrongly in the
       failing forms was not traced inside it.
     - Flat timing of the one-cycle paths into the tiles with fill at
       6.666 ns (``check-flat-timing`` in ``make signoff``, +2.234 ns in run
       r27, against +1.064 ns in run r25 with the top's one synchronizer),
       the reset paths from each group's copy included (+4.426 ns at worst), and the tile's ``rst_n`` budget
       (Keid-KDP floorplan, section Port budgets). The ``one_cycle`` item of
       ``check-floorplan-top``, which holds each group's reset register and
       bypass within 350 um of its tiles. The ``gatesim`` check of
       ``kdp_top`` and ``kdp_top_150`` with the bench's ``reset`` and
       ``segment_reset`` runs.
   * - G5
     - With the tile's ``hold`` budget re-derived for 150 MHz (about 1.5 ns
       outside, 4.95 ns inside) and the 135 MHz file left at 3.70 ns outside
       (3.49 ns inside), a tile layout repaired against one grade fails the
       other.
     - moderate
     - The tile's port budgets are derived once in ns, for 150 MHz, and both
       grades' tile constraints use them. The bounds given to the chip (the
       ``rst_n`` wire's 3.33 ns, the scan ports' 2.67 ns) are derived in the
       same way and hold in both grades.
     - SIGNOFF PASS of ``kdp_tile`` and ``kdp_tile_150`` on the same layout
       in ``make signoff`` (runs r25, r26 and r27).

Power recovery at the 150 MHz grade
-----------------------------------

The plan for release 2.1, which recovers power at the 150 MHz grade with the
same function, ports, outline and macros, was reviewed against the locked power
goals, release 2.0's layouts and its sign-off power reports. P1, P5 and P8 are
serious, P11 is minor and the rest are moderate. The power figure is the
sign-off command's: activity from the zero-delay run of the locked workload,
typical corner, without the fill.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The goals did not add up: six tiles at 17.5 mW and the top's own
       48.97 mW make 153.97 mW, over the block's 152 mW.
     - serious
     - The goals are derived together: 17.6 mW a tile and 152 mW for the
       block, which leaves 46.4 mW for the top's own cells and SRAMs.
     - The ``goals`` items of ``kdp_tile_150`` and ``kdp_top_150`` in the
       sign-off runs of ``make signoff`` (runs r31 and r32).
   * - P2
     - The integration notes gave a split of the 150 MHz power that added up
       to the 135 MHz figure and left 16.3 mW unexplained.
     - moderate
     - The split is summed from the 150 MHz per-instance report, and the
       levers are sized from it.
     - ``make power-split`` on release 2.0 (run r29) and on the release
       (run r31), whose tables add up to each run's ``power_mw``; the
       integration notes' power section.
   * - P3
     - The workload is 17.6% held cycles, nearly all of them the first
       coefficient load, so a lever that saves only in held cycles could meet
       a goal and save nothing in streaming.
     - moderate
     - The goals stay on the workload, and the power in steady streaming is
       given beside it, before and after.
     - ``make power-stream`` on release 2.0 (run r29) and on the release
       (run r31), a window of 3,000 advancing cycles at both grades.
   * - P4
     - The figure counts neither glitches nor the fill, so a lever could meet
       a goal on paper while the real power rises.
     - moderate
     - No lever counts on what the figure leaves out, and the documents say
       what the figure is.
     - The statement of each lever's counted saving in run r30.
   * - P5
     - The tile's clock lever was claimed at 0.9 mW, while resizing the leaves
       saves at most about 0.78 mW.
     - serious
     - The lever is stated at 0.78 mW at most, the tile goal is 17.6 mW, and
       every tile lever is needed.
     - ``kdp_tile_150`` sign-off power after each lever (run r30) and the
       ``clocks`` check's clock-pin slew at the typical corner, with the flow's
       slow and fast slews in the clock checks (``check-clock-tile``, ``check-clock-top``).
   * - P6
     - The top's estimates were in the wrong places, and a recovery pass would
       also resize the hand-built SRAM clock buffers and pads, the tiles' clock
       pins and the scan-enable and reset trees.
     - moderate
     - The estimates are restated, and the hand-built parts are kept out of
       the recovery.
     - The top's clock log (SRAM pins against their targets), the SRAM read
       slack at the slow corner (the sign-off ``slack`` items) and
       ``kdp_top_150`` power (runs r30 and r31).
   * - P7
     - Judging a lever at placement or at the clock tree misses the hold
       buffers and the extracted wire load.
     - moderate
     - Each lever is checked for timing and slew at the clock tree, and its
       power is taken from the sign-off power of the routed and extracted
       layout.
     - One sign-off power run per lever at each level, in run r30.
   * - P8
     - A rebuilt multiplier has no proof of bit-exactness, since the netlist
       check holds the netlist only to the new RTL and the bench rarely draws
       full-range taps.
     - serious
     - Each multiplier is shown equal to the plain product over every operand
       pair.
     - ``make multipliers`` in CI (2^16 pairs at 8x8 and 2^20 at 10x10), and
       ``make multipliers-fail``, which shows it failing on a multiplier that
       reads a digit of -2 as zero.
   * - P9
     - Placing each clock gate at the centre of its sinks moves buffers to the
       ungated side and cuts the hold margin on the ``hold`` enable.
     - moderate
     - The gates stay at the roots of their subtrees.
     - The tile's power at the workload and in streaming (run r31), and the
       clock-gate hold at the fast corner in the sign-off ``slack`` items.
   * - P10
     - The top can't take a tile whose insertion delay grows, since it only
       pads an early tile pin.
     - moderate
     - The tile's insertion delay must not grow at the slow or fast corner,
       and the top is re-balanced with each tile change.
     - The top's clock log, the flat clock check (``check-clock-flat``) and
       flat hold at the fast corner (``check-flat-timing``), run r31.
   * - P11
     - A still tap bus changes ``tap_index`` and ``tap_data`` at the tile's
       ports in cycles without a write.
     - minor
     - The specification states that the tile ignores both while
       ``tap_write`` is low.
     - The locked tile testbench and the main testbench's tap runs
       (``make sim``, ``make sim-tile`` and the sign-off ``bench`` items), and
       the hold proof, which checks that each tile group's tap fields change
       only at its tap write (``make proof``, with ``make proof-fail``).

Power at every tile's own activity
----------------------------------

The plan for release 2.2, which holds every tile at its own activity to the
150 MHz power goal with the function, ports, outline, macros, pins, pipeline
depth and ``EQ_TAPS`` of release 2.1, was reviewed against release 2.1's
layouts, its run records and the multiplier RTL. Q1, Q2 and Q4 are serious, Q7
is minor and the rest are moderate.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 32

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The goals did not add up. Six tiles at 16.8 mW leave 43.2 mW of the
       144 mW for the top's own cells and SRAMs, while release 2.1's top draws
       43.93 mW.
     - serious
     - The goals are derived together, with the top's share stated as
       43.2 mW.
     - The project's power check of the block at its tiles' own activity
       (``make power-own``), the ``goals`` item of ``kdp_top_150``, and the
       top's own power by part in runs r36 and r37.
   * - Q2
     - No sign-off figure measures a tile at its own activity. The tile run
       takes ``u_tile0``, the lightest tile, and the top counts six tiles at
       that run.
     - serious
     - The project's power check holds every tile at its own activity and the
       block summed that way, fails ``make signoff`` where one is over, and is
       listed as pending until it passes. Every tile lever is judged on the
       heaviest tile too.
     - ``make power-own`` in ``make signoff``, with ``make test-power-own`` in
       CI, and the per-tile tables of runs r33 and r36.
   * - Q3
     - The clock slew check read only register and macro clock pins, in the
       functional mode, against a fixed 0.150 ns, so a slow trunk net into a
       clock gate could pass it.
     - moderate
     - The limit is written in every mode's SDC as ``set_max_transition
       -clock_path``, and the check takes it from there and reads every pin of
       the clock network in both modes at both corners.
     - ``check-clock-tile``, ``check-clock-top`` and ``check-clock-flat`` in
       ``make signoff`` (run r34 on release 2.1, runs r36 and r37), with
       ``make test-check-clock-gate`` and ``make test-check-clock-limit``.
   * - Q4
     - Booth sign extension is exact only at one product's width, so at
       ``EQ_TAPS`` 3 an idle stream saturates every sample to -512, while a
       per-product check at the product's width and a tree proof over free
       rows both pass.
     - serious
     - The constants are formed for the sum's width. Each product's rows,
       constant share included, are checked against the product
       sign-extended to the sum's width, and the tree proof includes the
       constant row.
     - ``make products`` and ``make products-fail`` (every operand pair), the
       tree proofs ``make proof-trees`` and ``make proof-trees-fail``, and
       ``make sim-tile-taps`` with ``make sim-tile-taps-fail`` (the tile at
       ``EQ_TAPS`` 2 and 3 with an idle stream and the tile bench's runs), all
       in CI.
   * - Q5
     - The better test for the surviving mutant could not count at a release,
       because the locked bench runs only its own run names and the top's
       design file already holds twelve runs.
     - moderate
     - The digit-coverage bench is the top's own extra bench, which counts for
       the mutants in a normal run and not at a release.
     - The ``mutants`` item of a normal ``kdp_top`` run (``make
       function-top`` in CI).
   * - Q6
     - The top's tree lever was already spent: its tree was built of inverters
       and buffers in release 2.1.
     - moderate
     - Naming the cells to the top's tree builder is counted in no budget and
       kept only to fix the builder's choice.
     - The top's tree power on release 2.2's placement with and without the
       cells named (run r36).
   * - Q7
     - Lever 2 started from wrong figures: one register drives the broadcast
       word to all six tiles, with no group copies, and release 2.1's repair
       buffers draw 2.462 mW.
     - minor
     - The classes of long net are named as they are built, and release 2.1
       (run r31) is the baseline.
     - The repeaters' count and power by class against run r31 in run r36.
