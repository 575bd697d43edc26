Keid-KDP hold proof
===================

A hold pattern on ``ctl_hold`` must change no DAC sample, only the cycle in which
it leaves. This must hold with configuration words in the stream, segment enable
words (tag 0x42) among them, and for enabled and disabled segments alike. The
proof shows it on the RTL of ``kdp_top`` with all six ``kdp_tile`` instances at
their set ``EQ_TAPS``. It is an interval property in the sense of SAT-Based
Model-Checking, section 7.2 (Interval Property Checking): the design is unrolled
over a short interval from an unconstrained state, so what passes holds at every
edge of every path from reset. ``make proof`` runs it and ``make proof-fail`` runs
its broken variants. ``make hold-compare`` checks the requirement itself in
simulation, on two copies of ``kdp_top`` of which one gets hold patterns, and
``make hold-compare-fail`` runs that check on a broken variant.


What is proved
--------------

The front end is the receiver's port registers and every register that they
reach through logic alone. These are the classified word and its copies for the
turn delay (``delay_word``) and the segment enables (``enable_word``), the
configuration strobes, the registered D = 255 check (``offset_accept``),
``hold_q`` and the copies of ``hold_q``, the tap strobes and the tap payload in
each tile group. The datapath state is every other register and SRAM word of
``kdp_top``, except ``fb_enable_q``, the reset stages and ``dac_valid``. It
includes the segment enables ``u_collector.segment_off``. A held edge is an edge
with ``hold_q`` high, and DAC word s is on while ``fb_enable_q`` is high and
``segment_off[s]`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Property
     - Interval
     - Statement
   * - Held edge
     - one edge
     - At a held edge every register and SRAM word of the datapath state keeps
       its value, unless a strobe of that edge targets it or it is a DAC word
       that is off (table below). The SRAM outputs keep their values too.
   * - Segment enable
     - one edge
     - After an edge at which the collector's ``enable_write`` is high,
       ``segment_off`` is the inverse of the collector's ``enable_data``. After
       any other edge it keeps its value.
   * - DAC words
     - one edge
     - After an edge at which word s is off, the word is zero, held edge or not.
       After a held edge at which it is on, it keeps its value, and after an
       advancing edge at which it is on, it equals ``seg_data`` of segment s.
   * - Sample flag
     - one edge
     - After a held edge ``dac_valid`` is low. After any other edge it equals
       the AND of the six ``seg_valid`` flags.
   * - Hold copies
     - one edge
     - After every edge the hold input of each feeder, each tile, the turn
       delay, the broadcast stage and the collector equals ``hold_q``.
   * - Classification
     - two edges
     - Two edges after a port cycle, ``hold_q`` and what each unit takes at its
       inputs are what the specification's classification table gives for that
       cycle alone: the feeders' address and data strobes and payload, the
       tiles' tap strobe, tap index and tap data, the turn delay's word, offset
       strobe, offset accept and ring strobe, and the collector's enable strobe,
       enable payload and ``fb_enable_q``. A held cycle leaves ``hold_q`` high
       with no strobe, a configuration word leaves ``hold_q`` high with its
       strobe and payload, and a data or idle word leaves ``hold_q`` low with the
       word or four zero corrections at the turn delay. The feeders' payload
       takes the word only at an address or data write, and a tile group's tap
       index and data only at a tap write to one of its tiles; both keep their
       value at every other edge.
   * - Front end
     - netlist
     - Each port register reaches only what its list in the register list
       generator names. The payload register reaches only the word copies, the
       tap payload and ``offset_accept``. The tag, valid and hold registers
       reach only these, the strobes, ``hold_q`` and its copies.
       ``fb_enable_q`` reaches only the DAC words and their clock gates,
       ``enable_write`` only ``segment_off``, and ``segment_off`` only itself,
       the DAC words and their clock gates. The generator checks this on the
       elaborated netlist.

The classification and the hold copies are checked in the state itself, so the
base case of the proof and the bounded runs of the broken variants see them.

A strobe may change only its own target, at the held edge that follows it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Strobe
     - Registers it may change
   * - ``tap_write`` of tile s
     - the tap bank of tile s
   * - coefficient address or data of feeder s
     - the write address of feeder s, and for data one word of its SRAM
   * - turn offset or ring position
     - the turn delay's pointers, offset, write count and realignment flags
   * - segment enable
     - ``segment_off``
   * - ``fb_enable_q`` low or ``segment_off[s]`` high (not a strobe)
     - DAC word s, which loads zeros at every edge while it is off

How these properties give the hold requirement is set out in `From the proof to
the requirement`_.


Bound
-----

The one-edge properties span one edge and the classification two, and they are
checked from an unconstrained state by k-induction at depth 3. The hold
requirement asks for any pattern within the 17-cycle latency window, through a
pipeline of 15 + D edges with D up to 254. Neither figure enters the bound,
because the property is about the whole datapath state at one edge, not about the
output some cycles later: a pattern of L held cycles is L such edges, each proved
on its own, and the words in flight, in the turn delay's SRAM and in the tiles,
are part of the state that each of them keeps. With the steps in `From the proof
to the requirement`_ the proof therefore covers patterns of any length and every
offset, not only the window.

The start state is arbitrary except that reset has been released for at least
three cycles and that every unit's hold equals ``hold_q``. The second condition
holds after every edge by the hold-copies property, and at reset because every
copy resets high.


Models and engine
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Treatment
   * - SRAM macros
     - Behavioral models of ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
       ``RM_IHPSG13_2P_256x32_c2_bm_bist`` in ``formal/models/``, with the
       macros' ports, bit mask and write-through, and an output that keeps its
       value when not read. Power-up contents are arbitrary. A read of the word
       that the other port writes at the same edge returns an arbitrary word.
       Each model asserts that ``A_DLY`` is tied high and BIST is off.
   * - Clock gates
     - ``sg13g2_slgcp_1`` is modelled as a latch open while the clock is low and
       an AND gate. Yosys ``formalff -declockgate`` turns every gated register
       into a register with an enable, and the script fails if any latch is
       left, so no gate can fall back to a free-running clock.
   * - Sums of products
     - The two output rows of every compressor tree are cut points (free
       values at every step), the sum row and the carry row of each of the
       tiles' eight ``kdp_tile_product_sum`` instances, 96 wires in all. They
       sit ahead of the registered rows, where the multiplier outputs were
       cut before. This only adds behaviour, so a pass carries over to the
       real rows (SAT-Based Model-Checking, the section on abstraction by free
       inputs and black boxes). It keeps the run short, and the rows do not
       enter any property. The trees themselves are proved on their own (see
       the compressor tree proof).
   * - Register list
     - ``formal/kdp_registers.tcl`` elaborates ``kdp_top``, takes the front end
       from what the port registers reach, and writes one assertion call per
       register and SRAM of the datapath state, so a register added to the RTL
       is checked without an edit. It keeps by hand, as name patterns, what
       each front-end register may reach and which strobe may change which
       register. It fails if a target or excluded pattern matches nothing, if a
       register reaches one that its list does not name, or if a latch other
       than a clock gate appears.
   * - Sources
     - ``mk/formal.mk`` passes the RTL files of ``rtl/`` (or of a broken
       variant's copy) and the register list to ``formal/hold_step.sby``, which
       reads them from the environment, so every run stays in the build folder
       that make is given.
   * - Engine
     - SymbiYosys, ``smtbmc z3``, ``mode prove``, depth 3, base case and
       induction as two solver processes. No sum in the design is wider than
       22 bits, and the installed Yices is not used, since it can pass a false
       property over wide sums. A time-out or an undecided result fails
       ``make proof``.


Results
-------

``make proof`` and ``make proof-fail`` ran on the RTL of release 2.2, in which
each sum of products is one compressor tree with registered sum and carry
rows, with one and two threads beside other work on the same machine. The
whole of ``make proof-fail`` took 12.6 minutes. Release 2.1's proof, with a
cut at each of the 192 multiplier outputs, had listed 542 registers and passed
in 271 s. The 192 product registers are now 96 row registers, so the list
holds 446.

.. list-table::
   :header-rows: 1
   :widths: 30 45 12 13

   * - Run
     - Result
     - Wall time
     - Solver time
   * - ``make proof``
     - PASS by k-induction, with 446 registers and memories listed, the 7 SRAMs
       and the three group reset registers among them, and the 96 tree output
       rows cut. Of these, the front end, the reset stages and
       ``fb_enable_q``, and ``dac_valid`` have no held-edge check
     - 138 s
     - 218 s
   * - ``make proof-fail``, front end
     - the check fails with ``register u_stream_rx.tag_port reaches
       u_turn_delay.feed_bucket``
     - 3 s
     - none
   * - ``make proof-fail``, held edge
     - FAIL with a trace, as expected, on held-edge properties, since the
       registers behind the equalizer's product gate load at the held edge of
       a tap write
     - 164 s
     - 
   * - ``make proof-fail``, DAC word gate
     - FAIL with a trace, as expected, on the DAC-word property: segment 2 is
       off and its word keeps a value other than zero at a held edge
     - 114 s
     - 
   * - ``make proof-fail``, tap fields
     - FAIL with a trace, as expected, on the property that group 0's tap
       fields keep their value between its tap writes
     - 131 s
     - 
   * - ``make proof-fail``, payload word
     - FAIL with a trace, as expected, on the property that the feeders'
       payload keeps its value between their writes
     - 116 s
     - 

Times vary from run to run with the machine's load.

The front-end variant feeds the turn delay's ``hold_q`` input from ``~advance``,
the receiver's combinational classification, instead of the hold register. The
held-edge variant widens the enable of the equalizer's product gate to
``~hold | tap_write``, so that the registered sum and carry rows and the sample
history load at the held edge of a tap write, the case of review finding R3. The DAC word gate variant enables the clock gate of
DAC word 2 by ``~hold_q`` alone, so a disabled segment keeps its last word
through a hold. The tap-field and payload variants load group 0's tap fields
and the receiver's payload word at every edge, as release 2.0 did, which
changes nothing at the ports but switches the long wires to the tiles and the
feeders. ``make proof-fail`` makes each from a copy of ``rtl/`` in its build
folder, greps that the edit matched, and passes only when each check fails, on
the property named above.

The seven broken variants of the segment enable in ``tests/cases/segment_enable``,
which the main testbench catches (see the verification document), were also run
through the bounded task of the proof once, to see which of them the proof sees.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Variant
     - Proof
     - Time
   * - ``gate_without_enable``
     - FAIL, DAC-word property
     - 107 s
   * - ``gated_register``
     - FAIL, segment-enable property
     - 176 s
   * - ``late_write``
     - front end: ``enable_write`` reaches ``u_collector.late_write``
     - 1 s
   * - ``loose_decode``
     - FAIL, classification of the enable strobe
     - 207 s
   * - ``synchronous_reset``
     - no failure, because the proof does not cover reset
     - 107 s
   * - ``valid_on_enables``
     - front end: ``segment_off`` reaches ``u_collector.dac_valid``
     - 1 s
   * - ``write_needs_feedback``
     - front end: ``fb_enable_q`` reaches ``u_collector.segment_off``
     - 1 s


From the proof to the requirement
---------------------------------

Copy A of ``kdp_top`` takes a stream without holds and copy B the same stream
with a hold pattern on ``ctl_hold``. Both start from the same reset, with scan off
and with feedback enabled before the first hold and kept enabled. Segment enable
words may come anywhere in the stream. The steps below lead from the proved
properties to the requirement that B gives the same DAC samples as A, in the same
order, each later by the held cycles before it. Each step names what it rests on:
a property of the proof, the comparison testbench (`Comparison testbench`_), the
equivalence check, or an argument.

.. list-table::
   :header-rows: 1
   :widths: 6 62 32

   * - Step
     - Statement
     - Rests on
   * - 1
     - B's source presents every word dropped under ``ctl_hold`` again in the
       first cycle without hold, so B takes the same words as A, in the same
       order.
     - The slice processor's rule in the Keid-KDP specification, section Stream
       classification. It is an assumption on the source, which the testbench's
       source follows.
   * - 2
     - At every edge the next datapath state depends only on the datapath state,
       what the units take from the front end (word copies, strobes, tap
       registers and hold copies) and ``fb_enable_q``.
     - Proof, front end.
   * - 3
     - Every word that B takes, data, idle or configuration, puts the same
       inputs into every unit of B as into A. Every held cycle of B gives a held
       edge with no strobe, and every unit sees it as held.
     - Proof, classification and hold copies.
   * - 4
     - A held edge without a strobe leaves B's datapath state as it was, except
       that a DAC word that is off loads zero, and no sample leaves at it.
     - Proof, held edge, DAC words and sample flag.
   * - 5
     - A configuration word is one held edge with its strobe in both copies. The
       strobe changes only its own target, and because the state and the payload
       are the same in both copies (steps 2 and 3), it writes the same value. An
       enable word writes the inverse of its payload into ``segment_off``.
     - Proof, held edge (strobe table) and segment enable, for the target and
       the enables. Argument for the equal value of the other targets, checked
       by the comparison testbench.
   * - 6
     - Steps 4 and 5 also hold with the real tree rows, the kit's SRAM models and
       the clock-gate cell in place of the proof's free values and models.
     - Argument for the rows, because a free value covers every value of a row
       (SAT-Based Model-Checking, the section on abstraction by free inputs and
       black boxes). The comparison testbench runs the real rows and the
       kit's models.
   * - 7
     - By induction over the taken words, B's datapath state after the edge that
       processes its n-th word equals A's after its n-th word. The held edges of
       B between two taken words change nothing but DAC words that are off, and
       those are zero in both copies after the next taken word, since a word that
       is off loads zero at every edge.
     - Argument from steps 1 to 6 and the DAC-word property, checked in bounded
       form by the comparison testbench.
   * - 8
     - The DAC words are part of the datapath state and ``dac_valid`` is high only
       after an advancing edge, at which a word that is on takes its segment's
       output and one that is off is zero. B's k-th sample set therefore equals
       A's k-th, for enabled and disabled segments, and leaves later by exactly
       the number of B's held cycles before it.
     - Argument from steps 4 and 7 and the DAC-word property, checked sample by
       sample and cycle by cycle by the comparison testbench.
   * - 9
     - No step depends on the length of the pattern or on D, so every pattern
       within the 17-cycle window is covered, and longer ones too.
     - Argument. The comparison testbench applies every length from 1 to 17.
   * - 10
     - The final netlists of both levels behave as the RTL, so the requirement
       carries over to them.
     - The sign-off command's equivalence check (``equiv`` and ``rtl``).

Comparison testbench
~~~~~~~~~~~~~~~~~~~~

``tb/kdp_hold_compare_tb.sv`` drives two copies of ``kdp_top``, ``u_plain`` (copy
A) and ``u_held`` (copy B), with the kit's SRAM models and the clock-gate cell
model of the main testbench, from one stream of words. B's source keeps to step
1. In 30% of B's held cycles the port carries junk instead of the held word
(random valid, tag and data, a quarter of them unknown).

The stream begins with a set-up that both copies take without holds: a ring
position word, all 24 taps, all 1,536 coefficient words, a turn offset of 0 to 63
and a ring position word, then data words. Feedback is enabled in both copies in
the same cycle, before the first hold. The hold patterns follow, each after 24 to
56 data words of which about one in 20 is idle.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Pattern
     - Placed before
     - Per run
   * - One hold of L cycles, L = 1 to 17
     - a data word, an idle word, the first word of a packet, a coefficient data
       word inside a burst of 2 to 24 rows, the first data word after a packet, a
       turn offset or ring position word, a tap word
     - 238, each length twice at each of the seven places
   * - A window of W cycles, W = 3 to 17, that starts and ends with a held cycle
       and has taken words between
     - data, idle and single configuration words of every kind, in random order
     - 60, four of each width

Packets are coefficient bursts, tap words (tiles 0 to 7), turn offsets (0 to 63,
or the refused 255), ring positions and tags with no target. A quarter of them end
with a ring position word. Turn offsets stay below 64, so that most turn-delay
reads return written words and few compared samples are zero.

The testbench is locked with the release 1.2 stream. It sends tag 0x42 only as
one of the tags from 0x42 to 0xFF that it counts as having no target, so enable
words are rare in its runs. Seeds 1 to 4 give the same figures on the present RTL
as on release 1.2's, so no segment was disabled in them. The segment enable under
hold therefore rests on the proof and on the main testbench's segment runs against
the reference model, not on this comparison.

The testbench collects the six DAC words of each copy in every cycle with
``dac_valid`` high, and compares the sets in order. A run fails when

- a sample of B differs from A's, an unknown one included,
- a sample of A is unknown, or ``dac_valid`` of either copy is unknown,
- B's k-th set does not leave exactly n cycles after A's k-th, where n is the
  number of B's held cycles whose held edge comes before it,
- at the end, A has not given exactly as many more sets as B had held cycles,
- a hold length from 1 to 17 was not applied, or every compared sample was zero,
- the run exceeds 40,000 cycles.

``make hold-compare`` runs seeds 1 to 4 in the simulator with a limit of 120 s
each, and passes only when every run ends with ``BENCH PASS``. A crash, a time-out
or a missing verdict fails it. Its output is in the build folder's
``formal/hold_compare``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 20 20

   * - Seed
     - Cycles
     - Hold patterns
     - Held cycles
     - Samples compared
     - Of them nonzero
   * - 1
     - 17,562
     - 298
     - 2,474
     - 299,136
     - 227,523
   * - 2
     - 17,793
     - 298
     - 2,483
     - 303,720
     - 239,658
   * - 3
     - 18,007
     - 298
     - 2,466
     - 310,080
     - 244,940
   * - 4
     - 17,592
     - 298
     - 2,485
     - 300,168
     - 231,860

All four runs pass on the RTL of commit e4a2a37. Each takes under a second in the
simulator, and the target about 4 s.

``make hold-compare-fail`` builds the front-end variant of ``make proof-fail`` in
the build folder's ``formal/hold_compare_broken``, the turn delay enabled from
``~advance`` instead of ``hold_q``, and runs the same four seeds on it. It passes
only when every run ends with ``BENCH FAIL`` on a sample set that differs between
the copies. It does so in all four, early in each run (sample sets 169, 218, 184
and 154, in cycles 1,760 to 1,844). In seed 1, sample 0 of segment 0 is 59
without holds and 2 with them.

Open steps
~~~~~~~~~~

These rest on argument alone:

- Step 1 is an assumption on the slice processor and cannot be checked in the
  block.
- Steps 7 to 9 beyond the testbench's runs: other streams and placements, hold
  patterns longer than 17 cycles, and turn offsets from 64 to 254. The main
  testbench covers those offsets and holds of 18 to 120 cycles against the
  reference model, not by a comparison of two copies.
- Steps 7 and 8 for disabled segments, which the comparison testbench does not
  reach (see above). The main testbench's ``segment_hold`` and ``segment_burst``
  runs check disabled segments through holds and coefficient reloads against the
  reference model.
- Step 10 for the comparison. The comparison testbench runs on the RTL only, and
  the netlists rest on the equivalence check.


What it leaves out
------------------

* Reset. The start state has reset released for at least three cycles. What a
  reset does is the testbench's, so the synchronous-reset variant of the segment
  enable passes the proof.
* Changes of feedback enable in the comparison. The DAC-word property covers
  feedback disabled at any edge, but ``ctl_fb_enable`` takes effect at a cycle
  and not at a point of the stream, so a hold moves its effect against the
  samples, as specified.
* Scan. ``scan_en`` and ``scan_mode`` are low.
* Arithmetic and the values that configuration words write, apart from the
  segment enables. The trees' output rows are free values, and the proof shows
  only where and when a write lands. The testbench checks every sample
  bit-exact against the model.
* The kit's cells. The SRAMs and the clock gate are replaced by the models above,
  written from the macro datasheet and the cell's function, so their timing and
  the BIST path are not covered.
* A direct comparison of two copies in the proof. A miter of two ``kdp_top``
  copies, one held and one whose clock skipped the held cycles, with the tiles as
  stand-ins, was tried on the SRAM models. It reached 8 to 11 cycles in about
  four minutes with either solver and slowed with every cycle, so it was not
  kept. The comparison testbench makes that comparison in simulation, bounded by
  its runs.
