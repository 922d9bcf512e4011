.. ------------------------------------------------------------------
.. 18-power-run-23.rst : power attempt 5
.. ------------------------------------------------------------------

=================================
Run 23: power attempt 5
=================================

Run 23 was ``make signoff`` from a clean clone of commit 537407b with an empty build folder and the
locked copy beside it, 8 threads a stage, started at 17:00 UTC. Commit 537407b returns every stage
before the routed ECO to run 21's inputs (equal tap shares, no register clock drivers, a hold margin
of 10 ps). During detailed routing, before the routed ECO stage began, the clone was brought to
commit e7c4b1d, whose changes lie in the routed ECO alone (flow/route_eco.tcl, flow/vt_recover.tcl
and the settings' Routed ECO section): the clock trim and the register flavour step
(Implementation flow, section 8). The stamps of the stages before it hash the same inputs at both
commits, so ``make signoff`` from a clean clone of e7c4b1d runs the same stages. Trials on run 21's
routed database ran beside it; the detailed router was held (SIGSTOP) for five minutes at its start
while a trial finished, to keep the two within the machine's memory.

1. Stages
=========

Slack is at SS with 5% OCV, estimated up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 23

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            689                               117,167 cells, as run 21
   place            251       -7.3        26.5        place.odb equal to run 21's
   cts              1,329     -3.8        7.1         cts.rpt equal to run 21's; 406 setup and
                                                      2,901 hold buffers
   shift_hold       188                   10.0 (FF)   239 cells, as run 21
   global_route     3,220     -22.6       5.4         no overflow (18.73% of the resources);
                                                      TNS -782.9 ps (run 21: -783.8 ps)
   eco              562       -22.3       10.0
   route            8,313                             35,083, 4,848, 3,119, 91, 2, 2, 0
                                                      violations
   ===============  ========  ==========  ==========  ==========================================

Placement and the tree stage equal run 21's. Global routing did not repeat it to the last digit
(TNS -782.9 ps against -783.8 ps), so detailed routing differed (4,848 violations after the second
iteration against 4,675) and the routed database is not run 21's.

2. Routed ECO
=============

The flow's own extraction before and after the routed ECO (route_eco.rpt) gave, in ps:

.. table:: Routed ECO of run 23

   ======  =====  ======  =========  ========
   Phase   Mode   Corner  Setup WNS  Hold WNS
   ======  =====  ======  =========  ========
   before  func   SS      -0.5       28.1
   before  func   FF      204.2      2.7
   after   func   SS      +5.2       23.6
   after   func   FF      202.3      7.1
   before  shift  FF                 6.5
   after   shift  FF                 7.1
   ======  =====  ======  =========  ========

The hold at the memory pins was +13.6 ps before and +16.4 ps after in both modes. The stage took
its steps in this order, with the figures of its log:

.. table:: Routed ECO steps of run 23

   ==========================  ==========  ==========  ============================================
   Step                        Setup (ps)  Hold (ps)   Notes
   ==========================  ==========  ==========  ============================================
   clock trim                                          core_clk 237.2 to 297.9 ps (60.6 ps) before,
                                                       244.4 to 293.5 ps (49.2 ps) after; 9 capture
                                                       gate leaves RVT, 1 Stokes leaf SLVT
   register flavour, hold      -0.5        8.9         158 launch registers slower in two rounds
   register flavour, setup     +5.1        7.1         17 registers faster in two rounds, among
                                                       them u_mimo.g_slot[1].fine[53] and
                                                       soft_data[24] to [27]
   threshold recovery          +5.2        7.1         5,543 swaps kept: 711 SLVT to LVT, 1,256
                                                       SLVT to RVT, 3,576 LVT to RVT; 3,302 s,
                                                       36.0 GB
   ==========================  ==========  ==========  ============================================

Without the clock trim the core_clk skew of run 23 would have been 60.6 ps at SS against the plan's
60 ps. The setup margin after the ECO, +5.2 ps, is 0.2 ps above the +5 ps that release 1.1 is to
hold, and hold at FF, +7.1 ps in both modes, is 2.1 ps above it. The stage took 36.0 GB at its
peak (run 21: 24.0 GB), so no other large session may run beside it.

3. Clock check
==============

The project's clock check ran on run 23's final database beside the sign-off (``make
check-clocks`` with the final database, its reports outside the build folder):

.. table:: Clock check of run 23 at SS, routed and extracted

   ======================  ==========  ==========  ==========
   Domain                  Min (ps)    Max (ps)    Skew (ps)
   ======================  ==========  ==========  ==========
   core_clk, func          244.4       293.5       49.1
   scan_clk, shift         241.9       292.6       50.7
   lane_clk0 to lane_clk2  118.1       131.5       5.4 at most
   ======================  ==========  ==========  ==========

Every domain met its limits and the plan's figures in both modes at SS and FF, core_clk within the
300 ps of insertion and 60 ps of skew that release 1.1 is to hold. The same check on run 21's final
database read core_clk 237.3 to 297.3 ps (60.1 ps), the miss that the clock trim removes.

4. Sign-off, as far as it was read
==================================

The sign-off inside ``make signoff`` had not ended when this record was written; its log then held
these lines. Every check listed passed but two: rebuilt, which compares with release 1.0's committed
views, as in run 20, and clocks, with one item each in func and shift::

   fail slew/func/TT: 60.163 ps (at most 60), u_capture.ram_write_data1[2]/CLK; 1 of 13835 pins over
   fail slew/shift/TT: 60.163 ps (at most 60), u_capture.ram_write_data1[2]/CLK; 1 of 13835 pins over

The pin lies below clkbuf_4_2__f_u_capture.gated_clk, a BUFx16f LVT leaf of the capture gate that
the clock trim did not swap, at the end of 19.6 ps of wire (read at TT on run 23's routed ECO
database in a session of its own, where its slew at SS was 62.6 ps). The trim made nine of that
gate's other leaves RVT, among them the sibling clkbuf_4_4; whether that moved this pin's slew, and
whether run 21 had the same slew (its sign-off never reached the check), was not read. The trim
judges skew and data slack, not the slew at the clock pins. Passed at that time: lock, size,
structure, design, bench, placement, coverage, grid, crossings, mutants, equiv, lvs, macros, gatesim,
parasitics, electrical, slack, corners, drc, power, ir, exceptions, constrained, sdc and rtl; frozen
and antenna were not applicable. Later in the same log the goals check passed, 3 of 3 items, among them power_mw at most 91.8 mW;
the figure itself was not read, since report.json was not yet written. The sum of total_w over
its power/instances.tsv is 70.96 mW, before the specification's macro figures (20 mW in release
1.0's breakdown), which puts the figure near 91 mW; this sum is not the sign-off's figure.

5. Open
=======

Release 1.1 is not made. The clock slew at u_capture.ram_write_data1[2]/CLK must come within the
specification's 60 ps at TT before run 23's database can be signed off, and the clock trim should
hold the slew at its buffers' sinks within that limit with a margin (the timer's slew_max property
of a pin serves, as that session showed); the routed ECO is then run again on run 23's routed
database. The sign-off's remaining checks, its power
figure and the project's own checks after it were not read.
