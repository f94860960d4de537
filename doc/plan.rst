Wight-DPD specification
=======================

Wight-DPD predistorts one laser lane of a four-lane analog radio-over-fiber
transmitter. It passes two 10-bit input samples per core cycle through a memory
polynomial of three basis functions (x, x|x| and x^3) over ``MEMORY_DEPTH``
taps and sends two 10-bit samples per cycle to the DAC serializer. On command
it captures a frame of input samples and feedback-ADC observations, correlates
them, solves for a coefficient step by Givens rotations and applies the step at
a frame boundary. The block is hardened flat on ASAP7 at 1.125 GHz with six
SRAM macros.

What you see at the ports and registers is given in the Wight-DPD interface
document. This page gives the arithmetic, the pipeline, the timing of every
step, the clocks and resets, and the physical plan. The Python reference model
in model/ follows this page bit for bit.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``MEMORY_DEPTH``
     - 3
     - Taps per basis function. The RTL also takes 2.
   * - K
     - 9
     - Basis terms, 3 x ``MEMORY_DEPTH``
   * - N
     - 10
     - Columns of the augmented matrix, K + 1
   * - Frame
     - 1,024 cycles
     - 2,048 samples

Number formats
--------------

All values are two's complement unless marked unsigned. Qm.n has m integer
bits and n fraction bits besides the sign.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Bits
   * - Input u, predistorter input x, output
     - Q0.9
     - 10
   * - Basis terms
     - Q0.11
     - 12
   * - Coefficients
     - Q2.11
     - 14
   * - Observation y
     - Q0.11
     - 12
   * - Gain g
     - unsigned Q2.10
     - 12
   * - Error e
     - Q2.11
     - 14
   * - Accumulators and running sums
     - Q17.22
     - 40
   * - Workspace entries
     - integer, scaled
     - 20
   * - Coefficient step dw
     - Q3.16
     - 20
   * - Solver coefficient copy
     - Q2.18
     - 21

Below, ``>>`` is an arithmetic shift right (floor), ``sat_n(v)`` clamps v to
the range of an n-bit signed number, and every other operation is exact.
"Rounded" always means ties toward plus infinity: add half an LSB, then shift
right.

Basis terms
-----------

``dpd_basis`` forms the three terms of one sample x (10-bit integer, value
x / 512):

.. list-table::
   :header-rows: 1

   * - Term
     - Integer formula
     - Range
   * - b0 = x
     - x << 2
     - -2,048 to 2,044
   * - b1 = x abs(x)
     - (x abs(x) + 64) >> 7
     - -2,048 to 2,040
   * - b2 = x^3
     - (x^3 + 32,768) >> 16
     - -2,048 to 2,036

No term overflows 12 bits, including x = -512. The forward path and the
correlator use the same module, so both round alike. The module has a latency
of 4 cycles from its input register to its output register.

Basis vector
^^^^^^^^^^^^

For sample n of a stream, term i = f x ``MEMORY_DEPTH`` + t of the basis
vector is b_f(n - t). Samples are numbered in stream order, so sample 2c is
lane 0 of cycle c and 2c + 1 is lane 1.

Forward path
------------

Each output sample is

  out(n) = sat_10((sum_i w_i phi_i(n) + 4,096) >> 13)

where w_i is the active coefficient i (Q2.11) and phi_i(n) the basis vector
(Q0.11). Each product is Q2.22, and the sum is exact before rounding. With the
identity set (w_0 = 2,048, others 0) the output equals the input.

.. list-table::
   :header-rows: 1

   * - Register
     - Contents
   * - F0
     - Input register (reset to 0) and the frame counter
   * - F1
     - Square of abs(x) in carry-save form, low bits already added
   * - F2
     - Exact 19-bit square
   * - F3
     - x abs(x) rounded, and the cube (square times x, rounding constant as one
       more Booth row) in carry-save form
   * - F4
     - Cube added: b0, b1 and b2 of both lanes
   * - F5
     - Basis terms delayed one cycle
   * - F6
     - Booth digits of this pair and of the pair before, which form the tap
       line
   * - F7
     - 2 x K partial-product sets, read straight from the active bank, with one
       constant row for the sign corrections and the +4,096, after three
       carry-save levels
   * - F8, F9
     - Seven more carry-save levels, down to two rows of 29 bits a lane
   * - F10
     - Final carry-propagate add, keeping bits 28 to 13 (already rounded)
   * - F11
     - Saturation to 10 bits, output register

The forward latency from input register to output register is 11 cycles,
against a limit of 13. The tap line holds one cycle of recoded basis terms for
both lanes, which gives taps 0 to 2 of both lanes. The shadow write port of
``dpd_forward`` ignores an index of K or more. Long paths are cut by pipeline
registers, never by multicycle paths.

Coefficient banks and swap
^^^^^^^^^^^^^^^^^^^^^^^^^^

The active bank feeds the partial products of F7 directly. The shadow bank is
written by APB or by the solver's update. A swap request sets SWAP_PENDING,
which is held until the next frame boundary. At the clock edge that ends frame
cycle 1,023 the active bank loads the whole shadow bank, and SWAP_PENDING
clears. The load needs SWAP_PENDING set in that cycle, so a request made in
frame cycle 1,023 waits for the following boundary. The first products formed with the new set are those of the pair that
is in the F6 digits in frame cycle 0, which was in the input register in frame
cycle 1,018. A shadow write at the load edge is not part of the loaded set. After reset both banks hold the identity set.

Frame counter
^^^^^^^^^^^^^

A 10-bit counter counts ``clk`` cycles from the end of the core reset. It is 0
in frame cycle 0, the first cycle after reset, and wraps from 1,023 to 0. A
frame boundary is the start of a cycle in which the counter is 0.

Capture
-------

An adaptation's capture starts at the first frame boundary after the capture
unit is started. Let frame cycle c count from that boundary (c = 0 at the
boundary, and on past 1,023).

* Input word a (0 to 511) holds the input pairs in the input register in
  cycles 2a and 2a + 1.
* Observation word a holds the observation pairs in the observation input
  register in cycles 2a + D and 2a + D + 1, where D = 8 x COARSE + FINE.

The observation input register takes ``obs_in`` at every clock edge, like the
sample input register, so an observation driven in cycle c is held in cycle
c + 1. FINE delays the start of observation packing by FINE cycles, and COARSE
offsets the observation write address by 4 x COARSE words, so the packed words
0 to 4 x COARSE - 1 are dropped. No delay line is used, and D covers 0 to 511
exactly.

Word layout, with samples s0 to s3 in stream order (lane 0 and 1 of the first
cycle, then of the second):

.. list-table::
   :header-rows: 1

   * - Memory
     - Word
     - Bits
   * - C0 (words 0 to 255), C1 (words 256 to 511)
     - input
     - [9:0] s0, [19:10] s1, [29:20] s2, [39:30] s3, [63:40] zero
   * - C2 (words 0 to 255), C3 (words 256 to 511)
     - observation
     - [11:0] s0, [23:12] s1, [35:24] s2, [47:36] s3, [63:48] zero

Word a is at row a mod 256 of the first (a < 256) or second memory of its
pair. Input word a is written in capture cycle 2a + 3 and observation word a
in cycle 2a + D + 3, after the two pipeline registers. The capture ends in cycle D + 1,024 (after the last observation pair was
held in the observation input register), and the capture-to-swap count starts there. The
buses run from the south edge to the macros through two pipeline registers.

Correlation
-----------

A pass replays the capture at one sample per cycle, samples n = 0 to 2,047,
with u(n) from the input words and y(n) from the observation words at the same
position. It regenerates the basis vector with ``dpd_basis`` and its own tap
line and forms the error

  e(n) = sat_14(((u(n) << 12) - g y(n) + 512) >> 10)

where g y(n) is the exact product of the 12-bit unsigned gain and the 12-bit
observation (both integers). Pass i (the row) then accumulates, for
n = ``MEMORY_DEPTH`` - 1 to 2,047 (2,046 samples at depth 3 and 2,047 at
depth 2):

  acc_j += phi_i(n) phi_j(n) for j < K, and acc_K += phi_i(n) e(n)

Each addition saturates to 40 bits (sat_40 after every add), so a saturated
sum stays at its limit or moves back from it. The products are exact
(Q0.22 and Q2.22, both with 22 fraction bits). The K + 1 accumulators start
from zero in the first capture of an adaptation unless KEEP is set, and from
the stored running sums otherwise. At the end of the pass the sums are written
to running sums i x N to i x N + K. K passes make the full augmented matrix
[R | r]. SATURATED is set when any addition of the adaptation was clamped.

The accumulator uses a parallel-prefix adder, with saturation decided from the
operand and sum signs, and closes in one cycle.

Solver
------

The solver runs after the last pass of the last capture. All steps are
integer operations on the values in the running-sum and workspace memories.
Write A[i][j] for the workspace entry of row i and column j (address
16 i + j, in bits [19:0] of the word).

Load and normalize
^^^^^^^^^^^^^^^^^^

The loader reads the K x N running sums S[i][j] twice. In the first read it
forms m = OR over all entries of (S xor (S >> 39)), and L, the bit length of m
(0 for m = 0). The shift is sh = L - 16. In the second read it writes

  A[i][j] = (S[i][j] + 2^(sh - 1)) >> sh for sh > 0, and S[i][j] << -sh
  otherwise.

Every entry then lies within plus or minus 2^16, which leaves three bits of
headroom in 20 bits for the column norms (at most 3 times the largest entry)
and the CORDIC gain of 1.647. One shift for R and r leaves the solution
unchanged.

Triangularization
^^^^^^^^^^^^^^^^^

For each pivot column j = 0 to K - 2, row j is the pivot row P, held in
registers as P[c] = A[j][c] for c = j to N - 1. For each row i = j + 1 to
K - 1, in order, B[c] = A[i][c] is rotated against P:

1. If P[j] < 0, negate every P[c] and B[c].
2. For t = 0 to 17: let s = +1 if B[j] >= 0, else -1, taken from the
   vectoring column before the step. Then for every column c at once:
   P'[c] = P[c] + s (B[c] >> t) and B'[c] = B[c] - s (P[c] >> t).
3. Apply the gain correction to every P[c] and B[c].
4. Write B[j + 1] to B[N - 1] back to row i. B[j] is dropped (taken as 0).

After the last row, P is written back to row j. Then, if A[K - 1][K - 1] < 0,
row K - 1 is negated. Every pivot p_i = A[i][i] is then at least 0.

The gain correction multiplies by 1 / 1.6467602581 with seven signed shifts:

  gc(v) = (v >> 1) + (v >> 3) - (v >> 6) - (v >> 9) - (v >> 12) + (v >> 14)
  + (v >> 16)

whose constant is within 1.1e-6 of the exact one. The sum is exact in any
order.

Three CORDIC cells do the work. The vectoring cell takes column j and decides s
at each step, and the two rotating cells take two more columns in lock step. The
vectoring cell stores its 18 decisions and the negation, and then rotates like
the others, so that each round of 18 micro-rotations and the correction
rotates three columns. A rotation of row i against pivot j takes
ceil((N - j) / 3) rounds, 105 rounds in all at depth 3 and 34 at depth 2. The
grouping changes no result.

Singular test
^^^^^^^^^^^^^

The matrix is singular when any of these holds:

* p_0 = 0
* p_i x 2^SINGULAR_SHIFT < p_0 for any pivot, with SINGULAR_SHIFT = 13
* p_2 x 2^TONE_SHIFT < p_0, with TONE_SHIFT = 8, at ``MEMORY_DEPTH`` 3, where
  p_2 belongs to the third x tap, unless the adaptation runs with NARROWBAND
  set (in release 1.2)

The solve then stops, SINGULAR and ERROR are set, and the coefficients are
kept. Constant and all-zero captures always trip the test.

Weak broadband input trips the first threshold too, because its cube-term
pivots fall faster with the level than p_0 does. Below an rms of about 0.22 of
full scale some captures are flagged, so a lane whose input stays that weak
keeps its coefficients and does not adapt. With white Gaussian input through
the amplifier model, the first threshold flags none of 200 captures at rms
0.22, 8 at 0.21, 20 at 0.2, 69 at 0.18 and 128 at 0.15 (model/input_level.py,
the same 200 draws of seeds 1,000 to 1,199 at every level, about 30 seconds on
four processes).

The second threshold catches single tones. The three x taps of a sampled
sinusoid are linearly dependent, and p_2 of a tone is close to zero in exact
arithmetic. The floor truncations of the 20-bit arithmetic leave up to 65 LSB
on it, which overlaps the smallest genuine pivots (the cube terms of a
broadband capture, 10 to 100 LSB). The first threshold alone therefore passes
345 of 10,000 random tones. Without the second one, 32 of the first 1,000
tones passed, and one adaptation at k = 0 from the identity set on each of
them moved a coefficient by up to 5,343 LSB and raised the output error on band
noise (rms 0.25) to as much as +6.6 dB against the identity set.

The ratio log2(p_0 / p_2) separates the two classes. The table gives it for
each population at ``MEMORY_DEPTH`` 3, from model/single_tone.py, which draws
its tones with seed 99 and runs in about 7 minutes on four processes.

.. list-table::
   :header-rows: 1

   * - Captures
     - Count
     - log2(p_0 / p_2)
     - Flagged
   * - Single tones, period 2.1 to 200 samples, amplitude 100 to 480
     - 10,000
     - 9.55 and more
     - 10,000
   * - The first 1,000 of these tones at amplitude 100, and at 511
     - 2,000
     - 9.86 and more
     - 2,000
   * - Band-limited noise, rms 0.25 and 0.3
     - 400
     - 0.33 to 0.57
     - 0
   * - Adaptations and captures of the bench cases and the model checks
     - 22
     - 0.37 to 4.94
     - 0
   * - Synthetic matrices of the solver checks
     - 20
     - -0.71 to 1.01
     - 0
   * - Narrowband noise, rms 0.25, width 0.02 to 0.2 of the sample rate
     - 192
     - 1.86 to 11.97
     - 81

TONE_SHIFT is the first integer above the midpoint between the largest genuine
value (4.94, the seeded solve of the ``errors`` case) and the smallest tone
(9.55). That leaves a margin of 3.06 bits to the genuine captures and 1.55 bits
to the tones.

Narrowband noise overlaps the tones, and no shift separates the two. The second
threshold flags all 30 captures of width 0.02. Wider bands are flagged when
they lie close to DC or to half the sample rate, and less often the wider they
are. At width 0.1 it flags 5 of 27 captures, all in the bands 0 to 0.1 and 0.4
to 0.5, and it flags no band of width 0.15 or more. The first threshold also
flags a few bands of width 0.03 to 0.075 centred on a quarter of the sample
rate. With NARROWBAND clear, and in every release but 1.2, you should
therefore expect SINGULAR after a capture of narrowband input, so a lane
whose input is narrowband does not adapt. In release 1.2 the narrowband
switch below lets it adapt.

A capture that passes both tests can still determine some coefficients poorly.
Since d_i is limited to 2^19 - 1, one adaptation moves a coefficient by at most
2^(14 - k) LSB of Q2.11. This is the only bound that you can rely on, and at
k = 0 it spans the whole range. When the input may be narrowband, use a larger
k, and restore a known set by APB if the result is in doubt.

Narrowband switch
"""""""""""""""""

In release 1.2, CONFIG bit NARROWBAND turns the second threshold off. START
copies it with the rest of CONFIG, so a write during an adaptation does not
change the running one. The first threshold and the test of p_0 = 0 still
apply, so constant and all-zero captures still stop the solve, and so do 968
of the first 1,000 tones of the seed 99 draw. Of the 76 narrowband captures
that the second threshold flags, 28 are also flagged by the first (9 of the 30
of width 0.02), and the other 48 run to the swap with NARROWBAND set.

The tables give the change in loop error against the identity set, in dB by
k, after one adaptation and after eight adaptations on the same input. The
loop error is the power of the error e = u - g y of section Correlation,
without its rounding, relative to that of u, where y is the amplifier model's
response to the predistorted input. A negative change is a gain. Each run
starts from the identity set with NARROWBAND set, and each narrowband set is
measured on a new draw of its own band (8,192 samples, rms 0.25), never on
the captures that it was adapted on. One adaptation is counted over the 48
captures that swap, and eight adaptations on the same band over the 69 runs
in which at least one adaptation swapped. The figures come from
model/narrowband.py, which takes its captures and tones from
model/single_tone.py, draws the new noise with seeds from 500 and the noise
around each capture with seeds from 900, and runs in about 12 minutes on four
processes.

.. list-table::
   :header-rows: 1

   * - k
     - Median
     - Worst
     - Best
     - Improved
     - Median after eight
     - Worst after eight
   * - 0
     - -10.4 dB
     - -0.7 dB
     - -15.9 dB
     - 100%
     - -8.4 dB
     - +14.4 dB
   * - 1
     - -4.4 dB
     - -1.3 dB
     - -5.1 dB
     - 100%
     - -10.2 dB
     - +3.8 dB
   * - 2
     - -1.9 dB
     - -0.9 dB
     - -2.2 dB
     - 100%
     - -8.5 dB
     - +0.3 dB
   * - 3
     - -0.9 dB
     - -0.5 dB
     - -1.0 dB
     - 100%
     - -4.6 dB
     - 0.0 dB
   * - 4
     - -0.4 dB
     - -0.2 dB
     - -0.5 dB
     - 100%
     - -2.4 dB
     - 0.0 dB
   * - 5
     - -0.1 dB
     - 0.0 dB
     - -0.2 dB
     - 100%
     - -1.3 dB
     - 0.0 dB
   * - 6
     - 0.0 dB
     - 0.0 dB
     - -0.1 dB
     - 98%
     - -0.6 dB
     - 0.0 dB
   * - 7
     - 0.0 dB
     - 0.0 dB
     - 0.0 dB
     - 62%
     - -0.2 dB
     - 0.0 dB

Use k = 2 with NARROWBAND set. It is the smallest k at which eight
adaptations on narrowband input leave no capture more than 0.5 dB worse than
the identity set. At k = 0 and 1 the steps do not settle. After eight
adaptations some captures are 14.4 and 3.8 dB worse than with the identity
set, and at k = 0 a coefficient has moved by up to 8,191 LSB. At k = 2 none is
more than 0.3 dB worse, and the median gain after eight adaptations is 8.5 dB,
against 10.2 dB at k = 1. One adaptation at k = 2 gains only 1.9 dB, so you
should run several.

The hazard is a single tone. With NARROWBAND set, a tone that passes the
first threshold is adapted on, and the new set is poor on broadband input. The
second table gives the same change for the 32 tones among the first 1,000 of
the seed 99 draw that pass the first threshold, each adapted on from the
identity set and measured on band noise (seed 101, rms 0.25, loop error
-24.9 dB with the identity set). The output error is the difference from the
identity set's output, relative to the signal power, as in the tone figures
above.

.. list-table::
   :header-rows: 1

   * - k
     - Median
     - Worst
     - Improved
     - Worst output error
     - Largest move
     - Worst after eight
   * - 0
     - +20.5 dB
     - +30.4 dB
     - 3%
     - +6.6 dB
     - 5,343 LSB
     - +32.4 dB
   * - 1
     - +14.2 dB
     - +25.5 dB
     - 9%
     - +1.1 dB
     - 2,671 LSB
     - +29.8 dB
   * - 2
     - +7.5 dB
     - +20.0 dB
     - 16%
     - -4.9 dB
     - 1,336 LSB
     - +28.1 dB
   * - 3
     - +3.3 dB
     - +14.6 dB
     - 38%
     - -10.9 dB
     - 668 LSB
     - +22.6 dB
   * - 4
     - -0.4 dB
     - +9.6 dB
     - 59%
     - -16.9 dB
     - 334 LSB
     - +15.0 dB
   * - 5
     - -0.5 dB
     - +5.7 dB
     - 66%
     - -22.9 dB
     - 167 LSB
     - +9.1 dB
   * - 6
     - -0.2 dB
     - +3.0 dB
     - 66%
     - -29.0 dB
     - 83 LSB
     - +7.2 dB
   * - 7
     - -0.1 dB
     - +1.5 dB
     - 66%
     - -34.9 dB
     - 42 LSB
     - +3.5 dB

At k = 2 one adaptation on a tone moves a coefficient by at most 2^12 LSB
(1,336 measured), a quarter of the move at k = 0, but it still raises the loop
error on band noise by up to 20.0 dB, and eight adaptations on the same tone
by up to 28.1 dB. A larger k slows this and does not stop it, because each
adaptation adds its step. Set NARROWBAND only while the input cannot be a
single tone, and restore a known set by APB if a tone may have been captured.

Back-substitution
^^^^^^^^^^^^^^^^^

For i = K - 1 down to 0:

  num_i = A[i][K] - sum over j > i of prod(A[i][j], d_j)

  d_i = sign(num_i) x min(floor(abs(num_i) x 2^16 / p_i), 2^19 - 1)

d_i is the step dw_i in Q3.16. The quotient comes from the shared restoring
divider, one quotient bit a cycle. ``prod(a, d)`` is formed by a CORDIC cell in
linear mode, with a the 20-bit entry and d the 20-bit step:

1. y = 0, z = d.
2. For t = 0 to 17, with e = t - 2: let s = +1 if z >= 0, else -1. Then
   y = y + s (a << 2) for e = -2, y + s (a << 1) for e = -1, and
   y + s (a >> e) otherwise; z = z - s 2^(16 - e).
3. prod = y.

y never leaves 24 bits and num_i never leaves 26 bits, so no step saturates
before the divider.

Update
^^^^^^

The solver keeps a Q2.18 copy c_i of each coefficient. For each i:

  c_i = sat_21(c_i + ((d_i << 2) >> k))

  shadow_i = sat_14((c_i + 64) >> 7)

where k is STEP_SHIFT. The rounded value is written to the shadow bank, and
the swap is requested only after the last coefficient is written. Saturating
again after the rounding keeps a copy near +4 from wrapping to -4. After reset,
and after each swap that APB requested, c_i is the active coefficient shifted
left by 7.

Adaptation sequence and timing
------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Wait for the frame boundary, capture
     - D + 1,024 after the boundary
   * - K passes
     - K x T_PASS
   * - Load and normalize
     - T_LOAD
   * - Triangularization
     - T_TRI
   * - Back-substitution and update
     - T_BACK
   * - Wait for the frame boundary
     - 0 to 1,023

Each step has a fixed length that does not depend on the data. The sequencer
counts ADAPT_CYCLES from the end of the last capture (its cycle D + 1,024) to
the frame boundary at which the new set becomes active. The lengths are set in
the RTL. The reference model uses the depth 3 column, and the solver and
correlator unit testbenches check T_PASS to T_SOLVE and the end of a singular
solve at both depths.

.. list-table::
   :header-rows: 1

   * - Constant
     - Depth 3
     - Depth 2
   * - T_PASS
     - 2,072
     - 2,072
   * - T_LOAD
     - 185
     - 89
   * - T_TRI
     - 2,308
     - 798
   * - T_BACK
     - 694
     - 393
   * - T_SOLVE, from the solver's start to its swap request
     - 3,187
     - 1,280
   * - End of a singular solve, T_LOAD + T_TRI
     - 2,493
     - 887
   * - Swap request after the capture end, 1 + K x T_PASS + T_SOLVE
     - 21,836
     - 13,713
   * - Worst case from capture end to swap
     - 22,860
     - 14,737

A pass has a fixed schedule of 2,072 cycles at either depth, which covers the
2,048 samples, the pipeline and the write-back of the N sums. The solver's
lengths follow from its schedule:

* T_LOAD = 2 K N + 5, for the two reads of the K x N running sums and 5
  cycles of read latency.
* T_TRI is the sum over pivots j = 0 to K - 2 of 2 (N - j) + 20 R_j + 12, plus
  8. Pivot j loads and stores its row of N - j entries at one a cycle, and
  runs R_j = (K - 1 - j) ceil((N - j) / 3) rounds of 20 cycles, with 12 more
  to fill and drain the cells. The last row's sign fix and the singular test
  take the final 8 cycles.
* T_BACK is 28 cycles for step K - 1, whose row has no products, plus
  p + 36 + 20 ceil(p / 3) for each step with p = 1 to K - 1 products, plus
  4 K + 6 for the update up to the swap request. A step fetches its row
  (p + 2 cycles), forms its products in ceil(p / 3) linear rounds (20 cycles
  each, and 12 more) and divides (22 cycles).

A singular solve ends in the last cycle of the triangularization. The first
pass starts in the cycle after the capture ends, each pass starts in the cycle
after the previous one ends, and the solver starts in the cycle after the last
pass, which gives the swap request's cycle in the table. The swap then waits
for the next frame boundary, up to 1,024 cycles more.

The limit is 25,000 cycles from capture end to swap. At depth 3 the worst case
leaves 2,140 cycles of margin, and at depth 2 it leaves 10,263. The solver
takes 3,187 of the 4,000 cycles that the plan allows it at depth 3, and 1,280
at depth 2.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 888.9 ps
     - Everything but the APB bridge
   * - ``pclk``
     - 5.0 ns or longer, asynchronous
     - APB bridge, its synchronizers and ``apb_irq``

Both resets are asynchronous at the pins and are synchronized into their own
domain by two flip-flops (``dpd_reset_sync``). Every other flip-flop has a
synchronous reset or none, because the kit's scan flip-flops have no
asynchronous reset. Every clock-gate enable includes its domain's synchronized
reset, so gated registers are reset too.

The minimum low time of ``rst_n`` is 32 ``clk`` cycles and 4 ``pclk`` cycles,
with both clocks running. The 32 cycles cover the two synchronizer stages, the
clock gates' latches and the flush of the forward pipeline (the input register
is reset and 11 stages fill with zeros behind it).

The ``pclk`` cycles let the reset status reach the APB bridge while the core
is still in reset, so that an access whose request the bridge raises just
before it sees the status is refused by the core. ``core_ready`` falls at most
4 ``clk`` edges after ``rst_n`` falls (two synchronizer stages, one more edge
if the first stage goes metastable, and the flag's own register). The bridge's
synchronizer shows it within 3 ``pclk`` periods, and a request raised up to
that edge reaches the core and is refused within 4 more ``clk`` edges. The
core sees its reset at every ``clk`` edge up to one period after ``rst_n``
rises, so ``rst_n`` must stay low for 3 T_pclk + 7 T_clk. The longer of
32 T_clk and 4 T_pclk covers that at every ``pclk`` period. The 32 cycles do
up to a ``pclk`` period of 8.3 T_clk (7.4 ns), and the 4 ``pclk`` cycles from
7 T_clk (6.2 ns) on. At 200 MHz the bound is 21.2 ns, against a minimum low
time of 28.4 ns. The upper limit of 200 MHz is the ``pclk`` constraint at
which the bridge is timed, and the crossing sets no lower limit. The minimum
low time of ``presetn`` is 4 ``pclk`` cycles.

Register access crosses by a four-phase request and acknowledge handshake
through two-flip-flop synchronizers (``dpd_sync``). Address, write data and read
data are held stable while they cross and take no reset in either domain, so a
reset never changes a value while it crosses. The bridge inserts wait states
until the previous handshake has returned to zero. The core's reset status and
``apb_irq`` cross through synchronizers too.

From release 1.1, the core raises its acknowledge at the access's commit
point, the edge at which the access takes effect, and never before (the
Wight-DPD interface, section Access completion and commit points). The core's
request synchronizer and its acknowledge take no core reset: they return to
zero with the bridge's request, which ``presetn`` clears, so that an
acknowledge raised at the commit point survives a core reset that follows it.
While the core reset is low, the core answers a pending request that has no
acknowledge with one that carries an error, so every request is answered
exactly once, and the core does not take a request that already has its
acknowledge. Once it has raised the request, the bridge waits for that
answer alone: the core's reset status only refuses an access before the
request is raised. The read data and the error load no later than the edge
that raises the acknowledge, and hold while it is high. CLEAR_SUMS commits at its first
running-sum write, which the register file sees as the correlator's write
strobe while the sequencer gives it the memory. These flip-flops without a
core reset still start known: ``presetn`` clears the bridge's request, and with
``clk`` running the request synchronizer and the acknowledge follow it to zero
within three ``clk`` cycles, well inside the minimum low time of ``presetn``. Each crossing has a bounded
``set_max_delay`` with the hold check false; no clock groups are used.

Clock gating and scan
---------------------

ICGs (``ICGx1_ASAP7_75t_R``, test enable from ``scan_en``) gate the
coefficient banks, the capture unit, the correlator, the solver and the
register file. The forward pipeline runs ungated. Scan is full: eight chains in
the ``clk`` domain, balanced to within one flip-flop, and one chain of the
``pclk`` domain's flip-flops alone, stitched by placement. The scan ports are
declared in the RTL.

Shift and capture run at 100 MHz, and ``scan_en`` changes only while both
clocks are stopped, at least 11 core periods before the next edge. The
implementation constraints therefore give paths from ``scan_en`` 11 core
cycles for setup, so that repair does not build a one-cycle tree to its 5,000
loads. The sign-off modes hold ``scan_en`` by case analysis and time none of
these paths. The scan shift simulation asserts the rule at every edge of
``clk`` and ``pclk`` as it enters shift mode, shifts, leaves it and takes one
capture edge, and the check fails when the first edge comes 2 ns after
``scan_en`` rises.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Use
   * - C0, C1
     - fakeram_256x64
     - 256 x 64
     - Captured inputs
   * - C2, C3
     - fakeram_256x64
     - 256 x 64
     - Captured observations
   * - S
     - fakeram7_128x64
     - 128 x 64
     - Running sums, K x N words of 40 bits
   * - W
     - fakeram7_256x32
     - 256 x 32
     - Solver workspace, one 20-bit entry a word

Each macro sits behind a ``dpd_sram_*`` wrapper that registers its output. Read
data is valid two cycles after the cycle that presents the address. Writes and
reads are never mixed on one address in one cycle.

Unit boundaries
---------------

All unit signals are in the ``clk`` domain unless marked. ``rst_n`` below is
the synchronized core reset (active low, synchronous).

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``dpd_forward``
     - ``sample_in``, ``shadow_we``, ``shadow_index[3:0]``,
       ``shadow_data[13:0]``, ``swap_request``
     - ``dac_out``, ``sample_q[19:0]`` (input register), ``frame_count[9:0]``,
       ``swap_pending``, ``swap_done`` (high in frame cycle 0 after a swap),
       ``shadow_coef``, ``active_coef`` (14 x K bits, coefficient i in bits
       14i + 13 to 14i)
   * - ``dpd_capture``
     - ``sample_q``, ``obs_in``, ``frame_count``, ``start``, ``delay[8:0]``
     - ``busy``, ``done`` (high in cycle D + 1,024), write ports of C0 to C3
   * - ``dpd_correlator``
     - ``pass_start``, ``pass_row[3:0]``, ``pass_load``, ``gain[11:0]``,
       ``clear_start``, ``abort``, read data of C0 to C3 and S
     - ``pass_done``, ``clear_done``, ``saturated``, read ports of C0 to C3,
       port of S
   * - ``dpd_solver``
     - ``start``, ``abort``, ``step_shift[2:0]``, ``narrowband`` (in release
       1.2, the START copy of CONFIG NARROWBAND), ``active_coef``, ``reload``,
       read data of S and W
     - ``done``, ``singular``, ``phase[1:0]``, ``shadow_we``,
       ``shadow_index``, ``shadow_data``, ``swap_request``, read port of S,
       port of W
   * - ``dpd_sequencer``
     - commands, CONFIG, GAIN and DELAY, the units' done and status signals,
       ``swap_done``
     - working copies of the settings, unit starts, ``busy``, ``phase[3:0]``,
       flags, ``event_done``, ``event_error``, ``adapt_cycles[15:0]``, owner of
       S
   * - ``dpd_regs``
     - crossing request (``pclk`` side, asynchronous), held address, write
       flag and write data, status
     - acknowledge, held read data and error, ``core_ready``, ``irq``,
       settings, command pulses, APB shadow writes, APB port of S
   * - ``dpd_apb_bridge`` (``pclk``)
     - APB, acknowledge, held read data and error, ``core_ready`` and
       ``irq`` (``clk`` side, asynchronous)
     - APB responses, request, held address, write flag and write data,
       ``apb_irq``

The top level ``wight_dpd`` holds the units, the six SRAM wrappers, the two
reset synchronizers and the port multiplexers of the shared memories. C0 to C3
belong to the capture unit while it is busy and to the correlator otherwise. S
belongs to the correlator during passes and clears, to the solver during its
load, and to the register file when the sequencer is idle.

Floorplan
---------

The outline is 195.97 x 99.09 um (core 193.81 x 96.93 um, 1.08 um from the
die on every side), with the long side south. It follows from the synthesized
area: the standard cells after scan grown by 8% for repair, plus the macros
(3,521.2 um2), over 54% less 0.7 points for the tap cells, at 2:1 in rows of
0.27 um. Routed and repaired, the design fills 54.2% of the core (run 05).
The outline is frozen with the RTL (section RTL freeze). The derivation above
is its record: the flow settings now hold the die and the core margin, so a
later netlist change cannot move the outline, and the floorplan check fails
when the placed die or core differs from them. The floorplan stage gives the
same database with the settings as it did when it derived the outline in
run 07.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Orientation
   * - W (workspace)
     - North-west corner, flush north
     - MY, pins facing east
   * - S (running sums)
     - 10 um east of W, flush north
     - R0, pins facing west into channel W
   * - C0
     - 10 um west of C1, flush north
     - MY, pins facing east into channel A
   * - C1, C2
     - Back to back, flush north
     - R0 and MY
   * - C3
     - North-east corner, 10 um east of C2
     - R0, pins facing west into channel B

Every fakeram has its signal pins on one M4 edge. Each 10 um channel faces
two pin edges, which bring 2 x 139 nets (a capture pair) or 75 + 138 nets
(W and S) into a 42 um tall channel. A channel holds about 600 vertical
tracks on M3, M5 and M7 and 8 x 42 um of rows, enough for the wrappers'
output registers and about five hold buffers a macro input. Macros get a
1 um halo, cut from the rows, and the channel rows get tap cells at both
ends so that no cell lies more than 30 um from a tap.

The forward path lies along the south edge under its interleaved sample and
DAC pins, with the solver and the control logic to the west and the
correlator between the forward path and the macros. The 65 south pins lie
on M3 at a 2.93 um pitch in the order of the interface document, and the 104
west pins on M4 at 0.48 um. The placement picture is in the README.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - 0.018
     - row
     - Rails
   * - M5
     - 0.12
     - 5.4
     - Vertical straps, crossing the macros' M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - Horizontal straps
   * - M7
     - 0.544
     - 10.8
     - Via stacks
   * - M8
     - 1.6
     - 10.8
     - Horizontal straps
   * - M9
     - 1.6
     - 10.8
     - Vertical straps, the block's supply pins

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 one of 0.114 um, because the default via arrays break the spacing
rules there. M8 and M9 are given a resistance (8.4e-3 and 8.9e-3 ohm a
square) for the flow's own analysis, since the platform leaves them at zero.
Signals use M2 to M7 and the clock M4 to M7.

Run 05 had M7 to M9 at a 21.6 um pitch, and its sign-off read 2.39% of drop
on VDD and 3.67% on VSS at SRAM C3 in the north-east corner, against the
specification's 2%: the SRAM's current crossed about 10 um of M6 and M7 to
the nearest M7 strap. The same routed database with the grid rebuilt at a
10.8 um pitch on M7 to M9 read 1.02% and 1.29% in the sign-off drop check
alone; with M8 and M9 halved and M7 left at 21.6 um it read 1.65% and
3.04%, which names M7 as the narrow part. Run 06 built this grid from the
start, and its sign-off read the same 1.02% and 1.29%.

Spare cells
-----------

The layout carries spare cells, so that a later fix can be made in the metal
layers alone. The flow places them in groups on a regular grid, in the
whitespace of the legal placement and before the clock tree, and no placed
cell moves to make room for them. Releases 1.1 and 1.1.1 carry spares of the
same plan, which their all-layer ECO added to release 1.0.1's routed layout.

A group must lie within about 25 um of any point of the logic, measured along
the routing directions (x plus y). A grid of pitch p_x by p_y meets this when
(p_x + p_y) / 2 is at most 25 um. The 193.81 x 96.93 um core therefore takes
8 columns and 4 rows at a pitch of 24.23 um, which leaves 24.2 um from any
core point to its grid point. Each grid point stands for the logic cells
whose centres lie in its square (its region). A point that falls inside an
SRAM, its halo or the 2 um beyond it, or within 3 um of the south or west
core edge, moves to the centroid of its region's logic (8 points, all in the
top two rows, move into the channels beside the SRAMs). A region with less
than a tenth of the mean logic of a region gets no group: the two regions
under the eastern SRAMs hold 42 and 18 cells, within reach of their
neighbours' groups. This leaves 30 groups.

Every group holds a base set of 11 cells: two inverters, two 2-input NANDs,
two 2-input NORs, an AOI21, an OAI21, a 2-to-1 mux, a buffer and a scan
flip-flop. A group grows to 1% of its region's logic cells where that is more
than 11, and the cells beyond the base set are shared out in proportion to
the functions of the region's own cells, sorted as below. The groups along
the south edge, over the forward path's adders, so take 3 or 4 XNOR2 spares,
and those of the middle rows more NAND, NOR, AOI and OAI spares.

.. list-table::
   :header-rows: 1

   * - Function
     - Release cells counted
     - Spare cell
   * - Inverter
     - INV, CKINVDC
     - INVx1_ASAP7_75t_R
   * - NAND
     - NAND, AND
     - NAND2x1_ASAP7_75t_R
   * - NOR
     - NOR, OR
     - NOR2x1_ASAP7_75t_R
   * - AOI
     - AO, AOI, A2O1A1I (other than the two-pair forms)
     - AOI21x1_ASAP7_75t_R
   * - OAI
     - OA, OAI, O2A1O1I (other than the two-pair forms)
     - OAI21x1_ASAP7_75t_R
   * - Mux
     - AO22, AOI22, OA22, OAI22 and their 222 forms
     - AO22x1_ASAP7_75t_R, with a group inverter on the select
   * - Arithmetic
     - XOR, XNOR, MAJ, FA, HA
     - XNOR2x2_ASAP7_75t_R
   * - Buffer
     - BUF, HB
     - BUFx2_ASAP7_75t_R
   * - Flip-flop
     - SDFH, DFF
     - SDFHx1_ASAP7_75t_L

The kit's views hold no 2-to-1 mux cell, and synthesis builds muxes from AO22
and OA22 cells, so the spare mux is an AO22 with one of the group's inverters
on the select. A metal-only fix cannot change a cell's threshold flavor: the
gates are RVT like most of the logic, and the flip-flop is the LVT scan twin
that every register uses.

Every spare input is tied to a TIELOx1 cell of its group, with at most 24
inputs on one tie cell (the flow's fanout limit is 25). Outputs are open. The
spare flip-flop's clock pin is tied low too, which keeps it out of the clock
tree and the scan chains. A metal-only change that takes a spare flip-flop
cuts its clock pin from the tie net and joins it to the nearest leaf net of
the register tree (every leaf buffer drives its cluster on M2 to M4 within a
few microns), and joins SE to ``scan_en`` and SI and QN into the chain whose
neighbour it is placed beside. The floorplan check exempts spare flip-flops
from the chain rules by name (``spare_*``) and fails on a spare flip-flop
that is chained, clocked, driven or loaded. After a metal change it takes
the change's own list of used spares: a used spare flip-flop must be clocked
from the tree, take SE from ``scan_en`` and sit in a chain, and an unused
one must not. Spare gates and tie cells are
dont_touch, so that repair never sizes, moves or removes them. The spare
flip-flops are not, because the clock tree builder stops on a dont_touch
register (ODB-0370).

Spares are counted apart from the logic in every cell figure. The spare
stage's report gives their count, area and the utilization with and without
them. Run 14 placed 458 spare cells and 60 tie cells (59.7 um2), and the
utilization at placement is 51.31% without them and 51.62% with them.

A metal-only change on these spares is built as the Wight-DPD ECO builds
document, section Metal-only change, describes.

Electrical limits
-----------------

The cell views limit slew to 320 ps at SS. Placement repair must leave room
for two effects that it cannot see: routed wires load a net more than the
placement estimate, and a net whose loads spread across a unit adds a long
RC tail after its driver. In run 07 both met on one net. A BUFx5 from
placement repair drove 45 loads (45 fF) over 68 um, its own output slew was
119 ps, and the far pin read 272 ps at placement and 312 ps routed.

Repair therefore works to two limits:

* A slew margin of 20%, so placement repair holds every pin to 256 ps. The
  64 ps left covers the growth from placement estimate to routed wire, which
  was 40 ps on that net.
* A fanout of 25 loads. A BUFx5 at SS reaches 80 ps of output slew, a quarter
  of the limit, at 25 fF (Liberty table, 80 ps input slope), and repair nets
  carry about 1.0 fF a load with their wire. A net of 25 loads also spans a
  smaller part of a unit, which shortens the RC tail that takes the rest.
  Weaker buffers that repair places on such nets are sized up by the slew
  margin where they need it.

The fanout limit is an implementation constraint (``set_max_fanout`` in the
flow's own SDC), so both repair stages honour it. Sign-off still judges the
cell views' own limits.

A long net can still grow more than the margin from placement to routing.
The ``dac_out[13]`` net, an INVx1 driving its port buffer 80 um away, read
230 ps at placement and 316 ps routed. The routed ECO therefore repairs slew
once more on the extracted parasitics, to 90% of the limit (288 ps).

RTL freeze
----------

The RTL is frozen with ``MEMORY_DEPTH`` 3, the largest depth that the
specification allows, which comes nearest the planned 51,000 cells. Flow run
05 gives the frozen figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, synthesized
     - 40,087
   * - Cells, placed after scan, clock tree and repair
     - 44,820
   * - Die
     - 195.97 x 99.09 um (1.98:1, long side south)
   * - Core
     - 193.81 x 96.93 um
   * - Standard cells and macros over the core
     - 54.2%

The south-edge pin order is that of the Wight-DPD interface document,
section Pin placement; the floorplan check compares the placed pins with it.
From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, named in its commit.
