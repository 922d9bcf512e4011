.. ------------------------------------------------------------------
.. 12-clean-checkout-run-14.rst : make signoff from a clean checkout
.. ------------------------------------------------------------------

=========================================
Run 14: make signoff from a clean checkout
=========================================

Run 14 is the first ``make signoff`` that ran as one command, from a fresh clone of commit 528b48f
with an empty build folder and 8 threads a stage. Its RTL is that of commit d7a2478, as in run 13.
The flow differs from run 13 in five places, each the fix of a run 13 miss:

- synthesis names the flops on the output port bits sym_data_reg[N] instead of sym_data[N]
- the tree stage splits a gate whose sinks lie more than 60 um apart, places each gate at the centre
  of its sinks, and holds the gates fixed while the trees are built, so that the tree builder clones
  no gate
- hold in shift is repaired in a session of its own after the tree stage (flow/shift_hold.tcl)
- hold is repaired to 10 ps, and slew and capacitance 10% below their limits
- the routed ECO's extraction runs in a session of its own (flow/route_extract.tcl)

The machine of this run was about twice as slow as that of run 13 at the same thread count (global
route 3,090 s against 1,652 s, detailed route 8,201 s against about 3,960 s), and the CI command ran
beside the first 30 minutes.

Port flop names and the extraction fault
========================================

Run 13's parasitics, power and ir checks stopped with::

   the parasitics do not fit the layout (pin sym_data[27]:6 not found)

The synthesis step that gives each flop the name of its register had named the 50 flops on the east
output port bits exactly like the port bits. The SPEF reader then took the net node sym_data[27]:6
for a pin of the instance sym_data[27], which has no pin 6 (STA-1652). A SPEF of a few lines with one
such name gave the same message, and the same SPEF with the instance renamed read cleanly. The fault
lay in the design's names, not in the sign-off command, so the tool row was withdrawn, and synthesis now
renames these flops (``synth: 50 flops on port bits renamed``).

Stages
======

The stage times and the flow's own figures are listed below. Slack is at SS with 5% OCV, estimated
up to the ECO stage and extracted after detailed routing.

.. table:: Stages of run 14

   ===============  ========  ==========  ==========  ==========================================
   Stage            Time (s)  WNS (ps)    Hold (ps)   Notes
   ===============  ========  ==========  ==========  ==========================================
   synth            757                               117,581 cells, 16,693 um2
   floorplan        4                                 51.4% of the frozen core
   pdn              145
   global_place     549
   scan, stitch     20                                8 chains of 1,726 and 1,727 flops, 21 lockup
                                                      latches
   place            215       -7.0        26.1        116,892 cells, SLVT 11.9%
   cts              842                               2,740 hold buffers
   shift_hold       132       -2.7        3.7         shift hold at FF -13.1 to +10.0 ps, 115 cells
   global_route     3,090     -35.8       4.7         no overflow, 18.8% of the resources
   eco              504       -8.1        10.0        160 setup and 126 hold buffers
   route            8,201                             5 markers left
   route_eco        514       +9.8        2.8         5 threshold swaps
   final, gds       66                                518,056 fillers
   ===============  ========  ==========  ==========  ==========================================

Clock trees
===========

The branch means before and after balancing match the figures in the flow document (section 7.2),
which came from the same stage on an earlier start of this run. The gate split gave the capture gate
a copy for the 32 registers east of x 282 um, and the tree stage cloned no gate.

Routing
=======

Global routing ended without overflow (0 on every layer, 18.81% of the resources used). The detailed
router ran its six iterations::

   35,591 -> 5,044 -> 3,412 -> 78 -> 7 -> 5 -> 5 violations

and left five markers, where run 13 had left none. Each one is M3 spacing between a signal wire and
the M3 landing of a supply via stack from M2 to M5, one of them on the flop hist_data[45]::

   violation type: Metal Spacing
       srcs: net:hist_data\[45\]$_DFF_P_.Q net:VSS
       bbox = (174.2250, 19.9630) - (174.2400, 19.9640) on Layer M3

The last two iterations did not move the count, so more iterations of the same schedule are not
expected to clear them. They need a scripted step on the routed database that removes the wires of
the five nets and routes them again.

Routed ECO
==========

The flow's own extraction (the kit's rcx rules) before and after the routed ECO gave, in ps:

.. table:: Routed ECO of run 14, func

   ======  ===========  ===========  ==========  ==========
   Corner  Setup before Setup after  Hold before Hold after
   ======  ===========  ===========  ==========  ==========
   SS      5.2          9.8          11.6        11.6
   TT      132.7        132.7        9.6         9.7
   FF      194.6        194.6        2.8         2.8
   ======  ===========  ===========  ==========  ==========

In shift, hold fell to -4.1 ps at two synchronizer inputs of lane 1
(u_lane1.u_sync_write_pointer.stage1[3] and [2]). The shift hold session had left +10.0 ps on the
placement estimate, so routing took about 14 ps from these paths, against 23 ps in run 13.

Own checks
==========

The own checks ran on the final database (the same database, copied into the working tree, with 4
threads a session) and passed:

.. table:: Own checks of run 14

   ==========================  ==============================================================
   Check                       Result
   ==========================  ==============================================================
   clocks, SS, routed          core_clk 233.8 to 275.8 ps (skew 41.9 ps), scan_clk in shift
                               233.1 to 275.0 ps (41.9 ps), lane clocks 115.8 to 136.2 ps
                               (skew at most 8.6 ps)
   clocks, FF                  core_clk 152.9 to 192.1 ps (39.2 ps)
   Gray buses                  SS at most 171.2 ps and 48.8 ps of spread, FF 83.1 ps and
                               21.5 ps (runs/gray_SS.rpt, runs/gray_FF.rpt)
   loop latency                15 cycles in both error modes
   SLVT share                  13.6%
   port-to-port paths          none in func or shift
   scan shift, final netlist   8 chains, longest 1,727 flops
   four-state, final netlist   no unknown control output
   ==========================  ==============================================================

Against run 13 the latest core_clk sink moved from 297.0 ps to 275.8 ps and the skew from 56.5 ps
to 41.9 ps, because the capture gate now has a copy at its east sinks.

Whole sign-off
==============

The sign-off inside ``make signoff`` ended after 60 minutes with::

   SIGNOFF FAIL kkrx_slice (not signed off): 26 passed; failed: routing, slack, rebuilt, record;
   not applicable: lock, frozen, antenna, levels

.. table:: Sign-off of run 14, both modes

   ===========  =======================================================================
   Check        Result
   ===========  =======================================================================
   passed       size, structure, bench, design, grid, crossings, placement, coverage,
                mutants, equiv, gatesim, lvs, macros, power, electrical, parasitics,
                corners, drc, ir, exceptions, constrained, clocks, sdc, rtl, goals,
                faults (6 of 6 planted faults caught)
   ir           VDD 1.35% (8.5 mV) at u_lms.u_hist0, VSS 1.31% (8.2 mV) at u_lms.u_hist1
   slack        setup met everywhere (func SS +9.8 ps); hold shift FF -4.1 ps at 2
                endpoints, every other mode and corner met (func FF +2.8 ps)
   routing      5 router markers, Metal_Spacing on M3 (section Routing)
   rebuilt      the committed abstract and models were those of run 13
   record       power_mw is a new figure, not yet in runs/signoff.csv
   ===========  =======================================================================

The parasitics, power and ir checks, which had stopped on the port flop names in run 13, passed. The
extraction fault is therefore closed, and the drop of 1.35% and 1.31% is the first sign-off figure on
the present grid of a final database of the present RTL. The drop map is runs/drop_map.png, and the
worst paths of each mode are in runs/worst_paths.rpt.

After the run the models and the abstract of run 14 were committed (make views-update), so the
rebuilt check holds on this database. The hold miss in shift and the router markers stand in
signoff/pending. The record check needs ``--record`` on a whole run, which was not repeated in
this session. The occupancy report was not rewritten, since it depends on the testbench only.

The whole ``make signoff`` took 6 hours 28 minutes of wall-clock time and exited with status 2,
because the sign-off failed. Its own checks, run after the sign-off on the same database, passed
(``own checks: 0 failed``, scan check PASS, four-state check PASS, LEF pin check PASS with 197 ports
equal).
