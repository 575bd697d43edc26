Keid-KDP specification
======================

Keid-KDP is the kicker-array drive processor of a synchrotron wideband transverse
damper. It receives four 8-bit corrections per cycle from the slice processor,
delays them by one revolution less the processing time, maps them through a
per-bucket 4x4 matrix for each of six kicker segments, equalizes each segment with
a short four-phase FIR, and drives six 40-bit DAC words into the converter
interface. It runs on one clock (``clk``) on IHP SG13G2 and is hardened as two
levels: six copies of the segment tile ``kdp_tile`` (``u_tile0`` to
``u_tile5``), and the top level ``kdp_top``, which holds everything else,
including all seven SRAMs.

The ports and programmable registers are listed in the Keid-KDP interface. This
document gives the behaviour that the RTL, the reference model and the testbench
share.


Speed grades
------------

The block is built once and delivered in two speed grades, which differ only in
the frequency of ``clk``. Both grades have the same RTL, the same layouts, the
same ports and the same behaviour cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Converter
     - Revolution, 256 cycles
     - Ring at beta 0.985
   * - 135 MHz
     - 7.407 ns
     - 540 MS/s
     - 1.896 us
     - the 560 m ring
   * - 150 MHz
     - 6.666 ns
     - 600 MS/s
     - 1.707 us
     - a ring of about 504 m

A turn is 64 buckets of four cycles, 256 cycles, in both grades, and the ring
position counts modulo 256. A grade can therefore serve only a ring whose
revolution is exactly 256 cycles of its clock. At 150 MHz the 560 m ring would
need at least 280 cycles a turn, so the buckets would slip against the ring on
every turn, and that ring is served by the 135 MHz grade alone. The turn offset D
and every other configuration value are programmed in the same way in both
grades.


Data formats
------------

All values are two's complement. Sample k of a DAC word is bits [10k+9:10k] and
slice i of ``slice_data`` is bits [8i+7:8i]. Element 0 is the earliest in time.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scaling
     - Range
   * - Slice correction s(i)
     - 8
     - s / 128
     - -1 to +0.992
   * - Matrix coefficient c(j, i)
     - 8
     - c / 64
     - -2 to +1.984
   * - Matrix output x
     - 10
     - x / 512
     - -1 to +0.998
   * - Equalizer tap t(k)
     - 10
     - t / 256
     - -2 to +1.996
   * - Equalizer output y (DAC sample)
     - 10
     - y / 512
     - -1 to +0.998

Rounding is to nearest, ties to even, applied to the full-width sum as an
arithmetic right shift by n bits: with q the floor of v / 2^n and r the n bits
shifted out, the result is q + 1 when r > 2^(n-1), or when r = 2^(n-1) and q is
odd, and q otherwise. Saturation then clamps the result to -512 to +511.

Matrix
   For segment s, sample j of a cycle is
   x(j) = sat10(rne(sum over i = 0..3 of c(s, b, j, i) * s(i), 4)),
   where b is the bucket of the word. Each product is 16 bits and the sum 18 bits,
   kept at full width.

Equalizer
   For each segment, y(4n+p) = sat10(rne(sum over k = 0..EQ_TAPS-1 of
   t(k) * x(4n+p-k), 8)), where x(4n+p-k) for p-k < 0 is a sample of the previous
   advancing cycle. Each product is 20 bits and the sum 22 bits. ``EQ_TAPS`` is 4,
   chosen at the first synthesis, where the tile came to about 13,700 cells.
   The tile accepts 2 to 4. Tap numbers run from 0 to 3 in a tap word,
   and a write to a tap at or above ``EQ_TAPS`` is ignored.

The products of one sum are never formed one by one. For each sample row of the
matrix and each phase of the equalizer, ``kdp_tile_product_sum`` recodes one
operand of every product into radix-4 Booth digits (``kdp_tile_booth``) and
reduces all their partial-product rows, with one constant row, in a single Dadda
tree (``kdp_tile_compressor``). The tree ends in two rows, sum and carry, which
are registered at the width of the sum in place of product registers. The next
stage adds the two rows in one carry-propagate adder and then rounds and
saturates. The matrix recodes the coefficient and the equalizer the tap, because
these change least.

Each Booth row carries its sign as an inverted bit, so its value is offset by a
power of two. The constant row cancels the offsets of all rows of the sum
modulo the sum's width (2^18 in the matrix, 2^22 in the equalizer), which makes
the two registered rows add to the exact sum at every ``EQ_TAPS``.

.. list-table::
   :header-rows: 1

   * - Sum
     - Products
     - Rows into the tree
     - Registered rows
     - Constant row
   * - matrix sample row
     - 4 of 8 x 8 bits
     - 21
     - 2 x 18 bits
     - 0x2AC00
   * - equalizer phase, ``EQ_TAPS`` 2
     - 2 of 10 x 10 bits
     - 13
     - 2 x 22 bits
     - 0x355800
   * - equalizer phase, ``EQ_TAPS`` 3
     - 3 of 10 x 10 bits
     - 19
     - 2 x 22 bits
     - 0x300400
   * - equalizer phase, ``EQ_TAPS`` 4
     - 4 of 10 x 10 bits
     - 25
     - 2 x 22 bits
     - 0x2AB000

A tile holds 320 product-stage registers (144 in the matrix and 176 in the
equalizer at ``EQ_TAPS`` 4). Every register resets to zero, and two zero rows
add to zero.


Stream classification
---------------------

The slice port and the control inputs are registered at edge 1 (the port
registers) and each port cycle is classified once, at edge 2, from the registered
values.

.. list-table::
   :header-rows: 1

   * - ``ctl_hold``
     - ``slice_valid``
     - ``slice_tag``
     - Cycle
     - Datapath
   * - 0
     - 1
     - 0x00
     - data word
     - advances
   * - 0
     - 0
     - any
     - idle, taken as four zero corrections
     - advances
   * - 0
     - 1
     - not 0x00
     - configuration word
     - holds
   * - 1
     - any
     - any
     - hold, and the word is dropped
     - holds

Every word on the port while ``ctl_hold`` is high is dropped, configuration words
included. The slice processor stops its stream while it raises ``ctl_hold``, so
the word that it presents in a held cycle is presented again in the first cycle
with ``ctl_hold`` low and is then taken exactly once. An address-incrementing
coefficient burst is therefore neither shifted nor repeated by a hold.

A cycle in which the datapath advances is an advancing cycle. The datapath
advances in every port cycle that is not a hold or a configuration word, so there
is no bubble outside hold.


Hold
----

The datapath holds in a hold cycle, for a configuration word, and while reset is
active. Hold is registered at edge 2 as ``~advance`` in ``hold_q`` of
``kdp_pipe_ctrl`` and, at the same edge and from the same source, in one copy for
each tile group (``group0_hold_q`` to ``group2_hold_q``). Every copy resets to
one. Group g is tiles 2g and 2g + 1 with their feeders.

.. list-table::
   :header-rows: 1

   * - Register
     - Enables
   * - ``hold_q``
     - turn delay, broadcast register, collector
   * - ``group0_hold_q``
     - ``u_feeder0``, ``u_feeder1``, ``u_tile0``, ``u_tile1``
   * - ``group1_hold_q``
     - ``u_feeder2``, ``u_feeder3``, ``u_tile2``, ``u_tile3``
   * - ``group2_hold_q``
     - ``u_feeder4``, ``u_feeder5``, ``u_tile4``, ``u_tile5``

These registers are the one enable of the datapath. Every datapath register bank
from the turn-delay write to the DAC register sits behind a clock gate enabled by
the inverse of one of them, and the SRAM reads and data writes are enabled by the
same signal in the next cycle. Hold is not pipelined. Every stage is one cycle
from a top register that holds ``~advance``, and each copy is such a register,
so the whole pipeline freezes together and bucket alignment is kept. A hold
pattern changes only the timing of the DAC samples, never their values or their
order.

While held, the DAC words keep their last value and ``dac_valid`` is low, unless
feedback or the word's segment is disabled (see `Output collector`_).


Configuration
-------------

A configuration word selects its target by its tag.

.. list-table::
   :header-rows: 1

   * - Tag
     - Word
     - Effect
   * - 0x00
     - data
     - four corrections
   * - 0x1s
     - coefficient address
     - the write address of feeder s is set to ``data[7:0]``
   * - 0x2s
     - coefficient data
     - ``data`` is written into feeder s at its write address, which then
       increments modulo 256
   * - 0x3s
     - tap
     - ``data[9:0]`` is written to tap ``data[17:16]`` of tile s
   * - 0x40
     - turn offset
     - the offset D is set to ``data[7:0]``, except that D = 255 is refused
       and D keeps its value
   * - 0x41
     - ring position
     - the next advancing word is written at position ``data[7:0]``
   * - 0x42
     - segment enable
     - ``data[5:0]`` enable segments 5 to 0 (see `Segment enable`_)
   * - others
     - none
     - no effect, but the datapath holds for the cycle

Here s is 0 to 5. A tag 0x16, 0x17, 0x26 and so on selects no feeder or tile and
is ignored. Payload bits that a tag does not use are ignored. The feeder word at address 4b + j holds row j of the matrix of bucket
b, with c(s, b, j, i) in bits [8i+7:8i].

A configuration word is registered at edge 2 with ``hold_q`` set, and its write
lands at edge 3, which is a held edge whatever follows. Its effect therefore sits
at a fixed point of the advancing stream, the same for every hold pattern:

.. list-table::
   :header-rows: 1

   * - Write
     - Takes effect for
   * - coefficient
     - every feeder read of that address after the word (a coefficient write never
       meets a read, because the single-port SRAM is written at a held edge)
   * - tap
     - every equalizer product formed at an advancing edge after the word
   * - turn offset
     - every turn-delay read after the word, and it starts a realignment, also
       when D = 255 is refused
   * - ring position
     - every turn-delay write and read after the word, and it starts a
       realignment
   * - coefficient address
     - the next coefficient data word of that feeder
   * - segment enable
     - every DAC word loaded at the edge after the write and later

Configuration that arrives with feedback enabled is legal.


Configuration and control registers
-----------------------------------

The port registers are loaded at edge 1, and every register below is loaded at
edge 2 from them, so all of them see the same port cycle. Several carry the same
value. Each copy drives a part of the design of its own, so that it can be placed
beside that part. None of them adds a pipeline stage.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Register
     - Holds
     - Drives
   * - ``u_stream_rx.word``
     - the word of an address or data write, kept until the next one
     - the feeders' write address and write data
   * - ``u_stream_rx.delay_word``
     - the word, zero for an idle cycle
     - the turn-delay write data, the turn offset and the ring position
   * - ``u_stream_rx.enable_word``
     - ``data[5:0]`` of the word, zero for an idle cycle
     - the segment enable register
   * - ``u_stream_rx.address_write``, ``data_write``
     - one strobe for each feeder
     - the feeders' write address and SRAM write
   * - ``u_stream_rx.offset_write``
     - a taken 0x40 word
     - the start of a realignment
   * - ``u_stream_rx.offset_accept``
     - a taken 0x40 word with ``data[7:0]`` other than 255
     - the offset register
   * - ``u_stream_rx.ring_write``, ``enable_write``
     - a taken 0x41 or 0x42 word
     - the ring position, the segment enable register
   * - ``groupN_tap_write``
     - one tap strobe for each tile of group N
     - the tiles' ``tap_write``
   * - ``groupN_tap_index``, ``groupN_tap_data``
     - ``data[17:16]`` and ``data[9:0]`` of a tap word for a tile of group N
     - the tiles' ``tap_index`` and ``tap_data``, which keep their value between
       the group's tap writes
   * - ``hold_q``, ``groupN_hold_q``
     - ``~advance``
     - see `Hold`_

The refusal of D = 255 is thus decided at edge 2 from the port register, with the
strobe, and the turn delay's read pointer starts from registers of its own.
Every configuration write lands at edge 3, as above.

The registers that drive a tile's ``coef_index``, ``coef_load`` and
``coef_swap`` are output registers of its own feeder and are placed beside the
tile. Like the hold and tap registers, they reach the tile in one cycle.


Turn delay
----------

The turn delay writes every advancing word (data or idle) through port A of the
two-port 256x32 SRAM at the stream position ``wpos`` and, at the same advancing
edge, reads through port B at ``raddr = wpos - 1 - D`` (modulo 256). ``wpos`` is
zero after reset, increments with each advancing word and is loaded by a ring
position word. A word written at position p is read D + 1 advancing edges later.
Because D = 255 is refused, the read never meets the write on one address.

``wcount`` counts writes since reset or since the last ring position word,
saturating at 256. A read with ``wcount`` at most D returns an address not written
since then, and its word is replaced by four zero corrections, so no SRAM content
from power-up reaches the tiles. Old contents are treated the same way after a
ring position word.

The bucket of a read word is ``raddr[7:2]`` and its phase ``raddr[1:0]``. Position
is tied to the ring only by the slice processor: it sends a ring position word
after every reset and as the last word of every configuration packet, because a
reset release and every configuration or hold cycle move the ring on without
moving ``wpos``. A hold alone needs no ring position word. The words keep their
positions and matrices and reach the DAC later by the length of the hold, and a
ring position word after it ties them to the ring again with a realignment.


Coefficient feeders and matrix swap
-----------------------------------

In step with each turn-delay read, each feeder reads address ``raddr + 4``, the
row with the same phase of the next bucket, and passes it to its tile with
``coef_index`` = phase. The tile writes it into its shadow matrix at that row.
``coef_swap`` is sent with the row 0 word. At the edge where the tile takes it,
which is also the edge where phase 0 of the bucket enters the tile's input
register, the shadow matrix is copied to the active matrix. The first products of
a bucket therefore use that bucket's matrix, whose four rows were read during the
previous bucket. The feeder path and the broadcast path have the same number of
stages.

After reset, after a turn offset word (a refused one too) and after a ring
position word, the shadow matrix holds rows of another bucket. The turn delay then realigns: it replaces read words by
zero corrections up to, and not including, the second read of phase 0 after the
event. From there on, every bucket's four rows were read at the current offset and
position. During realignment the matrix outputs are zero and the equalizer
outputs decay from their history.

The active and shadow matrices are cleared by reset. The feeder SRAMs keep their
contents through reset. Coefficients that were never written are unknown, so every
coefficient that feedback can use must be written before ``ctl_fb_enable`` is
raised.


Output collector
----------------

The collector holds the six DAC output registers, ``dac_valid`` and the segment
enable register. Each DAC word has its own clock gate, and the gate of word s is
enabled by ``~hold_q | ~fb_enable_q | segment_off[s]``. At an advancing edge word
s loads the output of segment s while the registered ``ctl_fb_enable`` is high and
segment s is enabled. Otherwise it loads zeros, at every edge, held or not.

``dac_valid`` is loaded at every edge. It is high in the cycle after an advancing
edge once the valid flags have passed the pipeline (12 advancing edges after a
reset of the top and the tiles), and low in the cycle after a held edge. Neither feedback nor the segment enables change it.

If ``ctl_fb_enable`` is low in port cycle c, the DAC words are zero from cycle
c + 2 on. After it rises in cycle c, the DAC words of the enabled segments load
segment outputs again from the first advancing edge at or after edge c + 2.


Segment enable
--------------

Each kicker segment can be switched off while feedback goes on in the others.
The enables are written by a configuration word with tag 0x42.

.. list-table::
   :header-rows: 1

   * - Payload bits
     - Field
     - Effect
   * - ``data[5:0]``
     - segment enables
     - bit s high enables segment s, low disables it
   * - ``data[31:6]``
     - none
     - ignored

The word holds the datapath for its cycle like every configuration word. Its
strobe is registered at edge 2 and the enable register is written at edge 3, a
held edge. Reset enables all six segments. The collector keeps the register
inverted, as the per-segment disables ``segment_off[5:0]``, which reset to zero.
The register is clocked by the free-running ``clk`` and keeps its value through
a multiplexer, so a write lands at a held edge whatever the state of the word
gates.

If an enable word is taken in port cycle c, a segment that it disables has a
zero DAC word from cycle c + 4 on, through holds and coefficient reloads alike.
A segment that it enables loads its output again from the first advancing edge
at or after edge c + 4, with feedback enabled. While feedback is disabled every
DAC word stays zero whatever the enables, and enables written in that time apply
once feedback is enabled again. A disabled segment's feeder and tile keep
running.


Pipeline and latency
--------------------

A word on the slice port in cycle 0 is captured at edge 1. Edges are counted in
cycles without holds, and D is the turn offset.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register
   * - 1
     - receiver
     - port registers
   * - 2
     - receiver, pipeline control, tile groups
     - classified word and its copies, ``hold_q`` and its copies, configuration
       strobes, the groups' tap registers
   * - 3
     - turn delay
     - SRAM write of an advancing word
   * - 3
     - feeders, tiles, turn delay, collector
     - writes of a configuration word
   * - 4 + D
     - turn delay, feeders
     - SRAM reads
   * - 5 + D
     - turn delay, feeders
     - read capture registers
   * - 6 + D
     - broadcast, feeders
     - broadcast register (zeroing of unwritten and realigning words),
       feeder output registers
   * - 7 + D
     - tile
     - input register, shadow write, active swap
   * - 8 to 10 + D
     - tile matrix
     - products, four-term sum, rounding and saturation
   * - 11 to 13 + D
     - tile equalizer
     - products, sum, rounding and saturation
   * - 14 + D
     - tile
     - output register
   * - 15 + D
     - collector
     - DAC output register

The latency from a word's slice-port cycle to its DAC cycle, less D, is 15 cycles
without holds, against the limit of 17.


Reset
-----

There is one clock domain, so this is the only reset. ``rst_n`` is active low and
asynchronous at the port. The top's reset synchronizer (``u_reset_sync``, a
``kdp_reset_sync``) samples it through two stages without a clear, so both
assertion and release of the internal reset are synchronous to ``clk``. Its
output clears every register of the top, the copies of hold and the tap
registers included. Each tile group has a reset register of its own
(``group0_rst_q`` to ``group2_rst_q``) beside its two tiles: the synchronized
reset clears it as it clears the other registers, and it is set at the edge
after the synchronized reset is released, every copy at the same edge. It
drives the ``rst_n`` pin of its two tiles, where the tile's retiming register
takes it once more before it clears the tile. Reset reaches the tiles at the
same edge as in release 1.3, and the tiles leave it one edge later, at an edge
at which the top's registers still hold their reset values, with ``hold_q``
and its copies set and the tap strobes and coefficient loads low, so no port
shows the difference. No register therefore leaves or enters reset in the
middle of a cycle, and no SRAM access is cut short. The assertion reaches the
SRAM pins through the clears of the registers that drive them, so these are
one-cycle paths from edge m + 1: every SRAM pin changes after its hold at edge
m + 1 and before its setup at edge m + 2.

``clk`` must run while ``rst_n`` is low. The minimum reset length is 4 cycles of
``clk`` with ``rst_n`` low: two to reach the top's registers and their group
copies, one more to reach the tiles, and one to clear them. Let k be the first edge at which the
synchronizer samples ``rst_n`` high. The port word of the cycle that ends at edge
k + 2 is the first one that is taken. Words before it are dropped and ``hold_q``
stays set. A word is taken for certain from the cycle that ends at the fourth
``clk`` edge after ``rst_n`` rises, and the slice processor sends its first word
after a reset no earlier. Let m be the first edge at which it samples ``rst_n`` low. The port
word of the cycle that ends at edge m - 1 is the last one whose write lands (a
data word in the turn delay, a configuration word in its register or SRAM), and
later words are lost. Turn-delay and feeder reads in flight when the reset
arrives are dropped and load no row into the tiles.

.. list-table::
   :header-rows: 1

   * - Unit
     - After reset
   * - receiver, pipeline control
     - no word held, ``hold_q`` and its copies set, valid flags clear
   * - turn delay
     - ``wpos`` and ``wcount`` zero, D = 0, realignment started, SRAM kept
   * - feeders
     - write addresses zero, SRAMs and coefficients kept
   * - tiles
     - all pipeline, history, shadow and active registers zero, tap 0 = 256
       (unity), taps 1 to 3 zero
   * - collector
     - DAC words zero, ``dac_valid`` low, all six segments enabled

While ``scan_mode`` is high the synchronizer, the groups' reset registers and
the tiles' retiming registers are bypassed and ``rst_n`` acts directly. Every register of the top and the tiles
then clears as ``rst_n`` falls, even for part of a cycle, and is released as it
rises. The tester changes ``rst_n`` between 0 and 8.0 ns after a ``clk`` edge,
counted from the mean clock arrival at the registers, as it does ``scan_en``, so
every register leaves reset at the same edge. With k the first edge after
``rst_n`` rises, the port word of the cycle that ends at edge k is the first one
taken. With m the first edge after ``rst_n`` falls, the word of the cycle that
ends at edge m - 3 is the last one whose write lands. The DAC words and
``dac_valid`` are zero from the fall, and ``dac_valid`` returns after 12
advancing edges.

The top's registers clear one edge before the tiles' do. If ``scan_mode`` rises
with ``rst_n`` high in the cycle between, the top restarts from reset while the
tiles keep their pipeline, matrices, taps and valid flags, and ``dac_valid``
follows those flags. ``scan_mode`` stays high through the whole test, shift and
capture, and only ``scan_en`` changes, so no scan flip-flop can drive a reset.
``rst_n`` is held high during capture unless the pattern tests the reset itself.


Scan
----

Full scan uses muxed scan flip-flops. Each tile has three chains, and the top
three of its own. Top port ``scan_in[3t+k]`` and ``scan_out[3t+k]`` carry chain k
of tile t, and bits 18 to 20 the top's chains. Clock gates take ``scan_en`` on
their test enable. SRAM enables are forced low while ``scan_en`` is high, so scan
shift never writes a memory. In a capture cycle the enables follow the scanned-in
state like any other logic, so a capture can write a memory. A test that must
keep the coefficients loads ``hold_q`` and its copies high and the
configuration strobes low before it captures.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - mission mode
   * - ``shift``
     - 1
     - 1
     - scan shift at 50 MHz
   * - capture
     - 1
     - 0
     - scan capture at the shift clock

``scan_mode`` may change while ``rst_n`` is low, and falls only then. A rise
clears every register at once. After a fall, ``rst_n`` stays low with ``scan_en``
low for at least the minimum reset length, and the block then leaves reset as in
mission mode.

The ``func`` and ``shift`` constraint modes between them time every path of a
scan test. Capture runs at the shift clock (20.0 ns) with ``scan_mode`` high and
``scan_en`` low.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Mode
     - Held by case analysis
     - Paths timed
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - every mission path at the grade's period, among them every register-to-register,
       SRAM and clock-gate enable path that a capture edge uses, since capture
       differs from mission mode only in the reset bypass
   * - ``shift``
     - ``scan_mode`` = 1
     - at 20.0 ns, the chain paths, the capture paths again with the bypass on,
       and the paths from ``scan_en`` to the scan multiplexers, the clock gates'
       test enables and the SRAM enables, so that ``scan_en`` may change in the
       cycle before a capture edge and in the one after it

In capture ``rst_n`` reaches every register's clear through the bypasses, as in
shift, and the tester holds it high unless the pattern tests the reset. The
``shift`` mode times ``rst_n`` as a tester input at the shift clock with the
scan inputs' budget of 8.0 ns. Recovery and removal are checked at every clear
of the top, and each tile checks them at its own clears with 14.5 ns outside
the tile, which covers the top's wire to the farthest tile. The top's own
sign-off times that wire only against the tiles' timing models, which describe
mission mode, so flat timing of both levels in the ``shift`` mode times the
whole path from the port to every clear. The reset paths from the synchronizer
and the tiles' retiming registers to the clears are not selected in a capture,
and are timed in ``func``.
