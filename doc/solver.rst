.. ============================================================================
.. solver.rst : solver chapter of the specification
.. ============================================================================

===================
Bebhionn-IQE solver
===================

1 Design
========

The solver fits four imbalance parameters per polarization to eight
normalized moments of the window. Each of the two datapaths runs the same
program in lockstep and works on its own polarization's window sums. One pass
of the program is a Gauss-Newton step on a degree-2 model of the moments,
solved by Gaussian elimination with pivot reciprocals. The program runs its
pass twice, starting from the estimates of the previous run, and then forms
the receive correction matrix of each polarization.

The program, its constant table and a bit-exact, cycle-exact simulator of the
instruction set are produced by the solver program generator
(``model/solver_program.py``). The generator writes the package
``iqe_solver_program_pkg``, which holds the program and the constant table,
and stops with an error if the schedule breaks a rule of section 5.

1.1 Parameters
--------------

The parameters live in the first four register-file words of each datapath.
They are reset to zero with the core and are kept between runs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Word
     - Parameter
     - Meaning
   * - RF[0]
     - gt
     - Transmit gain imbalance.
   * - RF[1]
     - pt
     - Transmit phase imbalance.
   * - RF[2]
     - gr
     - Receive gain imbalance.
   * - RF[3]
     - pr
     - Receive phase imbalance.

1.2 Number formats
------------------

Every word of the register file and of the constant table is Q3.20. Every
rounding is to nearest with ties away from zero, and every narrowing
saturates. The steps of the datapath are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Rule
   * - Product
     - P = A · B, exact in 48 bits (Q6.40).
   * - Accumulated term
     - round(P / 8), a Q9.37 value.
   * - Accumulator
     - 48-bit signed, saturating. Saturation sets the polarization's
       sticky overflow bit. The program cannot reach it (section 6.3).
   * - Write-back
     - sat24(round(acc / 2^17)), or sat24(round(acc / 2^20)) with ``mean``
       set, which divides a sum of eight rows by 8.
   * - Feature load
     - sat24(round(W · 2^(10 - k - e))) for window sum W, running k, and
       e = 4 for second-order and 8 for fourth-order moments.
   * - Reciprocal
     - sign(X) · min(2^23 - 1, round(2^40 / \|X\|)), and 0 for X = 0.
   * - Matrix entry
     - sat16(round(V / 2^6)), Q2.14.

2 Model
=======

2.1 Forms
---------

The transmit form is T = [[1 + gt, pt], [pt, 1 - gt]] and the receive form is
R = [[1, 0], [pr, 1 + gr]]. The taps carry y = R T x, where x is a symbol of
a square QAM constellation normalized to E[I²] = E[Q²] = 1. Then
E[I⁴] = E[Q⁴] = KAPPA, E[I² Q²] = 1 and every odd moment is zero. KAPPA is
written for the constellation in use, as the table below gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Constellation
     - KAPPA
     - Register code
   * - QPSK
     - 1.0
     - 0x100000
   * - 16-QAM
     - 1.64
     - 0x1A3D71 (reset value)
   * - 64-QAM
     - 37/21 (1.7619)
     - 0x1C30C3

2.2 Features
------------

The eight features of a polarization are its own window sums of a, b, c,
a·a, b·b, a·b, a·c and b·c, where a = I², b = Q² and c = I·Q of the rounded
products. Each is loaded, multiplied by its scale register and by its row
weight. At the nominal tap level (RMS 32 per component) a loaded value is
the normalized moment itself, and ``SCALE2`` = ``SCALE4`` = 1.0. At RMS σ,
``SCALE2`` = 1024 / σ² and ``SCALE4`` is the square of ``SCALE2``. The features are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 16 16 20

   * - fsel
     - Moment
     - Window sum X / Y
     - Order e
     - Scale
     - Row weight
   * - 0
     - a
     - 0 / 8
     - 4
     - SCALE2
     - 1
   * - 1
     - b
     - 1 / 9
     - 4
     - SCALE2
     - 1
   * - 2
     - c
     - 2 / 10
     - 4
     - SCALE2
     - 1
   * - 3
     - a·a
     - 3 / 11
     - 8
     - SCALE4
     - 1/4
   * - 4
     - b·b
     - 4 / 12
     - 8
     - SCALE4
     - 1/4
   * - 5
     - a·b
     - 5 / 13
     - 8
     - SCALE4
     - 1
   * - 6
     - a·c
     - 6 / 14
     - 8
     - SCALE4
     - 3/4
   * - 7
     - b·c
     - 7 / 15
     - 8
     - SCALE4
     - 3/4

The loaded value saturates at 8 before it is scaled. A fourth-order feature
is about KAPPA · (σ² / 1024)², so the tap level must stay below about RMS 47
for 16-QAM and RMS 53 for QPSK.

2.3 Model of the features
-------------------------

The model of each feature is its expectation under y = R T x, expanded in the
four parameters and truncated after degree 2. Every coefficient has the form
alpha + beta · KAPPA. The unweighted models are listed below. Each row is
multiplied by its weight of section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Feature
     - Model
   * - a
     - 1 + 2 gt + gt² + pt²
   * - b
     - 1 - 2 gt + 2 gr + gt² - 4 gt·gr + pt² + 4 pt·pr + gr² + pr²
   * - c
     - 2 pt + pr + 2 gt·pr + 2 pt·gr
   * - a·a
     - K + 4K gt + 6K gt² + 6 pt²
   * - b·b
     - K - 4K gt + 4K gr + 6K gt² - 16K gt·gr + 6 pt² + (12 + 4K) pt·pr
       + 6K gr² + 6 pr²
   * - a·b
     - 1 + 2 gr - 2 gt² + (4 + 2K) pt² + (6 + 2K) pt·pr + gr² + K pr²
   * - a·c
     - (3 + K) pt + K pr + (3 + 3K) gt·pt + 4K gt·pr + (3 + K) pt·gr
   * - b·c
     - (3 + K) pt + 3 pr - (3 + 3K) gt·pt + (9 + 3K) pt·gr + 6 gr·pr

Here K stands for KAPPA. The KAPPA-dependent terms are evaluated from the
constant-table entry of KAPPA, so a change of the register needs no new
program.

2.4 Row weights
---------------

Without weights the normal-matrix entry of gt at zero is 1 + 4 KAPPA², which
is 13.4 for 64-QAM and overflows Q3.20. The weight 1/4 on the a·a and b·b rows
turns it into 1 + KAPPA²/4, which is 3.25 at KAPPA = 3. The phase block
depends on the c, a·c and b·c rows. With weight w on a·c and b·c its pt entry
at zero is (4 + 2 w² (KAPPA + 3)²) / 8, which reaches 9.5 at KAPPA = 3 for
w = 1 and 5.56 for w = 3/4. The last pivot is then

   (3 - KAPPA)² (2 w² + w⁴ (KAPPA + 3)²) / (8 (1 + w² (KAPPA² + 9)))

which is 0.204 for 64-QAM at w = 3/4, against 0.091 at w = 1/2. The weights
keep every entry of N, J and g inside Q3.20 up to KAPPA = 3, where the last
pivot is exactly zero and no entry can saturate into a false pass.

3 Gauss-Newton step
===================

3.1 Jacobian
------------

The Jacobian J (8 x 4) is the derivative of the weighted model, which is of
degree 1 in the parameters. The a and a·a rows do not depend on gr and pr, so
28 entries are nonzero. Two pairs are equal (J[a, pt] = J[c, gr] = 2 pt and
J[c, pt] = J[a·b, gr] = 2 + 2 gr), and 26 entries are computed. The weighted
Jacobian at zero is given below for a general KAPPA.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Row
     - gt
     - pt
     - gr
     - pr
   * - a
     - 2
     - 0
     - 0
     - 0
   * - b
     - -2
     - 0
     - 2
     - 0
   * - c
     - 0
     - 2
     - 0
     - 1
   * - a·a
     - K
     - 0
     - 0
     - 0
   * - b·b
     - -K
     - 0
     - K
     - 0
   * - a·b
     - 0
     - 0
     - 2
     - 0
   * - a·c
     - 0
     - 3 (3 + K) / 4
     - 0
     - 3K / 4
   * - b·c
     - 0
     - 3 (3 + K) / 4
     - 0
     - 9/4

The gain block (gt, gr) has full rank for every KAPPA. The phase block
(pt, pr) has rank 1 at KAPPA = 3, where the rows c, a·c and b·c are parallel.

3.2 Residual
------------

The residual of feature i is r_i = w_i f_i - m_i(p), with f_i the scaled
feature and m_i the weighted model. Because the model is quadratic it is
evaluated exactly as

   m(p) = m(0) + J(0) p / 2 + J(p) p / 2

so the residual reuses the Jacobian and needs no table of quadratic terms.
The features are loaded again in each pass because the register file cannot
hold them beside the Jacobian.

3.3 Normal system
-----------------

The normal system is N = Jᵀ J / 8 and g = Jᵀ r / 8. Each entry is one
accumulate of eight or fewer products, skipping the zero entries of J, and is
written back with ``mean`` set. Only the upper triangle of N is formed.

3.4 Elimination
---------------

The system is eliminated in the order gt, gr, pr, pt, so the ill-conditioned
phase pivot comes last and the gain pivots stay large. For each pivot p in
turn:

#. The reciprocal of N[p, p] is formed by ``DIV`` with ``chk`` set.
#. The pivot row is normalized: u[p, j] = N[p, j] · (1 / N[p, p]) for the
   later columns j, and the right-hand side likewise.
#. The later rows are updated: N[i, j] = N[i, j] - N[i, p] · u[p, j] on the
   upper triangle, and g[i] = g[i] - N[i, p] · u[p, g].

Back-substitution then gives the step s, the new estimate is p + s, and
``COMMIT`` writes it to RF[0..3].

3.5 Pivot rule
--------------

A pivot with \|N[p, p]\| below ``THRESHOLD`` sets the fail flag of its
polarization for the pass and its sticky pivot bit. ``COMMIT`` then writes
zero instead of the new estimate, so a failed pass returns the
polarization's estimates to zero and the next pass starts from there. The
fail flags are cleared at the start of each pass. Because ``THRESHOLD`` is at
least 1/8, every reciprocal that passes the check fits Q3.20. The smallest
pivot at zero is listed below for each constellation.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - KAPPA
     - gt
     - gr
     - pr
     - pt
     - Largest entry of N
   * - 1.0 (QPSK)
     - 1.250
     - 0.812
     - 0.828
     - 0.467
     - 2.75
   * - 1.64 (16-QAM)
     - 1.672
     - 0.918
     - 0.947
     - 0.242
     - 3.53
   * - 1.762 (64-QAM)
     - 1.776
     - 0.944
     - 0.976
     - 0.204
     - 3.69
   * - 3.0 (circular)
     - 3.250
     - 1.312
     - 1.391
     - 0
     - 5.56

4 Correction matrix
===================

The correction of each polarization is C = R^-1, formed from the final gr and
pr. ``DIV`` without ``chk`` gives 1 / (1 + gr). The entries are listed below
and go to the staging register by ``OUT``.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Entry
     - Name
     - Value
   * - 0
     - m00
     - 1.0 (0x4000)
   * - 1
     - m01
     - 0
   * - 2
     - m10
     - -pr / (1 + gr)
   * - 3
     - m11
     - 1 / (1 + gr)

When the second pass fails, gr = pr = 0 and the matrix is the identity.

5 Instruction set
=================

5.1 Instruction word
--------------------

An instruction is 41 bits wide. Its fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - op
     - 0 NOP, 1 MAC, 2 LOADF, 3 DIV, 4 COMMIT, 5 OUT, 6 CLRF, 7 LOOP, 8 END.
   * - [9:4]
     - a
     - Register of operand A.
   * - [10]
     - bconst
     - Operand B from the constant table (1) or the register file (0).
   * - [16:11]
     - b
     - Address of operand B.
   * - [18:17]
     - acc
     - 0 LOAD (acc = P'), 1 LOADNEG (acc = -P'), 2 ADD, 3 SUB, with P' the
       rounded product.
   * - [19]
     - wb
     - Write the accumulator back after this instruction's accumulate.
   * - [25:20]
     - wa
     - Destination register. For OUT, entry wa[1:0].
   * - [26]
     - mean
     - Write-back shift of 20 instead of 17.
   * - [27]
     - chk
     - DIV checks its operand against ``THRESHOLD``.
   * - [30:28]
     - fsel
     - LOADF feature 0 to 7 of the datapath's own polarization.
   * - [40:31]
     - target
     - LOOP jump target.

5.2 Operations and timing
-------------------------

Cycle t is the cycle in which an instruction issues. Operands are read from
the register file in cycle t, and a result written at the end of cycle t + n
can be read by an instruction issued in t + n + 1 or later. There is no
bypass. The operations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Operation
     - Action
   * - MAC
     - Multiplier stages in t + 1 and t + 2, accumulate in t + 3. With wb
       set, RF[wa] is written at the end of t + 4.
   * - LOADF
     - With bconst = 0, RF[wa] = the scaled window sum of section 1.2. With
       bconst = 1 it is a constant load, RF[wa] = CONST[b] unchanged. Both
       write at the end of t + 4.
   * - DIV
     - RF[wa] = the reciprocal of RF[a], written at the end of t + 28
       through a second write port. With chk set and \|RF[a]\| below
       ``THRESHOLD``, the fail flag is set from t + 1.
   * - COMMIT
     - RF[wa] = 0 if the fail flag is set in cycle t, else RF[a], written at
       the end of t + 4.
   * - OUT
     - Staging entry wa[1:0] = sat16(round(RF[a] / 2^6)) at the end of t + 4.
   * - CLRF
     - Both fail flags clear at the end of t.
   * - LOOP
     - The first time, jumps to target. The second time, falls through. The
       target issues in t + 1.
   * - END
     - The matrix is complete in staging at the end of t + 4, and
       ``solver_done`` is high in t + 5.

The program keeps every read at least five cycles after the issue of a MAC,
LOADF or COMMIT that writes the word, and 29 cycles after a DIV. It issues a
DIV at least 29 cycles after the previous one, and never writes one word
through both ports in one cycle. The accumulator is shared by all MACs, so
the terms of one sum issue back to back.

5.3 Constant table
------------------

The 64 entries of the constant table are listed below. Entries 0 to 59 come
from the generated package, and the last four are the registers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Entries
     - Content
   * - 0 to 13
     - 0, 1, 1/4, 3/4, 2, 4, 3, 2.25, 6.75, 4.5, 6, 1/2, 1.125, 0.375
   * - 14 to 59
     - Zero (unused).
   * - 60
     - ``SCALE2``
   * - 61
     - ``SCALE4``
   * - 62
     - ``KAPPA``
   * - 63
     - ``THRESHOLD`` (not read by the program)

6 Program
=========

6.1 Structure
-------------

The program has 367 words in three parts. The preamble (PC 0 to 6) loads 1.0,
``KAPPA`` and ``SCALE4`` by constant load and forms ``SCALE4`` · 1/4 and
``SCALE4`` · 3/4. The pass (PC 7 to 324) ends with LOOP and runs twice. The
tail (PC 325 to 366) forms the correction matrix and ends with END. Every
word is listed in section 6.4. The content of one pass is counted below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Phase of a pass
     - Cycles
   * - CLRF, KAPPA · p and p / 2
     - 9
   * - Jacobian (26 entries)
     - 68
   * - Feature loads and residuals
     - 64
   * - Normal system and right-hand side
     - 94
   * - Elimination (4 DIV, 10 normalizations, 16 updates)
     - 46
   * - Back-substitution, new estimates and COMMIT
     - 20
   * - LOOP
     - 1
   * - NOP (waits on the divider and on write-back)
     - 16
   * - Total
     - 318

The schedule interleaves independent sums so that the 28-cycle reciprocals
are covered by other work. Work that feeds a pivot goes first, and the
residuals and right-hand side fill the divider's shadow.

6.2 Register use
----------------

RF[0..3] hold the estimates. The scratch words RF[4..63] are assigned by the
generator from the lifetime of each value, and at most 59 of the 60 are live
at once. Every scratch word is written in a run before it is read, so the
scratch words need no reset.

6.3 Accumulator range
---------------------

The accumulator cannot saturate with this program, so no input sets the
overflow bits. Both operands of a product are 24-bit Q3.20 words, from -8
to just below 8, whatever the estimates, window sums and configuration are,
because the register file and the constant table hold nothing wider. A
product is therefore at most 2^46 in magnitude (-8 times -8), and its
rounded term at most 2^43, which is 64.0 in Q9.37.

Every sum of the program opens with LOAD or LOADNEG and writes back only at
its last term, so no sum carries into the next one, across the LOOP
included. The program has 92 sums, and the longest have eight terms. A sum
is thus at most 8 · 2^43 = 2^46 in magnitude, which is 512.0 against the
accumulator's range of ±1024.0 (±2^47). Saturation needs a sum of at least
16 terms, each at its extreme.

The saturation and the overflow bits guard against a future program with
longer sums. The model's self-test counts the terms of every sum of the
generated program and fails when a sum could reach the limit.

.. include:: solver_program.rst

7 Cycle schedule
================

The window close is edge E, the end of cycle 0. The instruction at PC 0
issues in cycle 2. The cycles of one run, counted from E, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Phase
     - First cycle
     - Last cycle
     - Cycles
   * - Fetch of PC 0
     - 1
     - 1
     - 1
   * - Preamble
     - 2
     - 8
     - 7
   * - First pass
     - 9
     - 326
     - 318
   * - Second pass
     - 327
     - 644
     - 318
   * - Tail up to END
     - 645
     - 686
     - 42
   * - END to ``solver_done``
     - 687
     - 691
     - 5

``solver_done`` is high in cycle 691, which leaves 209 cycles of the
specification's 900. The run is fixed in length and does not depend on the
data.

8 Accuracy
==========

With features that are exact moments of R T x, two runs of two passes from
zero come within 1e-4 of the true parameters at imbalances of a few percent,
the remainder being the truncation of the model.

On the test stimulus of appendix A of the interface the rounding of the 8-bit
taps and of the 10-bit products biases the moments of a constellation with
few points, and that bias sets the accuracy. The bound below holds for QPSK
(``KAPPA`` = 1.0) and 16-QAM (``KAPPA`` at reset) at an RMS level of 32, with
each of gt, pt, gr and pr between -0.06 and +0.06 in both polarizations and
a window of 16 blocks (k = 4). The estimates of the fifth run, at the close
of the 20th block, lie within 0.05 of the truth. The model's self-test checks it on
the 16 corners of the range and 24 seeded points inside it for each
constellation, where the largest error is 0.045 (16-QAM, pr). The receive
correction then removes most of the receive imbalance, as the model's
self-tests show.
