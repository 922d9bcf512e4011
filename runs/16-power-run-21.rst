.. ------------------------------------------------------------------
.. 16-power-run-21.rst : power attempt 3
.. ------------------------------------------------------------------

=================================
Run 21: power attempt 3
=================================

Run 21 was ``make signoff`` from a clean clone of commit 0d5f225 with an empty build folder and the
locked copy beside it, 8 threads a stage, started at 03:58 UTC on a machine that had replaced the one
of run 20. Against run 20 it changes the clock tree stage only (Implementation flow, sections 7.1
and 7.2): the trunk is buffered as a tree of its own (root, a centre buffer below it, and one buffer
for each half of the taps), and the branches are balanced by their drivers' flavour, with a delay
cell only for a branch 30 ps early or more. Trials of the tree stage ran beside the run and slowed
its first stages, so the stage times below are not comparable with run 20's.

1. Stages
=========

Slack is at SS with 5% OCV, estimated up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 21

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            691                               117,167 cells, 16,642 um2, as run 20
   place            207       -7.3        26.5        as run 20
   cts              1,327     -3.8        7.1         90 useful skew cells (83 and 7 leaves in
                                                      two rounds), 406 setup and 2,901 hold
                                                      buffers; memory pins +15.5 ps
   shift_hold       206                   10.0 (FF)   239 cells; memory pins +20.4 ps
   global_route     3,471     -22.6       5.4         no overflow (18.73% of the resources)
   eco              619       -22.3       10.0        152 setup and 72 hold buffers
   route            7,728                             35,289, 4,675, 3,255, 138, 0 violations
   route_eco        2,676     +0.5        2.8         recovery 2,141 s, 24.0 GB; 5,439 swaps
   ===============  ========  ==========  ==========  ==========================================

The tree stage's balancing target was 284.3 ps (run 20: 292.2 ps), set by tap 7, whose tree has one
level more than the others; after balancing the branches lay within 270.3 to 285.5 ps, seven taps and
two gate feeds on RVT drivers. Before balancing the tap inputs arrived within 139.8 to 150.4 ps at
the placement estimate, against 98.7 to 164.0 ps on run 20's trunk. The tree stage's setup repair
ended at -4.0 ps (TNS -5.0 ps; run 20: -15.8 ps), with 2,901 hold buffers against 3,242.

From the global route on, the worst endpoints were soft_data[26] and [27]: launched on tap 6 and
captured on tap 7's leaf 34, whose other registers (u_mimo.carrier_offset) launch paths with 18 to
38 ps of slack at the estimate, so the leaf cannot be delayed as a whole. The tree stage's global
route ended at -22.6 ps (TNS -783.8 ps; run 20: -26.2 ps and -956.7 ps) and the ECO stage at
-22.3 ps (TNS -112.7 ps; run 20: -19.9 ps).

A trial of the tree stage on the same placement ran the global route with a trial TNS of -782.9 ps,
0.9 ps from run 21's, although its inputs differed from run 21's in comments only: the global route
stage does not repeat to the last digit at a fixed thread count.

2. Routed ECO
=============

The flow's own extraction before and after the routed ECO (route_eco.rpt) gave, in ps:

.. table:: Routed ECO of run 21

   ======  =====  ======  =========  ========
   Phase   Mode   Corner  Setup WNS  Hold WNS
   ======  =====  ======  =========  ========
   before  func   SS      +0.5       28.2
   before  func   FF      203.3      2.9
   after   func   SS      +0.5       28.2
   after   func   FF      203.4      2.8
   before  shift  FF                 7.0
   after   shift  FF                 7.0
   ======  =====  ======  =========  ========

The setup repair by threshold swaps found 11 endpoints below its margin of 10 ps and ended at
+0.45 ps at soft_data[26], with 7 swaps. The recovery kept 664 swaps from SLVT to LVT, 1,279 from
SLVT to RVT and 3,496 from LVT to RVT (route_eco_vt_recover.rpt). Two targets of release 1.1 are
missed by the flow's own figures: setup at SS, +0.5 ps against +5 ps, and hold in func at FF,
+2.8 ps against +5 ps (run 20: +5.2 ps). No cell was added and no net rerouted.

The hold endpoint was read later on the routed ECO's database with its extraction: recon_cos[16]/SI
at +2.8 ps, a scan path launched by capture_read_data[13] on the capture gate's branch (clock at
127.4 ps at FF) and captured on tap 2 (172.0 ps), through the two hold buffers that the repair had
set for 10 ps at the estimate. The setup endpoint soft_data[26] ends a chain of 22 SLVT cells
(740 ps) from u_mimo.g_slot[1].fine[53], launched on tap 6 behind its RVT tap driver (48.5 ps) and
captured on tap 7's leaf 34.

3. Sign-off
===========

The views and the whole sign-off inside ``make signoff`` were still running when this record was
written, so run 21 has no sign-off figures here: no power figure, clock check, drop map or layout
picture. Release 1.1 is not made.

4. Trials that were not kept
============================

- The same trunk with a delay cell for every branch 18 ps early: five taps ended up to 6.6 ps past
  the target and the tree stage's setup repair ended at -15.6 ps (TNS -66.3 ps).
- A clock buffer of their own below their leaf for registers that capture setup misses and launch
  with slack to spare (Implementation flow, section 11.6): 54 registers on 18 buffers, global route
  -22.7 ps (TNS -753.2 ps); the soft_data registers were beyond its limit of 300 ps at the estimate.

5. Open
=======

Setup margin after the routed ECO (+0.5 ps) and hold at FF in func (+2.8 ps) miss +5 ps. The
sign-off of run 21 was stopped with its session after the views were written, so it has no
figures. The next steps are in the Implementation flow, sections 11.6 and 11.7.
