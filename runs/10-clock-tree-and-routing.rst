.. ------------------------------------------------------------------
.. 10-clock-tree-and-routing.rst : clock trees, routing and GDS
.. ------------------------------------------------------------------

=========================================
Runs 11 and 12: clock trees and routing
=========================================

Run 11 took the placed database of run 10 through the new clock tree stage and a trial of global
routing. Run 12 rebuilt everything from the RTL of commit 9d35cba with the band-walk scan chains and
the flow of commit 780ed68, and went on to detailed routing, the ECO stage, fill and GDS.

Scan chains
===========

In run 11 the tree stage's setup repair stopped at -222.2 ps on two paths from scan_in ports into
the lane buffers::

   360.0  681.4 v input external delay
    35.7  717.0 v scan_in[0] (in)
    54.5  771.5 v wire28141/Y (BUFx16f_ASAP7_75t_R)
    99.2  870.7 v wire28140/Y (BUFx16f_ASAP7_75t_R)
   100.3  971.0 v wire28139/Y (BUFx16f_ASAP7_75t_R)
    90.8 1061.8 v scan_in_buffer_0/Y (BUFx4_ASAP7_75t_L)
         1061.9   data arrival time

The chains were chunks of one walk from west to east, so chain 0 started in lane 0, 330 um from its
port on the east edge, and in func mode scan_in has the configuration budget of 360 ps. Run 12
stitches each chain as a band of rows that runs west and comes back east, so both ends lie near the
ports. The chains are 1,737 and 1,738 flops long with 21 lockup latches (3 before), and no scan port
path fails in run 12.

Clock tree
==========

The tree stage of run 12 placed the four taps at x = 64.9, 131.3, 227.2 and 303.4 um, with 2,688
or 2,689 sinks each, and built 669 clock buffers below them. Branch balancing added BUFx2 cells ahead
of the early taps until every branch mean lay within 14 ps of the latest one at the first round:

.. table:: Branch means at SS, placement estimate

   ============================  ===========  ===========
   Branch                        Before (ps)  After (ps)
   ============================  ===========  ===========
   tap 0                         276.6        327.5
   tap 1                         258.1        334.0
   tap 2                         282.3        322.8
   tap 3                         302.9        320.9
   Stokes estimator gate         333.9        325.4
   capture gate                  298.6        331.9
   lane shift clock (predicted)  294.0        326.2
   ============================  ===========  ===========

In run 11 each clock gate still hung on its tap net, became a leaf of the tap's tree, and its sinks
landed 80 ps after the rest (Stokes gate 341.6 ps against taps of 258 to 303 ps). Run 12 feeds each
gate from a buffer of its own on the trunk.

The clock check on the tree stage's database found the registers of core_clk between 311.2 and
343.0 ps at SS, but the SRAM clock pins up to 460.7 ps, for a skew of 149.6 ps against the limit of
80 ps::

   core_clk   latest    u_capture.u_ram2.u_sram/clk                      436.0
   core_clk   latest    u_capture.u_ram1.u_sram/clk                      452.6
   core_clk   latest    u_capture.u_ram0.u_sram/clk                      460.7

The three capture macros hung on one leaf of the capture gate's tree, and each clock pin loads
25 fF. The ECO stage gives every macro clock pin a BUFx8 of its own on the net above its leaf. The
lane trees reach their registers at 123 to 144 ps, above the 100 ps that the plan gives them, with
at most 8.7 ps of skew. The Gray pointer buses have at most 127.7 ps of delay and 53.2 ps of spread
at SS.

Timing through the stages
=========================

.. table:: Run 12 after each stage (SS setup, hold at SS and FF)

   ==============  ========  ========  =========  ======================================
   Stage           WNS (ps)  TNS (ps)  Hold (ps)  Note
   ==============  ========  ========  =========  ======================================
   place           -4.2      -42.3     31.8       ideal clocks
   cts             -3.3      -9.4      -17.8      408 setup and 3,285 hold buffers
   global_route    -11.1     -418.4    1.4        892 setup and 279 hold buffers, no overflow
   ==============  ========  ========  =========  ======================================

Global routing used 18.8% of the routing resources, with no overflow on any layer. M2 is the
busiest layer at 42%, and M7 carries almost nothing.

Detailed routing
================

The first detailed route stopped in its first iteration::

   [ERROR DRT-0255] Maze Route cannot find path of net u_tapstore.ram_read_data\[0\] in worker
   of routeBox ( 319200 0 ) ( 323190 3990 ).

All three failing pins were on the tap store's west edge, which lay 42 nm east of an M5 track,
while the history macro beside it, 6 nm east of a track, routed. The route stage now moves every
macro east by less than one pitch (12 to 36 nm) so that each edge lies 6 nm past an M5 track. The
floorplan should place them so in the first place.

The second stopped after its first iteration with DRT-0206 (checkConnectivity). Every macro pin is
a 24 nm M4 stub, and in the floorplan each lay between two M4 tracks, so the router reported 779
pins as not on its grid. The route stage now moves each macro by less than one pitch, north on the
south edge and south on the north edge (24 and 30 nm), until its pins lie on tracks, and east until
its edge lies 6 nm past an M5 track. The third route then had no off-grid pin, and its markers fell
from 36,475 to 41 after eight iterations and stayed there, each further pass taking about
5 minutes. It was stopped, the ECO edits were moved ahead of detailed routing, and the route that
made the final database ran seven iterations in 59 minutes and left 43 markers. The ECO stage on
the global route moved five flops behind synchronizer first stages, gave the eight macro clock pins
their own drivers, and reported WNS +41.4 ps.

Whole sign-off
==============

``signoff run signoff/kkrx_slice.toml --record`` on the final database of run 12 (commit 1e88bdc,
29 min 41 s) gave SIGNOFF FAIL, with 22 checks passed and rtl, routing, ir, drc, slack, clocks and
electrical failed. Every failed item stands in signoff/pending with its figure and cause. The
second run with those rows (commit 280c339, 27 min) gave::

   SIGNOFF OPEN kkrx_slice (not signed off): 23 passed; open: rtl, routing, ir, drc, slack,
   clocks, electrical; not applicable: frozen, antenna, levels, faults

The record check passed in the second run against the figures that the first wrote.

.. table:: Sign-off of run 12, both modes

   ===========  =======================================================================
   Check        Result
   ===========  =======================================================================
   passed       lock, rebuilt, size, structure, bench, placement, design, crossings,
                grid, coverage, equiv, mutants, lvs, macros, gatesim, parasitics,
                corners, power (102.3 mW), constrained, exceptions, sdc, goals
   slack        setup func SS -17.0 ps (11 endpoints); hold func FF -6.7 ps (30);
                hold shift FF -8.9 ps (43), TT -0.4 ps; shift output core_rst_n to
                cfg_ready -362 ps at SS
   clocks       clock-pin slew at TT 70.1 ps against 60 ps at 8 pins
   electrical   61 pins over the 320 ps slew at SS, 145 at FF; scan_out ports
                without a port buffer
   ir           VDD 3.75%, VSS 3.54% at a history macro, against 3%
   drc          2 markers of M4.AUX.3 and 3 of M4.W.3 near (140.9, 46.1); 48,205
                markers in 18 rules that stock blocks break too are not judged; the
                deck ran on 76 of 380 windows
   routing      43 router markers (M3 and M4 spacing, Rect_Only on M4 and M5)
   rtl          4,354 of 13,466 register next states not proved; 656 RTL registers
                merged by synthesis have no partner
   ===========  =======================================================================

The macros have no layout in the kit, so drc and lvs take them as their LEF pins, and their power
is only the specification's 4 mW and 3 mW.

Own checks on the final database
================================

.. table:: Own checks of run 12's final database

   ===============  ===========================================================  =======
   Check            Figures                                                      Verdict
   ===============  ===========================================================  =======
   check-clocks     core_clk at SS 300.0 to 346.4 ps, skew 46.4 ps (plan's       fail
                    330 ps missed); scan_clk in shift 371.3 ps against 350 ps;
                    lane trees 116 to 130 ps
   check-gray       at most 128.7 ps and 53.7 ps of spread at SS (limits 600     pass
                    and 200 ps), FF within both
   check-latency    D = 15 in both error modes                                   pass
   check-area       SLVT on 13.6% of instances                                   pass
   check-scan       a 1,994-bit pattern through all eight chains (1,737 and      pass
                    1,738 flops) of the final netlist, after the tracer was
                    allowed past more than four buffers
   check-fourstate  2,834 unknown control outputs (lane write-pointer bit,       fail
                    listed)
   ===============  ===========================================================  =======
