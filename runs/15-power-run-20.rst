.. ------------------------------------------------------------------
.. 15-power-run-20.rst : power attempt 2
.. ------------------------------------------------------------------

=================================
Run 20: power attempt 2
=================================

Run 20 was ``make signoff`` from a clean clone of commit 8c37093 with an empty build folder and the
locked copy beside it, 8 threads a stage. Against run 17 it carries two changes of the clock tree
stage (Implementation flow, sections 7.1 and 7.2): the tap store memory's gate sits beside the
memory with a feed of its own from the root, balanced as a branch, and leaves whose registers
capture setup misses take a delay cell where their launch paths can give the time (useful skew).
The whole sign-off ran on it. Release 1.1 was not made: the sign-off's power check read 91.16 mW
against the goal of 91.8 mW and every sign-off check that does not compare with release 1.0 passed,
but the flow's own setup margin after the routed ECO was +1.7 ps against the +5 ps that release 1.0
held (section 3).

1. Stages
=========

Slack is at SS with 5% OCV, estimated up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 20

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            284                               117,167 cells, 16,642 um2
   place            130       -7.3        26.5        117,069 cells, as run 17
   cts              768       -12.0       7.3         122 useful skew cells (111 and 11 leaves in
                                                      two rounds), 3,242 hold buffers
   shift_hold       107                   10.0 (FF)   238 cells; memory pins +20.1 ps
   global_route     2,148     -26.2       5.8         no overflow
   eco              387       -19.9       10.0        131 setup and 88 hold buffers
   route            4,484                             no marker left
   route_eco        1,860     +1.7        5.2         recovery 1,454 s, 25.5 GB; 5,474 swaps
   ===============  ========  ==========  ==========  ==========================================

Placement equals run 17's, as expected of the same inputs at the same thread count. The tree
stage's branches were balanced to a target of 292.2 ps (run 17: 282.0 ps): tap 0's tree came out
at 292.2 ps before balancing against 263.2 ps in run 17, from the same placement.

2. Routed ECO
=============

The flow's own extraction before and after the routed ECO (route_eco.rpt) gave, in ps:

.. table:: Routed ECO of run 20

   ======  =====  ======  =========  ========
   Phase   Mode   Corner  Setup WNS  Hold WNS
   ======  =====  ======  =========  ========
   before  func   SS      -0.1       13.8
   before  func   FF      218.2      4.0
   after   func   SS      +1.7       13.8
   after   func   FF      218.2      5.2
   after   shift  FF                 5.2
   ======  =====  ======  =========  ========

The worst hold at the memory pins was +17.4 ps before and +17.6 ps after in func. Before the ECO
the worst setup endpoints were u_mimo.g_slot[1].g_pol[0].u_rotate.cos_imag_low[15] (-0.07 ps),
soft_data[24] to [27] (+1.6 to +3.3 ps), u_lms.accumulator[11][*] (+3.2 to +4.9 ps) and
u_recon.partial[1][71] (+4.9 ps); their cells are SLVT, so the threshold swaps of the setup repair
reached +1.7 ps and no more. The recovery kept 686 swaps from SLVT to LVT, 1,269 from SLVT to RVT
and 3,519 from LVT to RVT (route_eco_vt_recover.rpt).

3. Sign-off
===========

The sign-off ran inside ``make signoff`` and ended::

   SIGNOFF FAIL kkrx_slice (not signed off): 29 passed; failed: rebuilt, record; not applicable:
   frozen, antenna, levels

Both failures compare with release 1.0: rebuilt finds the committed views (release 1.0's) unequal
to the ones just built, and record finds power_mw at 91.159 against the recorded 102.06. Every other
check passed, among them gatesim, the goals (power_mw 91.159, at most 91.8) and the faults, 7 of 7
caught, the shift fault clock_sink_delayed_shift included ('clock check shift SS: FAIL'). Setup
slack 0.001697 ns, hold slack 0.005163 ns, die 35,517.2 um2, cell area 16,530.2 um2.

The project's own checks ran in ``make signoff`` on the final database and passed: LEF pins (197
ports equal), clocks (func and shift, SS and FF), Gray buses (largest 206.7 ps and 65.1 ps of spread
at SS), loop latency (D within 16 in both error modes), area (SLVT 11.5% of instances, utilization
53.7%), occupancy, port paths in both modes, scan (8 chains, longest 1,727 flops) and four-state.
The clock check's figures (build/kkrx_slice/checks/clocks_*.rpt):

.. table:: Own checks of run 20 at SS, routed and extracted

   ======================  ==========  ==========  ==========  ==============================
   Domain                  Min (ps)    Max (ps)    Skew (ps)   Note
   ======================  ==========  ==========  ==========  ==============================
   core_clk, func          250.9       301.1       50.2        latest: u_capture.u_ram1 clock
   scan_clk, shift         242.8       300.2       57.5
   lane_clk0 to lane_clk2  118.7       131.1       5.1 at most
   ======================  ==========  ==========  ==========  ==============================

The clock check passes against its limits (350 and 80 ps) and the plan's figures that it holds
(330 and 60 ps). The core_clk insertion of 301.1 ps is 1.1 ps above the 300 ps that release 1.1
is to hold.

4. Power
========

runs/power_breakdown_run20.rpt divides the 91.16 mW (``make power-breakdown``): clock-tree buffers
9.01 mW (run 17: 8.81 mW), flops 23.44 mW, macros 34.30 mW, repair buffers 6.27 mW, hold and delay
buffers 0.68 mW, other logic 17.44 mW. The tap store memory's feed and the useful skew cells add
about 0.2 mW to the clock tree against run 17.

5. Models against flat timing
=============================

``make view-compare`` on the models of run 20 ended 'view compare: PASS, 40 rows within 5.5 ps'.
The largest difference was cfg_ready's output delay, 1.2 ps at SS and 1.0 ps at FF; core_clk's
insertion in the models was 218.8 to 283.1 ps at SS and 145.4 to 183.6 ps at FF, equal to flat
timing.

6. Trials that were not kept
============================

- Useful skew again at the ECO stage, on the global routing estimate: insert_buffer stopped in the
  detailed placer (signal 8), which that session had not set up; with the cells made in the
  database the repair stopped with EST-0104, and the worst slack after the rounds was unchanged
  (-26.2 ps) on run 20's global route. Not kept.
- Clock leaf buffers swapped between thresholds for useful skew, as a routed ECO step: on run 20's
  tree stage database it chose 46 leaves, left the worst setup slack unchanged and took 1.1 ps from
  the worst hold, and its round was undone. The worst paths' leaves capture and launch paths of
  equal slack, so the skew has nothing to give there. Not kept.

7. Open
=======

The setup margin after the routed ECO is +1.7 ps against +5 ps, on SLVT paths that the threshold
swaps cannot shorten, and the core_clk insertion is 1.1 ps above 300 ps. Both come from the tree
stage's balancing target (292.2 ps against run 17's 282.0 ps). The record and release runs were not
made, the views of run 20 are not committed, and its layout picture and drop map were not made.
