.. ------------------------------------------------------------------
.. design_review.rst : review findings against the plan
.. ------------------------------------------------------------------

========================
kkrx_slice design review
========================

1. Findings
===========

The plan of the slice was reviewed against the requirements before design work started, and a second
reading of the plan followed. Each finding below was shown with a concrete failing case. The plan was
changed as the fix column says, and no requirement was eased. The last column names the test or run
that covers the finding. A run listed there that does not pass yet is a listed miss in the verification
plan and in the project's pending list.

The table lists the findings of the first review (R), the second (S), the review of the tried set and
the dropped steps that the RTL repairs after the freeze brought (T), and two that the reference model
showed during design (M). For S3 to S6 the fix column gives the outcome in the design as it stands, and
the last column also says what the named run does not show.

.. table:: Review findings

   =====  ==========================================  ========  ==============================================  ==========================================
   Id     Failing case                                Severity  Fix                                             Covered by
   =====  ==========================================  ========  ==============================================  ==========================================
   R1     One multiply per stage with 680 ps of       high      History holds cos(phi)*w and sin(phi)*w, gain   Directed run that measures D in both error
          logic gave a loop latency of 17 to 19                 folded into the taps, one error table for both  modes; placed timing at SS
          cycles, over the limit of 16                          modes, two stages per 12 x 16 product; D = 12
   R2     An even-length Hilbert FIR put phi half a   high      Odd-length antisymmetric FIR with HILBERT_TAPS  Model run on a noise-free channel with no
          sample away from w (about 32% EVM)                    nonzero taps, delay HILBERT_TAPS - 1 samples    symbol error; testbench workload run
   R3     A deskew of 0 to 8 words could not take 8   high      Deskew range 0 to 10 words                      Occupancy run with 8 words of lane skew
          words of skew plus start-up latency
   R4     A buffer restart read codes never written,  high      Pointers held through reset and cleared in one  Reset of each domain alone in mid-traffic;
          and a start on the first word ran empty               step; read starts 6 words behind, +-5 words     occupancy run with no buffer empty or full
   R5     A lane reset during LOCK left the lanes     high      A buffer restart or a misplaced marker returns  Lane reset alone during LOCK, back to LOCK
          misaligned until core reset                           the receiver to ALIGN, and sym_valid stays      with correct symbols
                                                                low until LOCK
   R6     scan_clk from the east end broke insertion  high      scan_clk enters mid-north; lane muxes take the  Insertion and skew report in both modes
          (390 to 485 ps) and skew in shift                     core tree's west tap; 330 ps budget
   R7     Gated branches and equally spaced taps      medium    Taps placed by sink count, gates beside their   Skew report per tap and per clock gate
          exceeded the skew limit                               tap buffer, early branches delayed
   R8     Rollback could restore a torn tap set       medium    Two slots written in turn, pointer moves after  Loss of lock during a save, then rollback
                                                                the third word, pre-empted save dropped
   R9     Inline replies erased symbols               medium    A reply word carries both symbols at 4 bits     Configuration reads during LOCK, two symbols
                                                                                                                in every cycle
   R10    cfg_ready took a word in the edge that      medium    cfg_ready gated by the core reset               core_rst_n in mid-packet
          reset the handler                                     synchronizer, since replaced by the register
                                                                of S5
   R11    The slice used the whole 3% drop budget     medium    Grid designed for 1.5% own drop, fed at the     IR drop check with the chip's feed points
                                                                chip's M9 crossings; limit kept at 3%
   R12    Lane 0 without carrier fails the            noted     Carrier condition stated; outside it, no lock   Rotation beyond the condition, then recovery
          reconstruction                                        and CARRIER_OK low
   S1     Y can lock a quarter turn off and send      high      YTURN field rotates the Y soft values in the    Quarter-turn channel run
          wrong data as valid                                   framer; the FEC decoder sets it after LOCK
   S2     With rollback enabled, a set that no        high      Valid bit per slot, cleared by reset; ACQUIRE   Rollback run with a changed channel and a
          longer fits, or an unwritten slot, kept               timeout returns to ESTIMATE; a rolled-back set  loss of lock before the first save;
          the receiver unlocked for ever                        is tried for one lock window without            test=outage, a step to a channel that the
                                                                adaptation and replaced by a new seed when it   rolled-back set no longer fits (control
                                                                gives no lock, since adapted it could lock      specification, section 3.1)
                                                                with Y carrying no data
   S3     Before LOCK the bus carries no symbols and  high      A reply leaves in every state, marked by        test=config (STATUS polls through ALIGN
          sym_valid is 0, yet STATUS polls and setup            sym_type. Outside LOCK it has sym_valid 0 and   and ESTIMATE) and test=corereset (reads
          writes come in ALIGN and ESTIMATE, so a               bits 31:0 at zero, and the port stays closed    right after the release), with the reply
          reply needs a defined form there                      until its last word leaves                      and idle checks of every cycle. A two-word
                                                                                                                reply across the entry to LOCK is not
                                                                                                                directed
   S4     The +Rs/2 band offset multiplies symbol n   high      The loop and slicer work on slot 1 as it        Every run (both slots against the sent
          by (-1)^n, so slot 1 arrives negated on X             arrives, since the constellation is symmetric   symbols, Y exact) and test=capture (exact
          and Y, and sent as it arrives every second            and the carrier is not negated. The framer      soft values of both slots under four YTURN
          symbol is wrong                                       negates the four slot-1 values                  values). The vectors start the shift at a
                                                                                                                marker word, so no other phase of it is
                                                                                                                run
   S5     cfg_ready gated by the synchronized reset   medium    cfg_ready is a register output, 0 from the      test=corereset, with a WRITE cut 10, 100,
          fell inside the 320 ps output budget after            second edge after the fall at the latest and 1  250, 319, 400 and 700 ps before an edge,
          an asynchronous core_rst_n, so the sender             on the edge after the release. A word taken at  after its header and after its first data
          counted a word as taken that the handler              those edges is dropped with its packet, and     word. The RTL run has no delays, so a
          discarded. In shift the reset pin reached             the sender sends every cut packet again         synchronizer that settles only for the
          cfg_ready through logic                                                                               second edge and the output budget are left
                                                                                                                to sign-off timing
   S6     8 words of lane skew, the smallest start    noted     No change, because the delay lines cover 0 to   test=lanepair, with lanes 0 and 1 8 words
          lag on the early lane and the largest on              10 words (R3)                                   late and their edges 30 ps after a core
          the late lane, and a late first                                                                       edge, lane 2 30 ps before, and DESKEW 0, 0
          synchronizer stage put the markers 10                                                                 and 9 at every alignment. The tenth word
          words apart                                                                                           needs metastability, which is not
                                                                                                                simulated
   T1     The first window of a tried set held 10     medium    The lock detector counts no misses in the 10    Loop unit bench against the model (lock 10
          cycles (80 values) of the set it replaced;            cycles after the window that a load clears      cycles later after every load); test=pdl,
          after a burst of corrupted lanes, 25 of 60                                                            seven bursts of 60 to 300 words, each
          rolled-back sets that fit went to ESTIMATE                                                            relocked on the rolled-back set within two
          (model, 150-word bursts)                                                                              windows. A set that fits can still be
                                                                                                                rejected when its own window holds more
                                                                                                                than LOCK_LIMIT misses (129 to 132 in one
                                                                                                                burst on the pdl channel)
   T2     ADAPT written to 1 in an ACQUIRE entered    medium    The write starts the trial of the set as it     test=outage (its later-ADAPT cases):
          with ADAPT 0 by a rollback or a TAP_LOAD              stands, with no adaptation until the next lock  steps to the twisted and stepped channels
          adapted the stale set at once, with no                window gives LOCK or ESTIMATE (control          with ADAPT set 600 and 2,245 cycles after
          trial. After a channel step the loop                  specification, section 3.1)                     the loss, and a TAP_LOAD with ADAPT set
          locked with Y carrying no data, or missed                                                             300 cycles after it. State bench, later
          lock until ACQUIRE_TIMEOUT                                                                            ADAPT after a rollback and a host load
   T3     The transition table put lock and the       low       Table order follows the RTL: TAP_LOAD ahead     Documents only
          tried set ahead of a TAP_LOAD completed in            of lock and of the tried set
          the same cycle, the RTL the other way
   T4     ADAPT cleared during a trial still ends it  low       Stated: a write of ADAPT 0 does not end a       Documents only
          in ESTIMATE, which the interface                      trial
          specification did not say
   T5     An ACQUIRE_TIMEOUT of 1 to 4 units ends     low       Stated in the interface specification, section  Documents only
          every trial before its window                         6
   T6     A rejected set stays the newest valid       low       None, since the cost is one window of about     Documents only
          slot, so a second loss of lock before the             270 cycles; stated in the control
          next save tries it again                              specification, section 3.1
   M1     X has a noise-free symbol error floor at    high      None within the requirement: the band fills DC  Model runs in the datapath specification,
          2 samples per symbol (1e-2 at 16 taps),               to Nyquist and a short Hilbert FIR misses both  section 4.2; testbench X error-rate bound
          because the Hilbert phase error is scaled             ends. HILBERT_TAPS = 24 lowers the floor; the
          by the carrier                                        floor is stated and the FEC must allow for it
   M2     With free taps the LMS could not follow a   high      Regressor centred on its running mean with a    Model runs on the fast channel, LMS loop
          rotation of 30 krad/s, because the carrier            slow carrier term; supported rate stated as     specification; testbench pdl and outage
          direction is 200 times stronger                       112 krad/s; 1 Mrad/s is not reached             runs
   =====  ==========================================  ========  ==============================================  ==========================================
