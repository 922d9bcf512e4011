.. ------------------------------------------------------------------
.. 14-power-runs-16-to-19.rst : release 1.0 rebuilt, and the first power attempt
.. ------------------------------------------------------------------

==========================================================
Runs 16 to 19: release 1.0 rebuilt, and power attempt 1
==========================================================

Release 1.1 is to draw at most 91.8 mW (10% below release 1.0's 102.06 mW) with every target of
release 1.0 held. These runs rebuilt release 1.0 for its power breakdown and made the first
attempt. Release 1.1 was not made: the attempt met the power figure, but missed setup and the
core_clk skew (sections 3 and 4).

1. Run 16: release 1.0 rebuilt
==============================

Run 16 was ``make signoff`` from a clean clone of commit 112500e with an empty build folder and the
locked copy beside it, 8 threads a stage. Every stage figure equalled run 15's (detailed route
3,676 s; routed ECO setup func SS +6.6 ps, hold func FF +5.2 ps, shift FF +5.6 ps), and the sign-off
ended in SIGNOFF PASS with 31 checks passed, the lock included, and power_mw 102.06. Release 1.0
therefore stays buildable from its commit. checks/power_breakdown.py divided its power as the flow
document gives it (section 11.1). The build was on a machine that was replaced before the next
session, so its breakdown report is not in this folder; the flow document holds its figures.

Run 18 was to rebuild release 1.0 again, for a committed breakdown report. Its detailed route was
killed for lack of memory (Error 137, 28.6 GB) while run 17's routed ECO session held 22 GB, and it
was not started again.

2. Changes of attempt 1
=======================

Run 17 was ``make signoff`` from a clean clone of commit 971e34d with an empty build folder, 8
threads a stage. Its changes against release 1.0, each with its cause in the flow document
(section 11.2):

- clock cells sized to their load: 665 BUFx6f, 22 BUFx4f, 8 BUFx8, 4 BUFx12f and 8 BUFx16f leaves in
  LVT, 111 BUFx12f SLVT above them
- the tap store memory clocked through a clock gate (commit ed7762e), its ICGx2 hung on the input
  net of the nearest leaf buffer
- 10 ps more hold margin at the memory pins in every hold repair
- threshold recovery in the routed ECO (flow/vt_recover.tcl)

The recovery was finished while the run went on: before the routed ECO began, the clone was moved
to commit a873603, whose flow/vt_recover.tcl the stage used; no earlier stage's inputs differ
between the two commits. The routed ECO stage then stopped twice and ran again from committed fixes
pulled into the clone: on a cell that the setup repair had resized (be82ace), and in the apply
session on escaped names in the swap list (e80c48d). After that fix the apply session, the shift
timing sessions, and the final and gds stages were run by hand in the same build, and then the
sign-off's power check alone (``signoff run --only power``). The whole sign-off was not run on
run 17.

3. Stages of run 17
===================

.. table:: Stages of run 17 (slack at SS with 5% OCV)

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            251                               117,167 cells, 16,642 um2
   place            103       -7.3        26.5        117,069 cells, SLVT 12.1%
   cts              521       -9.0        8.6         3,094 hold buffers; memory pins +17.2 ps
   shift_hold       84                    9.9 (FF)    231 cells; memory pins +20.2 ps
   global_route     1,612     -28.1       4.4         no overflow
   eco              347       -26.9       10.0        165 setup and 111 hold buffers
   route            3,319                             34,974 -> 4,909 -> 3,489 -> 109 -> 6 -> 0
   route_eco        1,423     -11.6       5.6         recovery 1,104 s, 22.1 GB; 5,567 swaps
   ===============  ========  ==========  ==========  ==========================================

The routed ECO read setup func SS -12.3 ps before and -11.6 ps after (TNS -121.9 ps), hold func FF
+5.6 ps and shift FF +5.6 ps, and the worst hold at the memory pins +17.7 ps before and +17.9 ps
after in func, +19.0 and +19.8 ps in shift. The setup miss ends at u_lms.accumulator[11][11]/D,
launched from tap 5 at 293 ps and captured on tap 7 at 257 ps after a chain of 25 SLVT cells, which
the threshold swaps cannot shorten. The threshold recovery kept 744 swaps from SLVT to LVT, 1,244
from SLVT to RVT and 3,579 from LVT to RVT (route_eco_vt_recover.rpt), with the worst slack of each
round within 0.1 ps of its start. The shift rows of route_eco.rpt stand twice, because the shift
sessions ran twice by hand with the same result.

The clock check (``make check-clocks``, func, SS, extracted) failed: core_clk 244.3 to 339.5 ps,
skew 95.2 ps. Every register lay between 244.3 and 289.4 ps; the latest sink was the tap store
memory's clock pin at 339.5 ps, behind its gate, which took about 85 ps with its wire where a leaf
buffer takes about 35 ps. The lanes were within 4.4 to 5.2 ps of skew.

4. Power of run 17
==================

The sign-off's power check read **91.102 mW**, 10.96 mW (10.7%) below release 1.0. The breakdown
(power_breakdown_run17.rpt, make power-breakdown) against run 16's:

.. table:: Power by class, run 16 (release 1.0) and run 17 (mW)

   ==========================  ======  ======  ====================================================
   Class                       Run 16  Run 17  Cause of the change
   ==========================  ======  ======  ====================================================
   clock-tree buffers          16.29    8.81   leaves sized and LVT, upper levels BUFx12f
   flops and latches           23.41   23.43   651 flops recovered to RVT
   hold and delay buffers       0.60    0.65   3,563 buffers, the memory pin margin
   repair buffers               6.23    6.40
   other logic                 17.85   17.50   SLVT 5.36 to 4.75 mW by recovery
   macros                      37.66   34.30   tap store memory gated
   total                      102.06   91.10
   ==========================  ======  ======  ====================================================

The clock network fell 7.5 mW, more than the 3.5 to 4.5 mW that the plan expected: its internal
power fell from 10.1 to 3.3 mW and its switching from 5.9 to 5.4 mW. The threshold recovery's share
is smaller than planned (1.5 to 2.5 mW): other logic fell by 0.35 mW, its SLVT part by 0.61 mW, and
the flops not at all. Most cells lay within 25 ps of setup slack after the routed ECO, and 18,008
of the 23,750 cells tried in the first round went back. The gains of recovery and of the other
changes were not measured apart.

5. Run 19 and a tree-stage trial
================================

Run 19 repeated run 17 from its placement (the stages up to place copied from run 17's build, whose
inputs are the same) with SLVT leaf cells, 8 threads a stage. Its tree stage's setup repair ended at
-28.6 ps (soft_data[28]/D), against run 17's -9.7 ps, and the stage at -37.4 ps; global routing at
-43.2 ps. The leaves' flavour is therefore not the cause of run 17's setup miss, and the leaves are
LVT again (commit 1ce401f). After detailed routing (no marker left) its routed ECO read setup func
SS -22.4 ps before and -21.8 ps after, hold func FF +6.0 ps, with 5,552 recovery swaps. Its apply
session stopped on the escaped names, as run 17's had, since its clone predated the fix, and was
run again by hand with the final and gds stages. The sign-off's power check alone read 91.313 mW,
0.21 mW more than run 17 with LVT leaves.

With the tap store gate hung two levels above its leaf buffer's input (macro_gate_levels_up), a
trial of the tree stage alone on run 17's placement (4 threads, SLVT leaves) connected the gate to
clknet_0_clock_tap7, and the clock check on its database (placement estimate) passed: core_clk
278.1 to 323.9 ps, skew 45.8 ps, the capture memories latest. No routed run has this change yet.

6. What is open
===============

- setup at SS after routing (-11.6 ps in run 17): the flow has no step that moves the clock arrival
  of a path's endpoints, and the routed ECO only swaps thresholds; the tree stage's result differs
  by about 20 ps of WNS between tree builds of the same placement
- the core_clk skew of the gated tap store memory: fixed in the tree stage, not yet shown routed
- the whole sign-off, the views and their comparison with flat timing, and the release run of
  release 1.1
- a committed breakdown report of release 1.0 (run 18 was stopped by memory)
