.. ------------------------------------------------------------------
.. 22-run-27.rst : layout and sign-off of the ratio-test repair
.. ------------------------------------------------------------------

=====================================================================
Run 27: layout and sign-off of the ratio-test repair, release 1.3
=====================================================================

Run 27 lays out the RTL of commit 657b9a9, in which u_stokes compares M with 4 (V0 - M) at 20 bits,
so that the ratio test of the carrier condition no longer wraps when V0 - M reaches 32,768 (datapath
specification, section 1.3). The change widens one comparator. Before the run, all twelve testbench
runs passed on that RTL, and the PDL run's strong Y case failed on the RTL of commit 75c2993 before
it (verification plan, section 4.1).

The run is ``make gds power-sources`` and ``make views`` in a clone of commit 657b9a9, 8 threads a
stage, from an empty build folder. Global routing ended 10 ps worse than in run 26, on a path that
no resizing could mend, so the run was stopped in detailed routing and flow/eco.tcl gained a useful
skew step (commit 205632c). The clone took that script and continued from the global route's
database. Its other inputs were those of 205632c, which changes no other stage's input.

1. Stages
=========

Slack is at SS with 5% OCV, estimated up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 27

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            296                               117,797 cells
   floorplan, pdn   61                                utilization 51.4% at start
   global_place     292
   scan, stitch     8                                 8 chains of 1,731 and 1,732 flops
   place            106       -7.9        30.8        116,549 cells, 12.4% SLVT
   cts              638       -6.7        4.0         2,950 hold buffers
   shift_hold       80                    10.0 (FF)   241 cells
   global_route     1,710     -23.6       8.8         no overflow (18.75% of the resources);
                                                      TNS -165.2 ps
   eco              190       -20.7       10.0        TNS -75.8 ps (first version, stopped)
   eco              218       -10.1       10.0        useful skew on 12 leaves; TNS -18.1 ps
   route            3,690                             0 markers
   route_eco        2,486     +12.4       9.9 (FF)    no cell added; threshold recovery kept
   route_slew       152                               no net over its slew limit
   final, gds       40
   ===============  ========  ==========  ==========  ==========================================

The stages from synthesis to the GDS took 9,832 s (2 hours 44 minutes), the stopped ECO version and
the detailed route that followed it not counted.

2. Global route and the ECO stage
=================================

The worst path after global routing ran through the 24-bit adder of the block sum in u_stokes::

   Startpoint: u_stokes.power_addend[0]
   Endpoint: u_stokes.sum0[23]
                         300.2  300.2   clock network delay (propagated)
                               1061.6   data arrival time
                         256.7 1056.7   clock network delay (propagated)
                          28.1 1060.8   clock reconvergence pessimism
                                -23.6   slack (VIOLATED)

The data path is a chain of 20 SLVT cells (MAJx2, then OR3 for the carry into the upper bits).
Both registers sit at about 300 ps of nominal clock latency, on two leaves of the estimator's gated
tree (clknet_leaf_0 and clknet_leaf_53 of stokes_clock), so the 5% derate beyond the common path
took 15 ps of the period. The ECO stage's repair left it at -20.1 ps, and the stage ended at
-20.7 ps (TNS -75.8 ps). Detailed routing was stopped a few minutes after it started.

The ECO stage now delays, before its repair, every core_clk leaf that captures a setup miss and
launches with at least 28 ps more slack, by one BUFx2 ahead of its leaf buffer, within the latest
register clock at global route (326.6 ps), as the tree stage does at the placement estimate (flow
document, section 8). The first version picked its leaves by the names of the core's taps and
missed the gated trees. The second took them by their registers' clock::

   # flow/eco.tcl: 601 leaves, latest register clock 326.6 ps, wns before -23.7 ps
   round 0  clknet_leaf_53_stokes_clock          capture   -23.7  launch   156.4  latest clock  300.8 ps
   round 0  clknet_leaf_50_clock_tap7            capture   -14.5  launch   241.9  latest clock  299.9 ps
   round 0: 12 leaves delayed
   round 1: 0 leaves delayed
   wns after -18.3 ps

The repair then ended at -8.5 ps and the legalized stage at -10.1 ps (TNS -18.1 ps), the worst
endpoints in u_mimo's rotations, as after run 26's global route. Detailed routing started from that
database, and its violations fell 35,524, 4,972, 3,612, 149 and 0.

3. Routed ECO
=============

The stage's report (route_eco.rpt), in ps:

.. table:: Routed ECO of run 27

   ======  =====  ======  =========  =========  ========  ==========
   Phase   Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Slew viol.
   ======  =====  ======  =========  =========  ========  ==========
   before  func   SS      3.5        0.0        27.2      1
   before  func   FF      213.8      0.0        3.1       0
   after   func   SS      12.4       0.0        26.8      0
   after   func   TT      145.6      0.0        16.8      0
   after   func   FF      213.8      0.0        9.9       0
   before  shift  FF                            7.8       0
   after   shift  SS      1,297.7    0.0        27.3      0
   after   shift  FF                            9.9       0
   ======  =====  ======  =========  =========  ========  ==========

Extracted, the routed design met setup by 3.5 ps before the ECO. The clock trim changed 7 buffers
(core_clk 246.4 to 303.8 ps before, 249.1 to 300.6 ps after, at the estimate of the stage), the
register step gave 155 registers another flavour, and the threshold recovery kept both of its rounds
this time (5,194 and 1,553 swaps; 5,420 cells in the end, 3,363 of them LVT to RVT and 1,327 SLVT to
RVT), with the worst setup slack at 12.4 ps. Hold at the memory data pins was +17.8 ps in func and
+19.3 ps in shift. The slew repair left no pin over its limit, so route_slew had no net to rewire.

4. Sign-off
===========

The views of run 27 were committed (3df2ac1), and in the clone, moved to that commit, ``make gds
power-sources`` found every stage up to date. ``signoff run signoff/kkrx_slice.toml --record`` then
ran there and ended in SIGNOFF PASS (29 checks passed; lock, frozen, antenna and levels not
applicable, record written and not compared) in 46 minutes. It wrote all fourteen figures of
runs/signoff.csv (474ec69), which until then held release 1.1's figures with four of run 26's.
``signoff run --release`` at 474ec69 ended in SIGNOFF PASS in 45 minutes: 30 checks passed, record among them
(16 of 16 items), nothing open, and lock, frozen, antenna and levels not applicable.

.. table:: Sign-off of run 27 against run 26

   ==================================  =======================  =======================
   Figure                              Run 26 (release 1.2)     Run 27 (release 1.3)
   ==================================  =======================  =======================
   setup, func SS                      +12.5 ps                 +12.4 ps
   hold, func FF                       +6.0 ps                  +9.9 ps
   hold, shift FF                      +6.2 ps                  +9.9 ps
   power (test=workload, SS)           91.38 mW                 90.86 mW
   IR drop VDD, VSS                    1.35%, 1.31%             1.35%, 1.31%
   worst clock-pin slew (TT)           59.7 ps                  34.2 ps
   cell area                           not recorded             16,478 um2
   excepted endpoints                  6,802                    6,802
   gate simulation                     24 of 24                 24 of 24
   mutants, all and control            28 of 30, 19 of 20       28 of 30, 19 of 20
   ==================================  =======================  =======================

The worst setup path of the sign-off is the block sum again, u_stokes.sum0[1] to sum0[23], at
+12.4 ps. The worst hold in both modes is a scan path, u_mimo's tap_low[5] to u_recon.root[0][15]/SI
at FF. The power fell by 0.5 mW. Run 27's threshold recovery kept 5,420 slower cells and run 26's
kept none, but the breakdown that would divide the difference was not made for this run.

5. Own checks and views
=======================

On run 27's final database every own check passed: make check-own (core_clk 249.1 to 300.6 ps at
SS, skew 51.5 ps; scan_clk 241.8 to 299.8 ps, skew 58.0 ps; lane trees at most 130.1 ps and 6.5 ps;
Gray buses at most 236.9 ps and 92.7 ps at SS, 109.0 ps and 37.6 ps at FF; D = 15 in both error
modes; SLVT 11.9%, utilization 53.5%; occupancy 1 to 11 words; no port-to-port path), make
check-scan on the final netlist (8 chains of 1,731 and 1,732 flops), make check-fourstate on the
same netlist, and make check-lef-pins (197 ports). make view-compare passed with all 40 rows within
5.5 ps, the largest -1.3 ps at cfg_ready at SS.

Not run for this record: the power breakdown by cell class and the worst-path report
(runs/power_breakdown_run25.rpt and runs/worst_paths.rpt remain run 25's), a second make views for
byte equality, and timing of the views at a chip top. The useful skew step of the ECO stage repeats
about 20 lines of flow/useful_skew.tcl, which the tree stage reads; sharing them would change the
tree stage's input and rebuild run 27 from the tree on.
