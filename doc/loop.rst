.. ------------------------------------------------------------------
.. loop.rst : MIMO, slicer and LMS loop specification
.. ------------------------------------------------------------------

=====================================
MIMO, slicer and LMS loop
=====================================

The loop turns the reconstructed fields into soft symbols and keeps its own taps adapted. Every core
cycle the MIMO (kkrx_mimo, u_mimo) takes two symbols from the field reconstruction, each as three real
inputs w0, w1, w2 and the phase cos(phi), sin(phi). A real 3-input, 4-output matrix of 12 taps gives
u = M w, a rotation by exp(j phi) turns u into the X and Y fields, and the carrier level is removed from
X real. A slow trim, integrated from the X real errors, corrects the carrier level in use. The result is
rounded to four 6-bit soft values per symbol. The slicer (kkrx_slicer, u_slicer)
maps every soft value to a 4-bit error with one table and counts the values that lie far from a 16QAM
level. The LMS unit (kkrx_lms, u_lms) multiplies the errors with cos(phi) w and sin(phi) w, which it
kept in two history memories since the symbol entered, and updates the taps as the complex 2 x 2 matrix
that they apply to the fields. The history values are stored with most of their running mean removed,
so that the strong carrier does not hold back the adaptation of the data directions. The gain of the
slice is folded into the taps, so the soft values come out at the 16QAM levels without a separate
scaling.

The loop latency D is 15 core cycles in both error modes, against a limit of 16. In the whole-slice
model the loop acquires and holds lock on a polarization rotation of 112 krad/s (section 5.6). All
three units run on the muxed core clock and use the synchronized core reset as a synchronous reset.

1. Ports
========

The units are connected as listed below. The top level routes the control inputs from the receiver
state machine and the register file.

.. table:: Loop units

   ==========  ============  =========================================  ======================
   Instance    Module        Function                                   Macros
   ==========  ============  =========================================  ======================
   u_mimo      kkrx_mimo     products, rotation, carrier removal,       none
                             soft values, history values, taps in use
   u_slicer    kkrx_slicer   error table, lock detector                 none
   u_lms       kkrx_lms      history, gradient, tap update              u_hist0/u_macro,
                                                                        u_hist1/u_macro
   ==========  ============  =========================================  ======================

The ports of kkrx_mimo are listed below. The packing of recon_w, recon_cos and recon_sin is slot-major,
slot 0 in the low bits.

.. table:: kkrx_mimo ports

   ==============  ===  =====  ==========================================================
   Port            Dir  Width  Function
   ==============  ===  =====  ==========================================================
   core_clk        in   1      core clock
   rst_n           in   1      core reset, synchronized, active low
   recon_w         in   72     {slot1{w2,w1,w0}, slot0{w2,w1,w0}}, section 2
   recon_cos       in   20     {slot1, slot0}, cos(phi)
   recon_sin       in   20     {slot1, slot0}, sin(phi)
   recon_valid     in   1      the recon ports carry two symbols
   carrier_level   in   10     carrier level of the seed, removed from X real with the trim
   taps            in   192    tap set from u_lms, in use from the next cycle
   soft_valid      out  1      soft_data carries two symbols
   soft_data       out  48     {slot1{yi,yr,xi,xr}, slot0{yi,yr,xi,xr}}, 6 bits each
   hist_valid      out  1      hist_data carries two symbols, to u_lms
   hist_data       out  96     {slot1, slot0}, each {s2,s1,s0,c2,c1,c0}, 8 bits each
   ==============  ===  =====  ==========================================================

The ports of kkrx_slicer are listed below. The LOCK_CONFIG register supplies the three lock settings.

.. table:: kkrx_slicer ports

   ==============  ===  =====  ==========================================================
   Port            Dir  Width  Function
   ==============  ===  =====  ==========================================================
   core_clk        in   1      core clock
   rst_n           in   1      core reset, synchronized, active low
   soft_valid      in   1      from u_mimo
   soft_data       in   48     from u_mimo
   err_mode        in   1      0 folded-modulus error (ACQUIRE), 1 decision error (LOCK)
   tap_load        in   1      pulse, a tap set is loaded; starts a new lock window
   lock_limit      in   12     LOCK_CONFIG.LOCK_LIMIT
   unlock_limit    in   12     LOCK_CONFIG.UNLOCK_LIMIT
   miss_distance   in   3      LOCK_CONFIG.MISS_DISTANCE
   error_valid     out  1      error carries two symbols, to u_lms
   error           out  32     errors, packed as soft_data at 4 bits each
   lock            out  1      level, the lock detector reports lock
   lock_lost       out  1      pulse, lock fell because of misses
   ==============  ===  =====  ==========================================================

The ports of kkrx_lms are listed below. tap_load_value goes into the tap registers without a register
of its own, so it must come from a register.

.. table:: kkrx_lms ports

   ==============  ===  =====  ==========================================================
   Port            Dir  Width  Function
   ==============  ===  =====  ==========================================================
   core_clk        in   1      core clock
   rst_n           in   1      core reset, synchronized, active low
   error_valid     in   1      from u_slicer
   error           in   32     from u_slicer
   hist_valid      in   1      from u_mimo
   hist_data       in   96     from u_mimo
   adapt_enable    in   1      the taps adapt
   step_shift      in   5      step size, section 5.4; values above 15 act as 15
   tap_load        in   1      pulse, load tap_load_value
   tap_load_value  in   192    seed, rollback or host tap set
   taps            out  192    tap set, tap t in bits 16t+15 to 16t; the MIMO uses it
                               from the next cycle
   ==============  ===  =====  ==========================================================

Tap t = 3r + k multiplies input k (w0, w1, w2) into output r (0 X real, 1 X imaginary, 2 Y real,
3 Y imaginary). The taps port feeds u_mimo, the TAP registers and the last-known-good store. The copy
in u_mimo that the multipliers read follows it one cycle later (section 5.5).

2. Number formats
=================

Every value is in two's complement unless the table says unsigned. Soft values, errors and the carrier
level are in level units, in which the 16QAM levels are -3, -1, +1 and +3. The w inputs are in the
units of the reconstruction, and the taps carry the gain between the two.

.. table:: Number formats

   ==================  =====  =========  ==========================  ==============================
   Value               Bits   Fraction   Range                       Note
   ==================  =====  =========  ==========================  ==============================
   w0, w1, w2          12     7          -16 to +16                  recon ports
   cos, sin            10     8          -2 to +2                    recon ports
   tap                 16     12         -8 to +8                    taps port
   tap accumulator     24     20         -8 to +8, saturated         inside u_lms
   carrier_level       10     4          0 to 63.94, unsigned        level units
   carrier trim        14     13         -1 to +1, saturated         inside u_mimo
   u                   12     5          -64 to +64, saturated       after the sum of products
   coarse, fine        19/18  13         section 3.2                 rotation sums with the terms of
                                                                     section 3.3, coarse weighs 2^6
   soft value          6      2          -8 to +7.75, saturated      levels at -12, -4, +4, +12
   error               4      2          -2 to +1.75                 table output
   history value       8      3          -16 to +16, saturated       cos w_k and sin w_k
   history mean        18     11         -16 to +16                  running mean of both slots
   stored value        8      3          -16 to +16, saturated       history value less 7/8 of
                                                                     its mean
   gradient            15     5          -512 to +512                sum of four or eight products
   ==================  =====  =========  ==========================  ==============================

The products of the MIMO use w to 5 fraction bits (w[11:2]) and the taps to 9 (tap[15:3]). The tap
accumulators keep all 12 fraction bits and 8 more, so steps smaller than the product resolution still
add up. In the whole-slice model of the first loop version (steady channel, steps 5 and 9) the X
symbol error rate in LOCK was 2.9e-2 with these cuts and 3.2e-2 with full products, so the cuts cost
nothing measurable.

3. Datapath
===========

3.1 Products and sums
---------------------

Each slot keeps one copy of the input register per output row (row_w) and one copy of the taps in use,
so that the fanout of w and of the taps to the 24 multipliers stays local. Each of the 24 products is
split at bit 6 of the tap. The first stage registers w x tap[8:3] and w x tap[15:9], each a 10 x 7
product. The second stage adds the six halves of one output with a rounding constant and registers the
sum with 5 fraction bits. The third stage saturates it to u, so that the wire to the rotation has a
stage with little logic.

   u_r = sat12( floor( (sum over k of w_k[11:2] x tap_rk[15:3] + 2^8) / 2^9 ) )

3.2 Rotation
------------

The rotation takes u and the phase of the same symbol, which follows the products through three
registers, and forms

   X real = cos u0 - sin u1,   X imag = sin u0 + cos u1

and Y from u2 and u3 in the same way. The first stage registers cos and sin times the two halves of u
(u[5:0] unsigned and u[11:6]). The second stage forms a coarse sum of the high-half terms and a fine
sum of the low-half terms for each output, for example for X real:

   coarse = cos u0[11:6] - sin u1[11:6] + a,   fine = cos u0[5:0] - sin u1[5:0] + b

where a and b are the terms of the soft stage (section 3.3) in the weight of each sum. The rotated
value is 2^6 coarse + fine - 2^6 a - b with 13 fraction bits, and it is never registered on its own.
Taken to 4 fraction bits it lies between -256 and +256 for every input code, so no saturation is
needed.

3.3 Carrier removal and soft values
-----------------------------------

The soft value adds to the rotated value one offset that holds the rounding constant, the carrier
level and the carrier trim of section 3.4. The carrier is subtracted from X real only, in both slots,
and every value is rounded half up to 2 fraction bits and saturated to 6 bits.

   soft = sat6( floor( (rotated + offset) / 2^11 ) )
   offset = 2^10 - 2^9 carrier - trim for X real,   offset = 2^10 otherwise

The offset enters the partial sums of section 3.2, in the same cycle as the rotation terms that it
meets: 2^10 - 2^9 carrier is 2^6 (16 - 8 carrier) and goes to the coarse sum (a), and -trim to the
fine sum of X real (b). carrier is the carrier_level input register and trim the trim register, so
each partial sum adds three operands and the soft stage adds two:

   soft = sat6( floor( (2^6 coarse + fine) / 2^11 ) )

Without the trim this equals rounding floor(rotated / 2^9) - carrier to a quarter level, which is how
the first loop version formed it in two stages.

Symbols of slot 1 arrive negated, because the signal band sits at +Rs/2 from the carrier. The
constellation is symmetric and the carrier itself is not negated, so the loop works on slot 1 as it
arrives. The framer negates slot 1 at the output.

3.4 Carrier trim
----------------

carrier_level is a constant of the seed, the transmitter's carrier level C. Under polarization-dependent
loss the equalized X carrier does not come out at exactly C. The taps cannot remove the difference,
because the history centering of section 5.2 leaves only 1/8 of the carrier in the gradient and the same
complex tap a sets the gains of the carrier and of the X data. The X real soft values are then biased in
both slots by the same amount before the framer. In the whole-slice model without the trim the mean X
real error in LOCK under 3 dB of loss was -0.15 to -0.22 codes, and about -0.3 codes in the first 2,000
cycles after lock.

The trim removes that bias. Every valid cycle the X real soft values of both slots give a decision error,
and only errors of 3 codes or less count, so that the lower and upper limits of the soft range and values
scattered before lock leave the trim in place. Within -16 to +15 the decision error is the low three bits
of the soft value less 4, and the value counts unless those bits are 0.

   e = e(slot 0) + e(slot 1),   trim = sat14( trim + 8 e )

The trim has 11 fraction bits of a soft code (13 of a level unit) and saturates at -1 and +1 level unit,
the distance from a level to a decision boundary, so it cannot carry X real past a boundary by itself.
With two values per cycle its time constant is about 128 cycles, the same as the history mean. The
error sum, the trim and the partial sums that take it are one register stage each, so an error acts on
the soft values four cycles after the value that produced it. The trim is outside the tap update and does not change D.

A core reset clears the trim. A seed or tap set load does not, because the trim belongs to the channel
rather than to a tap set, and u_mimo has no tap_load input. A new carrier_level is used with the trim
as it stands.

The trim frees the X gain from the carrier. Without it the centered gradient holds the gain of tap a
close to the carrier, at the price of the bias. With it the X real bias goes to zero and the gain of a
settles where the X real and X imaginary errors balance, which widens the X real spread under loss (rms
0.45 to 0.54 codes in the pdl channel). The X symbol error rates of section 7 include that effect.

3.5 History values
------------------

In the cycle after a symbol enters the input register, cos and sin (to 6 fraction bits, cos[9:2]) are
multiplied with w (to 4 fraction bits, w[11:3], split at bit 4). The second stage rounds half up to 3
fraction bits and saturates to 8 bits. The gradient needs few bits, so the history values are shorter
than the products of the MIMO.

   c_k = sat8( floor( (cos[9:2] x w_k[11:3] + 2^6) / 2^7 ) ),   s_k likewise with sin

4. Slicer
=========

4.1 Decisions and errors
------------------------

The decision d of a soft value s is -12 below -8, -4 from -8 to -1, +4 from 0 to 7 and +12 from 8 up.
The decision error is s - d saturated to 4 bits.

The folded-modulus error follows "Modulation format independent blind polarization demultiplexing
algorithms for elastic optical networks", section 2. The fold of equation 4 maps the levels of square
QAM onto a constant modulus. For 16QAM the first fold alone is needed, v' = v - 2 sgn(v) with v = s/4
and sgn(0) = +1, which maps -3, -1, +1, +3 onto +-1, so R^2 = 1. The error per real dimension is the
modified constant-modulus error of equation 7, with two changes. It is multiplied by the folded value
v' instead of the unfolded value, which is the derivative of the cost of equation 5 because the fold
has slope one. With the unfolded value the inner levels would be pushed away from +-1. It is also
negated and halved, so that its sign and its slope next to a level equal those of the decision error.

   e = 2 v' (v'^2 - 1) quarter levels

Its magnitude is rounded up to the next code and saturated to 4 bits. Rounding to nearest would give
no error one code either side of the fold points (+-2 levels), where a value would then get no push.
Both errors and the distance abs(s - d), capped at 7, come from one 64-row table on the soft value,
and err_mode selects the column, so both modes have the same latency.

The table below gives the rows of soft values -20 to +19. Lower codes give the row of -20, higher codes
the row of +19.

.. table:: Error table (soft value, folded-modulus error, decision error, distance, in codes)

   ====  =====  =====  =====  ====  =====  =====  =====
   Soft  FM     DD     Dist   Soft  FM     DD     Dist
   ====  =====  =====  =====  ====  =====  =====  =====
    -20     -8     -8      7     0     -8     -4      4
    -19     -8     -7      7     1     -8     -3      3
    -18     -8     -6      6     2     -4     -2      2
    -17     -8     -5      5     3     -2     -1      1
    -16     -8     -4      4     4      0      0      0
    -15     -8     -3      3     5      1      1      1
    -14     -4     -2      2     6      1      2      2
    -13     -2     -1      1     7      1      3      3
    -12      0      0      0     8      0     -4      4
    -11      1      1      1     9     -1     -3      3
    -10      1      2      2    10     -1     -2      2
     -9      1      3      3    11     -1     -1      1
     -8      0     -4      4    12      0      0      0
     -7     -1     -3      3    13      2      1      1
     -6     -1     -2      2    14      4      2      2
     -5     -1     -1      1    15      7      3      3
     -4      0      0      0    16      7      4      4
     -3      2      1      1    17      7      5      5
     -2      4      2      2    18      7      6      6
     -1      7      3      3    19      7      7      7
   ====  =====  =====  =====  ====  =====  =====  =====

An invalid symbol gives errors of zero, so it does not move the taps.

4.2 Lock detector
-----------------

A soft value is a miss when its distance is MISS_DISTANCE or more. The detector adds the misses of the
eight values of every valid cycle over a window of 256 valid cycles (2,048 values). At the end of a
window, lock is set when it was clear and the count is LOCK_LIMIT or less, and it is cleared with a
one-cycle lock_lost pulse when it was set and the count is more than UNLOCK_LIMIT. tap_load clears lock
without lock_lost and starts a new window, because every tap load puts the receiver into ACQUIRE. The
misses of the next 10 cycles are not counted, since they belong to symbols that met the previous set,
so a window never mixes two sets. At the
end of every window that no tap load cut, lock_checked is 1 for one cycle, together with the new lock.
u_control uses it to judge a set that is not a fresh seed. The detector runs on every valid cycle in
every state, so STATUS.LOCKED and EVENTS.LOCK_LOST can change outside ACQUIRE and LOCK.

The fields of LOCK_CONFIG are listed below.

.. table:: LOCK_CONFIG fields (reset 0x0320_0080)

   =======  ==============  =====  ===========================================================
   Bits     Field           Reset  Function
   =======  ==============  =====  ===========================================================
   11:0     LOCK_LIMIT      128    lock is won with this many misses per window or fewer
   23:12    UNLOCK_LIMIT    512    lock is lost with more misses than this per window
   26:24    MISS_DISTANCE   3      distance in codes from which a soft value is a miss
   =======  ==============  =====  ===========================================================

When a symbol on the recon ports in cycle c is the last of its window, lock and lock_lost change in
cycle c + 11. A channel fault that raises the misses of every window above UNLOCK_LIMIT is therefore
reported by lock_lost at most 521 cycles after its first symbol with a continuous symbol stream,
because the window in which the fault starts may stay below the limit.

A window of random soft values holds about 770 misses, three eighths of its values.

5. LMS
======

5.1 History memories
--------------------

Each slot has one fakeregfile_64x64 behind kkrx_hist_ram, which holds the six stored values (48 of its
64 bits) of one symbol per word. The history values from u_mimo first pass a register next to the
memories, because u_mimo sits far from them. The next stage centers them (section 5.2) and registers
the result as the write data. A free-running pointer writes every valid symbol at edge 6 of the stage
table in section 6. The read address runs one word behind, so the word is read at edge 7 and a read
never meets the write of its own address. The macro output goes straight into a register, because its
clock-to-output of about 240 ps with the 10% derate leaves only about 480 ps of the cycle.

5.2 History centering
---------------------

The carrier gives the history values a mean that is far larger than their data part. With the carrier
at 31.6 level units and a signal power of 10 per polarization, the mean of c0 + j s0 is about 12.6 in
w units, while the data part has an rms value of about 1.3, a power ratio of about 100. An LMS on the
raw values therefore converges about 100 times faster along the mean (carrier) direction than along
the data directions. The step must keep the carrier direction stable with a delay of 15 cycles, which
leaves the data directions with time constants of thousands of cycles, too slow for a polarization
rotation.

The loop therefore keeps a running mean m_k of every history value and stores the value less 7/8 of
its mean.

   M = M + v(slot 0) + v(slot 1) - floor(M / 2^7)   on every valid symbol pair
   offset = floor( (M - floor(M / 2^3) + 2^7) / 2^8 )
   stored = sat8( v - offset )

M is the mean times 2^8 in units of the history value, so the time constant is 128 valid cycles, and
both slots share it because the carrier is the same in both. The sum of the two slots' values is
registered with the values on their way to the memories (arrive_pair beside arrive_data), so the
update of M adds three operands. The offset is registered, so each stored
value uses the mean of two cycles before. The gradient of section 5.3 then sees the data part at full
strength and the carrier part at 1/8, whose power is about 1.6 times that of the data part. All
directions therefore converge at similar rates, and the stable step is set by the data directions.

The fraction 1/8 (CARRIER_SHIFT = 3 in kkrx_lms and model/loop.py) was chosen with the whole-slice
model at the default steps (channel seed 1). With no mean term, or with 1/64, the X gain is not held
and the loop does not lock on the steady channel. With 1/16 it locks on the steady channel but not
with 3 dB of polarization-dependent loss. Both 1/8 and 1/4 lock on every channel, and 1/8 gives the
lower X symbol error rate (3.2e-2 against 3.7e-2 on the steady channel). The centering moves the
stationary point of the loop slightly away from the least-squares taps, because the mean error is
weighted by 1/8. The X symbol error rates of section 7 include that effect.

5.3 Gradient
------------

The MIMO applies to [w0; w1 - j w2] the complex matrix [a b; c d], which the taps hold as follows: tap
0 = Re a, 3 = Im a, 1 = Re b, 5 = -Re b, 2 and 4 = Im b, and c, d in taps 6 to 11 in the same order.
The loop adapts the eight real parts of a, b, c and d, not the 12 taps one by one. With 12 free taps a
single real dimension of Y could collapse, which model runs showed under polarization-dependent loss.

With c_k and s_k the stored values of section 5.2 and e the errors of the same symbol, the gradients of
the parts are given below. The Y parts c and d use e_yr and e_yi in place of e_xr and e_xi. Every
gradient is summed over both slots.

.. table:: Gradients of the complex parts, per slot

   ======  ===========================================
   Part    Gradient
   ======  ===========================================
   Re a    e_xr c0 + e_xi s0
   Im a    e_xi c0 - e_xr s0
   Re b    e_xr c1 + e_xi s1 - e_xi c2 + e_xr s2
   Im b    e_xr c2 + e_xi s2 + e_xi c1 - e_xr s1
   ======  ===========================================

These are the gradients of the squared error of the rotated output, so the error needs no rotation
back. The gradient takes four stages. The first registers two partial products per term, because the
4-bit error splits into two bit pairs: low = 2 e1 v + e0 v and high = e2 v - 2 e3 v, with e v = 4 high
+ low. Each is a gated copy of the value and one addition, and no multiplier is needed. The second
stage sums the terms of each slot, the third adds the two slots and shifts the sum (section 5.4), and
the fourth rounds it.

5.4 Step size and tap update
----------------------------

Each tap is held in a 24-bit accumulator with 8 bits below the 12 fraction bits of the taps port, so
that steps of less than one tap code still add up. The accumulator moves against the gradient G of
its part by G shifted right by s = step_shift and rounded half up, in accumulator units:

   acc = sat24( acc -/+ floor( (G 2^8 + 2^(s-1)) / 2^s ) ),   taps port = floor(acc / 2^8)

Tap 5 and tap 11 hold negated parts and move the other way. The shift is done on G 2^9, so that the
low bit of the result is the rounding bit, and the step is rounded in the stage before the update. In
real units the step is mu = 2^-(s+7) per symbol. tap_load writes the loaded tap into the upper 16 bits
and clears the lower 8, and it has priority over the update. The taps hold when adapt_enable is 0. A
loaded set that is not of the complex form keeps its difference from that form (for example tap 5 +
tap 1) as loaded. The steps that reach the update in the 13 cycles after a load belong to symbols that
met the previous set, since the new set is in use two cycles after the load and a symbol's step arrives
11 cycles after it enters the MIMO, so those steps are dropped.

The defaults are an acquisition step of 4 and a lock step of 5 (STEP_ACQUIRE 4, STEP_LOCK 1, CONTROL
reset value 0x0000_1141). They were chosen with the whole-slice model and the centering of section 5.2.
The table below lists the channels that bound the choice (HILBERT_TAPS 16, channel seed 1).

.. table:: Step choice in the whole-slice model

   =============  ==========  ======================================================================
   STEP_ACQUIRE   STEP_LOCK   Result
   =============  ==========  ======================================================================
   2              1           every channel locks, but 6,600 to 7,400 cycles after the seed with
                              the loss and with the Y quarter turn; X 4.7e-2 steady, 5.1e-2 with
                              loss
   3              1           no lock with the loss
   4              0           every channel locks, X 3.7e-2 steady, 4.4e-2 with loss; LOCK holds
                              on a rotation of 250 krad/s
   4              1           every channel locks, X 3.2e-2 steady, 4.0e-2 with loss; LOCK holds
                              on a rotation of 150 krad/s, and 175 krad/s gives 3 Y errors
   4              2           X 2.9e-2 steady; no lock on the fast channel at 150 krad/s
   5              0           X 3.2e-2 steady, 3.9e-2 with loss, lock 3,074 cycles after the seed
                              with the loss (1,794 with the defaults)
   5              4           X 2.7e-2 steady, 4.0e-2 with loss; LOCK is lost within 2,400 cycles
                              on the fast channel at 112 krad/s (seeds 1 to 4)
   =============  ==========  ======================================================================

The loss is 3 dB of polarization-dependent loss (channel pdl), and a rotation that LOCK holds starts
after lock (section 5.6). A lock step of 4 (STEP_LOCK 0) follows a faster rotation in LOCK, and it
costs about 0.5e-2 of X symbol error rate.

5.5 Tap broadcast
-----------------

The updated taps leave u_lms through one register, the taps port. u_mimo keeps a copy of tap bits 15 to
3 for each slot next to the multipliers of that slot, and this copy is the tap set in use. The copies
carry a keep attribute, because synthesis would otherwise merge the two slots' copies into one
register. The input register of the MIMO is copied per output row in the same way.

5.6 Seed and tracking limits
----------------------------

The folded-modulus error pulls the Y phase back to the nearest quarter turn only from about 15 degrees
in the model with noise (0.25 rad locks, 0.35 rad does not). The cost of equation 5 over the Y phase,
with the gain at its best, rises from zero to a peak at 20 degrees and has spurious minima near 30 and
45 degrees with the gain at 0.79 and 0.72. The seed must therefore put Y within about 15 degrees of a
quarter turn. The carrier fixes the phase of X.

The supported polarization rotation is a retardance that turns at 112 krad/s, with the carrier angle
held. In the whole-slice model the fast channel without its wobble locks at that rate and holds LOCK
with Y free of errors at the default steps, for channel seeds 1 to 8 with HILBERT_TAPS 24 (X symbol
error rate 1.0e-2 to 1.2e-2) and with HILBERT_TAPS 16 (2.3e-2 to 3.0e-2). The command below runs one
of them.

   python3 tests/unit/loop/rotation.py 112e3 --seed 1

With HILBERT_TAPS 16, seeds 3 and 4 lock at 125 krad/s and seeds 1 and 2 do not, and at 150 krad/s
neither seed 1 nor seed 3 locks. With HILBERT_TAPS 24, seeds 1 to 4 and 6 lock cleanly at 125 krad/s,
but seed 5 locks late with Y on a wrong solution (93% Y symbol errors), which the lock detector cannot
see because the Y values still sit on 16QAM levels. The limit is set by the acquisition, not by the
tracking. The seed is estimated over about 9,000 cycles, during which the retardance turns by about
0.9 rad at 125 krad/s, and the folded-modulus error must then catch both the rotation and the stale
seed. Once in LOCK, the loop follows a rotation that starts after lock up to 150 krad/s at the default
steps with HILBERT_TAPS 16 or more (175 krad/s gives 3 Y errors in 60,334 symbols with HILBERT_TAPS 16, and 4 with 24) and up to 250 krad/s with STEP_LOCK 0. With
HILBERT_TAPS 24, 150 krad/s holds as well. With HILBERT_TAPS 12, 2 of 40 runs at 150 krad/s gave one Y
error in 80,000 symbols. The runs at 125, 150 and 175 krad/s were repeated with the
carrier trim of section 3.4 and gave the same outcomes. The command below runs the 150 krad/s case,
with the retardance held until cycle 16,000.

   python3 tests/unit/loop/rotation.py 150e3 --hold 16000 --symbols 80000

6. Loop latency
===============

D is counted from the cycle in which a symbol is on the recon ports, which ends with the edge that
captures it into the MIMO input registers, to the first cycle in which the multipliers use taps that
include its gradient. The stages are listed below, with the edge that loads each register counted
from the capture edge as edge 1. Both error modes use the same table stage.

.. table:: Loop stages

   ====  ==================  ========  ==========================================================
   Edge  Register            Unit      Content
   ====  ==================  ========  ==========================================================
   1     input               mimo      w (one copy per row), cos, sin, valid
   2     products            mimo      product halves; history product halves
   3     sums                mimo      sum of the halves, rounded; history values
   4     u                   mimo      u saturated; history values next to the memories, and
                                       the sum of the two slots' values
   5     rotation terms      mimo      cos and sin times u halves; stored values
   6     partial sums        mimo      coarse and fine sums with rounding, carrier and trim;
                                       history write
   7     soft                mimo      soft values; history read
   8     error               slicer    table output; history read register
   9     products            lms       error bit pairs times stored values
   10    slot sums           lms       gradient per slot
   11    scaled              lms       gradient of both slots, shifted
   12    step                lms       step, rounded
   13    tap                 lms       tap update or load
   14    taps port           lms       tap copy
   15    taps in use         mimo      copy per slot
   ====  ==================  ========  ==========================================================

The taps loaded at edge 15 are used in cycle 15, so D = 15 in both modes, one cycle within the limit
of 16. The directed bench of section 7 measures it. Soft values of recon inputs presented in cycle c
leave u_mimo in cycle c + 7. The carrier trim of section 3.4 takes the soft values of edge 7 and loads
its error sum, trim and the partial sums that take the trim at edges 8, 9 and 10, beside the tap path
and without a share in D.

7. Verification
===============

The model of the three units is model/loop.py, which the whole-slice model calls. It is bit-exact and
cycle-exact with the RTL. tests/unit/loop/run.sh lints the units (verilator --lint-only -Wall) and
runs the benches below. The stimulus comes from a float stand-in for the reconstruction
(tests/unit/loop/standin.py) at a carrier-to-signal ratio of 20 dB, with a seed 0.05 rad off and
3% of the cycles invalid. It covers acquisition and lock, a core reset of three cycles in LOCK with a
valid symbol in the first cycle after it and a new seed, a ramp of carrier_level in LOCK that drives the
carrier trim into both limits, a rollback load, a step above 15, a pause of the adaptation, and
full-range random inputs with large taps and the largest carrier level for saturation. The model clears at a reset exactly the registers that have a reset in the RTL.

.. table:: Unit bench results

   ======================================  ==========================================================
   Run                                     Result
   ======================================  ==========================================================
   RTL against model, Verilator, 5,200     0 mismatches of soft values, errors, taps, lock and
   cycles                                  lock_lost; lock 788 cycles after the first seed load
                                           (528 without the trim) and 529 cycles after the load
                                           that follows the reset
   Same, Icarus (four-state)               0 mismatches
   Loop latency, folded-modulus error      FIGURE lms_latency_cycles 15
   Loop latency, decision error            FIGURE lms_latency_cycles 15
   ======================================  ==========================================================

The latency bench loads unit taps, waits until the loop is idle, and puts one symbol with w0 = 1.25 and
phi = 0 on the recon ports. Its soft value on X real is +5, whose error is +1 in both modes, and the
bench counts the cycles until the copy of the taps in u_mimo changes.

The whole-slice model (HILBERT_TAPS 24, default steps, LOCK_LIMIT 128, 40,000 symbols, channel seed 1)
gives the results below, with the soft latency of section 6 (SOFT_LATENCY in model/loop.py). Cycles
count from the start of the run, and the seed arrives in cycle 9,322. The mean X real error is the soft
value less four times the level sent, with slot 1 negated as the framer does, so a bias that is common
to both slots before the framer shows with opposite signs. The commands are
``python3 model/slice.py steady pdl rotated yturn fast`` and ``python3 tests/unit/loop/offset.py`` with
the same channels.

.. table:: Whole-slice model results

   ==============================  ======  =======  ========  ===============  ========================
   Channel                         LOCK    X SER    Y errors  X real mean,     Without the trim
                                                              slot 0, 1        X SER, X real mean
   ==============================  ======  =======  ========  ===============  ========================
   steady                          9,836   1.3e-2   0         -0.01, +0.02     1.3e-2, -0.07, +0.08
   rotated                         9,836   1.6e-2   0         -0.01, +0.01     1.5e-2, -0.08, +0.08
   3 dB polarization loss (pdl)    10,604  2.2e-2   0         +0.02, -0.02     1.8e-2, -0.15, +0.15
   Y quarter turn (yturn)          9,836   1.4e-2   0         -0.01, +0.02     1.4e-2, -0.07, +0.08
   fast, 112 krad/s, no wobble     9,836   1.1e-2   0         -0.01, +0.01     1.0e-2, -0.06, +0.07
   ==============================  ======  =======  ========  ===============  ========================

The pdl channel with channel seeds 2 to 4 locks with Y free of errors at X symbol error rates of
2.8e-2, 2.1e-2 and 2.6e-2 (2.5e-2, 1.8e-2 and 2.0e-2 without the trim), and the mean X real error
stays within 0.02 codes of zero in both slots (-0.14 to -0.17 codes in slot 0 without the trim). With
HILBERT_TAPS 16 the channels of the table lock with Y free of errors at X symbol error rates of 3.3e-2
(steady), 3.7e-2 (rotated), 4.3e-2 (pdl), 3.1e-2 (yturn) and 2.7e-2 (fast), and the mean X real error
under pdl is +0.02 and -0.01 codes (-0.17 and +0.17 without the trim).

The test vectors of the slice bench, replayed four times by the model with HILBERT_TAPS 24, lock on
nominal (X 1.1e-2), rotated (1.4e-2), yturn (0.9e-2) and pdl (1.9e-2), all with Y free of errors. On
the pdl vector the mean X real error is +0.03 and -0.01 codes (-0.20 and +0.21 without the trim). The
nocarrier vector never leaves ESTIMATE, as intended. The fast vector, one retardance turn per file
(1.92 Mrad/s) with the carrier angle wobbling, does not lock, because it lies far beyond the rotation of
section 5.6. In the excursion channel (90,000 symbols) the receiver loses lock when the carrier leaves
the carrier condition, reports NO CARRIER while it is away, and locks again 514 cycles after the next
seed with X 1.2e-2 and Y free of errors.

The slice testbench run test=pdl on the RTL gives a mean X real offset of -0.042 and +0.036 codes in
slots 0 and 1, against -0.288 and +0.289 codes without the trim and a bound of 0.25 codes.

The benches do not cover a macro model with timing or the flat netlist. Placed timing of this version
has not been run.

8. Implementation
=================

8.1 Trial synthesis
-------------------

Each unit was synthesized alone with the flow's synthesis script, with Booth multipliers, Kogge-Stone
adders and the speed script over the LVT, RVT and SLVT libraries, the history macro as a black box.
The cell counts are listed below.

.. table:: Trial synthesis, cells

   ==============  =========  =======  ======================================================
   Unit            Cells      Flops    Largest parts
   ==============  =========  =======  ======================================================
   kkrx_mimo       49,130     2,929    8 dot products, 4 rotations, 2 history products
   kkrx_lms        20,598     2,523    8 gradients, 12 accumulators, centering
   kkrx_slicer     875        109      table, lock counters
   Total           70,603
   ==============  =========  =======  ======================================================

8.2 Stage timing
----------------

Every stage was timed with OpenSTA at SS, 800 ps and 24 ps of uncertainty, with ideal clocks and
without wires or derate, on the netlists of section 8.1. The worst arrival per stage is listed below,
for the module alone and, for the MIMO stages, inside kkrx_mimo synthesized whole.

.. table:: Worst arrival per stage before placement (ps, required time about 760)

   ==================================  ============  ==============
   Stage                               Module alone  Unit whole
   ==================================  ============  ==============
   Dot products                        457           655
   Dot sum, round                      529           646
   u saturation                        191           191
   Rotation products                   467           646
   Rotation partial sums               498           570
   Soft values                                       622
   History products                                  635
   History values                                    599
   History centering                                 551
   History mean                                      597
   Gradient products                                 415
   Gradient slot sums                                595
   Slots added, shifted                              595
   Step rounded                                      523
   Tap update                                        594
   Slicer (lock counter)                             324
   ==================================  ============  ==============

The unit figures are for kkrx_mimo, kkrx_lms and kkrx_slicer synthesized whole. A MIMO stage takes
70 to 200 ps longer there than in its module alone. The speed script sets no delay target, and the
mapper appears to recover area on every path up to the delay of the slowest path of the netlist, so
every stage ends close to the slowest one. A delay target below the clock period in the mapping step
would keep the shorter stages short.

The figures above predate the carrier trim. kkrx_mimo with the trim was synthesized alone with the stock
mapping script and a delay target of 550 ps (abc -D 550) in place of the speed script. It has 38,397
cells against 38,467 for the same recipe without the trim, because the carrier offset is now a register
and the soft stage has one operand less. With the timing setup above, the worst arrivals of that
netlist are listed below. The whole slice has not been synthesized with that recipe. The offset
register was later folded into the partial sums (section 3.3); the figures below are of the version
with the register.

.. table:: Worst arrival with the carrier trim, kkrx_mimo alone, abc -D 550 (ps)

   ==================================  =======
   Stage                               Arrival
   ==================================  =======
   Dot products                        633
   Dot sum, round                      612
   Rotation products                   611
   Soft values                         583
   Carrier trim                        541
   Carrier offset                      497
   Carrier error sum                   310
   ==================================  =======

9. Changes from the first version
=================================

The first version had D = 12, the history values stored as they are and the carrier level taken from
the seed alone. Three problems led to the changes listed below.

Placed at SS, the first version had a worst slack of -231 ps, every failing endpoint in the loop. The
worst path ran through the dot product sum (about 760 ps of logic) and then a long buffered wire to
the rotation. The gradient sum and shift and the tap update failed by about 150 ps, and the wires from
the slicer to the gradient products and from the taps to the multipliers by 135 to 160 ps. Three of
the four spare stages went into the loop, and logic moved between stages, so that no stage holds more
than about 600 ps of logic in its unit alone.

The loop also did not follow a polarization rotation. In the whole-slice model the first version lost
lock on the fast channel without wobble 4,900 cycles after lock at 100 krad/s, with 34% Y symbol
errors, and 13,600 cycles after lock at 30 krad/s, with 7.0e-2 Y symbol errors. The carrier direction
limited its step (section 5.2), and the centering of the history values removes that limit.

The centering in turn left a bias on X real. With 3 dB of polarization-dependent loss the slice
testbench found the X real soft values of both slots 0.29 codes below their levels (before the
framer), above its bound of 0.25 codes. The carrier trim of section 3.4 removes it.

.. table:: Changes

   ==============================  ===============================================================
   Change                          Reason
   ==============================  ===============================================================
   Dot product saturation in a     the sum and the wire to the rotation no longer share a stage
   stage of its own
   Rotation sum split into coarse  the four-operand sum becomes two-operand sums, and the soft
   and fine sums, joined in the    stage adds carrier and rounding in the same addition
   soft stage
   Gradient in four stages,        the Booth 4 x 8 products, the eight-term sum with the shift and
   products from error bit pairs   the rounding each fill a stage of their own
   Step rounded before the update  the tap update is a two-operand addition
   Second tap broadcast register   the long wire from u_lms ends in a register next to the
   moved into u_mimo, one per      multipliers of each slot
   slot
   Input register copied per row   the fanout of w to 24 multipliers stays local
   History register before the     the wire from u_mimo gets a stage, and the centering fits
   memories, read one word behind  without a longer history path
   History centering               all directions of the taps converge at similar rates
   Default steps 4 and 5 (were 5   the centered loop acquires and follows a rotation at a larger
   and 9)                          step
   Carrier trim from the X real    the taps cannot remove the carrier mismatch under loss once
   errors                          the centering hides the carrier from the gradient
   Carrier, trim and rounding in   the soft stage adds two operands; the soft stage and the
   the partial sums                running mean were the worst setup paths at SS of run 24
   Slot pair sum of the history    the update of the running mean adds three operands
   values registered on arrival
   ==============================  ===============================================================

The soft values leave u_mimo one cycle later than in the first version, and the taps port now leads
the taps in use by one cycle. Nothing outside the loop depends on either timing.
