Keid-KDP interface
==================

This document lists what is seen at the ports and registers of ``kdp_top`` and
``kdp_tile``. Behaviour is given in the Keid-KDP specification. Both speed grades
have the same ports and the same behaviour at them, and times are given for the
``func`` mode of each grade.


Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - notch, inner corner
     - clock from the converter interface, 135 MHz or 150 MHz by grade, and
       50 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, asynchronous, at least 4 cycles
   * - ``slice_data``
     - in
     - 32
     - west
     - four corrections with slice i in bits [8i+7:8i], or a configuration
       payload
   * - ``slice_tag``
     - in
     - 8
     - west
     - 0x00 for data, otherwise a configuration tag
   * - ``slice_valid``
     - in
     - 1
     - west
     - the word is valid, and low marks an idle cycle
   * - ``ctl_hold``
     - in
     - 1
     - south
     - freeze the datapath and drop the port word
   * - ``ctl_fb_enable``
     - in
     - 1
     - south
     - feedback enable, and low forces the DAC words to zero
   * - ``dac_word0`` to ``dac_word5``
     - out
     - 40 each
     - notch edges
     - four 10-bit samples of segment s, sample k in bits [10k+9:10k]
   * - ``dac_valid``
     - out
     - 1
     - notch edge
     - the DAC words carry new samples in this cycle
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - test mode, high through shift and capture, which bypasses the reset
       synchronizers
   * - ``scan_in``
     - in
     - 21
     - south
     - chain inputs, with chain k of tile t on bit 3t+k and the top's chains on
       bits 18 to 20
   * - ``scan_out``
     - out
     - 21
     - south
     - chain outputs, numbered as ``scan_in``


Tile ports
----------

``kdp_tile`` has ``EQ_TAPS`` = 4, set in the tile. Every input other than the
ones marked is captured in a register at the tile's edge, and ``seg_data`` and
``seg_valid`` leave from registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset from its tile group's reset register, retimed in the tile
   * - ``hold``
     - in
     - 1
     - freeze the tile's pipeline, a one-cycle path from its tile group's copy of
       ``hold_q`` to the tile's clock gates, not registered
   * - ``bcast_data``
     - in
     - 32
     - broadcast slice word
   * - ``bcast_valid``
     - in
     - 1
     - the broadcast word follows the first read after reset
   * - ``coef_data``
     - in
     - 32
     - one matrix row with c(j, i) in bits [8i+7:8i], written into the shadow
       matrix at the port's edge
   * - ``coef_index``
     - in
     - 2
     - row j of ``coef_data``
   * - ``coef_load``
     - in
     - 1
     - write ``coef_data`` into the shadow matrix
   * - ``coef_swap``
     - in
     - 1
     - copy the shadow matrix to the active matrix at this edge, sent with row 0
   * - ``tap_write``
     - in
     - 1
     - write ``tap_data`` into tap ``tap_index``, not gated by ``hold``
   * - ``tap_index``
     - in
     - 2
     - tap number, ignored while ``tap_write`` is low
   * - ``tap_data``
     - in
     - 10
     - tap value, ignored while ``tap_write`` is low
   * - ``seg_data``
     - out
     - 40
     - four equalized samples, sample k in bits [10k+9:10k]
   * - ``seg_valid``
     - out
     - 1
     - ``bcast_valid`` after the tile's pipeline
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - bypasses the tile's reset retiming register
   * - ``scan_in``
     - in
     - 3
     - chain inputs
   * - ``scan_out``
     - out
     - 3
     - chain outputs

``hold``, ``rst_n``, ``scan_mode``, ``coef_load``, ``coef_index``, ``coef_swap``
and the tap ports act at the edge after the top's register that drives them, so
they are one-cycle paths. Except for ``scan_mode``, each is driven by a register
of its own tile group or feeder, placed beside the tile (Keid-KDP specification,
section Configuration and control registers).

At an edge with ``hold`` high, no register of the tile changes except the tap
bank and the reset retiming register, so ``coef_load`` and ``coef_swap`` act
only at edges with ``hold`` low. ``coef_load`` may be low with any
``coef_index``, and ``coef_data`` and ``coef_index`` are then not read. The
top's feeders keep ``coef_load`` high after the first read and hold a row word
through a hold until the edge that loads it, but the tile does not depend on
either.


Port timing
-----------

The slice and control inputs are captured in the port registers at edge 1, and
the DAC words and ``dac_valid`` leave from the collector's registers. Delays count
from the mean clock arrival at the port registers and are the same in both
grades. The time left inside the block is the period less the outside delay and
the 220 ps setup uncertainty. Hold is checked against the minimum delays with a
50 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Delay, min
     - Delay, max
     - Driver or load
     - Left inside, 135 MHz
     - Left inside, 150 MHz
   * - ``slice_data``, ``slice_tag``, ``slice_valid``
     - in
     - 0 ns
     - 2.96 ns
     - ``sg13g2_buf_2``
     - 4.23 ns
     - 3.49 ns
   * - ``ctl_hold``, ``ctl_fb_enable``
     - in
     - 0 ns
     - 4.07 ns
     - ``sg13g2_buf_2``
     - 3.12 ns
     - 2.38 ns
   * - ``dac_word0`` to ``dac_word5``, ``dac_valid``
     - out
     - 0 ns
     - 2.59 ns
     - 20 fF
     - 4.60 ns
     - 3.86 ns

The time left is to the port registers for the inputs and from the collector's
registers for the outputs.

The specification's limits set no budget for ``rst_n``, which is asynchronous and
synchronized in the top, or for the scan ports. In both grades the constraints
bound the wire from ``rst_n`` to the first stage of each synchronizer to 3.33 ns,
and give the scan ports 2.67 ns outside the block in the ``func`` mode, where the
scan multiplexers cut the chain inputs off. In the ``shift`` mode the scan ports
run at 20.0 ns. The Keid-KDP floorplan and clocking, section Port budgets,
derives these bounds.


Programmable registers
----------------------

Configuration words, their tags and their payload fields are defined in the
Keid-KDP specification, section Configuration. The registers that they write are
listed below. None of them can be read back at the ports, so their contents are
verified through the DAC words.

.. list-table::
   :header-rows: 1

   * - Register
     - Count
     - Width
     - Reset value
     - Written by
   * - coefficient write address
     - one per feeder
     - 8
     - 0
     - tag 0x1s, and incremented by each tag 0x2s word of its feeder
   * - coefficient memory
     - one per feeder, 256 words
     - 32
     - kept through reset, unknown at power-up
     - tag 0x2s
   * - equalizer tap
     - four per tile
     - 10
     - tap 0 is 256 (unity), taps 1 to 3 are 0
     - tag 0x3s
   * - turn offset D
     - one
     - 8
     - 0
     - tag 0x40
   * - ring position ``wpos``
     - one
     - 8
     - 0
     - tag 0x41, and incremented by each advancing word
   * - segment enable
     - one
     - 6
     - all six segments enabled
     - tag 0x42, bit s of ``data[5:0]`` for segment s

The segment enable is kept inverted in the collector, as ``segment_off[5:0]``
with a reset value of zero, and bit s low in a 0x42 word sets
``segment_off[s]``.


Requests on one resource
------------------------

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - turn-delay write and read at one address
     - turn-delay SRAM
     - Cannot occur, because the read address is ``wpos - 1 - D`` and D is at
       most 254. A turn offset word with D = 255 is refused. D keeps its value,
       but the word still holds the datapath for its cycle and starts a
       realignment.
   * - coefficient write and feeder read
     - feeder SRAM, single port
     - They never meet, because the write lands at a held edge and the feeders
       read only at advancing edges. Every later read of that address returns
       the new word. A bucket whose rows are being read when the write arrives
       uses its rows read before the write and the new rows read after it, for
       one turn.
   * - tap write and equalizer products
     - tap bank
     - Products formed at advancing edges after the word use the new tap, and
       products formed before it the old one. Tap words with no advancing word
       between them take effect together.
   * - turn offset word and turn-delay reads
     - offset register
     - The first read after the word is at ``wpos - 1 - D`` with the new D. A
       realignment starts, and read words are replaced by zero corrections up to,
       and not including, the second read of phase 0 after the word.
   * - ring position word and delay-line contents
     - turn-delay SRAM, ``wpos``
     - The next advancing word is written at the given position and the write
       count restarts, so every word written before the ring position word
       reads as zero corrections. A realignment starts as well.
   * - configuration word under ``ctl_hold``
     - receiver
     - The word is dropped. The slice processor presents it again in the first
       cycle with ``ctl_hold`` low, where it is taken exactly once.
   * - two configuration words back to back
     - the target of each
     - Each word is taken in its own cycle and lands at its own held edge, in
       stream order. Of two words to one register the later one stays, and a
       coefficient address word followed by a data word of the same feeder
       writes at the new address. Within a packet, the order of words to
       different registers is free.
   * - reset in the middle of a coefficient burst
     - feeder SRAM, write address
     - Reset asserts and releases at clock edges, so a write lands whole or not
       at all. Coefficients written before the reset are kept, and the write
       address returns to zero, so the burst must be resumed with a coefficient
       address word. Words not taken before the reset and words dropped before
       the first word taken after it are lost. The other registers take their
       reset values.
   * - ``ctl_fb_enable`` low during a hold
     - DAC output registers
     - With ``ctl_fb_enable`` low in port cycle c, the DAC words are zero from
       cycle c + 2 although the datapath is held, because the collector loads
       zeros at every edge. ``dac_valid`` stays low while held. After
       ``ctl_fb_enable`` rises in cycle c, the DAC words stay zero until the
       first advancing edge at or after edge c + 2.
   * - segment enable word and the DAC words
     - DAC output registers
     - With an enable word taken in cycle c, a segment that it disables has a
       zero DAC word from cycle c + 4, at held and advancing edges alike, and
       the other words keep their values at held edges. A segment that it
       enables loads its output again from the first advancing edge at or after
       edge c + 4. ``dac_valid`` is the same as with every segment enabled.
   * - segment enable word with ``ctl_fb_enable`` low
     - segment enable, DAC output registers
     - The enables are written as at any other time. Every DAC word stays zero
       while feedback is disabled, and once it is enabled only the enabled
       segments load their outputs.
   * - tap write to a tap index at or above ``EQ_TAPS``
     - tap bank
     - The write is ignored. With ``EQ_TAPS`` = 4 no tap number is out of range.
   * - ``coef_load`` of row 0 and ``coef_swap`` at one tile edge
     - tile coefficient store
     - The active matrix takes the shadow matrix as it was before the edge, and
       the new row 0 goes into the shadow matrix only.
   * - scan shift and SRAM accesses
     - all seven SRAMs
     - No SRAM is read or written, because the SRAM enables are forced low
       while ``scan_en`` is high.
