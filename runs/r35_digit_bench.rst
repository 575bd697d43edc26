Run r35: the top's digit bench and release 2.1's surviving mutant
=================================================================

In release 2.1 one of the top's 30 drawn mutants survived every run (run r31):

::

  22,all,survived,,"rtl/kdp_tile_multiplier.v:206: u_tile1.u_fir.g_phase[0].g_term[3].u_multiplier.g_digit[1].middle stuck at 0 in '~high & middle', in the logic of u_tile1.u_fir.g_phase[0].g_term[3].u_multiplier.two"

The mutant reads a +2 at digit 1 of tap 3 as zero in one product of
``u_tile1``. The main testbench draws its taps at random, and none of its runs
drove that digit value in that product so that it reached a DAC sample. The
locked bench runs only its own run names, and the top's design file already
holds twelve runs.

The digit bench (``tb/kdp_digit_tb.sv``) was added as a second extra bench of
the top. It takes the main bench's stimulus, model and checks and drives only the
top's ports. Its ``coefficient_digits`` run gives every digit value at every
position of the 16 matrix coefficients of every tile, and its ``tap_digits`` run
does the same for the four taps at the 16 equalizer products. Each run counts a
value only where its product is the one non-zero term of its sum and the sample
is exact and inside the limits, and fails if one that can be formed was not
counted. The Keid-KDP verification, section Digit runs, describes the stimulus.

The run was ``signoff run signoff/kdp_top.toml --only design,bench,mutants -j 3``
at commit 23d30a8, in 6 minutes 56 seconds (design
2 s, bench 58 s, mutants 414 s). ``--only design,coverage -j 3`` took
2 minutes 30 seconds.

::

  PASS  mutants      2 of 2 items passed, 414 s
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 100.0% by the design's own bench alone, which is what binds at a release
  22,all,caught,kdp_digit_tb.test=tap_digits,"rtl/kdp_tile_multiplier.v:206: ... g_digit[1].middle stuck at 0 ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (r31)
     - After
   * - top mutants caught, all
     - 29 of 30
     - 30 of 30
   * - top mutants caught, control
     - 20 of 20
     - 20 of 20
   * - the same at a release, design file alone
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - top coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The ``tap_digits`` run fails on the mutant at cycle 2250, where segment 1
sample 0 is 287 and the model gives 295 (tap 295 holds +2 at digit 1).

``make test-sim-digits`` applies ``tests/cases/digits/plus_two_digit_one.patch``
to a copy of the RTL and sees both runs fail in the four-state simulator:
``coefficient_digits`` at cycle 1612 (first ``MISMATCH cycle 1601 segment 2
sample 3 expected 52 got -5``) and ``tap_digits`` at cycle 1681 (``expected -295
got -287``). Both runs pass on the RTL with the same signatures as in Verilator.

As a one-off check outside the project, 54 faults of the digit decode were
applied one at a time to every multiplier of one width: each of the codes for
+2, -2, +1 and -1 read as zero, and 000 and 111 read as a non-zero digit, at
every position of the 8-bit and the 10-bit operands. The run for that width
failed on 52 of them. The other two, +2 and 111 at position 0, leave the
circuit unchanged, since the bit below the operand is zero.

At a release the command counts only the design file's runs, so the survivor
counts as before there. The digit bench catches a decode fault in one product
only through its own count of the values that it drives, and this run drew one
such mutant. The count is taken from the model's operands, which the product
instances follow only while the recoded operands stay the coefficient and the
tap.
