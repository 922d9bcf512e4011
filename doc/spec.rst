.. ------------------------------------------------------------------
.. spec.rst : specification of the receiver slice
.. ------------------------------------------------------------------

==============================
kkrx_slice specification
==============================

1. Design
=========

kkrx_slice is one wavelength slice of a short-reach polarization-multiplexed direct-detection
receiver. A converter die samples three Stokes photocurrents of the wavelength at 5 GSa/s and sends
each over its own die-to-die lane. The slice aligns the three lanes, rebuilds both polarization fields
by the Kramers-Kronig relation, undoes the polarization rotation of the fibre with a real 3-input,
4-output matrix adapted by LMS, and delivers two DP-16QAM symbols of soft values in every core_clk
cycle (1.25 GHz) to the FEC decoder, 20 Gb/s raw. Eight slices are stacked as strips on the chip.

Lane 0 carries the carrier-bearing intensity I0 = \|Ex\|\ :sup:`2`, and lanes 1 and 2 carry the beat
terms I1 + jI2 = Ex Ey*. With L = ln I0 and phi the Hilbert transform of L/2, both fields are a common
rotation times a real vector, [Ex; Ey] = e\ :sup:`j phi` [w0; w1 - j w2], where w0 = exp(L/2),
w1 = I1 exp(-L/2) and w2 = I2 exp(-L/2). The polarization de-rotation is therefore a real matrix on
(w0, w1, w2), and the rotation e\ :sup:`j phi` is applied to its four outputs.

The slice is specified in the following documents, which together with this one form its
specification.

.. table:: Specification documents

   ========================================  ===================================================
   Document                                  Content
   ========================================  ===================================================
   kkrx_slice ports, packets and registers   everything seen at the ports and in the registers
   Datapath                                  formats, tables, Hilbert FIR, Stokes estimator,
                                             carrier condition, model results
   LMS loop                                  MIMO, slicer, LMS, lock detector, loop latency D
   Lane front end and aligner                elastic buffers, crossings, deskew
   Control units                             packet handler, state machine, tap store, capture
   Implementation flow                       floorplan, power grid, clocks, flow stages
   Verification plan                         testbench runs and what they cover
   kkrx_slice design review                  review findings and their fixes
   ========================================  ===================================================

2. Units
========

Data flows from west to east. The units are listed below in data-flow order.

.. table:: Units

   ========================  ==================  ===================================================
   Unit                      Instances           Function
   ========================  ==================  ===================================================
   Lane front end            u_lane0 .. 2        elastic buffer, Gray pointers, watermarks, deskew
   Aligner                   u_align             marker search, lane delays, marker check
   Capture                   u_capture           raw aligned words into three 256 x 32 macros
   Field reconstruction      u_recon             ln, Hilbert FIR, exp, cos and sin, w products
   Stokes estimator          u_stokes            block-averaged Stokes vector, seed taps
   MIMO                      u_mimo              12 taps on 2 symbols, rotation, carrier removal
   Slicer                    u_slicer            decisions, error table, lock detector
   LMS                       u_lms               history macros, gradient, tap update
   Tap store                 u_tapstore          configured and last-known-good tap sets
   Output framer             u_framer            symbol and reply words
   Configuration             u_config            packet handler and registers
   Receiver control          u_control           ALIGN, ESTIMATE, SEED, ACQUIRE, LOCK
   ========================  ==================  ===================================================

The size parameter is HILBERT_TAPS, the number of nonzero taps of the Hilbert FIR (even, 12 to 24).
It changes the FIR only, never the throughput.

3. Memories
===========

All six memories are ASAP7 kit macros behind wrappers. Their Liberty views are typical only, so they
carry a 10% derate in timing, and figures that rest on them are estimates.

.. table:: Memories

   ===========================  ===================  ============  ========================================
   Instance                     Macro                Size (um)     Use
   ===========================  ===================  ============  ========================================
   u_lms/u_hist0/u_macro,       fakeregfile_64x64    8.36 x 28.0   history of cos(phi) w and sin(phi) w,
   u_lms/u_hist1/u_macro                                           one per symbol slot
   u_tapstore/u_ram/u_sram      fakeram7_128x64      16.72 x 21.6  configured and last-known-good tap sets
   u_capture/u_ram0/u_sram,     fakeram7_256x32      8.36 x 42.0   captured words, one per lane
   u_ram1, u_ram2 likewise
   ===========================  ===================  ============  ========================================

4. Clocks, resets and modes
===========================

The clocks are listed below. Each clock's port has its name.

.. table:: Clocks

   ==========================  ==========  ===============================  ============================
   Clock                       Period      Source                           Domain
   ==========================  ==========  ===============================  ============================
   core_clk                    800 ps      chip PLL, mid-north pin          all but lane write sides
   lane_clk0, 1, 2             800 ps      lane CDRs, west pins             one buffer write side each
   scan_clk                    10 ns       tester, mid-north pin            every register in shift
   ==========================  ==========  ===============================  ============================

The lane clocks are frequency-locked to core_clk with wandering phase, so they are asynchronous to it
and to each other. Only Gray pointers, buffer words read under a synchronized pointer, status and
resets cross between them. Each domain has its own reset, active low and asynchronous at the pin, with
a reset synchronizer that asserts at once and releases on the domain's clock.

The modes are func and shift. In shift, test_mode and scan_en are 1, the reset synchronizers are
bypassed, the core clock mux selects scan_clk, and each lane clock mux takes the core clock, so
scan_clk reaches every register through the core tree.

5. Timing budget
================

At SS (0.63 V, 100 C) an 800 ps stage leaves about 580 ps of logic after 24 ps of uncertainty, the
5% derate, about 110 ps of clock-to-output of a scan flop and 33 ps of setup. A macro read leaves about
480 ps after its 240 ps clock-to-output with the 10% derate, so macro outputs go straight into a
register. A stage holds half a product, one table, or one adder of up to 24 bits with a mux.

The LMS loop latency D, from the cycle in which a symbol's w enters the MIMO input register to the
first cycle in which the multipliers use taps that include its gradient, must be 16 cycles or less in
both error modes. Its stages are given in the LMS loop specification.

6. RTL freeze
=============

The RTL is frozen at commit 9d35cba, whose rtl/ folder is the one that run 12 implements. Its
figures, from synthesis and the floorplan of run 12, fix the outline as listed below.

.. table:: Frozen size and outline (run 12)

   ===================================  ===================
   Figure                               Value
   ===================================  ===================
   cells after synthesis                119,872
   cell area of the scan netlist        16,087 um2
   macro area (six macros)              1,883 um2
   utilization of the core at start     52.1%
   core                                 374.76 x 92.07 um
   die (1.08 um margin on every side)   376.92 x 94.23 um
   ===================================  ===================

A later change to the RTL needs a reason from a report, a review finding or a failing test, and keeps
this outline. The changes since the freeze are listed below.

.. table:: RTL changes after the freeze

   =======  ==============================================  =========================================
   Commit   Change                                          Reason
   =======  ==============================================  =========================================
   d7a2478  cfg_ready is the packet handler's accepting     the path from core_rst_n to cfg_ready in
            register, cleared by the synchronized reset,    shift (-362 ps at SS in run 12), and the
            no longer that register ANDed with the reset    second review's case S5; the port's
                                                            behaviour around a reset is given in the
                                                            interface specification, section 7.3
   ed7762e  the tap store memory's clock passes a clock     power: the memory's view draws clock
            gate (kkrx_tap_ram), opened by the memory's     power on every edge, 3.5 mW of release
            enable register and by scan_en; u_tapstore      1.0's 102.06 mW (run 16, power
            takes scan_en                                   breakdown), while the store is idle in
                                                            almost every cycle
   a272f25  u_lms drops the steps that reach the update in  a seed spoiled by the gradients of the
            the 13 cycles after a tap load                  set it replaced, so that on a channel
                                                            with 3 dB of polarization-dependent
                                                            loss ACQUIRE timed out, and never
                                                            locked with ACQUIRE_TIMEOUT 0 (LMS loop
                                                            specification, section 5.4)
   a272f25  u_control tries a rolled-back or host-loaded    a stale rolled-back set locked with Y
            set for one lock window without adaptation      carrying no data, which the lock
            and goes to ESTIMATE without lock; u_slicer     detector accepts, so the timeout never
            gives the window end (lock_checked)             fired (the design review's case S2,
                                                            control specification, section 3.1)
   a272f25  the carrier condition no longer requires        a fully polarized carrier passed or
            V0 - M > 0                                      failed by rounding alone (datapath
                                                            specification, section 1.3)
   6756f46  u_slicer counts no misses in the 10 cycles      the review's case T1: the first window
            after the window that a tap load clears         of a rolled-back set held 80 values of
                                                            the set it replaced, and rejected sets
                                                            that fit (LMS loop specification,
                                                            section 4.2)
   92e151b  the two load countdowns of u_lms and u_slicer   the same counter written twice; no
            are one module, kkrx_countdown                  change of behaviour (loop unit bench
                                                            against the model, testbench)
   13061b4  u_mimo adds rounding, carrier and trim in the   setup at SS: run 24 missed by 8.2 ps
            rotation's partial sums, so the soft stage      after its routed ECO at soft_data
            adds two operands; u_lms registers the sum of   (three-operand add of 25 bits) and at
            the two slots' history values on arrival, so    the running mean of u_lms (four
            the running mean adds three; no change of       operands of 18 bits); LMS loop
            behaviour (loop unit bench against the model,   specification, sections 3.3 and 5.2
            testbench)
   75c2993  u_control also tries a set that is not a fresh  a set rolled back or loaded with ADAPT 0
            seed when ADAPT is written to 1 later in its    and adapted after a later write of ADAPT
            ACQUIRE, from that cycle (trial_pending),       locked with Y carrying no data, or missed
            instead of adapting it at once                  lock until ACQUIRE_TIMEOUT (the design
                                                            review's case T2, control specification,
                                                            section 3.1)
   657b9a9  u_stokes compares M with 4 (V0 - M) at 20       the test was taken at 18 bits, so with
            bits                                            V0 - M of 32,768 or more it wrapped
                                                            negative and passed: a Y field far
                                                            stronger than the carrier gave
                                                            CARRIER_OK 1 and a seed (datapath
                                                            specification, sections 1.3 and 3.2)
   =======  ==============================================  =========================================

Synthesis of that RTL in run 13 gave 117,351 cells and 15,817 um2 of cells in the scan netlist,
51.3% of the frozen core.
