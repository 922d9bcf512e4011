.. ------------------------------------------------------------------
.. integration.rst : integration notes for the chip top
.. ------------------------------------------------------------------

=============================
kkrx_slice integration notes
=============================

1. Design
=========

kkrx_slice is one wavelength slice of the receiver. It takes three die-to-die lanes on its west edge,
each on its recovered clock, and delivers two DP-16QAM symbols of soft values in every core_clk cycle on
its east edge to the FEC decoder. The chip carries eight identical slices, stacked as strips north to
south. The slice is hardened flat, in ASAP7, with a power grid up to M8, and is placed as one block at
the chip top.

The hand-off views are built by ``make views`` from the final database of a run, each timing view in a
separate OpenROAD session with one corner loaded. The figures in these notes come from the views of run
12 unless a row names another source, and they will change with the next run. The views are listed
below.

.. table:: Hand-off views

   =============================  ==========================================  =====================
   File                           Content                                     Written by
   =============================  ==========================================  =====================
   final.gds                      layout, cells merged, macros empty          flow/gds.py
   kkrx_slice.lef                 abstract: size, pins, obstructions          flow/abstract.tcl
   kkrx_slice_SS.lib, _TT, _FF    timing models, functional mode              flow/timing_view.tcl
   kkrx_slice.v                   netlist without supplies, fill and taps     flow/abstract.tcl
   kkrx_slice_pg.v                netlist with supply pins, every cell        flow/abstract.tcl
   kkrx_slice_SS.spef, _TT, _FF   extracted parasitics                        flow/timing_view.tcl
   kkrx_slice_func.sdc, _shift    constraints of each mode, resolved          flow/mode_sdc.tcl
   =============================  ==========================================  =====================

The GDS stays in the build folder, and the other views are written to its views folder
(build/kkrx_slice/views). The LEF abstract and the three Liberty models are also committed in views/,
and the sign-off run holds the committed copies equal to the ones just built. The SDC files are the
constraints of each mode as OpenSTA reads them on the final database, without the driving cell and with
each reference register written out. Their names are those of the slice, and their exceptions carry no
comment, so the reasons must be read in constraints/func.sdc and constraints/shift.sdc.

The kit's memory macros have no layout. The six macros (fakeram7_256x32 three times, fakeram7_128x64 and
fakeregfile_64x64 twice) are therefore empty cells in the GDS, and the chip must supply their layout
before the GDS can go to manufacture. Their Liberty views are typical only and carry a 10% derate, so
any figure that rests on a macro path is an estimate.

2. Outline and abutment
=======================

The die is 376.92 um wide (east-west) and 94.23 um tall, with a core of 374.76 x 92.07 um inside a
margin of 1.08 um on every side. The outline is frozen, and the origin of the abstract is the lower left
corner of the die.

The south edge carries no pin, so the slice to the south can abut it directly. The north edge carries
the clock and reset group at its middle, so the slice to the north cannot abut there. A routing channel
must be left above each slice for the spine branch that reaches that group. A slice placed mirrored
about the x axis (MX) has its pin group on the south edge, so two neighbouring slices can face each
other across one shared channel. The timing views do not change with the orientation.

The abstract obstructs M1 to M7 over the whole die except a strip of 0.301 um along the south edge,
below the lowest shape of the layout. M8 holds only the supply pins, so the chip can route on M8 between
them, and M9 is free.

3. Pins
=======

Each signal pin is 0.084 x 0.024 um on M4 at the west and east edges, or 0.024 x 0.084 um on M5 at the
north edge, on a pitch of 0.48 um. The pin groups are listed below, with the centre of the first and the
last pin of each group measured from the lower left corner of the die.

.. table:: Pin map (run 15 abstract, the same as those of runs 12 and 14)

   ==========================  =====  =====  =======================  ===========================
   Pins                        Edge   Layer  Position (um)            Function
   ==========================  =====  =====  =======================  ===========================
   lane0_data[31:0]            west   M4     y 69.660 to 85.980       lane 0 word
   lane0_marker                west   M4     y 78.300                 lane 0 frame marker
   lane_clk0                   west   M4     y 77.820                 lane 0 recovered clock
   lane0_rst_n                 west   M4     y 77.340                 lane 0 reset
   lane1_data[31:0]            west   M4     y 38.940 to 55.260       lane 1 word
   lane1_marker                west   M4     y 47.580                 lane 1 frame marker
   lane_clk1                   west   M4     y 47.100                 lane 1 recovered clock
   lane1_rst_n                 west   M4     y 46.620                 lane 1 reset
   lane2_data[31:0]            west   M4     y 8.268 to 24.588        lane 2 word
   lane2_marker                west   M4     y 16.908                 lane 2 frame marker
   lane_clk2                   west   M4     y 16.428                 lane 2 recovered clock
   lane2_rst_n                 west   M4     y 15.948                 lane 2 reset
   scan_clk                    north  M5     x 187.980                scan shift clock
   core_clk                    north  M5     x 188.460                core clock from the spine
   core_rst_n                  north  M5     x 188.940                core reset
   sym_valid                   east   M4     y 82.140                 symbols valid
   sym_type[1:0]               east   M4     y 81.180 to 81.660       word type
   sym_data[47:0]              east   M4     y 58.140 to 80.700       symbols or reply
   cfg_valid                   east   M4     y 39.708                 configuration word offered
   cfg_ready                   east   M4     y 39.228                 configuration word taken
   cfg_data[15:0]              east   M4     y 31.548 to 38.748       configuration word
   test_mode                   east   M4     y 10.236                 test mode
   scan_en                     east   M4     y 9.756                  scan enable
   scan_in[7:0]                east   M4     y 5.916 to 9.276         scan chain inputs
   scan_out[7:0]               east   M4     y 2.076 to 5.436         scan chain outputs
   VDD, VSS                    top    M8     section 4                supplies
   ==========================  =====  =====  =======================  ===========================

Bit 0 of each bus is its lowest pin, and the bits rise northwards on a pitch of 0.48 um. Each lane word
is split around its clock, marker and reset pins, with bits 15:0 below them and bits 31:16 above.
``make check-lef-pins`` reads the abstract back and compares each pin (name, direction, use, layer and
shape) with the final database. On run 15 it found the 197 ports equal.

4. Supply
=========

The supply pins are the slice's M8 straps, which run east-west over the whole core, from x 1.08 um to
375.84 um. There are nine of each net, 1.6 um wide, on a pitch of 10.8 um. The lowest VSS strap starts
at y 2.28 um and the lowest VDD strap at y 4.28 um. The chip joins them from its M9 straps, which run
north-south over the slice. All cells and macros are joined to these pins by the slice's grid, in which
the sign-off found no shape cut off on run 15.

The slice's drop is judged with the chip's M9 straps assumed at a pitch of 20 um for each net, VDD at
x = 5 + 20k um and VSS at x = 15 + 20k um from the west die edge. Each rail is then fed at 171 points,
the crossings of those straps with its nine M8 pins. The phase of the chip straps is not fixed yet. A
different phase moves the feed points along the M8 pins and can change the drop near the macros.

.. table:: Static drop of the slice alone (whole sign-off of run 15)

   ======  ==============  ===================  ================================
   Rail    Drop            Limit                Worst place
   ======  ==============  ===================  ================================
   VDD     8.5 mV, 1.35%   3% of 0.63 V         u_lms.u_hist0.u_macro
   VSS     8.2 mV, 1.31%   3% of 0.63 V         u_lms.u_hist1.u_macro
   ======  ==============  ===================  ================================

The figures assume ideal supplies at the feed points, the SS corner, the testbench workload in
functional mode, and the macros at 4 mW for each 1R1W macro and 3 mW for each single-port macro.
Both rails meet the limit. The requirement shares the 3% between the levels. The slice was designed
for 1.5%, and the chip grid and bumps must stay within what is left, which is 1.65% at the run 15
figures (the same as run 14's).

5. Clocks
=========

5.1 Clock insertion
-------------------

core_clk enters at the middle of the north edge and reaches its registers through the slice's trunk and
tree. The chip must balance its spine so that the clocks of the FEC decoder's registers arrive with the
mean core_clk arrival inside the slice, because the east port budgets count from that mean. The
insertion of each clock is given below from the clock tree arcs of the Liberty models
(min_clock_tree_path and max_clock_tree_path, rising edge), from the clock pin to the register clock
pins.

.. table:: Clock insertion from the pin, rising edge (run 27 Liberty models, make view-summary)

   ==========  ===========  ===========  ===========  ===========
   Clock       SS min (ps)  SS max (ps)  FF min (ps)  FF max (ps)
   ==========  ===========  ===========  ===========  ===========
   core_clk    218.2        282.7        136.9        185.5
   lane_clk0   95.0         109.7        58.5         67.5
   lane_clk1   94.5         107.6        58.2         66.2
   lane_clk2   96.2         111.3        58.2         68.7
   ==========  ===========  ===========  ===========  ===========

The figures carry no derate, because write_timing_model sets the derates of the constraints aside while
it writes a model (section 5.4). The models count no driving cell at the clock pins. The slice's clock
check drives each port with a BUFx4 and applies the late derate to all sinks, and on the final database
of run 27 it read 249.1 to 300.6 ps for core_clk at SS (skew 51.5 ps), within the 350 ps limit and the
300 ps target. The lane inputs count from their lane clock at the pin, so the die-to-die receiver needs
no balance against the lane trees.

scan_clk has no arc in the models, which are written in functional mode only. In shift it takes the core
tree through the clock mux beside the pins, with no port buffer, and its insertion at SS was 235.7 to
287.1 ps on the same database.

5.2 Lane clocks
---------------

Each lane clock must run at the core_clk frequency (1.25 GHz), locked to it in frequency. Its phase may
wander, and each elastic buffer absorbs 5 words (4.0 ns) of wander either way from the phase at which
the buffer started reading, or 4 words in a cycle in which a synchronizer resolves late. The lane word
and marker must be valid from 40 ps to 360 ps after the rising edge of their lane clock at the pin. The
three lanes may arrive up to 8 words apart at the pins.

5.3 Port timing in the models
-----------------------------

The models give each input a setup and a hold constraint and each output a delay, all counted from the
rising edge of the clock at its pin, so the insertion above is part of each figure. The worst
constraints of each input group are listed below.

.. table:: Input constraints at the pins (run 27 Liberty models, make view-summary)

   ===============================  ==========  ==============  =============  ==============  =============
   Ports                            Clock       SS setup (ps)   SS hold (ps)   FF setup (ps)   FF hold (ps)
   ===============================  ==========  ==============  =============  ==============  =============
   lane0_data, lane0_marker         lane_clk0   94.8            -28.5          30.0            4.3
   lane1_data, lane1_marker         lane_clk1   94.4            -25.4          29.7            4.6
   lane2_data, lane2_marker         lane_clk2   113.1           -38.4          35.0            -1.0
   cfg_data, cfg_valid              core_clk    89.5            143.3          7.1             116.0
   ===============================  ==========  ==============  =============  ==============  =============

The lane window of 40 ps to 360 ps therefore leaves at least 35.4 ps of hold margin (lane 1 at FF) and
326.9 ps of setup margin (lane 2 at SS). The configuration inputs must be held well after the core_clk
edge at the pin, because the slice's registers see that edge after its insertion. The output delays at
the smallest load of the tables (2.88 fF) are listed below. They are the first values of the tables,
which hold 5 fF of load that the chip does not add (section 5.4).

.. table:: Output delays at the pins (run 27 Liberty models, make view-summary)

   ===============================  ==========  ==============  ==============
   Ports                            Clock       SS (ps)         FF (ps)
   ===============================  ==========  ==============  ==============
   sym_data, sym_valid, sym_type    core_clk    371.9 to 476.7  226.5 to 271.2
   cfg_ready                        core_clk    422.3 to 423.7  256.4 to 256.4
   ===============================  ==========  ==============  ==============

scan_out has no arc in the models, because scan_en holds it at 0 in functional mode.

5.4 Models against flat timing
------------------------------

``make view-compare`` times the final database flat, with the SPEF and the functional constraints of the
views, in one OpenROAD session per corner, and compares each figure of sections 5.1 and 5.3 with the
models. The flat figures are counted as write_timing_model counts its arcs. Every input starts from an
arrival at zero at its pin with no slew, and the quantities are listed below.

.. table:: Arcs of the models and their flat figures

   ========================  ==================================================================
   Arc                       Flat figure, largest or smallest over the bits of a group
   ========================  ==================================================================
   setup constraint          data delay from the pin plus setup, less the early insertion of
                             the capture clock at that register, largest over the endpoints
   hold constraint           late insertion of the capture clock plus hold, less the data
                             delay, largest over the endpoints
   clock tree path           earliest and latest arrival of the rising edge at the register,
                             latch and macro clock pins
   clock to output           latest arrival at the pin with 2.88 fF on it, the first load of
                             the tables
   ========================  ==================================================================

The chip-top timer reads an output table at its own load plus the capacitance that the model gives the
pin, which is the slice's net behind the pin (0.1 fF to 8.65 fF in the models of run 15, the most at
cfg_ready). The model's
clock-to-output is therefore read at 2.88 fF plus that capacitance. The first values quoted in section
5.3 stand for a total of 2.88 fF, which for cfg_ready is less than its own net. The tables take the
chip's load at the driver, so they cannot hold the resistance of the slice's own wire to the pin
(1.85 kOhm at most, at cfg_ready, in run 15), which is worth 5.3 ps at 2.88 fF, and the comparison
therefore allows 5.5 ps on every figure. The scalar arcs are copies of flat figures and need no more.

write_timing_model sets the derates of the constraints aside while it writes a model, so the models
carry no OCV derate and the judged flat figures are taken without them. The chip top must apply its own
derate, and note that a derate of cell delays reaches the model's delay arcs but not its setup and hold
constraints. The flat figures with the derates of the constraints are printed beside the others. On
run 27 at SS the setup of cfg_data grows from 89.5 ps to 116.9 ps with them and the latest core_clk
insertion from 282.7 ps to 296.8 ps. At FF the hold of lane 1 grows from 4.6 ps to 11.1 ps, which
leaves 28.9 ps of the 40 ps window.

The differences of run 16 are listed below, model less flat. Run 16 rebuilt release 1.0 (commit 112500e)
from a clean checkout, and its SS and FF models are equal byte for byte to the committed ones of run 15.

.. table:: Models against flat timing (run 16, make view-compare, tolerance 5.5 ps)

   ===============================  ===============  ===============  ===============
   Figures                          SS (ps)          FF (ps)          Result
   ===============================  ===============  ===============  ===============
   input setup and hold, 4 groups   0.0              0.0              PASS
   clock insertion, 4 clocks        0.0              0.0              PASS
   sym_data, sym_valid, sym_type    +7.8 to +8.2     +4.0 to +4.1     FAIL at SS
   cfg_ready                        +7.5 to +8.4     +5.2 to +5.3     FAIL at SS
   ===============================  ===============  ===============  ===============

The output delays of the models are late by the delay of each driver over 5 fF, the set_load of the
functional constraints. flow/timing_view.tcl reads the SPEF again after the constraints, so that the
load reaches the reduced nets, and then reports slack, which builds those nets with the 5 fF.
write_timing_model sets the port loads aside, but the nets that are already reduced keep them. With
7.88 fF on each output (2.88 fF plus 5 fF) the flat figures of run 16 lie within 1.8 ps of the models at
SS. As the chip top reads them, the output delays of the committed models of release 1.0 are therefore
pessimistic by 7.5 ps to 8.4 ps at SS and 4.0 ps to 5.3 ps at FF. flow/timing_view.tcl now writes the
model before any report. The SS and FF models that it wrote from run 16's final database passed
``make view-compare``: all 40 rows lay within the tolerance, the largest difference being that of
cfg_ready at FF, -2.7 ps. The committed models are now those of run 27 (release 1.3), written by the
same script. ``make view-compare`` on run 27's final database passed with all 40 rows within the
tolerance: inputs and clock insertion 0.0 ps apart, sym_data, sym_valid and sym_type -0.2 ps to
-1.2 ps, and cfg_ready -1.1 ps to -1.3 ps, the largest difference (output max at SS). ``make view-compare-bad`` shows the comparison failing on a model whose lane
1 setup arcs are moved by 50 ps and on a flat report that stops before its end.

6. Resets
=========

Each domain has its own reset pin, active low. A reset is asserted asynchronously and released through a
two-stage synchronizer on the domain's clock, so the clock of a domain must run for its reset to be
released. The other registers take the reset synchronously from the synchronizer's output, so the clock
must also run while the reset is asserted. At power-up the testbench holds the lane resets for 12.3 ns
and core_rst_n for 8 core cycles longer, with all clocks running.

The resets may be released in either order. The testbench releases the lanes first at power-up, and in
its lane reset run it releases each lane while the core runs. The receiver starts in ALIGN and waits
there until all three buffers run, so it leaves ALIGN only after the last release. cfg_ready rises at
the third core_clk edge after core_rst_n rises, or the fourth when the rise comes close to an edge, and a
word offered from then on is taken. A lane
reset alone, at any time, returns the receiver to ALIGN, and sym_valid falls until the next LOCK. After
the last release the receiver reaches LOCK within one estimate (9,302 cycles, or 9,120 when the Y phase
sum is too small) and one ACQUIRE, which
took at most 4,000 cycles in the reference model.

7. Configuration and the FEC decoder
====================================

7.1 Packets
-----------

The FEC decoder configures the slice through cfg_data, cfg_valid and cfg_ready on the east edge. A word
is taken in every cycle in which cfg_valid and cfg_ready are both 1. A packet starts with a header word,
opcode in bits 15:12 and register address in bits 11:0. A WRITE (0x1) is followed by data bits 31:16 and
then 15:0, and a READ (0x2) is the header alone. One packet is handled at a time, and cfg_ready stays 0
after the last word of a packet until its reply has left.

Replies return inline on the symbol bus, at most 16 cycles after the last word of their packet. A
successful READ returns a REPLY_HIGH word (sym_type 01) and then a REPLY_LOW word (sym_type 10). A
WRITE, or a failed READ, returns one REPLY_STATUS word (sym_type 11). The reply field is in sym_data
bits 47:32.

7.2 Duties of the FEC decoder
-----------------------------

The decoder must meet the following rules.

.. table:: FEC decoder duties

   =======================================  ============================================================
   Rule                                     Reason
   =======================================  ============================================================
   take two symbols from every word while   a reply word still carries both symbols, at 4-bit soft
   sym_valid is 1, whatever sym_type says   values in bits 31:0
   write CONTROL.YTURN after every entry    Y can lock on any of four quarter turns, and only the
   to LOCK                                  decoder can tell which one, for example from its frame
                                            alignment word
   ignore symbols while sym_valid is 0      outside LOCK the symbol bits are zero
   allow for the X error floor              section 8
   =======================================  ============================================================

The decoder can follow the receiver state in the STATE field of the STATUS register (LOCK is 4), and the
rising edge of sym_valid marks each entry to LOCK. The registers are specified in the ports, packets and
registers specification.

8. Limits of the function
=========================

The design review records two properties of the function that the chip and the FEC decoder must accept.
They are listed below.

.. table:: Stated limits of the function

   =====  =================================================  =====================================================
   Id     Limit                                              Figures
   =====  =================================================  =====================================================
   M1     X has a symbol error floor without noise at 2      with HILBERT_TAPS 24, 3.2e-3 on an aligned channel
          samples per symbol, because the Hilbert phase      and 8.6e-3 on a steady one with least-squares taps
          error is scaled by the carrier. Y is free of       (datapath specification, section 4.2), and 1.0e-2
          errors.                                            to 1.2e-2 with the loop at 112 krad/s (LMS loop
                                                             specification, section 5.6). X is bounded at
                                                             5.0e-2 with HILBERT_TAPS 16 to 24, and at 1.0e-1
                                                             with 12 and 14.
   M2     The LMS loop follows a polarization rotation of    acquires and holds lock at 112 krad/s, and follows
          up to 112 krad/s. 1 Mrad/s is not reached.         up to 150 krad/s once locked at the default steps
                                                             with HILBERT_TAPS 16 or more. With 12, 2 of 40
                                                             runs at 150 krad/s gave one Y error in 80,000
                                                             symbols (LMS loop specification, section 5.6)
   =====  =================================================  =====================================================

Both figures come from the reference model, not from a run of the layout.

9. Test mode and scan
=====================

test_mode and scan_en must be held at 0 in functional mode. In scan shift both are 1 and static. The
core clock mux then passes scan_clk, each lane clock mux passes the core tree, the reset synchronizers
are bypassed, and the scan flops take their scan inputs. The chains are listed below.

.. table:: Scan chains (final netlist of run 15)

   ===========  ==================  ===================  ========  ==========
   Chain        Input               Output               Flops     Inverting
   ===========  ==================  ===================  ========  ==========
   0            scan_in[0]          scan_out[0]          1,727     yes
   1 to 7       scan_in[1] to [7]   scan_out[1] to [7]   1,726     no
   ===========  ==================  ===================  ========  ==========

The chains shift at 100 MHz on scan_clk (10 ns) with a tester budget of 2 ns each way at scan_in and
scan_out. The scan flops are SDFH cells, whose output is QN, so a chain inverts once at each flop. A
lockup latch (DLLx1, named scan_lockup_*) stands wherever a chain passes from one clock tree to another,
23 in all in run 25, and these add no shift cycle. scan_out is gated by scan_en and stays 0 in
functional mode. The scan shift simulation of the run 27 final netlist shifted a pattern through all eight chains (1,731 and 1,732 flops) and passed. Hold in shift
mode is met at every corner of run 27's sign-off (worst +9.9 ps at FF in the flow's own timing after
the routed ECO, and the sign-off's worst hold +9.9 ps in shift and +9.9 ps in func). The
synchronizer inputs, which missed by 4.1 ps in run 14, held at least +17.4 ps at FF in run 15; their
figure in run 27 was not read apart.

With test_mode at 1 and scan_en at 0 the whole slice runs on scan_clk. Only the shift mode is signed off
in test, and capture timing is not judged.

10. Status of the views
=======================

``make views`` ran on the final database of run 27 (release 1.3), with 4 threads a session. The
three models were committed from this build (3df2ac1), and the abstract came out equal to run 26's.
The results are listed below.

.. table:: Runs on the views of run 27, and earlier runs where named

   ======================================  ======================================================
   Item                                    Result
   ======================================  ======================================================
   make check-lef-pins                     PASS, 197 ports equal (run 27)
   make check-lef-pins-bad                 the check fails on a missing LEF and on a LEF with
                                           sym_valid moved by 0.48 um (run 12)
   signoff rebuilt on these views          PASS, the abstract and the three models (release
                                           sign-off of run 27)
   two runs of make views                  LEF, Liberty, netlists and SDC equal byte for byte,
                                           SPEF equal apart from its date line (run 12, with 8
                                           and 4 threads); not repeated on runs 15 and 25 to 27
   SPEF against the sign-off extraction    equal at SS and FF apart from the date line (run 12);
                                           not repeated on runs 15 and 25 to 27
   timing of the views at the chip top     not run
   make view-compare                       PASS on the models of run 27, 40 rows within 5.5 ps,
                                           largest -1.3 ps (section 5.4); FAIL at SS on the
                                           models of release 1.0, output delays 7.5 ps to 8.4 ps
                                           late, and PASS on those that the corrected
                                           flow/timing_view.tcl wrote (run 16)
   make view-compare-bad                   the comparison fails on lane 1 setup arcs moved by
                                           50 ps and on a stopped flat report (run 16)
   ======================================  ======================================================

The slice is signed off: the release sign-off of run 27 (release 1.3, commit 474ec69) ended in
SIGNOFF PASS with nothing open, and the views above are those of that build.
