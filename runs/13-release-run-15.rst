.. ------------------------------------------------------------------
.. 13-release-run-15.rst : make signoff with both open items closed
.. ------------------------------------------------------------------

==========================================================
Run 15: make signoff with hold in shift and routing closed
==========================================================

Run 15 is ``make signoff`` run as one command from a fresh clone of commit fd08922 with an empty
build folder and 8 threads a stage, started at 19:28 UTC. Its RTL is that of commit d7a2478, as in
runs 13 and 14. The flow differs from run 14 in two places, one for each item that run 14 left open:

- the shift hold session after the tree stage gives the capture clock pins of the 39 synchronizer
  first stages a hold uncertainty 20 ps above the shift SDC's (flow/shift_hold.tcl), since routing
  had taken about 14 ps of hold from two of them in run 14
- the detailed router may run sixteen iterations instead of six (flow/route.tcl)

This machine ran the stages about twice as fast as that of run 14 (global route 1,439 s against
3,090 s, detailed route 3,752 s against 8,201 s). The CI command (``make ci THREADS=4`` from a clone of
8e1d73b with an empty HOME) ran beside the global route stage and passed in 759 s.

Stages
======

Slack is at SS with 5% OCV, estimated up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 15

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            261                               117,581 cells, 16,693 um2
   floorplan        1                                 51.4% of the frozen core
   pdn              55
   global_place     287
   scan, stitch     7                                 8 chains of 1,726 and 1,727 flops, 21 lockup
                                                      latches
   place            121       -7.0        26.1        116,892 cells, SLVT 11.9%
   cts              450                               2,740 hold buffers
   shift_hold       70        -2.7        3.7         shift hold at FF -33.1 to +10.0 ps with the
                                                      synchronizer margin counted, 228 cells
   global_route     1,439     -35.8       4.7         no overflow, 18.81% of the resources
   eco              247       -8.1        10.0        160 setup and 126 hold buffers
   route            3,752                             no marker left
   route_eco        335       +6.6        5.2         4 threshold swaps
   final, gds       34                                517,784 fillers
   ===============  ========  ==========  ==========  ==========================================

Up to the tree stage the run repeats run 14 figure for figure, as expected of the same inputs at the
same thread count. The shift hold session started from -33.1 ps at FF, against -13.1 ps in run 14,
because the 39 synchronizer pins now count 20 ps more, and added 228 cells against 115.

Routing
=======

Global routing ended without overflow (18.81% of the resources used). The detailed router ended by
itself after its sixth iteration::

   35,749 -> 4,959 -> 3,496 -> 109 -> 8 -> 0 violations

This is within the old limit of six, so the larger limit was not used. The routes differ from run
14's by the 113 more cells of the shift hold session, and run 14's five markers at the supply via
stacks did not recur. No cause beyond that difference was found: the larger limit stays as a margin,
and a marker at a via stack in a later run would need the scripted rip-up step that run 14's record
names, which was not written.

Routed ECO
==========

The flow's own extraction (the kit's rcx rules) before and after the routed ECO gave, in ps:

.. table:: Routed ECO of run 15

   ======  ======  ============  ===========  ===========  ==========
   Mode    Corner  Setup before  Setup after  Hold before  Hold after
   ======  ======  ============  ===========  ===========  ==========
   func    SS      5.0           6.6          12.1         12.1
   func    TT      134.0         134.0        10.1         10.1
   func    FF      193.1         193.1        5.2          5.2
   shift   SS      1,288.8       1,288.8      25.2         25.2
   shift   TT      1,474.5       1,474.5      14.0         14.0
   shift   FF      1,549.2       1,549.3      5.6          5.6
   ======  ======  ============  ===========  ===========  ==========

Setup at SS (+6.6 ps) and hold at FF (+5.2 ps func, +5.6 ps shift) meet the aim of +5 ps in the
flow's own timing.

Own checks
==========

The own checks ran inside ``make signoff`` on the final database and passed:

.. table:: Own checks of run 15

   ==========================  ==============================================================
   Check                       Result
   ==========================  ==============================================================
   clocks, SS, routed          core_clk 233.9 to 274.6 ps (skew 40.6 ps), scan_clk in shift
                               233.1 to 273.8 ps (40.6 ps), lane clocks 115.9 to 134.0 ps
                               (skew at most 7.1 ps)
   clocks, FF                  core_clk 153.0 to 189.9 ps (36.9 ps), scan_clk 151.5 to
                               188.4 ps (36.9 ps)
   Gray buses                  SS at most 205.4 ps and 63.1 ps of spread, FF 99.8 ps and
                               24.0 ps (runs/gray_SS.rpt, runs/gray_FF.rpt)
   loop latency                within 16 cycles in both error modes
   SLVT share                  13.6%, utilization 53.9%
   port-to-port paths          none in func or shift
   buffer occupancy            3 buffers between 1 and 15 words, never empty or full
   scan shift, final netlist   8 chains, 1,727 and 1,726 flops
   LEF pin check               PASS, 197 ports equal
   ==========================  ==============================================================

The Gray buses' largest delay rose from 171.2 ps to 205.4 ps at SS, because the hold buffers of the
shift session sit on these bits; the limits are 600 ps and 200 ps of spread.

Whole sign-off
==============

The sign-off inside ``make signoff`` gave::

   SIGNOFF FAIL kkrx_slice (not signed off): 26 passed; failed: routing, slack, rebuilt, record;
   not applicable: lock, frozen, antenna, levels

.. table:: Sign-off of run 15 inside make signoff

   ===========  =======================================================================
   Check        Result
   ===========  =======================================================================
   slack        every mode and corner met: setup func SS +6.6 ps, hold func and shift FF
                +5.2 ps; the lane synchronizer inputs in shift at FF at +17.4 ps or more
                (run 14: -4.1 ps); failed only because the pending row for hold in shift
                had nothing left under it
   routing      no router marker; failed only because the pending row for the markers had
                nothing left under it
   rebuilt      the committed models were those of run 14 (up to 2.1 ps apart)
   record       power_mw (102.06 mW) not yet in runs/signoff.csv, and hold_slack_ns
                +0.0052 ns against the recorded -0.0128 ns
   ir           VDD 1.35% (8.5 mV) at u_lms.u_hist0, VSS 1.31% (8.2 mV) at u_lms.u_hist1
   ===========  =======================================================================

The models of run 15 were then committed (6885aaa) and both pending rows removed (ba0f963). At
ba0f963, in the same clone and build folder, ``make build/kkrx_slice/final.gds views`` rebuilt
nothing (5 s), since no stage's inputs differ from fd08922.

Record and release
==================

Both ran on the same build folder, in the same clone, with the project's whole configuration.

``signoff run signoff/kkrx_slice.toml --record`` at ba0f963 took 2,041 s and ended with::

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kkrx_slice: 29 passed; not applicable: lock, frozen, antenna, levels, record

The file was committed (112500e). ``signoff run signoff/kkrx_slice.toml --release`` at 112500e took
1,949 s and ended with::

   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=102.06 period_ns=0.8 setup_slack_ns=0.006634 hold_slack_ns=0.005157 ...
   SIGNOFF PASS kkrx_slice: 30 passed; not applicable: lock, frozen, antenna, levels

The lock check had no locked copy to compare beside the clone; ``signoff lock`` in the working tree
ended in LOCK PASS. ``make views`` then rebuilt nothing, and its LEF pin check passed with 197 ports
equal. Release 1.0 is commit 112500e; its GDS, views and figures are those of this build.

The occupancy report (runs/occupancy.rpt) was written by ``make check-occupancy`` in the same clone
at 112500e, with its report outside the tree: ``make occupancy-record`` removed the committed report
before it read the commit, and so named the clean clone 112500e-dirty. That order is fixed in
b0e775a.

.. table:: Release sign-off of run 15

   ===========  =======================================================================
   Check        Result
   ===========  =======================================================================
   passed       rebuilt, size, structure, bench, crossings, design, coverage, equiv,
                grid, mutants, lvs, placement, gatesim, macros, electrical, parasitics,
                slack, corners, drc, power, ir, constrained, exceptions, clocks, sdc,
                rtl, routing, goals, faults (6 of 6 planted faults caught), record
   slack        setup func SS +6.6 ps, hold func and shift FF +5.2 ps
   ir           VDD 1.35% (8.5 mV), VSS 1.31% (8.2 mV)
   power        102.06 mW
   mutants      28 of 30 caught, 19 of 20 in control
   coverage     lines 99.4%, branches 99.3%
   ===========  =======================================================================

The sign-off's notes stand as they are printed: the memory macros' timing views are typical only,
so paths that touch them are estimates; equivalence rests on 20,000 random cycles for 800 of 43,126
compare points; the deck ran on 76 of the die's 380 windows; three mutants survive (listed in the
verification plan's table of surviving mutants). None of these is a failed check.
