.. ------------------------------------------------------------------
.. 20-run-25.rst : layout and sign-off of the repaired RTL, release 1.1
.. ------------------------------------------------------------------

=====================================================================
Run 25: layout and sign-off of the repaired RTL, release 1.1
=====================================================================

Run 25 lays out the RTL of commit 13061b4: the three repairs after release 1.0 (the specification,
section 6, commits a272f25 and 6756f46), their shared countdown (92e151b), and two bit-exact changes
of the logic that bound run 24 at SS:

- u_mimo adds the rounding constant and the carrier level in the coarse partial sums of the rotation
  and the carrier trim in the fine sum of X real, so the soft stage adds two operands instead of
  three of 25 bits (LMS loop specification, section 3.3)
- u_lms registers the sum of the two slots' history values on arrival, so the running mean adds
  three operands instead of four (LMS loop specification, section 5.2)

The loop unit bench matched the model with 0 mismatches (Verilator and Icarus) and measured D = 15 in
both error modes, and the signoff command's design and bench checks passed all 12 testbench runs,
before the run started. The same clone, with these three files changed in its working tree, was
first taken to placement as a trial: WNS -5.2 ps against run 24's -13.1 ps, with soft_data at
+16.8 ps and the running mean at +1.5 ps.

The run is ``make signoff`` in that clone, brought to commit 1a3f6aa (the same RTL, documents
only added), 8 threads a stage, on the machine of run 24. Synthesis, floorplan and placement were
not redone, because their inputs hash the same as in the trial; every later stage ran from the
placed database. The build folder was empty before the trial.

1. Stages
=========

Slack is at SS with 5% OCV, estimated up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 25

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            270                               118,002 cells, 16,734 um2
   floorplan, pdn   58
   global_place     242
   scan, stitch     8                                 8 chains of 1,731 and 1,732 flops, 23
                                                      lockup latches
   place            94        -5.2        30.6        116,326 cells, 13.7% SLVT
   cts              523       -5.1        5.9         2,901 hold buffers
   shift_hold       81                    10.0 (FF)   211 cells
   global_route     1,103     -4.8        10.0        no overflow (18.91% of the resources);
                                                      TNS -35.3 ps
   eco              130       -1.9        10.0        TNS -5.6 ps
   route            3,404                             0 markers after the fifth iteration
   route_eco        2,139     +12.4       8.2 (FF)    no cell added, flavour swaps only
   final, gds       35                                524,863 fillers
   ===============  ========  ==========  ==========  ==========================================

Against run 24, the tree stage ended at -5.1 ps (run 24: -25.1 ps) and global routing at -4.8 ps
(-43.9 ps). The worst paths after global routing are spread over u_stokes, u_lms and u_mimo at
-4.8 ps or better; the carrier removal and the running mean are no longer among them. The detailed
router's violations fell 36,197, 4,999, 3,291, 121, 0.

2. Routed ECO
=============

Extracted after detailed routing, setup at SS was +7.9 ps, with 3 endpoints below the repair's
target. The steps of the stage, from its log:

.. table:: Routed ECO steps of run 25

   ==========================  ==========  ==========  ============================================
   Step                        Setup (ps)  Hold (ps)   Notes
   ==========================  ==========  ==========  ============================================
   setup repair                +10.3                   3 threshold swaps
   clock trim                                          core_clk 232.6 to 303.0 ps (70.4 ps) before,
                                                       238.8 to 297.9 ps (59.1 ps) after; 60 leaf
                                                       buffers swapped (48 to SLVT, 12 to RVT)
   register flavour, hold      +10.0       8.2         185 registers LVT to RVT in two rounds
   register flavour, setup     +12.4       8.2         20 registers LVT to SLVT
   threshold recovery          +12.4       8.2         both rounds undone, 0 swaps kept (see below)
   slew repair, clock guard                            nothing left to repair
   ==========================  ==========  ==========  ============================================

The threshold recovery tried 23,929 cells in each round and kept 5,234 after its own passes, but the
worst setup slack of the design then fell from 12.4 to 11.1 ps, below both its value before the
round and the floor of 15 ps, on a path through no swapped cell (a load change). The step undoes
such a round as a whole, so the design kept its flavours; the sign-off's power below includes no
recovery. The endpoint that lost the 1.3 ps was not traced.

The stage's report (route_eco.rpt), in ps:

.. table:: Routed ECO of run 25

   ======  =====  ======  =========  =========  ========  ==========
   Phase   Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Slew viol.
   ======  =====  ======  =========  =========  ========  ==========
   before  func   SS      7.9        0.0        17.4      5
   before  func   FF      188.4      0.0        3.0       0
   after   func   SS      12.4       0.0        17.4      0
   after   func   TT      134.3      0.0        13.8      0
   after   func   FF      188.4      0.0        8.2       0
   before  shift  FF                            5.6       0
   after   shift  SS      1,352.3    0.0        27.5      0
   after   shift  FF                            8.2       0
   ======  =====  ======  =========  =========  ========  ==========

Setup at SS (+12.4 ps) and hold at FF (+8.2 ps in both modes) meet the +5 ps aim in the flow's own
timing. Hold at the memory data pins was +15.9 ps in both modes after the ECO (+11.4 ps before). The
stage took 2,139 s; its peak was 39.3 GB, in the report after the ECO.

3. Own checks
=============

The own checks ran inside ``make signoff`` on the final database and all passed. The clone was
brought to commit 742f0f5 (the committed views, nothing else) while they ran, so the occupancy run
names that commit; its testbench and RTL are those of 1a3f6aa.

.. table:: Own checks of run 25

   ==========================  ==============================================================
   Check                       Result
   ==========================  ==============================================================
   clocks, SS, routed          core_clk 238.7 to 297.9 ps (skew 59.2 ps), scan_clk in shift
                               237.8 to 297.0 ps (59.2 ps), lane clocks 118.3 to 137.6 ps
                               (skew at most 11.1 ps)
   clocks, FF                  core_clk 145.1 to 198.5 ps (53.4 ps)
   Gray buses                  SS at most 228.9 ps and 64.6 ps of spread, FF 109.6 ps and
                               27.8 ps (runs/gray_SS.rpt, runs/gray_FF.rpt)
   loop latency                D = 15 in both error modes
   SLVT share                  13.8% of instances, utilization 53.3%
   buffer occupancy            3 buffers between 1 and 11 words, never empty or full
                               (runs/occupancy.rpt, testbench of commit 742f0f5)
   port-to-port paths          none in func or shift
   scan shift, final netlist   8 chains, 1,731 and 1,732 flops
   four-state, final netlist   pass, 1,000 cycles from cycle 21 after the reset release
   LEF pin check               PASS, 197 ports equal
   ==========================  ==============================================================

4. Sign-off
===========

The sign-off inside ``make signoff`` ended::

   SIGNOFF FAIL kkrx_slice (not signed off): 28 passed; failed: rebuilt, record;
   not applicable: lock, frozen, antenna, levels
   fail excepted_endpoints: 6800, recorded as 6778 (within 0.02)
   fail power_mw: 91.33, recorded as 102.06 (within 2.04)

rebuilt compared the committed views with those of release 1.0, and record the figures with release
1.0's, as before any release. Every other check passed, among them slack (setup func SS +12.4 ps,
hold +8.2 ps), electrical, clocks, power, ir, drc, lvs, equiv, gatesim, crossings, coverage,
mutants (the same four survivors as in CI, verification plan, section 4.2), faults and goals
(power_mw 91.33 mW, within 91.8 mW). The 22 excepted endpoints more than release 1.0 recorded were
not traced; run 24 had the same 6,800.

The views of run 25 were then committed (742f0f5).

5. Record and release
=====================

Both ran on the same build folder, in the same clone, with the project's whole configuration.

``signoff run signoff/kkrx_slice.toml --record`` at 742f0f5 took 43 minutes and ended with::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kkrx_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record

The file was committed (3777874). ``signoff run signoff/kkrx_slice.toml --release`` at 3777874 took
38 minutes and ended with::

   PASS  faults       7 of 7 items passed, 874 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=91.33 period_ns=0.8 setup_slack_ns=0.012449 hold_slack_ns=0.008215 ...
   SIGNOFF PASS kkrx_slice: 30 passed; not applicable: lock, frozen, antenna, levels

Release 1.1 is commit 3777874. ``make views`` then rebuilt nothing (4 s) and its LEF pin check
passed. From the release sign-off's own reports:

- static drop VDD 1.35% (8.5 mV) and VSS 1.31% (8.2 mV) (runs/drop_map.png, ``make drop-map``)
- power 91.33 mW: internal 49.46, switching 19.38, leakage 2.49 mW, of it clock 8.97 and macros
  34.30 mW (runs/power_breakdown_run25.rpt, ``make power-breakdown``; release 1.0 in the flow
  document, section 11.1)
- worst slack of each mode and corner (runs/worst_paths.rpt, ``make worst-paths``): setup func SS
  +12.4 ps (u_recon.partial[1][9] to u_recon.angle[1][9]), hold +8.2 ps at FF in func and shift
- coverage 99.3% of lines and branches; mutants 27 of 30 and 19 of 20 in the control logic, with
  the survivors of the verification plan, section 4.2
- ``make view-compare`` on the final database: 40 rows within 5.5 ps, the largest -1.3 ps at
  cfg_ready (integration notes, section 5.4)

The layout picture is runs/layout.png (``make runs/layout.png``).
