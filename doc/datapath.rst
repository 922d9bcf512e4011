.. ------------------------------------------------------------------
.. datapath.rst : field reconstruction and Stokes estimator
.. ------------------------------------------------------------------

=====================================================
kkrx_slice datapath: field reconstruction and seed
=====================================================

The slice receives three Stokes photocurrents of one wavelength and rebuilds both polarization fields
from them with a Kramers-Kronig reconstruction. The carrier travels on the X polarization of the
transmitter, so the intensity of the carrier-bearing lane is a minimum-phase signal whose phase follows
from the Hilbert transform of its logarithm. u_recon turns every lane word into the three real field
components w0, w1, w2 and the rotation cos, sin of the two symbols of that word. u_stokes averages the
Stokes vector of the carrier over a block and computes the twelve seed taps that undo the polarization
rotation, with the gain folded in. The adaptive MIMO, the slicer and the LMS, which take these outputs,
are specified in the loop specification.

1. Signal
=========

1.1 Transmitted field
---------------------

The transmitter sends Ex = A + a(t) and Ey = b(t). a and b are 16QAM at 2.5 GBd with levels -3, -1, +1, +3
on each axis, shaped by a raised cosine of roll-off 0.01. Both are shifted by +Rs/2, a factor j^k on
sample k at 5 GSa/s, so that the signal band lies on one side of the carrier. Sample k = 0 is sample 0
of a marker word. The fields, the levels and the carrier are all given in level units, the unit in which
the constellation sits at ±1 and ±3 (mean power 10 per polarization).

The shift multiplies symbol n by (-1)^n. Samples 0 and 2 of a lane word carry symbols 2m and 2m + 1, so
slot 0 arrives as sent and slot 1 arrives negated, on X and Y and on both axes. The carrier is not
negated. The MIMO and the slicer work on slot 1 as it arrives, because the constellation is symmetric,
and u_framer negates slot 1 at the output.

The signal parameters are listed below.

.. table:: Signal parameters

   ===============================  ===============================  ============================
   Parameter                        Value                            Note
   ===============================  ===============================  ============================
   Symbol rate                      2.5 GBd                          two symbols per core_clk cycle
   Samples per symbol               2                                5 GSa/s per lane
   Pulse                            raised cosine, roll-off 0.01
   Band position                    +Rs/2 from the carrier           factor j^k on sample k
   Carrier to signal power (CSPR)   20 dB                            A^2 over the power of a
   Carrier A                        31.62 level units                code 506 with 4 fraction bits
   ===============================  ===============================  ============================

1.2 Converter scaling
---------------------

The lanes carry ``I0 = G |Ex'|^2`` (unsigned 8 bits) and ``I1 + j I2 = G Ex' Ey'*`` (signed 8 bits
each), where Ex' and Ey' are the received fields and G is one converter gain for all three lanes.
Because ``|Ex' Ey'*|`` is at most ``(|Ex'|^2 + |Ey'|^2)/2``, a gain that keeps the total power below 255
codes also keeps I1 and I2 inside ±127. G = 0.16 codes per squared level unit is used. The main sizes
that follow from it are derived below for a channel without loss.

.. table:: Derived sizes at G = 0.16

   ======================================  ===================  ==================================
   Quantity                                Value                Derivation
   ======================================  ===================  ==================================
   Carrier intensity on lane 0             160 codes            0.16 x 31.62^2
   Peak total power, 65,536 symbols        243 codes            0.16 x 1520, clipping at 255
   Carrier in w units                      12.65                sqrt(160)
   Seed gain along the carrier             2.5                  31.62 / 12.65, tap code 10240
   Smallest carrier for a seed             3.96 w units         seed gain below 8 (Q3.12)
   One level of Y on lane 1                5.1 codes            0.16 x 31.62
   ======================================  ===================  ==================================

1.3 Carrier condition
---------------------

The reconstruction needs the carrier to dominate lane 0. The carrier condition is met when at least 3/4
of the carrier power falls on lane 0, which is a Jones rotation of the carrier of 30 degrees or less, when
the carrier-to-signal ratio seen in the averaged Stokes vector is 9 dB or more, and when the mean
carrier power on the lanes is 16 codes or more. In the quantities of section 3.2 the tests are
2 V1 >= M, M >= 4 (V0 - M) and M >= 2,048 (16 codes). The second is 9 dB of carrier over the X data
when X and Y carry equal power. The tests are exact over the whole input range, where 4 (V0 - M) reaches
262,140. u_stokes checks the condition with every estimate. When
it fails, carrier_ok is 0, no seed is loaded and the receiver stays in ESTIMATE, so there is no lock and
STATUS.CARRIER_OK shows the cause. A channel that leaves the condition while locked loses lock through
the lock detector, and the receiver locks again once the condition holds.

2. Field reconstruction
=======================

2.1 Principle
-------------

With L = ln I0 and φ the Hilbert transform of L/2, the received fields are

   Ex' = e^(jφ) w0,    Ey' = e^(jφ) (w1 - j w2),

with w0 = exp(L/2) = sqrt(I0), w1 = I1 exp(-L/2) and w2 = I2 exp(-L/2). Because w0 is real, the
polarization inverse is a real 3-input, 4-output matrix on w followed by the common rotation e^(jφ).
u_recon delivers w0, w1, w2, cos φ and sin φ at the two symbol instants of every word.

2.2 Hilbert FIR
---------------

The FIR is odd-length and antisymmetric, with HILBERT_TAPS nonzero taps at the odd offsets
m = ±1, ±3, ..., ±(HILBERT_TAPS - 1). It spans 2 HILBERT_TAPS - 1 samples and is centred on the symbol
instant n:

   φ(n) = sum over i = 0 .. HILBERT_TAPS/2 - 1 of h(2i+1) (x(n - 2i - 1) - x(n + 2i + 1)),

with x = L/2 and h(m) = 2/(π m), a rectangular window (see 4.2 for the other windows tried). As a causal
filter this is a delay of exactly HILBERT_TAPS - 1 samples, and I0, I1 and I2 of the symbol instant are
delayed to match, so φ and w always belong to the same sample. The FIR is evaluated only at the symbol
instants (samples 0 and 2), where its taps fall on the half-symbol samples 1 and 3 of the surrounding
words. The logarithm is therefore needed on two samples per cycle, not four, and u_recon contains two
log tables.

The window reaches back over ceil(HILBERT_TAPS/4) words and ahead over floor(HILBERT_TAPS/4) words. The
odd-sample logs of these words are kept in a shift register, which is the block overlap across cycles,
and both symbols of a word are computed when the last word their windows need has arrived.

The coefficients are stored in 1/1024 turn per LSB of x, that is 1024/(π^2 m), with 4 fraction bits, and
are computed by a constant function in integer arithmetic. The table below gives them for 24 taps. A
filter of fewer taps uses the first HILBERT_TAPS/2 of them.

.. table:: Hilbert coefficients (1/16 LSB)

   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   m=1   3     5     7     9     11    13    15    17    19    21    23
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
   1660  553   332   237   184   151   128   111   98    87    79    72
   ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

2.3 Number formats and tables
-----------------------------

Every value inside u_recon has the format below. Rounding is to nearest where the table says so, and
otherwise the low bits are dropped (truncation toward minus infinity).

.. table:: u_recon formats

   ==========================  ==================  ===============================================
   Value                       Format              Computation
   ==========================  ==================  ===============================================
   x = ln sqrt(I0)             u12, 10 fraction    table on I0, rounded; I0 = 0 reads as I0 = 1
   x difference                s13, 10 fraction    x(n - m) - x(n + m)
   product                     s24                 difference x coefficient, exact
   partial sum                 s24, wraps          sum of up to four products
   angle                       u10, 1/1024 turn    bits 23:14 of the wrapped 24-bit sum
   quarter sine                u9, 8 fraction      256 sin((r + 0.5) π/512), r = 0 .. 255, rounded
   cos, sin                    s10, 8 fraction     quarter sine at r or 255 - r, sign by quadrant
   w0                          s12, 7 fraction     128 sqrt(I0), rounded (0 .. 2044)
   1/sqrt(I0)                  u15, 14 fraction    16384 / sqrt(I0), rounded; I0 = 0 reads as 1
   w1, w2                      s12, 7 fraction     (I x 1/sqrt(I0) + 64) >> 7, saturated to ±2047
   ==========================  ==================  ===============================================

The angle is truncated to 1/1024 turn, and the sine table is read at the middle of each step, which
together rounds the angle to the nearest step. The four tables are modules generated by
model/recon.py (kkrx_recon_log, kkrx_recon_sqrt, kkrx_recon_rsqrt, kkrx_recon_sine).

2.4 Pipeline and latency
------------------------

u_recon has no stall input and runs in every cycle. Each stage holds one table, one adder of two
operands, one product by a constant or one product of 8 by 6 bits, except the angle sum, which adds three
partial sums at 20 taps and more. The table below counts the edges of the FIR path from the
cycle in which the last word of the window is presented. The w path of the same symbol enters its input
register floor(HILBERT_TAPS/4) words earlier and passes a delay line of floor(HILBERT_TAPS/4) + 3
registers, so that its last five stages line up with edges 5 to 9.

.. table:: u_recon stages

   =====  ==========================================  ==============================================
   Edge   FIR path                                    w path
   =====  ==========================================  ==============================================
   1      input register                              (delay line)
   2      log table, odd-sample shift register        (delay line)
   3      differences                                 (delay line)
   4      coefficient products                        (delay line)
   5      sums of two products                        sqrt and 1/sqrt tables
   6      sums of two pairs                           products with three 5-bit pieces of 1/sqrt
   7      angle sum                                   two partial sums, rounding constant
   8      quarter sine tables                         sum of the partial sums
   9      quadrant signs, output register             saturation, output register
   =====  ==========================================  ==============================================

A word presented with aligned_valid = 1 in cycle c has both symbols on the outputs, with recon_valid = 1,
in cycle c + L, where L = floor(HILBERT_TAPS/4) + 9. recon_valid is 1 only when every word of both
windows was valid, so after a gap in aligned_valid it returns L + ceil(HILBERT_TAPS/4) cycles after the
first valid word. The latency for each accepted size is given below. None of these stages is inside the
LMS loop.

.. table:: u_recon latency

   ================  ====  ====  ====  ====  ====  ====  ====
   HILBERT_TAPS      12    14    16    18    20    22    24
   ================  ====  ====  ====  ====  ====  ====  ====
   L (cycles)        12    12    13    13    14    14    15
   ================  ====  ====  ====  ====  ====  ====  ====

2.5 Ports
---------

The ports of kkrx_recon are listed below. All are in the core_clk domain.

.. table:: kkrx_recon ports

   ================================  =====  =====  =====================================================
   Port                              Dir    Width  Function
   ================================  =====  =====  =====================================================
   clk                               in     1      core clock
   rst_n                             in     1      synchronized core reset, active low, synchronous use
   aligned_valid                     in     1      the aligned words are valid
   aligned_word0                     in     32     lane 0 word, I0 unsigned, sample 0 in bits 7:0
   aligned_word1, aligned_word2      in     32     lane 1 and 2 words, I1 and I2 signed
   recon_valid                       out    1      both symbols of the outputs are valid
   recon_w                           out    72     {slot1 {w2, w1, w0}, slot0 {w2, w1, w0}}, s12 each
   recon_cos, recon_sin              out    20     {slot1, slot0}, s10 each
   ================================  =====  =====  =====================================================

Only the valid bits are reset. HILBERT_TAPS is the size parameter (even, 12 to 24, default 24).

3. Stokes estimator and seed
============================

3.1 Block average
-----------------

For every symbol the estimator forms the phase-free Stokes components from w, and a block average of
them gives the polarization rotation, as in "Fast adaptive polarization demultiplexing in Stokes space"
(section 2) and "PDL and CD insensitive low complexity equalizer for short reach coherent systems"
(section 2):

   s0 = w0^2 + w1^2 + w2^2,  s1 = w0^2 - w1^2 - w2^2,  s2 = 2 w0 w1,  s3 = 2 w0 w2.

The estimator is not in a hurry, so one 12 x 12 multiplier serves all its products. Its operands are
selected into a register, and the product takes two more stages. The estimator takes the slot-0 symbol
of a valid word, issues its five products in the next five cycles, and takes the next valid word five
cycles after the last one. Each component keeps 4 fraction bits (truncated), and 1024 symbols are summed
in 24-bit registers, each addend registered once before it is added. s0 to s3 are formed from products
each truncated to 4 fraction bits, floor(w_k^2 / 2^10) and floor(w0 w_k / 2^9). The data average out of the
sum, which leaves the Stokes vector of the carrier, (S1, S2, S3) = A_r^2 p with A_r the received carrier
amplitude and p its unit polarization vector, and S0 = A_r^2 plus the signal power.

3.2 Carrier axis and gain
-------------------------

The sums are divided by 128 and saturated to 16 bits (V0 to V3, in 1/128 code). A sequential unit then
computes, in codes and with a shift-add multiplier, a restoring divider and a restoring square root
that give exact floor results:

   M = sqrt(V1^2 + V2^2 + V3^2),  T = V1 + M,  a = 2048 C sqrt(T) / M,  (p, q) = a (V2, V3) / T,

where C is the carrier level of the transmitter (parameter CARRIER_LEVEL, 506 = 31.62 level units). In
integer operations M = floor(sqrt(2^8 (floor(V1^2/2^8) + floor(V2^2/2^8) + floor(V3^2/2^8)))),
a = floor(C floor(sqrt(floor(2^20 floor(2^14 T / M) / M))) / 2^6), and p, q carry the sign of V2, V3
with magnitude min(floor(floor(2^16 a / T) abs(V) / 2^16), 32767). The seed is g U^H, where U is unitary with the carrier's Jones vector as its first column (first component
real and positive) and g = C / A_r. a is g times the X component of that Jones vector, and p + jq is g
times the conjugate of its Y component. Written as the twelve real taps of the MIMO (tap t = 3r + k,
Q3.12), the carrier seed is

   t0..t11 = a, p, q, 0, q, -p, -p, a, 0, q, 0, -a.

The X carrier then comes out on the positive real axis at exactly C, and the X data at its transmitted
levels. The gain is taken from the transmitter's carrier level and not from the measured
carrier-to-signal ratio because the latter is distorted by PDL (see 3.6). The carrier level for carrier
removal in the MIMO is C, given on seed_carrier in the loop's format (unsigned, 4 fraction bits, level
units).

3.3 Y phase
-----------

The phase of Y about the carrier axis is not observable from the carrier's Stokes vector. The loop's
folded-modulus error only pulls Y back from about 10 degrees, so the estimator measures it on a second
block of 256 symbols, one every 14 cycles on the same multiplier. With the carrier seed applied,
``u_y = -p w0 + a w1 + j (q w0 - a w2)`` is Y before the common rotation. For 16QAM the mean of y^4 is -68, a
negative real number, so the phase of the sum of u_y^4 is four times the Y phase plus a half turn. Two
half-angle steps give cos θ and sin θ, and the Y rows of the seed are turned by e^(-jθ):

   t6 = q sin θ - p cos θ,  t7 = a cos θ,  t8 = -a sin θ,
   t9 = q cos θ + p sin θ,  t10 = -a sin θ,  t11 = -a cos θ.

The fourth power is taken with the taps cut to 6 and w to 4 fraction bits, since it only sets a phase.
Each step is rounded down after its difference is formed (the field to 4, its square to 2 and the fourth
power to 0 fraction bits, saturated to 8, 9 and 13 bits), and the fourth powers are summed in 24 bits.
If the sum is too small to give a phase (magnitude below 64 after division by 8), the Y rows are left as
in 3.2. The model finds the Y phase within 1.3 degrees of a quarter turn, with and without PDL.

The sums R and I of the fourth powers are shifted right by 3 and clamped to ±32767, and
m = floor(sqrt(2^8 (floor(R^2/2^8) + floor(I^2/2^8)))). For m below 64 the Y rows stay as in 3.2.
Otherwise c = trunc(-2^14 R / m) and s = trunc(-2^14 I / m). Each half-angle step then gives
c' = floor(sqrt(2^13 (2^14 + c))) and s' = trunc(2^13 s / c') for c >= 0, or
s' = floor(sqrt(2^13 (2^14 - c))) and c' = trunc(2^13 s / s') otherwise. Each turned tap product is
trunc(tap x factor / 2^14), and t6 and t9 are clamped to ±32767. Here trunc rounds toward zero.

The quarter turn itself remains. Y can come out turned by 0, 1, 2 or 3 quarters, and the LMS keeps that
turn. The FEC decoder determines it after each entry to LOCK, and the host writes CONTROL.YTURN, which
turns the Y soft values in u_framer by that many quarters. X has no such ambiguity because the carrier
fixes its phase.

3.4 Folded-modulus error
------------------------

While acquiring, the loop adapts on the folded-modulus error for square QAM, which folds the 16QAM levels
onto a constant modulus per real dimension ("Modulation format independent blind polarization
demultiplexing algorithms for elastic optical networks", section 2). Its table and the lock detector are
specified in the loop specification.

3.5 Sequence and timing
-----------------------

start is registered on entry, because it comes from the far end of the slice. In the next cycle it
clears the estimator, even during an estimate, and the symbol of that cycle is the first one taken.
The sequence and its cycle counts, with a continuous stream of valid words, are listed below. With gaps
in the stream a symbol is taken from the first valid word at or after the cycle in which the
multiplier is free.

.. table:: u_stokes sequence

   =======================================  ====================  ===================================
   Step                                     Cycles                Note
   =======================================  ====================  ===================================
   Block 1: 1024 symbols, one per 5 cycles  5116                  start to the last symbol
   Carrier axis, condition and gain         259                   last block-1 symbol to block 2
   Block 2: 256 symbols, one per 14 cycles  3570                  first to last block-2 symbol
   Y phase and turned taps                  357, or 175 when the  last block-2 symbol to seed_valid
                                            sum is too small
   Total, carrier condition met             9302                  start to seed_valid
   Total, Y phase sum too small             9120                  start to seed_valid
   Total, carrier condition failed          5198                  ends after the condition check
   =======================================  ====================  ===================================

The first estimate after ALIGN starts while the reconstruction refills. Its first symbol arrives
L + ceil(HILBERT_TAPS/4) cycles after the first aligned word (section 2.4), 21 cycles at 24 taps. The
estimate therefore ends later than the table gives by that refill and by the cycles that the aligner
and the state machine take to pass the start on, which the estimator does not count.

seed_valid pulses at the end of every estimate. carrier_ok is updated with it and holds the outcome of
the last estimate (0 after reset). seed changes only with a seed_valid that has carrier_ok = 1, and
holds otherwise. In ESTIMATE the receiver pulses start, and on seed_valid it goes to SEED when carrier_ok
is 1 or pulses start again when it is 0.

3.6 Under polarization-dependent loss
-------------------------------------

PDL makes the channel non-unitary. The received carrier is still the channel matrix times the
transmitted carrier, so the de-rotation along the averaged Stokes vector puts the whole carrier on X,
and the X data, which share its path, keep their ratio to it. The seed gain, taken from the received
carrier amplitude and C, is therefore right under PDL, and the Stokes-space estimate keeps the
polarization axis, as "PDL and CD insensitive low complexity equalizer for short reach coherent
systems" (section 4.1) reports for its demultiplexer. What the unitary seed cannot undo is the loss
itself. Y comes out smaller (0.86 in the 3 dB model channel) and part of the Y data leaks into X
((-0.13 + 0.26j) b in the same channel). Both are left to the LMS (see 5.3). The carrier-to-signal
ratio of the averaged Stokes vector, in contrast, is off by -29 % to +41 % in amplitude at 3 dB,
depending on the PDL axis, which is why it serves only the carrier condition.

Once the LMS has equalized the loss, the carrier in X no longer matches the seed's carrier level
exactly, so u_mimo trims the subtracted level from the X real errors (LMS loop specification,
section 3.4). CARRIER_LEVEL shows the level loaded with the seed, without the trim.

3.7 Ports
---------

The ports of kkrx_stokes are listed below. clk is the gated core clock.

.. table:: kkrx_stokes ports

   ===============  =====  =====  ==============================================================
   Port             Dir    Width  Function
   ===============  =====  =====  ==============================================================
   clk              in     1      gated core clock
   rst_n            in     1      synchronized core reset, active low, synchronous use
   start            in     1      pulse, starts an estimate
   recon_valid      in     1      from u_recon
   recon_w          in     72     from u_recon, slot 0 used
   seed_valid       out    1      pulse, estimate finished
   seed             out    192    seed taps, tap t in bits 16t+15:16t, Q3.12
   seed_carrier     out    10     carrier level C, unsigned, 4 fraction bits
   carrier_ok       out    1      the carrier condition held in the last estimate
   ===============  =====  =====  ==============================================================

CARRIER_LEVEL (10 bits, default 506) is the parameter of the transmitter's carrier.

4. Accuracy
===========

4.1 Quantization
----------------

The quantization of the datapath is small against the decision distance of 1 level unit, as the budget
below shows for the carrier-bearing X output, where the carrier multiplies every phase error.

.. table:: Quantization budget on X (level units)

   ==================================  ===========  ============================================
   Source                              Worst case   Derivation
   ==================================  ===========  ============================================
   Angle step of 1/1024 turn           0.10         31.62 x π/1024
   cos, sin with 8 fraction bits       0.06         31.62 / 512
   w with 7 fraction bits              0.03         2.5 / 256 per component, three components
   ==================================  ===========  ============================================

4.2 X error floor of the Hilbert FIR
------------------------------------

The Y field comes through the reconstruction without symbol errors in the runs below. The X field does
not. X = A + a is the only field whose quadrature comes through the Hilbert phase, and there the phase
error is multiplied by the carrier, so the error does not shrink with a larger CSPR. The band fills 0 to
Rs, which is DC to Nyquist at 2 samples per symbol, and an FIR Hilbert transform has zero response at
both ends. The part of the phase that varies more slowly than the FIR span is therefore lost, and the
logarithm at 2 samples per symbol also aliases. The table below gives the floor on the bit-exact
reconstruction without noise, with the 12 taps and the carrier set by least squares instead of the
loop, over 131,072 symbols (``python3 model/slice.py aligned steady --best-taps --symbols 131072 --taps
T``). The aligned channel has no rotation, and the steady channel turns the carrier by 0.35 rad.

.. table:: Noise-free symbol error rate with least-squares taps, CSPR 20 dB

   ==============  ==========  ==========  ======
   HILBERT_TAPS    Channel     X           Y
   ==============  ==========  ==========  ======
   12              aligned     2.1e-2      0
   12              steady      3.5e-2      0
   16              aligned     1.0e-2      0
   16              steady      2.0e-2      0
   20              aligned     5.4e-3      0
   20              steady      1.2e-2      0
   24              aligned     3.2e-3      0
   24              steady      8.6e-3      0
   ==============  ==========  ==========  ======

Exploratory float runs, which are not kept in the model, gave the same floor at 16 and 24 dB CSPR and
with Hamming, Hann and least-squares Hilbert designs. Zero symbol errors on X would need a guard band
between carrier and signal, that is 3 or more samples per symbol on the converter, or a Hilbert reach
of several hundred samples with a CSPR near 26 dB. Both lie outside the requirement, so the design
keeps the planned structure at CSPR 20 dB. HILBERT_TAPS = 24 lowers the X floor by a factor of 2 to 3.

For verification the symbol errors in LOCK are bounded as follows. Y must be exact after the quarter
turn of 3.3. X may have a symbol error rate up to 5.0e-2 with HILBERT_TAPS 16 to 24, and up to 1.0e-1
with 12 and 14. The results of the whole-slice model on the vectors of tb/vectors are given in the LMS
loop specification, section 7.

5. Reference model and checks
=============================

5.1 Model
---------

The reference model is Python 3 with NumPy. The model files are listed below.

.. table:: Model files

   ======================  =========================================================================
   File                    Content
   ======================  =========================================================================
   model/channel.py        transmitter, fiber (rotation, retardance, PDL, noise) and converter
   model/recon.py          bit- and cycle-exact u_recon, generator of the table modules
   model/stokes.py         bit-exact u_stokes, cycle timeline of seed_valid
   model/loop.py           MIMO, slicer and LMS (loop specification)
   model/slice.py          whole slice: channel, recon, estimator, loop, receiver states, framer
   model/make_vectors.py   testbench vectors in tb/vectors
   ======================  =========================================================================

5.2 Unit checks
---------------

tests/unit/recon/run.py drives kkrx_recon in Verilator (or Icarus with ``--icarus``) with 4096 cycles of
channel words, full-range random words and gaps in aligned_valid, and compares every output in every
cycle with the model, for HILBERT_TAPS of 16, 12 and 24. tests/unit/stokes/run.py drives kkrx_stokes
with six estimates (steady, beyond the carrier condition, PDL with gaps, an estimate cut short by a new
start, a second block without signal, and a Y field far stronger than the carrier, which fails the ratio
test with V0 - M above 32,768) and compares seed, seed_carrier, carrier_ok and the cycle of
seed_valid. The results of the last run are listed below.

.. table:: Unit check results

   ==================================  ===============================================
   Check                               Result
   ==================================  ===============================================
   recon, 16 taps                      4049 cycles compared, 0 failed
   recon, 12 taps                      4055 cycles compared, 0 failed
   recon, 24 taps                      4037 cycles compared, 0 failed
   stokes                              6 estimates, 0 failed, cycles exact
   recon 16 taps and stokes, Icarus    same results
   verilator --lint-only -Wall         no warnings, kkrx_recon (12 to 24 taps) and kkrx_stokes
   ==================================  ===============================================

5.3 Whole-slice runs
--------------------

model/slice.py runs the chain cycle by cycle, with the receiver states of the control specification
reduced to ESTIMATE, SEED, ACQUIRE and LOCK. Symbols are counted only in LOCK, X exactly and Y after the
quarter turn that the first 256 symbols of each LOCK period give. The results with the present loop are
given in the LMS loop specification, section 7.

5.4 Test vectors
----------------

model/make_vectors.py writes 4096-word circular lane files for nine channels and the transmitted symbols
to tb/vectors, with a README that gives the format. ``python3 model/make_vectors.py --check`` also runs
the receiver model on each channel.

6. References
=============

- "Fast adaptive polarization demultiplexing in Stokes space", section 2: averaging of Stokes vectors to
  estimate the polarization rotation.
- "PDL and CD insensitive low complexity equalizer for short reach coherent systems", section 2 (inverse
  Jones matrix from the Stokes-space estimate) and section 4.1 (Stokes-space demultiplexing under PDL).
- "Modulation format independent blind polarization demultiplexing algorithms for elastic optical
  networks", section 2: folded-modulus error for square QAM.
