.. ------------------------------------------------------------------
.. 17-power-run-22.rst : power attempt 4
.. ------------------------------------------------------------------

=================================
Run 22: power attempt 4
=================================

Run 22 was ``make signoff`` from a clean clone of commit 743105f with an empty build folder and the
locked copy beside it, 8 threads a stage, started at 10:33 UTC. Against run 21 it changes the clock
tree stage only: the end taps span at most 50 um in x, and hold is repaired to a margin of 14 ps
instead of 10 ps (Implementation flow, sections 7.1 and 7.3). Trials of the tree stage ran beside it,
so its stage times are not comparable with run 21's. Its make process was stopped by mistake during
detailed routing. The router, already running, finished on its own, and the routed ECO was then run
by ``make route_eco`` in the same checkout. Fill, GDS, views and the sign-off were not run.

1. Stages
=========

Slack is at SS with 5% OCV, estimated up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 22

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            729                               117,167 cells, as run 21
   place            256       -7.3        26.5        place.odb equal to run 21's
   cts              1,532     -23.2       7.5         468 setup and 5,314 hold buffers
   shift_hold       200                   14.0 (FF)   334 cells
   global_route     3,470     -27.5       10.5        no overflow (18.78% of the resources)
   eco              473       -21.8       13.9        153 setup and 103 hold buffers
   route            6,165                             0 violations
   route_eco        5,021     -10.6       10.6 (FF)   recovery 4,081 s, 31.6 GB; 6,169 swaps
   ===============  ========  ==========  ==========  ==========================================

The taps took 1,333 sinks at the west end (x 24.7 to 69.3 um), 477 at the east end (x 323.0 to
373.0 um) and 1,476 each between. Tap 3 spanned 52.8 um and took the extra tree level that tap 7 had
in run 21 (1, 4, 8 and 74 buffers), and tap 4 arrived latest without one, so the balancing target
rose from 284.3 to 285.7 ps. The tree stage ended at -23.2 ps (TNS -60.0 ps) against run 21's
-3.8 ps (TNS -17.2 ps). Tree-only trials on the same placement, with the end taps limited to 56 and
60 um, also gave tap 3 the extra level. The limit on the end taps was therefore withdrawn (commit
b70fada).

The hold margin of 14 ps took the tree stage's hold buffers from 2,901 to 5,314 and the ECO stage's
from 72 to 103. Their power was not measured, since run 22 has no sign-off.

2. Routed ECO
=============

The flow's own extraction before and after the routed ECO (route_eco.rpt) gave, in ps:

.. table:: Routed ECO of run 22

   ======  =====  ======  =========  ========
   Phase   Mode   Corner  Setup WNS  Hold WNS
   ======  =====  ======  =========  ========
   before  func   SS      -10.7      32.8
   before  func   FF      208.6      9.1
   after   func   SS      -10.6      32.8
   after   func   FF      208.7      10.6
   before  shift  FF                 10.7
   after   shift  FF                 10.6
   ======  =====  ======  =========  ========

The setup repair by threshold swaps ended at -10.7 ps at soft_data[27] (TNS -76.3 ps, 51 endpoints
below its margin), and the recovery kept 1,928 swaps from SLVT to LVT and 4,241 from LVT to RVT. The
hold margin of 14 ps did its part: func hold at FF rose from run 21's +2.8 ps to +10.6 ps. Setup at
SS missed by 15.6 ps against +5 ps, from the tree. Hold in shift at FF was +10.6 ps after the ECO
(run 21: +7.0 ps).

3. Trial of register clock drivers
==================================

A trial of commit 737b72f's tree stage on run 21's placement (the equal tap shares, the hold margin
of 14 ps, and clock drivers of their own for registers that capture misses on leaves that cannot be
delayed; Implementation flow, section 7.2) kept 66 of 158 drivers for 285 registers, each an RVT
BUFx2 on its leaf buffer's input net, which clocked its registers 6.0 to 21.5 ps after the leaf.
soft_data[24] to [27] took one driver on tap 7's leaf 34, 7.3 ps later (280.5 to 287.8 ps). The tree
stage ended at -3.0 ps (TNS -14.9 ps) with 316 setup and 5,438 hold buffers. The global route
stage's setup repair then ended at -18.8 ps at soft_data[27], against -20.8 ps in run 21 and
-25.6 ps in run 22, so the drivers gained about 2 ps where about 5 ps more are needed after routing
(run 21 gained 22.8 ps from the ECO stage to the routed database and ended at +0.5 ps). The trial
stopped there.

4. Open
=======

No run of this attempt reached the sign-off, so release 1.1 is not made. Setup at SS after routing
is set by soft_data[24] to [27], captured on tap 7 after 22 SLVT cells from u_mimo. The register
drivers alone gain too little there, and the hold margin of 14 ps nearly doubles the hold buffers,
whose power is not yet measured. The remaining steps are a shorter path into soft_data, and a hold
margin that is raised only where the routed hold fell, not across the design.
