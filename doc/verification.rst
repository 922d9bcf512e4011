.. ------------------------------------------------------------------
.. verification.rst : testbench, runs and results of kkrx_slice
.. ------------------------------------------------------------------

=========================
kkrx_slice verification
=========================

The top-level testbench (kkrx_slice_tb) drives one instance of kkrx_slice, named dut, through its
ports only. It was written from the interface specification (kkrx_slice ports, packets and
registers), the datapath, loop and lane specifications and the vectors of the reference model,
without reading the RTL. The RTL was read later only to find out what the surviving mutants of
section 4.2 change, and every check still rests on the specifications. Each run brings the receiver
from reset to LOCK on a channel from the vectors, disturbs it in one way, and checks every word on
the output bus against the transmitted symbols.

1. Testbench
============

1.1 Structure
-------------

The testbench consists of the units below, one module or package per file in tb/.

.. table:: Testbench units

   ==================  ================  ==================================================================
   Unit                File              Function
   ==================  ================  ==================================================================
   kkrx_slice_tb       kkrx_slice_tb.sv  clocks, resets, host packet driver, output monitor, runs
   kkrx_tb_lane (x3)   kkrx_tb_lane.sv   one lane clock with wandering phase, lane words and marker,
                                         or lane words on scan_clk in test mode
   kkrx_tb_pkg         kkrx_tb_pkg.sv    register map, 16QAM slicer, Y quarter turn, error bound
   ==================  ================  ==================================================================

core_clk runs at the period given by the plusarg period_ns (0.8 ns). In every run but test=testmode,
scan_clk is held low and test_mode, scan_en and scan_in are held at 0. The test-mode run sets
test_mode to 1 before the first clock edge, keeps scan_en and scan_in at 0 and runs scan_clk at its
specified period of 10 ns, while core_clk and the three lane clocks stay low. The whole slice then
runs on scan_clk through the core and lane clock muxes, and the reset synchronizers follow their
pins. Scan shift itself (scan_en at 1) is not simulated by this testbench.

Configuration words and cfg_valid change a quarter period after a rising edge of the clock in use
(core_clk, or scan_clk in test mode), and all outputs are sampled at three quarters of the period.
A transfer therefore happens in every cycle in which cfg_valid and cfg_ready are both 1 at the
sample point. Lane words change 200 ps after their own lane clock edge, inside the window of 40 ps
to 360 ps, and in test mode 2 ns after each scan_clk rising edge. core_rst_n is released half a
cycle after a clock edge, which makes the two-edge release of the reset synchronizer exact.

1.2 Reference
-------------

The reference is the sequence of transmitted symbols that belongs to the vectors, and a 16QAM slicer
on the soft values. A 6-bit soft value is decided at the thresholds -8, 0 and +8 codes, and a 4-bit
value in a reply word at -2, 0 and +2, which is the same decision on the value shifted right by two.
The output latency of the slice is not specified, so the monitor finds it after every entry to LOCK.
It takes the first 24 locked symbols and searches every position of the transmitted sequence for one
where all Y symbols agree in one of the four quarter turns. From then on every symbol is compared in
order, so a lost or repeated symbol is an error.

Y is compared exactly. X is rebuilt through the Hilbert phase and has an error floor, so X errors are
counted, and a run fails when its X symbol error rate is above 5.0e-2, the bound that the datapath
specification gives in section 4.2. The rate is taken over every checked symbol of the run. X is left
out of the search for the output latency, because it settles during the first few hundred symbols
after LOCK.

The soft values of symbol words are also measured against the levels that were sent. For every slot
and value the mean offset and the spread are printed, and a mean offset of more than a quarter of a
code fails the run, because a soft value sits on its level. X imaginary is printed only, since the
error floor falls on it. Y takes no phase error from the carrier, so a Y spread of more than half a
code rms also fails the run, except in a run that measures a channel with polarization-dependent
loss, where the loop leaves part of the loss in the soft values.

A reply word carries each soft value shifted right by two, which equals the level sent whenever the
soft value lies from the level's code to three codes above it. The testbench counts the reply word
values that equal the level sent, and a run fails when fewer than half of them do for X real, Y real
or Y imaginary, or fewer than a quarter for X imaginary, counted where a slot and value has 100 reply
word values or more.

The Y output can settle on any of four quarter turns (interface specification, section 3.2). Like the
FEC decoder, the testbench finds the quarter turn after every entry to LOCK and writes it into
CONTROL.YTURN. Between the last word of that write and its status reply either turn is accepted,
and after the reply only the new one.

1.3 Checks in every run
-----------------------

The monitor applies the checks below in every cycle of every run. Outputs are judged only once the
core reset has acted, so a gate-level run from a random state is judged in the same way.

.. table:: Checks applied in every cycle

   ==================  ==========================================================================
   Item                Check
   ==================  ==========================================================================
   core reset          cfg_ready is 0 from the second core_clk edge in reset, and from the first
                       edge sym_valid is 0, sym_type 00 and sym_data zero. A word taken at one
                       of the first two edges is lost with its packet, as is every packet in
                       progress
   unknown values      no X or Z on sym_data, sym_valid, sym_type or cfg_ready
   sym_valid 0         a symbol word is all zero, and a reply word has bits 31:0 at zero
   sym_valid 1         two symbols in the word, at 6 bits (SYMBOLS) or 4 bits (replies), in order
                       against the transmitted sequence
   reply words         a READ is answered by REPLY_HIGH and REPLY_LOW in the next cycle, or by
                       REPLY_STATUS with a failure code, and every other packet by REPLY_STATUS
   reply field         a status word carries the packet's address in bits 11:0
   reply latency       the first reply word leaves at most 16 cycles after the last packet word,
                       and exactly as the control specification's table of reply latencies gives
                       for the kind of packet and its status (section 2.2)
   port closed         cfg_ready is 0 after the last word of a packet up to the cycle of the last
                       reply word, and 1 in that cycle
   unexpected reply    no reply word appears without an outstanding packet
   ==================  ==========================================================================

1.4 Time limits
---------------

The testbench uses the limits below. The interface specification (section 6) gives an estimate of
9,302 cycles and an ACQUIRE of at most 4,000 cycles in the reference model. The longest way to LOCK is
an estimate that straddles a channel change, an ACQUIRE that runs to ACQUIRE_TIMEOUT at its reset value
(16,384 cycles), a new estimate and an ACQUIRE, about 39,000 cycles. Loss of lock is reported within
521 cycles of a fault (loop specification, section 4.2), and the limit adds the output pipeline with a
wide margin.

Two cases hold the receiver to the shorter ways that the interface specification states. From the start
of ESTIMATE the first LOCK takes one estimate and one ACQUIRE, which is 13,302 cycles, and the limit
adds a wide margin.

A rolled-back set is tried. It is held without adaptation and judged by the first lock window after
its load, which ends about 270 cycles after the load (interface specification, section 6). The trial
therefore ends within two windows of 256 cycles and the 11 cycles of the lock detector (loop
specification, section 4.2), 523 cycles after sym_valid falls. A set that fits must be back in LOCK
by then. A set that no longer fits must give ESTIMATE by then, and LOCK must follow after one estimate
with its overhead of 32 cycles and one ACQUIRE, 13,857 cycles after sym_valid falls, with no TIMEOUT.
While the set is tried, TAP0 and TAP8 must equal the taps of the newest slot and must not change.
They are read once ROLLBACK_DONE is seen and again 200 cycles after sym_valid falls, followed by a
STATUS read that must still show ACQUIRE. A set loaded while ADAPT is 0 is tried from the write of
ADAPT 1, so for those cases both bounds count from that write.

.. table:: Time limits of the testbench

   =========================  ===============  ======================================================
   Limit                      Cycles           Applies to
   =========================  ===============  ======================================================
   lock                       40,000           every lock and relock, with correct symbols
   loss of lock               2,000            sym_valid falls after a fault or a TAP_LOAD
   locked window              2,000            at the end of every run, for the X error rate
   first lock                 20,000           from the start of ESTIMATE, first locks of test=pdl
   relock after a step        13,857           from the fall of sym_valid (channel step of
                                               test=outage) or from the write of ADAPT 1 (later
                                               ADAPT cases of test=outage)
   end of a trial             523              from the fall of sym_valid to LOCK (short outages of
                                               test=pdl) or to ESTIMATE (channel step), or from the
                                               write of ADAPT 1 to ESTIMATE
   watchdog                   250,000          every run
   =========================  ===============  ======================================================

2. Stimulus
===========

2.1 Vectors
-----------

The channel vectors are written by the reference model (model/make_vectors.py) into tb/vectors and
are read with $readmemh. Every channel carries the same transmitted symbols, so a run can change the
channel at a frame boundary and keep its symbol count. Each file holds 4096 lane words and is cyclic,
so the lane drivers replay it in a loop. The marker is set by the lane driver on every word whose
stream index is a multiple of 64. A run can also reset every domain when lane 0 reaches a chosen word
of the vectors, so that a case whose outcome depends on the data starts on known data.

The channels used by the runs are listed below. Four of them are given as a Jones matrix on the
transmitted fields (Ex, Ey), with R(t, d) = [[cos t, -sin t e^(-jd)], [sin t e^(jd), cos t]], which
turns the carrier by t, and P = diag(1, 10^(-3/20)), which is 3 dB of polarization-dependent loss.

.. table:: Channels

   ==========  ======================================================================
   Channel     Content
   ==========  ======================================================================
   nominal     carrier angle 0.35 rad, retardance 1.1 rad, no noise
   rotated     carrier angle -0.4 rad, retardance -2.0 rad
   yturn       the nominal channel with Y turned by a quarter at the transmitter
   pdl         the nominal channel with 3 dB of polarization-dependent loss
   nocarrier   carrier angle 1.05 rad, beyond the carrier condition
   pdlturned   R(-6 deg, 141 deg) P R(7 deg, 354 deg)
   tilted      R(5 deg, 0.2 rad)
   stepped     R(16 deg, 147 deg) diag(1, e^(-j45 deg))
   twisted     R(24 deg, 32 deg) diag(1, e^(-j41 deg))
   synthetic   lane 0 at 160 codes in every sample, lanes 1 and 2 random, generated
   carrier     lane 0 at 160 codes in every sample, lanes 1 and 2 at zero, generated
   constant    every sample of a lane at one value that the run sets, generated
   strongy     lanes at 255, 0 and 0 codes, and in 33 of every 100 words at 64, 120 and
               -120 codes or 64, -120 and 120 in turn, every sample of a word equal,
               generated
   ==========  ======================================================================

The generated channels are computed by the lane driver from the stream index. With a constant
intensity on lane 0 the Hilbert phase is exactly zero, so cos and sin are the sine table entries 255
and 0 (256 and 1). Every soft value then follows from the lane 1 and 2 samples through the formats of
the datapath specification (section 2.3) and the MIMO formulas of the loop specification (sections 3.1
to 3.3), which the testbench evaluates for a fixed tap set. X real also carries the carrier trim of
the loop specification (section 3.4), which follows the errors, so it is compared within the trim's
range of one level unit and the other values exactly.

2.2 Lane clocks
---------------

Each lane clock has its own phase at start. Its edge *k* lies at k x period + W sin(2 pi k / T + p),
so the period moves slowly around 800 ps and the phase wanders by plus or minus W against core_clk.
W is one word (0.8 ns) in most runs, and p is 0 or pi, so that every lane starts at the middle of its
wander. The occupancy run holds the phases still until lock, with lane 0 (no skew) 30 ps before a
core_clk edge and lane 2 (8 words late) 30 ps after one, which gives the smallest start lag on the
early lane and the largest on the late lane. Each lane then wanders by the full allowance of 5 words
(4 ns) over one period of its own (2,500, 2,825 and 3,175 cycles), and afterwards by 3 words. T is 2,500 to 3,800 cycles, which keeps every
period within 0.8% of 800 ps. Over a run the lane edges pass both sides of every core_clk edge many
times. Lane skew is a whole number of words by which a lane's stream lags, and the runs spread it
between 0 and 8 words. In the lane-pair run no lane wanders, and lanes 0 and 1 have the same phase,
so both front ends see the same edges. In test mode the lane drivers keep their clocks low
and change their words on scan_clk.

A lane's phase can also slip by a set number of words over a set number of cycles, a lane marker can
be left out or put outside its column, and noise can replace the words of all three lanes over a
range of stream indices with the markers kept, so that lock is lost without a misalignment.

3. Runs
=======

The runs are listed below, with the findings of the design review that each one covers. Each run is
named by its plusargs, and the signoff command adds +period_ns=0.8. The signoff command accepts at
most twelve runs, so the core reset cases of S5 belong to the core reset run, the deskew case of S6 to
the lane-pair run, the first locks, the bare carrier, the strong Y field and the short outages to the
PDL run, and the
channel step and the later ADAPT cases to the outage run. These cases follow the last check of their
run.

.. table:: Runs

   ======================  ==============================================================  ===============
   Run (plusargs)          Checks                                                          Covers
   ======================  ==============================================================  ===============
   test=workload           6,000 locked cycles on the nominal channel with sym_valid in    R2, R9
                           every cycle, FIGURE symbols_per_cycle over that window, STATUS
                           in LOCK and no event, activity for power
   test=occupancy          the worst start, 5 words of wander and 8 words of skew,         R3, R4
                           DESKEW with no delay on the latest lane and the others within
                           a word of their lead, OCCUPANCY0 to 2 read every 200 cycles,
                           minimum and
                           maximum printed, never 0 or 16 and at least 4 words apart, no
                           event. Then each lane in turn slips 20 words late and back
                           (EMPTY, then FULL, with RESTART, of that lane alone), a marker
                           is left out and one is put outside its column (MISALIGN, no
                           restart), and the receiver relocks
   test=corereset          saves every 3 units of 64 cycles seen 192 cycles apart, then a  R4, R10, S3, S5
                           lane 0 reset (RESTART), a LOCK_CONFIG write and a capture
                           start for the reset to clear. core_rst_n in mid-packet (a
                           WRITE of CONTROL cut after its second word), bus idle in
                           reset, a READ offered from the reset on taken in the third
                           cycle after the release and returning the reset value of
                           CONTROL, OCCUPANCY0 at minimum 31 and maximum 0 before the
                           buffers read, no reply for the cut packet, ACQUIRE_TIMEOUT,
                           SAVE_INTERVAL, LOCK_CONFIG, EVENTS, CAPTURE and both slots
                           back at reset. Then twelve WRITEs of ACQUIRE_TIMEOUT cut by
                           core_rst_n 10, 100, 250, 319, 400 or 700 ps before the edge of
                           their second or third word. In each, cfg_ready is 0 in the two
                           cycles after the release, no reply comes, the first packet
                           after the release (a READ of ACQUIRE_TIMEOUT or a WRITE of
                           SAVE_INTERVAL, in turn) is offered from the reset on, taken in
                           the third cycle and carried out, ACQUIRE_TIMEOUT reads its
                           reset value, and the cut WRITE sent again takes effect. Relock
                           with correct symbols
   test=lanereset          lane 0, 1 and 2 in turn reset alone during LOCK. For each lane  R4, R5
                           N the port still answers, STATUS shows ALIGN with lane N not
                           running, WATERMARK_CLEAR gives minimum 31 and maximum 0 on
                           lane N and watermarks around the fill on the others, sym_valid
                           falls, the receiver relocks with correct symbols, RESTART bit
                           N is set alone with no EMPTY or FULL, EVENTS bits clear one at
                           a time by writing 1, and the registers are unchanged. Then
                           lane 0 reset in LOCK, lane 1 reset 7,000 cycles into the
                           ESTIMATE that follows (block 2) and lane 2 5,250 cycles into
                           the next (between the blocks), each showing ALIGN. The last
                           estimate takes 9,302 cycles and up to 32 more, ACQUIRE follows
                           with CARRIER_OK, the receiver locks with correct symbols, and
                           RESTART is set for all three lanes with no EMPTY or FULL
   test=lanepair           lanes 0 and 1 on one clock 8 words behind lane 2, no lane       R4, S6
                           wandering, the edges of lanes 0 and 1 30 ps after a core edge
                           and those of lane 2 30 ps before it. DESKEW exactly 0, 0 and 9
                           words after the first lock and after the paired resets. Lanes
                           0 and 1 reset and released together ten times with the release
                           one cycle later against the STATUS polls each time. RUNNING of
                           lanes 0 and 1 equal in every poll for 120 cycles after each
                           release, RESTART of lanes 0 and 1 alone, relock, then
                           OCCUPANCY0 and OCCUPANCY1 equal, with minimum, maximum and
                           current the same
   test=testmode           test_mode 1 and scan_en 0, scan_clk at 10 ns the only clock,    R3
                           lane words on scan_clk with skews of 0, 8 and 3 words. Lock
                           with correct symbols, DESKEW exactly 8, 0 and 5, every
                           OCCUPANCY register the same with minimum, maximum and current
                           equal, ID, CONTROL, LOCK_CONFIG, CARRIER_LEVEL and STATUS, a
                           capture checked as in the capture run, then a lane 1 reset
                           (ALIGN, lanes 0 and 2 running, RESTART of lane 1 alone) and a
                           relock
   test=config             first estimate timed at 9,302 cycles and up to 32 more,         R9, S3
                           CARRIER_OK 0 until it ends, the seed read with the taps frozen
                           (complex form, Y rows the X rows turned, gain 2.5 within 2%),
                           CARRIER_LEVEL 506, DESKEW as in the occupancy run, four rounds
                           of reads of every register class, writes, unused bits,
                           unmapped addresses, read-only writes and bad opcodes, reads of
                           the write-only registers returning 0, every field bit of
                           ACQUIRE_TIMEOUT, SAVE_INTERVAL, LOCK_CONFIG and CONTROL
                           written both ways and read back, all in LOCK with sym_valid in
                           every cycle and the symbols of every reply word checked in
                           order
   test=capture            the first estimate and the seed as in the config run, capture   R9, S4
                           done 256 to 336 cycles after START, a capture read while BUSY
                           answered with ERROR, all 768 captured words matched to the
                           three lanes from one marker word, capture restart, tap store
                           read-back, TAP_LOAD of an out-of-range set and of a stored set
                           in LOCK (taps read back). With every window taken by the lock
                           detector, X taps doubled give X real +31 in slot 0 and -31 in
                           slot 1, and X taps negated give -32 and +31, in symbol and
                           reply words. On the synthetic channel a fixed tap set gives
                           soft values that are compared exactly under each of the four
                           YTURN values. On the constant channel the rate of taps 1 and 2
                           is checked with history values three codes inside saturation,
                           as given below the table. TAP_LOAD outside ACQUIRE and LOCK,
                           then an estimate on the carrier channel gives a seed of a, a
                           and -a on taps 0, 7 and 11 and zero elsewhere
   test=pdl                lock under PDL, then a rotation beyond the carrier condition    R12, T1
                           giving ESTIMATE with CARRIER_OK 0 and no lock for 2,000
                           cycles, and a relock when the rotation returns. Then two first
                           locks on the pdlturned channel, each after a reset of every
                           domain at vector word 3264, the second with ACQUIRE_TIMEOUT
                           written to 0 in the first packet. Each LOCK has correct
                           symbols within 20,000 cycles of the start of ESTIMATE, after
                           one estimate and one ACQUIRE and with no TIMEOUT. Then a
                           reset of every domain with lanes 0, 1 and 2 at 155, 24 and
                           -14 codes in every sample, a 160-code carrier turned by 10
                           degrees with no data. The first estimate ends in SEED after
                           9,120 cycles (Y phase sum too small) and up to 32 more, with
                           CARRIER_OK 1 and CARRIER_LEVEL 506. Then the nominal channel,
                           RESTART and a lock with correct symbols. Then a reset of every
                           domain on the strongy channel, a Y field far stronger than the
                           carrier (V0 - M of 34,538 to 40,387 in the model), which fails
                           the ratio test of the carrier condition: ESTIMATE with
                           CARRIER_OK 0 at every poll for 27,906 cycles (three estimate
                           times), the taps unchanged and no lock, then a lock with
                           correct symbols on the nominal channel. Then a reset of every
                           domain on the pdl channel and seven bursts of 60 to 300
                           corrupted lane words in LOCK, each after a save. Each loses
                           lock and rolls back, and LOCK returns with correct symbols
                           within 523 cycles, with no ESTIMATE between (STATUS polled),
                           LOCK_LOST and ROLLBACK_DONE set and no TIMEOUT. In each trial
                           TAP0 and TAP8 equal the newest slot and hold
   test=yturn              lock on the quarter-turn channel with YTURN set by the          S1, R12
                           testbench, then each further YTURN value turning Y by one
                           quarter. With both slots valid and ROLLBACK 0, a rotation
                           beyond the carrier condition goes to ESTIMATE without rollback
                           (LOCK_LOST, no ROLLBACK_DONE), CARRIER_OK stays 0 for 6,000
                           cycles, the taps hold, and the receiver relocks when the
                           rotation returns
   test=outage             a channel change before any save gives no rollback, then with   S2
                           both slots valid and the taps frozen an outage after which the
                           channel has changed gives ROLLBACK_DONE, then TIMEOUT 32 units
                           of 64 cycles after the loss of lock, and a relock with correct
                           symbols. EVENTS bits are then cleared one at a time. Then a
                           reset of every domain at vector word 768, LOCK on the tilted
                           channel, a valid slot, and a step to the stepped channel
                           8,000 cycles into LOCK. Loss of lock with LOCK_LOST and
                           ROLLBACK_DONE, TAP0 and TAP8 held as in the PDL run, ESTIMATE
                           within 523 cycles and LOCK with correct symbols within 13,857
                           cycles of the fall of sym_valid, after at most one estimate
                           and two ACQUIRE periods and with no TIMEOUT. Every symbol of
                           every LOCK after the step is checked, and LOCK holds for 2,000
                           cycles. Then the same step with ADAPT written to 0 300 cycles
                           before it, to the twisted channel and, after a new reset, to
                           the stepped channel, with ADAPT written to 1 600 and 2,245
                           cycles after the fall of sym_valid. Between the two, on the
                           twisted channel in LOCK with ADAPT 0, a TAP_LOAD of the set
                           saved on the tilted channel and ADAPT 1 300 cycles after it.
                           Each set is held until the write, and from the write the same
                           bounds and checks apply as for the channel step
   test=rollback           two tap sets that differ in every tap store word take turns,    R8
                           saves are aimed at the loss of lock, and after each rollback
                           the taps equal one complete set and the newest valid slot,
                           every valid slot holds a complete set, and a dropped save
                           leaves its slot invalid. The run fails if no loss of lock met
                           a save. Host reads that meet a save are answered BUSY
   ======================  ==============================================================  ===============

In the occupancy run the skew goes to zero before the slips, because two lanes at opposite ends of
their wander are up to 6 words apart and every restart realigns the lanes, which the specification
allows for up to 8 words. The slips are made one lane at a time, because a restart realigns and so
refills all three buffers. A buffer refilled at one end of its wander can then meet 6 words of it,
beyond the allowance of 4 words, so only the events of the slipped lane are judged there.

In the lane-pair run the two lanes on one clock have identical front ends, so they must start
reading in the same core cycle after a common release. They lag lane 2 by 8 words at the pins. A lane
edge 30 ps before a core edge is seen by the read side one core cycle earlier than an edge 30 ps after
it, so the read streams of the run differ by 9 words, which is the widest spread that a simulation
without metastability can give. The tenth word of the deskew range, which a late first stage adds
(lane specification, section 4.1), is not exercised. A STATUS read samples one cycle in about
seven, so the release moves by one cycle against the polls from one trial to the next, and over the
ten trials every cycle after the release is sampled. The same holds in test mode for all three
lanes, and there the delays must equal the pin skew exactly, without the word of slack that the
other runs allow.

In the core reset run each cut falls at its offset before the edge at which the next word of the
packet is due. The monitor samples at three quarters of the period, so for the offsets of 10 ps and
100 ps the word of that edge has already been counted as taken, and for the others it is taken with
core_rst_n already low. Either way the sender has seen the word taken, and the packet must be lost.

In the capture run the taps are loaded as zero on the constant channel with lane 0 at 64 codes. A
loaded set adapts only after its trial, so LOCK_CONFIG is written to 0x03FF_FFFF, with which every
window locks and none unlocks, and the zero set enters LOCK at the end of its first window. The taps
then adapt at STEP_ACQUIRE 10 and STEP_LOCK 0, with ACQUIRE_TIMEOUT and SAVE_INTERVAL at 0. Either lane 1 or lane 2 is
at -125 or +125 codes and the other at 0, so w0 is 8 w units and the other w value -15.625 or
+15.625. The phase is zero, so its history value is -125 or +125 in 3 fraction bits, three codes
inside saturation, and sin is below the resolution of the history values. X real stays saturated at
-32, where the decision error is -8, as the folded-modulus error is. With the running mean of the history values (loop
specification, section 5.2) settled, the stored value is -16 or +16 in each slot, so the gradient of
Re b (lane 1) or Im b (lane 2) is +256 or -256, and the tap moves by exactly a quarter code per
cycle, down for -125 and up for +125. Each of the four cases waits 2,000 cycles with the taps
frozen for the mean to settle and then adapts for about 800 cycles between two reads of the tap.
The tap must have moved by a quarter of the cycles between the two reads, within one code.

In the rollback run the taps are frozen (CONTROL.ADAPT 0), so that the restored set can be read back
exactly. SAVE_INTERVAL is held at its reset value while a set is loaded and the lanes are corrupted,
and a write of SAVE_INTERVAL 1 a few cycles before the expected loss of lock starts a save. The first
attempt measures the loss, and the later ones move the write one cycle at a time until three saves
have been dropped.

The first locks and the channel step begin with a reset of every domain, which falls when lane 0
reaches word 3264 or 768 of the vectors. The lanes keep the skews of their run. Whether an ACQUIRE
locks in time, and on which solution, depends on the symbols around the seed or the rollback, and from
these words the RTL of commit 8264706 fails both cases (section 4.1). Both first locks start on the same
data. The bare carrier needs no vector file, because the constant channel gives it.

Lock is won and lost only at the end of a lock window, so the short outages place each burst against
the window. The testbench takes the window ends from the last entry to LOCK, and a burst reaches the
output about 55 cycles after its start. Bursts of 60 to 180 words lie inside the window at whose end
lock is lost, and those of 240 and 300 words start late in the window before, which keeps lock. No
corrupted word therefore reaches the first window of the rolled-back set. Before each burst a write of
SAVE_INTERVAL 1 starts a save, and the reset value is written back once it is seen, so that the next
save falls long after the burst and no corrupted set is saved.

The workload run prints the throughput figure as below, which the signoff command reads as
bench_symbols_per_cycle. Its limit is 2.0.

::

   FIGURE symbols_per_cycle 2.000

4. Results
==========

4.1 Runs
--------

The runs were made by the signoff command (``--only design,bench,coverage,mutants``) on the RTL of
commit d7a2478, in which cfg_ready comes from a register, with the testbench as it then stood. The lock
check was not part of that run. The bench was built with Verilator and the ASAP7 cell models of the
installed platform. All twelve runs passed, with 3.9 s of processor time together against the aim of
40 s. No run had a Y symbol error. The results of the runs are listed below.

.. table:: Runs on the RTL

   =======================  =======  ======  ========  ==================================================
   Run                      CPU (s)  Result  X rate    Notes
   =======================  =======  ======  ========  ==================================================
   test=workload            0.16     pass    1.0e-2    symbols_per_cycle 2.000
   test=occupancy           0.51     pass    1.0e-2    watermarks 4 to 10, 2 to 8, 3 to 9 words
   test=corereset           0.23     pass    0.9e-2    in all 12 cuts one word taken after the fall,
                                                       cfg_ready 0 from the first edge of the reset,
                                                       first packet taken in the third cycle after the
                                                       release
   test=lanereset           0.42     pass    1.5e-2    lanes 0, 1 and 2 reset in turn
   test=lanepair            0.20     pass    1.0e-2    DESKEW 0, 0 and 9 words at both alignments, lanes
                                                       0 and 1 alike in every poll of 10 trials, both
                                                       holding 6 words
   test=testmode            0.22     pass    1.3e-2    DESKEW 8, 0 and 5 words, every lane holding 6
                                                       words, ALIGN left 162 to 169 cycles after the
                                                       lane 1 release
   test=config              0.13     pass    0.6e-2    first estimate 9,317 to 9,331 cycles, seed gain
                                                       10,224
   test=capture             0.55     pass    1.3e-2    876 locked words on the synthetic channel equal
                                                       to the bit over four YTURN values, taps 1 and 2
                                                       moved by -202, +202, -202 and +201 codes in 807
                                                       cycles
   test=pdl                 0.36     pass    2.0e-2
   test=yturn               0.53     pass    0.9e-2    Y found with no quarter turn
   test=outage              0.32     pass    1.8e-2    TIMEOUT 2,052 to 2,059 cycles after the loss
   test=rollback            0.27     pass    1.2e-2    3 of 5 rollbacks met a save, 38 of 400 reads BUSY
   =======================  =======  ======  ========  ==================================================

The watermarks are the read side's view of the fill, which starts at 6 words, so three words of
wander give 3 to 9 words around it. The deskew delays were 8, 6 and 0 words for lane skews of 0, 3
and 8 words, and 0, 6 and 2 words for skews of 8, 1 and 5. In the capture run the expected move of
the tap was 201.75 codes in each of the four cases. The twelve cuts of the core reset run take about
500 cycles together.

The core reset checks were seen to fail on two copies of kkrx_config.sv outside the repository,
built with the bench's own Verilator command line in place of the RTL file. With cfg_ready left high
in reset (the accepting register set instead of cleared by the reset), every run fails from the second
edge of its first reset with the line below, and in each of the twelve cuts cfg_ready is never low.

::

   ERROR  cycle 2  cfg_ready high after core_clk edge 2 of a core reset

With the handler of commit 3ba464b, whose cfg_ready was the accepting register ANDed with the
synchronized reset, the core reset run fails with 26 errors, in the earlier mid-packet reset and in
every cut, because the port opens one cycle early. The other eleven runs pass on that copy.

::

   ERROR  cycle 11044  reset 10 ps before the edge of word 2: cfg_ready high 2 cycles after the core reset release
   ERROR  cycle 11051  reset 10 ps before the edge of word 2: first packet after the release taken 2 cycles after it, expected 3

That handler also discarded every cut packet, so the outcome checks of the cuts pass on it. Its fault
was the timing of cfg_ready at the port, which an RTL simulation without delays cannot show.

The lane-pair run was seen to fail on a copy of kkrx_deskew.sv whose delay line stops at 8 words, the
range that the first review found too short. The run then finds no lock, as below, while the occupancy
and test-mode runs pass on the same copy, because their lanes need no more than 8 words.

::

   ERROR  cycle 40023  lane pair: no lock with correct symbols within 40000 cycles

The first locks, the channel step and the bare carrier were added later, appended to the PDL and
outage runs. The twelve runs were then made with Verilator alone, built with the command line of
checks/occupancy.sh, on the RTL of commit 8264706 and on the RTL of commit a272f25, the newest RTL at
that time. On commit 8264706 the PDL and outage runs fail in their appended cases, and the other
ten runs pass. On commit a272f25 all twelve runs pass, with the results below. Up to the appended cases
the PDL and outage runs print the same lines as before on both revisions, and the other ten runs print
exactly the same log as before. No run had a Y symbol error.

.. table:: Runs on the RTL of commit a272f25

   ==============  ======  =======  ========  ========  =======
   Run             Result  Cycles   Symbols   X rate    CPU (s)
   ==============  ======  =======  ========  ========  =======
   test=workload   pass     16,094    12,208  1.0e-2    0.32
   test=occupancy  pass     63,718    10,922  1.3e-2    1.15
   test=corereset  pass     23,279     5,882  0.9e-2    0.46
   test=lanereset  pass     45,764    12,946  1.5e-2    0.83
   test=lanepair   pass     23,687     5,316  1.0e-2    0.40
   test=testmode   pass     30,070    20,658  1.3e-2    0.35
   test=config     pass     11,669     3,360  0.6e-2    0.25
   test=capture    pass     54,824    21,440  1.3e-2    0.87
   test=pdl        pass     86,767    26,820  1.1e-2    1.57
   test=yturn      pass     59,977     7,826  0.9e-2    0.71
   test=outage     pass     68,000    30,828  0.9e-2    1.23
   test=rollback   pass     26,823    17,530  1.2e-2    0.42
   ==============  ======  =======  ========  ========  =======

The signoff command (``--only design,bench``) then passed on the testbench as it then stood, with 12 runs
against the limit of 12, 19 of 19 bench items and 8.2 s of simulation. The outcomes of the appended
cases on the two revisions are listed below.

.. table:: Appended cases on two revisions of the RTL

   ==================  ===================================================  ===================================================
   Case                Commit 8264706                                       Commit a272f25
   ==================  ===================================================  ===================================================
   first lock          fail. TIMEOUT, a second estimate and LOCK 36,543     pass. LOCK 10,854 cycles after ESTIMATE began,
                       cycles after ESTIMATE began                          one estimate
   first lock with     fail. No lock in 40,000 cycles, STATUS 0x0000_00F3   pass. LOCK 10,853 cycles after ESTIMATE began,
   ACQUIRE_TIMEOUT 0                                                        one estimate
   bare carrier        fail. No seed in 18,235 cycles, CARRIER_OK 0 and     pass. SEED 9,128 to 9,142 cycles after ESTIMATE
                       CARRIER_LEVEL 0                                      began
   channel step        fail. LOCK 11,465 cycles after the step with Y       pass. Lock lost 193 cycles after the step, LOCK
                       matching nothing sent, STATUS 0x0000_06FC            10,276 cycles after it, one estimate, no TIMEOUT
   ==================  ===================================================  ===================================================

The failing lines on commit 8264706 include the following, the first five from the PDL run and the
last two from the outage run.

::

   ERROR  cycle 72824  first lock, default ACQUIRE_TIMEOUT: LOCK 36543 cycles after ESTIMATE began, expected within 20000
   ERROR  cycle 72824  first lock, default ACQUIRE_TIMEOUT: EVENTS 00001000, TIMEOUT set on the way to the first LOCK
   ERROR  cycle 117045  first lock, ACQUIRE_TIMEOUT 0: no lock with correct symbols within 40000 cycles
   ERROR  cycle 137504  carrier without data: STATUS 000000e1 after the first estimate, expected ACQUIRE with CARRIER_OK
   ERROR  cycle 137511  register 007 reads 00000000, expected 000001fa under mask ffffffff
   ERROR  cycle 67161  first 24 locked symbols match no position of the transmitted Y sequence (first X (-1, -3) Y (1, 1))
   ERROR  cycle 67176  channel step: LOCK 11465 cycles after the step with symbols that match nothing sent, STATUS 000006fc

The short outages were appended to the PDL run last. The twelve runs were made again in the same way
on the RTL of commit 6756f46, in which the lock detector counts no misses in the 10 cycles after a tap
load, and on the RTL of commit a272f25. The RTL has not changed since 6756f46. On 6756f46 all twelve
runs pass, with the results below. No run had a Y symbol error. On a272f25 the PDL run fails in four of
the seven bursts, and the other eleven runs give the figures of the table of that commit above. Up to
the short outages the PDL run prints the same lines as before on both revisions.

.. table:: Runs on the RTL of commit 6756f46

   ==============  ======  =======  ========  ========  =======
   Run             Result  Cycles   Symbols   X rate    CPU (s)
   ==============  ======  =======  ========  ========  =======
   test=workload   pass     15,848    12,208  1.0e-2    0.35
   test=occupancy  pass     57,392    10,922  1.0e-2    1.13
   test=corereset  pass     23,033     5,882  0.9e-2    0.41
   test=lanereset  pass     45,646    12,946  1.4e-2    0.92
   test=lanepair   pass     23,441     5,316  1.0e-2    0.42
   test=testmode   pass     29,824    20,630  1.3e-2    0.23
   test=config     pass     11,423     3,360  0.7e-2    0.26
   test=capture    pass     54,578    21,412  1.3e-2    1.10
   test=pdl        pass    105,158    34,140  1.3e-2    2.10
   test=yturn      pass     59,741     7,826  1.1e-2    1.13
   test=outage     pass     67,516    32,302  0.9e-2    1.27
   test=rollback   pass     26,687    17,530  1.4e-2    0.56
   ==============  ======  =======  ========  ========  =======

The signoff command (``--only design,bench``) then passed on the testbench as it then stood, with 14 of 14
design items, 19 of 19 bench items, 12 runs against the limit of 12 and 9.5 s of simulation. The
bursts are listed below in their order, with the start counted in cycles from a window end. The
relock is counted from the fall of sym_valid to its return.

.. table:: Short outages on two revisions of the RTL

   =======  =====  ==============================================  ==============================
   Words    Start  Commit a272f25                                  Commit 6756f46
   =======  =====  ==============================================  ==============================
   60       32     fail. ESTIMATE, LOCK after 11,108 cycles        pass. LOCK after 275 cycles
   120      0      pass. LOCK after 265 cycles                     pass. LOCK after 275 cycles
   180      220    pass. LOCK after 265 cycles                     pass. LOCK after 275 cycles
   240      192    fail. ESTIMATE, LOCK after 10,852 cycles        pass. LOCK after 275 cycles
   300      150    fail. ESTIMATE, LOCK after 11,108 cycles        pass. LOCK after 275 cycles
   90       64     pass. LOCK after 265 cycles                     pass. LOCK after 275 cycles
   150      232    fail. ESTIMATE, LOCK after 10,852 cycles        pass. LOCK after 275 cycles
   =======  =====  ==============================================  ==============================

Every relock on 6756f46 had LOCK_LOST and ROLLBACK_DONE without TIMEOUT, and took 10 cycles more than
an accepted one on a272f25, because the window after the load starts 10 cycles later. The failing lines
on commit a272f25 include the following.

::

   ERROR  cycle 109184  outage of 60 words at 32: LOCK 11108 cycles after the loss, expected within 523
   ERROR  cycle 109184  outage of 60 words at 32: 1 estimates before LOCK, expected none
   ERROR  cycle 122099  outage of 240 words at 192: LOCK 10852 cycles after the loss, expected within 523
   ERROR  cycle 133722  outage of 300 words at 150: LOCK 11108 cycles after the loss, expected within 523
   ERROR  cycle 145860  outage of 150 words at 232: LOCK 10852 cycles after the loss, expected within 523

On the pdl channel a set that fits holds between about 65 and 130 misses per lock window, close to
LOCK_LIMIT (128). A TAP_LOAD of the taps in use, with ADAPT 1 and from 3,000 cycles into LOCK, was
accepted in 40 of 40 trials, and with LOCK_LIMIT 64 in 13 of 40. With LOCK_LIMIT written to 112 before
the bursts, all seven sets were still accepted on 6756f46, and with 104 the first was rejected. An
eighth burst of 60 words at 240 cycles was rejected on 6756f46, because its first window held 129 to 132
misses (accepted with LOCK_LIMIT 132), and it was left out. A trial on this channel therefore rests on a
margin of a few tens of misses, and a rejected set that fits costs one estimate.

The checks of the tried set (section 1.4) were added last, to the short outages and the channel step,
and the bound of the channel step was lowered from 31,718 cycles after the step to 13,857 cycles after
the fall of sym_valid. The twelve runs were made again in the same way on the RTL of commit bbbbf17,
which equals that of 6756f46, and all twelve pass. Ten runs print the same lines as before. In the PDL
run every relock still follows 275 cycles after the loss, and the run ends 3 cycles later (105,161
cycles, 34,146 symbols, X rate 1.3e-2) because the STATUS polls fall differently. In the outage run
the channel step loses lock 192 cycles after the step, ESTIMATE follows 284 cycles and LOCK 9,848
cycles after the fall of sym_valid, with EVENTS 0x0000_0C00 (67,512 cycles, 32,294 symbols, X rate
0.9e-2). In all eight trials TAP0 and TAP8 equal the newest slot and hold.

The later ADAPT cases were appended to the outage run last, and the rate check of the capture run was
moved to LOCK with them. The twelve runs were made again in the same way, with the testbench of commit
5f1c48f, on the RTL of commit 75c2993, which tries a loaded set from a later write of ADAPT, and on the
RTL of commit 652a0a3 before it. On 75c2993 all twelve runs pass, with the results below. No run had a
Y symbol error. On 652a0a3 the outage run fails in all three appended cases, and the other eleven runs
pass. Ten runs end in the same cycle and with the same symbol count as on bbbbf17, on both revisions.
The capture run ends 64 cycles later than before, with taps 1 and 2 moved by -202, +202, -201 and
+202 codes in 807 cycles.

The strong Y case was appended to the PDL run after that. All twelve runs pass on the RTL of commit
657b9a9, which takes the ratio test of the carrier condition at 20 bits, with the results below. The
other eleven runs end in the same cycle and with the same symbol count as on 75c2993. On the RTL of
75c2993 the PDL run fails in the new case, with STATUS 0x0000_00F2 (CARRIER_OK 1) 9,233 cycles into
ESTIMATE and a seed in the taps (TAP0 0x3FD6), and passes every other case. Built with HILBERT_TAPS 12,
the case passes on 657b9a9 and fails on 75c2993 in the same way, 9,226 cycles into ESTIMATE. At 12 taps
the short outages of the same run miss their relock on both revisions, with one estimate and LOCK
11,384 to 11,896 cycles after the loss. The cause is not traced, because the testbench is run at the
design's 24 taps.

The table below gives the twelve runs with the testbench as it stands on the RTL of commit 657b9a9, the
RTL of release 1.3, built with Verilator 5.046 and run one after another. The lanereset run includes
the lane resets in ESTIMATE, and its last estimate took 9,317 to 9,331 cycles. The other eleven runs
end in the same cycle and with the same symbol count as with the testbench of commit 82f03a6.

.. table:: Runs on the RTL of commit 657b9a9

   ==============  ======  =======  ========  ========  =======
   Run             Result  Cycles   Symbols   X rate    CPU (s)
   ==============  ======  =======  ========  ========  =======
   test=workload   pass     15,848    12,208  1.0e-2    0.65
   test=occupancy  pass     57,392    10,922  1.0e-2    1.78
   test=corereset  pass     23,033     5,882  0.9e-2    0.89
   test=lanereset  pass     70,080    17,090  1.4e-2    2.16
   test=lanepair   pass     23,441     5,316  1.0e-2    0.75
   test=testmode   pass     29,824    20,630  1.3e-2    0.62
   test=config     pass     11,423     3,360  0.7e-2    0.45
   test=capture    pass     54,642    21,412  1.3e-2    1.43
   test=pdl        pass    148,427    38,198  1.3e-2    4.93
   test=yturn      pass     59,741     7,826  1.1e-2    3.03
   test=outage     pass    147,388    86,310  0.9e-2    4.18
   test=rollback   pass     26,687    17,530  1.4e-2    1.13
   ==============  ======  =======  ========  ========  =======

The appended cases are listed below. Each starts from a reset of every domain at vector word 768 and
LOCK on the tilted channel, and the relock is counted from the write of ADAPT 1.

.. table:: Later ADAPT cases on two revisions of the RTL

   ======================  =================================================  =================================
   Case                    Commit 652a0a3                                     Commit 75c2993
   ======================  =================================================  =================================
   step to twisted, ADAPT  fail. LOCK 6,836 cycles after the write with Y     pass. One estimate, LOCK 10,009
   600 cycles after the    matching nothing sent, STATUS 0x0000_06FC          cycles after the write
   loss
   TAP_LOAD, ADAPT 300     fail. TIMEOUT, ESTIMATE 16,100 and LOCK 25,664     pass. One estimate, LOCK 10,059
   cycles after the load   cycles after the write                             cycles after the write
   step to stepped, ADAPT  fail. TIMEOUT, ESTIMATE 14,140 and LOCK 23,962     pass. One estimate, LOCK 9,644
   2,245 cycles after the  cycles after the write                             cycles after the write
   loss
   ======================  =================================================  =================================

The failing lines on commit 652a0a3 include the following.

::

   ERROR  cycle 95855  first 24 locked symbols match no position of the transmitted Y sequence (first X (3, -3) Y (1, 1))
   ERROR  cycle 95875  ADAPT 600 cycles after a rollback to twisted: LOCK 6836 cycles after the write with symbols that match nothing sent, STATUS 000006fc
   ERROR  cycle 121927  ADAPT 300 cycles after a TAP_LOAD: EVENTS 00001000, expected no TIMEOUT
   ERROR  cycle 171979  ADAPT 2245 cycles after a rollback to stepped: ESTIMATE 14140 cycles after the write, expected at the end of the trial within 523

4.2 Sign-off checks
-------------------

The function checks of the signoff command (``--only design,bench,coverage,mutants``) were run on a
copy of the tree with the RTL of commit bbbbf17 and the testbench as it stands. They gave the results
below.

.. table:: Sign-off function checks

   ==========================  ==================================  ===================
   Check                       Result                              Bar
   ==========================  ==================================  ===================
   design                      14 of 14 items, pass
   bench                       19 of 19 items, pass
   rtl_simulation_s            6.9 s                               40 s
   coverage, lines             99.3 % (2,881 of 2,901)             90 %
   coverage, branches          99.3 % (1,743 of 1,756)             90 %
   mutants, all modules        28 of 30 caught (93.3 %)            85 %
   mutants, control logic      19 of 20 caught (95.0 %)            70 %
   ==========================  ==================================  ===================

The same checks in ``.ci/run`` on a clean clone of commit 5f1c48f (a later write of ADAPT starts the
trial of a loaded set, and the later ADAPT cases of the outage run), with an empty HOME, gave coverage
99.3 % of lines and branches, rtl_simulation_s 6.7 s, and 28 of 30 mutants caught (93.3 %) and 19 of
20 in the control logic (95.0 %). The survivors are three of the four listed below. The fourth, the
quotient of u_stokes (mutant 12), was drawn again but set aside by the command's rule as one that
changes only a RAM's idle pins, unused reads or order of words, or scan mode, and another mutant was
drawn in its place. On commit 1a3f6aa the same checks gave 27 of 30 with all four as survivors. On
commit 205632c (the ratio test at 20 bits and the strong Y case of the PDL run) ``.ci/run`` gave
99.3 % of lines (2,878 of 2,898) and branches (1,737 of 1,750), rtl_simulation_s 8.5 s, and the
same mutant figures and survivors. On commit d11ba76 (the lane resets in ESTIMATE) ``.ci/run``, with
signoff 1.6d, gave the same coverage, rtl_simulation_s 20.8 s, and 27 of 30 mutants caught (90.0 %)
and 19 of 20 in the control logic (95.0 %). The quotient of u_stokes (mutant 12) was drawn and not set
aside, so all four places below survived. The same checks on commit f97819f, on the same machine and
with the same version, gave the same figures and survivors, with rtl_simulation_s 20.9 s.

The signoff command set 12 drawn mutants aside by rule, because each changes only the idle pins of a
RAM, unused reads or order of words, or scan mode, and drew others in their place. Before the checks
of the tried set, two more mutants of the receiver state machine survived on the same RTL. Both are
now caught by the outage run, and the second also by the PDL run, with the lines below.

.. table:: Mutants caught by the checks of the tried set

   =====================================  ===============================================================
   Mutant                                 Effect and first failing check
   =====================================  ===============================================================
   u_control, failed trial kept in        a set that fails its trial stays in ACQUIRE until
   ACQUIRE (condition of the move to      ACQUIRE_TIMEOUT. In the channel step, ESTIMATE follows 16,391
   ESTIMATE inverted)                     cycles and LOCK 26,214 cycles after the loss, with TIMEOUT
   u_control, no set tried (trial         a rolled-back set adapts at once. TAP0 and TAP8 differ from the
   never set)                             newest slot after ROLLBACK_DONE and move during the trial
   =====================================  ===============================================================

::

   ERROR  cycle 81864  channel step: ESTIMATE 16391 cycles after the loss, expected at the end of the trial within 523
   ERROR  cycle 81864  channel step: LOCK 26214 cycles after the loss, expected within 13857
   ERROR  cycle 55838  channel step: TAP0 moved from 279a to 27a4 while the rolled-back set was tried
   ERROR  cycle 102269  outage of 90 words at 64: TAP0 moved from 2782 to 2783 while the rolled-back set was tried

The lane resets in ESTIMATE of the lanereset run catch a one-line fault of u_stokes that the command
has not drawn, in which a start leaves the normalizer's sequencer in its state (its return to IDLE on
abort removed). The clock gate stops the sequencer when the receiver leaves ESTIMATE. Stopped while it
waits for block 2, it resumes that wait after the next start, so block 2 is never started and ESTIMATE
never ends. Stopped between the blocks, it starts block 2 at once and gives a seed about 4,040 cycles
into the new estimate. On that RTL the lanereset run fails with the lines below, and the other eleven
runs pass. Built with the lane 1 reset alone (7,000 cycles into ESTIMATE) or the lane 2 reset alone
(5,250 cycles), the run also fails, with the last estimate taking 18,599 to 18,613 cycles or 4,032 to
4,046 cycles.

::

   ERROR  cycle 77074  after the lane resets in ESTIMATE: STATUS 000007f9 after the estimate, expected ACQUIRE with CARRIER_OK
   ERROR  cycle 77074  after the lane resets in ESTIMATE: estimate took 18599 to 18613 cycles, expected 9302 and up to 32 more
   ERROR  cycle 117074  after the lane resets in ESTIMATE: no lock with correct symbols within 40000 cycles

The four survivors are listed below. Three of them are the places that survived the previous
revisions. The mutant of the quotient in u_stokes was first drawn when the same check ran on the RTL
of commit 59801d2, which differs from bbbbf17 only in u_lms, u_slicer and the new kkrx_countdown. The
RTL was read to find what they change. None of them changes an output in a sequence that the
specifications allow, so no test at the ports can see them. The equivalence proof of the signoff
command did not settle them, so they count as survivors.

.. table:: Surviving mutants

   ====================================  =================================================================
   Place                                 Why no run sees it
   ====================================  =================================================================
   u_stokes, collecting not cleared      the block-done level to the normalizer stays high instead of
                                         pulsing. The normalizer starts only from idle. After an estimate
                                         that meets the carrier condition, the phase block clears the
                                         level before the normalizer is idle again. After one that fails
                                         it, the estimate start that the state machine gives two cycles
                                         later aborts the repeated run before it writes a seed or
                                         CARRIER_OK
   u_lms, reset value of the offset      the offset holds -1 instead of 0 for the first cycle after the
                                         core reset and is reloaded from the mean in every cycle. No
                                         history value is written in that cycle, because the arrival
                                         register is also in reset
   u_stokes, quotient not cleared        the decode of CHECK in the logic of the quotient matches no
                                         state, because CHECK is code 3 and the stuck bit is 0 in it.
                                         CHECK still loads the divider but leaves the last result in
                                         the quotient. FINISH and the states of the next estimate up to
                                         CHECK do not read it. RATIO, its only reader after CHECK,
                                         shifts it 36 times before the store cycle reads bits 15:0,
                                         which leaves none of the old bits. An abort returns to IDLE,
                                         and every later RATIO again follows CHECK with all 36 steps
   u_align, settle count (control)       the aligner searches from the second cycle after align_start
                                         instead of the fifth. A marker of the old streams in the cycles
                                         gained opens a window that the flush closes, or with all three
                                         markers in one cycle a wait for the delay lines that ends before
                                         the restarted buffers read. The search then runs on the new
                                         streams as before. Only DESKEW inside ALIGN could read other
                                         delays for a few cycles, and no value is specified for it there
   ====================================  =================================================================

The quotient mutant was also applied to a copy of the RTL, in which CHECK loads the divider without
clearing the quotient. The twelve runs, built as checks/occupancy.sh builds them, and the Stokes unit
check (datapath specification, section 5.2) then printed the same lines as on the RTL of commit
f650238. A display added to both copies showed that in the twelve runs 23 of the 35 divisions of RATIO
started from an old quotient that was not zero, and that every one ended with the quotient of the RTL.
Every seed, CARRIER_OK and end of an estimate came in the same cycle as on the RTL.

The runs above were made on the RTL only. The gate-level check of the signoff command ran in the
release sign-off of run 27 at commit 474ec69 and passed with 24 of 24 items, as in the sign-offs of
runs 26 and 25 (releases 1.2 and 1.1) and in the release sign-off of run 15 (commit 112500e), where it passed: every run of the testbench passed on the
synthesized netlist and on the final netlist, each from three random starts and from all ones.

5. Own checks
=============

The signoff command does not measure the clock budgets of each domain, the Gray pointer buses, the
LMS loop latency, the share of SLVT cells, the occupancy of the elastic buffers or the absence of
logic paths between ports. Six scripts in checks/ measure them, and the make fragment
checks/checks.mk runs them. Each script writes a report with aligned columns that ends in
one verdict line, and exits with an error on a miss. It also exits with an error whenever it cannot
run, for example on a missing database, a sink without a rising clock arrival, a bus that is not
found or a figure that cannot be read. A failing verdict line names its pending key, the key under which signoff/pending lists the miss while it
is open. A passing line names none.

5.1 Targets
-----------

The targets, their limits and their pending keys are listed below. The database checks read
CHECK_ODB, which is the final database unless it is given on the command line or in the
environment, and write their reports into CHECK_OUT (build/kkrx_slice/checks by default). Every
OpenROAD session runs on two threads, pinned to the cores that CHECK_CPUS names.

.. table:: Own checks

   ===============  ================  ==================================================  =============
   Target           Script            Fails when                                          Pending key
   ===============  ================  ==================================================  =============
   check-clocks     clock_report.tcl  a domain has more than 350 ps of insertion delay    clock_budget
                                      or 80 ps of skew at SS, in func or in shift
   check-gray       gray_report.tcl   a Gray pointer bus has more than 600 ps of delay    gray_pointers
                                      or 200 ps of spread, at SS or at FF
   check-latency    latency.sh        D is above 16 cycles in either error mode           loop_latency
   check-area       area_report.tcl   more than 32% of the logic instances are SLVT       slvt_share
   check-occupancy  occupancy.sh      an elastic buffer is empty or full, or its          buffer_occupancy
                                      occupancy leaves 1 to 15 words, in the occupancy
                                      run with the worst start and a wander of 5 words
   check-ports      port_paths.tcl    a path runs from an input port to an output port    port_paths
                                      through logic, in func or in shift
   ===============  ================  ==================================================  =============

make check-own runs all six. A check that fails while its key stands in signoff/pending is
reported as open. A key that stands there while its check passes fails the target, because its row
must then be removed.

5.2 Clock insertion and skew
----------------------------

One OpenROAD session is run for each mode and corner. It reads the Liberty of that corner and the
SDC of the mode with clock_tree_built set, so every clock is propagated. Parasitics are estimated
from the placement with the clock wires on M5, and a routed database is extracted instead. The
latency of a sink is the arrival of the rising clock edge at a register, latch or macro clock pin,
with the late derate, counted from the clock port. The insertion delay of a domain is its largest
latency, and its skew is its largest latency less its smallest. The limits are judged at SS, and
the FF reports give the figures only. Every report also states whether the budget of the clocking
plan (330 ps and 60 ps) is met.

The report groups the sinks by tap and by clock gate, and lists the three earliest and the three
latest sinks of each domain. The taps are the drivers of the nets that the clock tree stage names
clock_tap*, clock_*_feed and clock_shift. A tree without such nets, such as a lane tree, is followed
from its port to the first buffer level that splits, and those buffers are taken as its taps. The
clock gates are the ICG instances, found by their master.

In shift the session leaves scan_en free. With scan_en held at 1 the timer disables the rising arc
of every ICG, because the kit's ICG Liberty carries the rising delay only in its arc without a
condition, and the 1,380 gated registers then have no rising clock edge. scan_en reaches no clock
pin except the SE pin of the ICGs, so the figures are still those of the tree in shift.

5.3 Gray pointer buses
----------------------

The six buses are found by name, as the first stages (stage1) of u_laneN.u_sync_write_pointer and
u_laneN.u_sync_read_pointer, and are timed in func at SS and at FF. The start point behind each
first-stage D pin must be exactly one register. The delay of a bit is the arrival of its path at the
D pin less the arrival of the launching edge at the source clock pin, so clock latency drops out. It
is taken on the late path and on the early path, and the early path is found as unconstrained
because hold between the lane clocks and core_clk is a false path. The delay of a bus is the largest
late delay of its bits. Its spread is that delay less the smallest early delay of its bits, which
includes the derates and the difference between rise and fall.

5.4 Loop latency and area
-------------------------

latency.sh builds the directed simulation tests/unit/loop/latency_tb.sv with Verilator and reads
the figure that it prints for each error mode. A missing figure, one that cannot be read, or -1,
which means that the taps in use never changed, fails the check. D belongs to the RTL, so this
check reads no database.

area_report.tcl counts as logic instances the standard cells other than taps, filler and decap. The
SLVT share is the number of SLVT logic instances over all logic instances. Utilization is the area
of the logic cells, taps and macros over the core area. It is reported without a limit, because the
floorplan check holds the start of the floorplan to the planned 52%.

5.5 Bad inputs
--------------

Each check was seen to fail on bad inputs, which the targets below keep. Such a target passes only
when its check fails on every one of its cases.

.. table:: Bad inputs of the own checks

   ===================  ====================================================================
   Target               Cases
   ===================  ====================================================================
   check-clocks-bad     a database that does not exist, and limits of 1 ps on CHECK_ODB
   check-gray-bad       a database that does not exist, and limits of 1 ps on CHECK_ODB
   check-latency-bad    logs in tests/cases with a missing figure, an unreadable figure, a
                        figure of -1 and one of 17 cycles, and a fresh run with a limit of 10
   check-area-bad       a database that does not exist, and a limit of 1% on CHECK_ODB
   check-occupancy-bad  logs in tests/cases with a buffer line missing, an empty buffer, a
                        full buffer and an unreadable line
   check-ports-bad      a netlist in tests/cases whose reset pin reaches an output through
                        a gate
   ===================  ====================================================================

The floorplan check and the LEF pin check have bad cases of their own (make
check-floorplan-bad, a macro half an M4 pitch off its tracks, and make check-lef-pins-bad, a LEF
with one pin moved and a LEF that does not exist). All four targets passed on both databases of section 5.6. On the clock tree database the Gray
check and the area check pass with their own limits, so their failures under the lowered limits
show that the limits are applied.

5.6 Results
-----------

The checks were run with make check-own on two databases of the same flow, built from commit
0ed9417 with the clock tree stage before its commit. The first is the placed database, and the
second is the clock tree database made from it. The placed database has no clock tree, so each
clock net drives all its sinks from its clock mux, and its clock and Gray figures show only that
the checks run. The figures are listed below, at SS with FF in parentheses.

.. table:: Figures of the own checks

   ==============================================  =====================  =====================
   Figure                                          Placed                 Clock tree
   ==============================================  =====================  =====================
   core_clk insertion delay in func (ps)           45,349.2 (17,679.9)    460.7 (348.2)
   core_clk skew in func (ps)                      25,329.3 (10,735.7)    149.6 (139.1)
   largest lane clock insertion delay (ps)         1,520.9 (777.1)        143.7 (89.3)
   largest lane clock skew (ps)                    366.8 (414.4)          8.7 (7.5)
   scan_clk insertion delay in shift (ps)          45,366.5 (19,302.7)    485.7 (361.6)
   scan_clk skew in shift (ps)                     25,329.3 (12,346.7)    149.6 (139.1)
   largest Gray bus delay (ps)                     4,213.9 (879.3)        127.7 (67.5)
   largest Gray bus spread (ps)                    1,172.2 (322.0)        53.2 (28.8)
   loop latency D in both error modes (cycles)     15                     15
   SLVT share of logic instances                   11.8%                  12.5%
   utilization                                     52.5%                  54.1%
   checks that fail                                clocks, Gray           clocks
   ==============================================  =====================  =====================

On the clock tree database every core_clk sink later than 343.0 ps is a macro clock pin. The
capture macros are reached at 436.0 to 460.7 ps and the read clocks of the history macros at
362.4 and 381.3 ps, while the registers lie between 311.2 and 343.0 ps. The four taps have mean
latencies of 320.9 to 334.0 ps. The lane trees reach their registers at 123 to 144 ps, above the
100 ps that the clocking plan allows a lane tree. The clock_budget key is not in signoff/pending,
so make check-own fails on this database. No routed database existed yet, so the extraction path
of the clock and Gray checks has not been run.
