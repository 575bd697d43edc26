Keid-KDP compressor tree proof
==============================

Every sum of products in the tile is formed in carry-save form by one
``kdp_tile_product_sum``. Each of its products has a ``kdp_tile_booth``, which
gives one row per Booth digit, a row of negate bits and a constant share. The
rows of all products and one constant row for the whole sum enter one
``kdp_tile_compressor``, a Dadda tree that ends in a sum row and a carry row,
and the product stage registers these two rows.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 14 12 14

   * - Instance
     - Products
     - Sum width
     - Tree rows
     - Stages
     - Task
   * - ``kdp_tile_matrix`` ``g_row[0..3]``
     - four of 8x8 bits
     - 18
     - 21
     - 7
     - ``tree_matrix``
   * - ``kdp_tile_fir`` ``g_phase[0..3]``, ``EQ_TAPS`` = 2
     - two of 10x10 bits
     - 22
     - 13
     - 5
     - ``tree_taps2``
   * - same, ``EQ_TAPS`` = 3
     - three of 10x10 bits
     - 22
     - 19
     - 6
     - ``tree_taps3``
   * - same, ``EQ_TAPS`` = 4
     - four of 10x10 bits
     - 22
     - 25
     - 7
     - ``tree_taps4``

The tree must keep the weighted sum of its input rows modulo the sum's width.
With W the sum's width and P the tree's mask of present bits (``PRESENT``),

    sum_row + carry_row = sum over the bits (r, c) of P of rows[r][c] * 2^c (mod 2^W)

for every value of the rows, the constant row included. ``make proof-trees``
proves this for all four trees of each instance, elaborated from
``kdp_tile_matrix`` and from ``kdp_tile_fir`` at each ``EQ_TAPS``, so the
parameters are those that the design gives. Each tree's ``rows`` input is a cut
point, so every bit of it, the constant row's included, is a free value.


Column properties
-----------------

A single assertion of the whole sum did not finish. On the matrix tree it ran
for 10 minutes on ``abc pdr`` without a result, and on a tree of the same
column heights ``smtbmc z3`` ran for 30 minutes without one. The proof is
therefore split by column and stage, into properties that each count the bits
of one or two columns.

Level 0 of the tree holds the present bits of every column, and level s + 1
holds the outputs of stage s. The tree's plan gives the height H(s, c) of
column c at level s, and the number F(s, c) + A(s, c) of full and half adders
of column c in stage s. Let N(s, c) be the number of ones among the first
H(s, c) slots of column c at level s, and K(s, c) the number of ones among the
last F(s, c) + A(s, c) of the H(s + 1, c + 1) slots of column c + 1 at level
s + 1, where the plan puts the carries of column c. K(s, -1) is zero. A checker
bound into every ``kdp_tile_compressor`` asserts:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Statement
   * - Level 0
     - N(0, c) is the number of ones among the present bits of column c of the
       rows.
   * - Stage
     - N(s, c) + K(s, c - 1) = N(s + 1, c) + 2 K(s, c) for every stage and
       every column below the top. In the top column only the parity is
       asserted, N(s, W - 1) + K(s, W - 2) = N(s + 1, W - 1) (mod 2), because
       its carries leave the sum.
   * - Output
     - sum_row[c] + carry_row[c] = N(S, c) in every column, where S is the
       number of stages.

Each stage property is summed in the plan's groups, each adder's three or two
inputs against its sum bit plus twice its carry bit, then the passed bits,
then K(s, c - 1) against the rest of column c at level s + 1. Both sides are
still the counts above, since the groups split each level's slots exactly, and
the property fails where the plan does not split them so. Summed this way, the
two sides meet in equal partial sums, which the solver finds at once, where a
plain count of 25 bits on each side took minutes. Counts are 7 bits wide, and
the property also fails for a tree of 64 rows or more, where one could wrap.

The properties compose as follows. Let V(s) be the sum over the columns of
N(s, c) * 2^c. Multiplying the stage property of column c by 2^c and adding
over the columns gives V(s) plus the sum of K(s, c) * 2^(c + 1) on the left,
and V(s + 1) plus the same sum on the right, except for the top column, whose
difference is a multiple of 2^W. So V(s + 1) = V(s) (mod 2^W) for every stage.
The level 0 property makes V(0) equal to the weighted sum of the present bits,
and the output property makes sum_row + carry_row equal to V(S). Chained over
the stages, the tree keeps the weighted sum modulo 2^W.

The chain holds for any choice of the slots that H and K count, because K
cancels and H only chooses which wires enter V. The plan therefore enters only
as that choice. A plan that disagrees with the wiring, a carry that lands in
the wrong slot or column, a dropped bit or a slot read twice makes one of the
properties fail, and can't make one pass. Slots of a level that no stage
drives are free values (``setundef -undriven -anyseq``), so a read of one fails
too. All properties are asserted on the wires of the elaborated tree, not on a
copy of it.


Constant row and the whole sum
------------------------------

Because the tree proof takes the constant row as a free value, the constant's
value is checked on its own. ``make proof-trees`` also runs, for each instance
and with the operands free, a checker bound into every ``kdp_tile_product_sum``
that asserts:

- the constant row equals the sum modulo 2^W of every product's ``share``, as
  its ``kdp_tile_booth`` gives it;
- the constant row equals -PRODUCTS times the sum of 2^(WIDTH + 2i) over the
  digits i, modulo 2^W, since each digit row's inverted sign bit at column
  WIDTH + 2i stands for its partial product plus 2^(WIDTH + 2i);
- no row sets a bit outside P, since the tree never reads one.

These are the ``rows_*`` tasks. The constants are 0x2AC00 for the matrix and
0x355800, 0x300400 and 0x2AB000 for the equalizer at ``EQ_TAPS`` 2, 3 and 4.

``make products`` shows, over every operand pair, that each product's rows
and share add to the product sign-extended to the sum's width (modulo 2^W).
With the tree proof and the rows checks, every operand combination of every
sum then gives

    sum_row + carry_row = sum over the rows and constant row (tree proof)
                        = sum over k of (rows of product k + share k) (rows checks)
                        = sum over k of product k (mod 2^W) (products check)

so the registered rows add to the plain sum of products. The sum stage adds
the two rows with one adder, which the tile testbench and ``make
sim-tile-taps`` cover against the model.


Engine
------

The tasks run in SymbiYosys, ``abc pdr`` in ``mode prove``, with ``aigsmt z3``
for the traces of failing runs. The installed Yices is not used. Every property
is combinational, so a proof holds for every value of the free rows and
operands. Clock gates become register enables and no latch may be left, as in
the hold proof. A time-out or an error fails the target. The rows checks fold
to constants in the elaboration, so their tasks are decided before the solver
runs. The same four tree tasks were also run once on ``smtbmc z3`` in ``mode bmc``
at depth 1, which for a combinational property with free inputs is a proof as
well. All four passed, with 31 s of solver time at ``EQ_TAPS`` = 2, 109 s for
the matrix, 119 s at ``EQ_TAPS`` = 3 and 366 s at ``EQ_TAPS`` = 4. The targets
use ``abc pdr``, which needs seconds. An earlier form of the properties, with
each column's counts summed in slot order, did not end within 10 minutes on
``smtbmc z3`` at ``EQ_TAPS`` = 4.


Broken variants
---------------

``make proof-trees-fail`` applies each patch in ``tests/cases/trees`` to a copy
of ``rtl/``, stops if a hunk needs an offset or fuzz, and runs every task of the
kind that its ``fails:`` line names. It passes only when each named task ends
in FAIL with a trace, on an assertion of its own checker.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Patch
     - Edit
     - Must fail
   * - ``dropped_carry``
     - the first full adder of column 8 drops its carry in every stage
     - ``tree_*``
   * - ``wrong_column``
     - the first bit of column 5 is taken from its row's column 6
     - ``tree_*``
   * - ``share_product_width``
     - each product's share is formed modulo 2^(2 WIDTH), one product's width
     - ``rows_taps2``, ``rows_taps3``
   * - ``one_share``
     - the constant row takes the first product's share alone
     - ``rows_*``

The share for one product's width is off by 2^(2 WIDTH) per product, modulo
2^W. Four products are off by 2^(2 WIDTH + 2) = 2^W, which is zero, so the
matrix and the equalizer at ``EQ_TAPS`` = 4 are right with it and their rows
tasks pass, as they must. ``one_share`` gives a wrong constant at all four.


Results
-------

``make proof-trees`` and ``make proof-trees-fail`` ran with three threads on a
machine loaded with other work (load average 16 on 15 cores). The first took
3 minutes 7 s and the second 5 minutes 1 s. Each task's time below is its own
run in SymbiYosys, from the start of its elaboration, and in ``make
proof-trees`` it includes the wait for a free thread.

.. list-table::
   :header-rows: 1
   :widths: 18 12 16 16 38

   * - Task
     - Result
     - Assertions
     - Solver time
     - Elapsed
   * - ``tree_matrix``
     - PASS
     - 453
     - 2.9 s
     - 111 s
   * - ``tree_taps2``
     - PASS
     - 457
     - 0.8 s
     - 87 s
   * - ``tree_taps3``
     - PASS
     - 521
     - 5.0 s
     - 102 s
   * - ``tree_taps4``
     - PASS
     - 597
     - 23.7 s
     - 183 s
   * - ``rows_*``
     - PASS, each
     - folded
     - 0.0 s
     - 86 to 88 s, almost all of it waiting

The assertion counts are those left for the solver after the elaboration has
folded the ones that hold by construction, such as a column whose bits all
pass. The checkers write 648, 616, 704 and 792 tree assertions and 12 rows
assertions a task, and each task checks that count before anything is folded.

In ``make proof-trees-fail`` every named task failed with a trace, and the
two others passed:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Patch
     - Tasks
     - First failed assertion
   * - ``dropped_carry``
     - all four ``tree_*``
     - the stage property, in 48 to 126 s
   * - ``wrong_column``
     - all four ``tree_*``
     - the level 0 property, in 49 to 122 s
   * - ``share_product_width``
     - ``rows_taps2``, ``rows_taps3``
     - the constant row against its value for the sum's width, in 3 to 5 s.
       ``rows_matrix`` and ``rows_taps4`` passed
   * - ``one_share``
     - all four ``rows_*``
     - the constant row against its value for the sum's width, in 3 to 7 s

Most of each tree task's time is the elaboration and the translation of the
checkers' counts into gates, not the solver.


What it leaves out
------------------

* The Booth rows themselves. Each product's rows and share rest on the
  exhaustive simulation of ``make products``, which runs ``kdp_tile_booth`` at
  8x8 into 18 bits and 10x10 into 22 bits, not inside each sum.
* The sum stage's adder, rounding and saturation, which the testbenches check
  against the model.
* The netlist. The proof is on the RTL, and the synthesized and routed
  netlists rest on the equivalence checks.
