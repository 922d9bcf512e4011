.. ------------------------------------------------------------------
.. 19-run-24.rst : layout of the repaired RTL
.. ------------------------------------------------------------------

==================================
Run 24: layout of the repaired RTL
==================================

Run 24 lays out the RTL of the three repairs after release 1.0 (the specification, section 6): the
steps dropped after a tap load, the tried set with the lock detector's window after a load, and the
carrier condition without V0 - M > 0. It is ``make signoff`` from a clone of commit 6756f46 with an
empty build folder, 8 threads a stage, started at 11:01 UTC on a new machine of the same kind, about
twice as fast per stage as the one of runs 15 to 23. Two flow faults stopped earlier attempts on the
way and were fixed in the flow, not in the design:

- The stitch stopped on the RTL of a272f25 with "a run of 1 flops on u_lane2.u_clock_mux.u_mux holds
  only first stages": a band edge of the scan chains left one synchronizer first stage alone between
  core flops. Such a run now joins the nearest run of its tree in the same chain, or trades places
  with a flop of its tree from another chain (commit 046325b). On the RTL of 6756f46 the band edges
  fell elsewhere and the new code did not act.
- The global route stage stopped twice at the same gcell with "[ERROR GRT-0229] Vertical edge usage
  exceeds the maximum allowed. (535, 145) usage=65535 limit=3400", at the start of the setup repair,
  after repair_design had buffered two nets. The slew repair is now routed in an incremental session
  of its own (commit c3d9701), and the stage then completed. The clone was brought to c3d9701 for that
  stage; the stages before it hash the same inputs at both commits.

1. Stages
=========

Slack is at SS with 5% OCV, estimated up to the ECO stage.

.. table:: Stages of run 24

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            339                               117,302 cells
   place            179       -13.1       29.4        117,983 cells, 10.9% SLVT
   cts              926       -25.1       4.7         a second feed for a split of the capture
                                                      gate
   shift_hold       114                   10.0 (FF)   219 cells
   global_route     2,101     -43.9       10.0        no overflow (18.92% of the resources);
                                                      TNS -448.3 ps
   eco              187       -43.4       10.0        TNS -341.3 ps
   route            3,708                             0 markers after the last iteration
   ===============  ========  ==========  ==========  ==========================================

The worst paths after global routing end at soft_data[24] to [29] (from u_mimo.carrier_offset[9],
-43.9 ps) and at u_lms.mean[2][15] to [17] (from u_lms.arrive_data[17], -35.4 ps), the same groups
as in runs 21 and 23 but lower: both launch from LVT scan flops on one tap and capture on another,
where the two clock paths share only the trunk, and run 23 reached -22.6 ps at the same stage.

2. Routed ECO
=============

Extracted after detailed routing, the design missed setup at SS by 22.2 ps at 24 endpoints (TNS
-122.0 ps), all in the same groups. The repair's threshold swaps found nothing left to swap on
them, since their logic is SLVT already::

   [INFO RSZ-0094] Found 24 endpoints with setup violations.
          0* |  ...  |  -22.176 |  -122.0 |  -111.1 |  24 | soft_data\[28\]/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The core_clk sinks lay between 242.1 and 289.4 ps at SS (47.3 ps), inside the 55 ps target, so the
clock trim swapped nothing. The register flavour step made 156 launch registers slower for hold
and 27 registers faster for setup, among them u_mimo.carrier_offset[9], soft_data[24] to [28] and
u_lms.mean[2][15] to [17] (LVT to SLVT), which took the worst setup from -22.2 to -8.4 ps:

.. table:: Routed ECO steps of run 24, from the stage's log

   ==========================  ==========  ==========  ============================================
   Step                        Setup (ps)  Hold (ps)   Notes
   ==========================  ==========  ==========  ============================================
   setup repair                -22.2                   3 cells swapped, 24 endpoints left
   clock trim                                          47.3 ps of skew, nothing swapped
   register flavour, hold      -22.2       7.1         152 and 4 registers slower in two rounds
   register flavour, setup     -8.4        7.1         24 and 3 registers faster in two rounds
   threshold recovery          -8.2        8.2         5,654 swaps kept: 555 SLVT to LVT, 1,306
                                                       SLVT to RVT, 3,793 LVT to RVT; 1,244 s,
                                                       36.3 GB
   clock slew guard                                    nothing swapped; the one sink above 58 ps
                                                       at TT is u_tapstore.u_ram.u_sram/clk
                                                       (79.0 ps), driven by its clock gate
   ==========================  ==========  ==========  ============================================

The stage's report (route_eco.rpt), in ps:

.. table:: Routed ECO of run 24

   ======  =====  ======  =========  =========  ========  ==========
   Phase   Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Slew viol.
   ======  =====  ======  =========  =========  ========  ==========
   before  func   SS      -22.2      -111.1     14.2      0
   before  func   FF      212.9      0.0        5.6       0
   after   func   SS      -8.2       -21.3      14.1      11
   after   func   FF      212.8      0.0        8.2       0
   before  shift  FF                            7.1       0
   after   shift  FF                            8.2       0
   ======  =====  ======  =========  =========  ========  ==========

After the ECO the core_clk sinks were unchanged, hold at FF was +8.2 ps in both modes and the
memory pins +11.4 ps (func) and +18.3 ps (shift), and the stage took 2,346 s at 38.2 GB at its
peak. The 11 slew misses at SS after the ECO against the library limits were not read further.

Run 23 reached +5.2 ps at the same point from -0.5 ps after routing. The groups are those of
runs 21 and 23, but placement and tree put them 13 to 22 ps lower this time: the carrier removal
and soft value of u_mimo (carrier_offset to soft_data, one stage of the loop) and the running mean
of u_lms (a four-operand add of 18 bits), both with launch and capture registers on different taps,
which share only the trunk, so the 5% derate applies to most of both clock paths.

A setup skew step was tried on the routed ECO's database in a session of its own: the clock buffer
of each register that captures a path below 12 ps took the next slower flavour and that of each
launching register the next faster, within the trim's floors. It took the worst setup from -8.2 to
-6.6 ps and the total from -21.3 to -13.0 ps. The leaf of soft_data[24] to [28]
(clkbuf_leaf_37_clock_tap7) went back, because soft_data[28] both captures the worst path and
launches a path that falls as far when its edge comes later, so the carrier removal and the stage
after it are both short of time and no clock move serves both. The step was not kept in the flow.

3. Sign-off
===========

The sign-off inside ``make signoff`` ended::

   SIGNOFF FAIL kkrx_slice (not signed off): 27 passed; failed: slack, electrical, rebuilt, record;
   not applicable: frozen, antenna, levels
   fail setup/func/SS: -0.008221 ns (at least 0), u_mimo.g_slot[1].fine[51]/QN to soft_data[28]/D;
   5 of 27993 endpoints miss, by 0.02131 ns in all
   fail slew/func/SS: 11 pins over; worst place30261/A 0.3308 ns (at most 0.32), _168069_/A2
   0.3283 ns (at most 0.32)
   fail excepted_endpoints: 6800, recorded as 6778 (within 0.02)
   fail power_mw: 90.984, recorded as 102.06 (within 2.04)

The setup miss is the routed ECO's -8.2 ps to the digit. The slew miss lies on the net of
error[27], which the register step had made RVT for hold; the slew repair of the routed ECO now
takes such a driver back (Implementation flow, section 8). rebuilt and record compare with release
1.0's committed views and recorded figures, as before any release. The 22 excepted endpoints more
than recorded were not traced. The clocks check passed, with
the clock slew guard's one sink above 58 ps at TT (the tap store memory's clock pin, 79.0 ps)
inside its limit, and so did power, ir, drc, lvs, equiv, gatesim, crossings, mutants, coverage and
the rest. The goals check passed: power_mw is 90.984 mW, 10.9% below release 1.0's 102.06 mW, with
the release 1.0 workload, corner and macro figures.

4. Open
=======

The repaired RTL is not signed off in layout. The two groups need margin in the logic itself, in the
RTL or in synthesis, since run 24 used up what flavours and clock moves give; the setup that run 23
had there came from where placement put their registers. The project's own checks that
``make signoff`` runs after the sign-off were not read for this record.
