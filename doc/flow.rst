.. ------------------------------------------------------------------
.. flow.rst : implementation flow, floorplan and clocking
.. ------------------------------------------------------------------

==========================================
kkrx_slice implementation flow
==========================================

The slice is implemented flat, as one level, by the project's own Yosys and OpenROAD scripts in
flow/, one script per stage, driven by make. Every stage reads the checkpoint of the stage before it
and writes its own database, logs and reports under build/kkrx_slice/. The kit is ASAP7 as
installed with OpenROAD-flow-scripts, and no kit file is copied into the repository.

1. Stages
=========

The stages run in the order below. A stage reruns only when the content of one of its inputs
changes. Its stamp file holds a SHA-256 hash of the input files and of the sections of
flow/settings.tcl that the stage reads, so a new date alone causes no rerun. Every OpenROAD stage
runs with 8 threads.

.. table:: Flow stages

   ==============  ==================  ==============================================  ==================
   Target          Script              Work                                            Writes
   ==============  ==================  ==============================================  ==================
   synth           synth.tcl           Yosys synthesis of rtl/\*.sv at the SS corner   synth.v
   scan            scan.tcl            plain flops replaced by scan flops              scan.odb
   floorplan       floorplan.tcl       outline, macros, pins, rows, taps               floorplan.odb
   pdn             pdn.tcl             power grid, supply check                        pdn.odb
   global_place    global_place.tcl    constraint check, timing-driven placement       global_place.odb
   stitch          stitch.tcl          eight scan chains, scan_en and test_mode trees  stitch.odb
   place           place.tcl           repair, legalization, placed timing, picture    place.odb
   cts             cts.tcl             trunk, taps, trees, balancing, repair           cts.odb
                   shift_hold.tcl      hold repair in shift                            cts.odb
   global_route    global_route.tcl    global routing, repair on routed parasitics     grt.odb
   eco             eco.tcl             names, repair on global routes                  eco.odb
   route           route.tcl           detailed routing                                route.odb
   route_eco       route_extract.tcl   extraction of the detailed routes               route_eco_before.spef
                   route_eco.tcl       repair, timing of both modes                    route_eco.odb
   final           final.tcl           filler, final database and DEF, picture         final.odb
   gds             gds.py              GDS stream and merge with the cell layouts      final.gds
   ==============  ==================  ==============================================  ==================

Four more targets serve checking. ``make ci-flow`` runs the stages through global placement and
stitching, then the floorplan check of section 10. It fails on an unconstrained endpoint, a register
with more than one clock, a constraint that matches no object, an unconnected supply or a macro off
its place. ``make check-floorplan`` runs the floorplan check on the placed database, ``make early``
runs the early sign-off on it, and ``make ir-estimate`` runs the drop estimate of section 5.
``make times`` prints the run time of every stage. HILBERT_TAPS is passed from make to synthesis
(default 24). ``make ci`` runs the sign-off function checks and the layout side (``ci-flow``, then
the early sign-off of the stitched database) side by side, each with its own log in build/ci/.
``make signoff`` builds every stage from the sources to the GDS, writes the sign-off feed points,
runs the whole sign-off, and then the own checks on the final database (clocks, Gray buses, loop
latency, SLVT share, elastic-buffer occupancy, port-to-port paths, scan shift and four-state
simulation). It runs outside CI. ``make views`` writes the hand-off views of the integration notes.

2. Clocks and constraints
=========================

2.1 Clocks
----------

The constraints are written in ps and fF, the units of the ASAP7 Liberty files. There are two files,
one for each mode, and constraints/common.tcl holds the derates that both use.

.. table:: Clocks

   ==========  ==========  ===========  =====  ===================================================
   Clock       Port        Period (ps)  Mode   Registers
   ==========  ==========  ===========  =====  ===================================================
   core_clk    core_clk    800          func   all but the lane write sides, through the core mux
   lane_clk0   lane_clk0   800          func   write side of lane 0, through its lane mux
   lane_clk1   lane_clk1   800          func   write side of lane 1
   lane_clk2   lane_clk2   800          func   write side of lane 2
   scan_clk    scan_clk    10000        shift  every register, through the core and lane muxes
   ==========  ==========  ===========  =====  ===================================================

Every clock has an uncertainty of 24 ps for setup and 10 ps for hold. Cell and net delays are derated
by 5% early and late. The six SRAM macros have a typical view only, so their cell delays are derated
by 10%. Clocks are ideal until the clock tree is built. A later stage sets ``clock_tree_built`` to 1
and reads the SDC again, which makes every clock propagated and moves the east port budgets onto the
mean clock arrival (section 2.3).

2.2 Modes
---------

The mode is set by case analysis on test_mode and scan_en, as listed below.

.. table:: Modes

   ======  =========  =======  ==============================================================
   Mode    test_mode  scan_en  Clock path
   ======  =========  =======  ==============================================================
   func    0          0        each mux passes its own clock, scan flops capture D
   shift   1          1        core mux passes scan_clk, each lane mux passes the muxed core
                               clock, reset synchronizers are bypassed, scan flops take SI
   ======  =========  =======  ==============================================================

Each clock mux is a kit AO22 cell. The timer does not see that test_mode = 0 holds off the core clock
half of a lane mux, so in func mode the arc from B1 to Y of each lane mux is disabled. Without that,
1,770 lane registers are clocked by core_clk and lane_clk\ *N* together.

2.3 Port budgets
----------------

Lane inputs count from their lane clock at the pin. East ports count from the mean arrival of
core_clk at the registers, which the chip balances. In func mode the scan ports share the budget of
the configuration ports beside them. Before the tree is built, the signoff helper
``at_mean_arrival`` returns the clock alone. Afterwards it adds the register nearest the mean arrival
as reference pin. Every input is driven by BUFx4_ASAP7_75t_R and every output carries 5 fF.

.. table:: Port budgets

   ======================================  =====  =====================  ========  ========
   Ports                                   Mode   Reference              Max (ps)  Min (ps)
   ======================================  =====  =====================  ========  ========
   lane\ *N*\ _data, lane\ *N*\ _marker    func   lane_clk\ *N* at pin   360       40
   cfg_data, cfg_valid                     func   core_clk, mean         360       0
   sym_data, sym_valid, sym_type           func   core_clk, mean         320       0
   cfg_ready                               func   core_clk, mean         320       0
   scan_in                                 func   core_clk, mean         360       0
   scan_out                                func   core_clk, mean         320       0
   scan_in, scan_out                       shift  scan_clk, mean         2000      0
   functional inputs and outputs           shift  scan_clk, mean         2000      0
   ======================================  =====  =====================  ========  ========

2.4 Exceptions
--------------

The lane clocks have no fixed phase to core_clk, so every path between them is a crossing. Each
crossing keeps a maximum delay measured without clock latency, and its hold check is removed. No path
is false for setup, and there are no clock groups. The bounds are listed below.

.. table:: Crossing and reset bounds

   ==========================================  ============================  =========  ===========
   From                                        To                            Bound      Mode
   ==========================================  ============================  =========  ===========
   lane_clk\ *N*                               u_lane\ *N*.u_sync_write_     600 ps     func
                                               pointer.stage1
   core_clk                                    u_lane\ *N*.u_sync_read_      600 ps     func
                                               pointer.stage1
   lane_clk\ *N*                               core_clk, other paths         800 ps     func
   core_clk                                    lane_clk\ *N*, other paths    800 ps     func
   core_rst_n, lane\ *N*\ _rst_n               any                           800 ps     func
   core_rst_n, lane\ *N*\ _rst_n               any                           2000 ps    shift
   ==========================================  ============================  =========  ===========

The Gray pointer buses are bounded at 600 ps from the source register to the first synchronizer
stage, the limit of the specification. The other crossings are buffer words, read only after their
write pointer has passed both synchronizer stages, and levels that cross through synchronizers, so
one core period bounds them. The first stages are found by name among the registers of the receiving
clock, and the SDC stops with an error when one is missing.

3. Synthesis
============

Synthesis reads every file of rtl/ with read_slang, flattens the design and maps it to the LVT, RVT
and SLVT libraries of the SS corner. Adders are built with the Kogge-Stone carry map and multipliers
with Booth encoding, in place of the kit's map onto FAx1 and HAxp5 cells. ABC runs once, after flop
mapping, with the passes of the OpenROAD-flow-scripts speed script and a delay target of 550 ps in
every mapping and sizing pass. ABC maps for delay down to the target and recovers area only above
it, so a short stage stays short. Without a target it maps every stage up to the depth of the slowest
path of the design. The target is the 800 ps period less 24 ps of uncertainty, 40 ps of derate, about
100 ps of clock-to-output and setup, and about 85 ps for the wires of placement. LVT is named first,
so flops and buffers are LVT, and ABC picks SLVT only where the target needs it.

Register arrays are mapped to one flop per word before generic synthesis, so no array is widened
and every flop keeps the RTL index (u_recon.history[24][9]). Each synchronous reset then gets an AND
or OR cell of its own in front of its flop, which ABC never sees. In run 12 ABC had folded the
one-step clear of a lane write pointer into a gate that reads the flop's output twice, so a gate-level
simulation kept the unknown of power-up through the clear. DFFHQx4 and DFFLQx4 are excluded, because
they have no scan twin. Every other flop maps to DFFHQN\ *x* or DFFLQN\ *x*, whose scan twins
SDFH\ *x* and SDFL\ *x* have the same QN output. Before flop mapping, each flop takes the name of its
register bit, and the net it drives takes the cell type as a suffix, so that equivalence pairs every
register by name. A flop on a bit of a bus port would so take the port bit's name (sym_data[27]),
which the layout also gives the port's net. A SPEF reader then takes the net's nodes
(sym_data[27]:6) for pins of the flop: in run 13 the sign-off extraction lost the coupling of all
50 sym_data and sym_type nets that way, and the power and ir checks stopped on it. Such a flop is
named with the register suffix ahead of the index (sym_data_reg[27]). The scan stage then rebuilds each flop on its twin under the same name, with SE on
scan_en. OpenROAD's own scan replacement crashes on ASAP7, so this is
an odb script. It runs before the floorplan, so that the core is sized from the scan netlist. Until
the chains are stitched, SI is tied to the flop's own QN. The eight flops of the reset synchronizers
have an asynchronous clear and stay plain flops.

After global placement the flops are stitched into eight chains whose lengths differ by at most one.
The scan ports lie on the east edge, so each chain takes one band of rows, one eighth of the flops
counted from the south, and walks west along the upper half of the band and back east along the
lower half. Both ends of every chain then lie near the ports. The bands go to the ports in the order
of their height. In each half the lane registers are walked lane by lane at the western turn, so a
chain changes clock tree only twice for each lane that it meets. A lockup latch (DLLx1_ASAP7_75t_L,
on the clock of the flop before it) is placed wherever a chain passes from one clock tree to the
next, so a chain can cross trees whatever the skew between them. No chain ends on the first stage of
a synchronizer. Each scan_in port drives its chain through a BUFx4. The port buffer of each scan_out
port, which the RTL ties low, takes an AND2 of the last flop and scan_en, which holds scan_out at 0
in func as the RTL does.

An earlier order took chunks of one walk from west to east. Two chains then started more than
300 um from their scan_in ports, and in func mode, where scan_in has the configuration budget of
360 ps, those paths missed by up to 222 ps once the clock tree was built.

4. Floorplan
============

4.1 Outline
-----------

The outline was frozen with the RTL (commit 9d35cba) from the area of run 12's scan netlist at 52%
utilization, and the floorplan takes it from flow/settings.tcl. The die has the 4:1 outline, long
side east-west, and the core sits inside it with a margin of 1.08 um, four rows, on every side.
The floorplan still reports the utilization, and the floorplan check fails when the cells of the
scan netlist no longer fit the core outside macros and channels at the placement density of 0.62.

.. table:: Outline

   ==================================  ==================
   Item                                Value
   ==================================  ==================
   die                                 376.92 x 94.23 um
   core                                374.76 x 92.07 um
   cells of the scan netlist, run 13   15,816.9 um2
   six macros                          1,882.7 um2
   utilization at the start, run 13    51.3%
   ==================================  ==================

4.2 Regions and macros
----------------------

The regions of the plan follow the data flow from west to east. The plan gives their x positions
for a 254 um core, and flow/settings.tcl holds them scaled to the frozen core, by
374.76 / 254 = 1.475, in um from the core's west edge. The table places each macro by its instance
name in its region, against the core edge named there, so no row shorter than 14 um forms beside
it.

.. table:: Regions of the frozen core

   ==============  ==========================================================
   x (um)          Content
   ==============  ==========================================================
   0 to 51.6       lane front ends, lane 0 north, lane 1 middle, lane 2 south
   51.6 to 110.7   capture macros against the north edge, ln tables below
   110.7 to 191.8  Hilbert FIR, exponent, sine, Stokes estimator
   191.8 to 317.2  LMS loop, history macros against the south edge
   317.2 to 374.8  framer and configuration, tap store against the south edge
   ==============  ==========================================================

Every macro has its pins on M4 along its west edge. The macros are placed R0 (MX is also accepted),
so the pins face west, towards the logic that feeds them. A channel of 4 um is kept west of each
macro by a placement blockage. The rows stop 4 um from both sides of a macro and 2 um from its top
and bottom edge, so the row-end caps stay clear of the channel. The three capture macros
(8.36 x 42.0 um) need 3 x (4 + 8.36) = 37.08 um of their 59.1 um region, and leave 49 um of rows
below them. The two history macros (8.36 x 28.0 um), 24.72 um with their
channels, are centred under the LMS region, where the gradient logic sits. The tap store
(16.72 x 21.6 um) starts at the west end of the last region, which leaves room for the framer east
of it.

Every macro pin is a 24 nm M4 stub. The router reaches such pins only on M4 tracks and with the
macro's west edge 6 nm past an M5 track, so each macro is moved from its place by less than one
pitch: east to that phase, and away from its core edge until its signal pins lie on M4 tracks
(24 nm north on the south edge, 30 nm south on the north edge). The floorplan check fails on a
macro pin off its track, which make check-floorplan-bad shows on a copy with the tap store moved
12 nm.

.. table:: Macro placement of run 13 (lower left corner, die coordinates)

   ============================  ==================  ======  ====================
   Instance                      Macro               Orient  Place (um)
   ============================  ==================  ======  ====================
   u_capture.u_ram0.u_sram       fakeram7_256x32     R0      56.706, 51.120
   u_capture.u_ram1.u_sram       fakeram7_256x32     R0      69.090, 51.120
   u_capture.u_ram2.u_sram       fakeram7_256x32     R0      81.522, 51.120
   u_lms.u_hist0.u_macro         fakeregfile_64x64   R0      247.266, 1.104
   u_lms.u_hist1.u_macro         fakeregfile_64x64   R0      259.650, 1.104
   u_tapstore.u_ram.u_sram       fakeram7_128x64     R0      322.338, 1.104
   ============================  ==================  ======  ====================

4.3 Rows and taps
-----------------

Rows use the asap7sc7p5t site. TAPCELL_ASAP7_75t_L serves as tap and row-end cap, with taps every
25 um, inside the kit's 30 um. Tracks are the kit's.

4.4 Pins
--------

Pins are placed by script, each group centred at a point of its edge with one pin every 0.48 um on
the layer's track grid. Pins on the west and east edges are on M4 and those on the north edge on M5.

.. table:: Pin groups

   ========================================  ======  ===================================================
   Group                                     Edge    Place
   ========================================  ======  ===================================================
   lane0_data, lane0_marker, lane_clk0,      west    centred at 5/6 of the core height, lane_clk0 in
   lane0_rst_n                                       the middle of its group
   lane 1 group                              west    centred at 1/2 of the core height
   lane 2 group                              west    centred at 1/6 of the core height
   scan_clk, core_clk, core_rst_n            north   centred at the middle of the die, core_clk in the
                                                     middle
   sym_valid, sym_type, sym_data             east    centred at 3/4 of the core height
   cfg_valid, cfg_ready, cfg_data            east    centred at 3/8 of the core height
   test_mode, scan_en, scan_in, scan_out     east    from 1 um above the south core edge upwards
   ========================================  ======  ===================================================

4.5 Routing layers
------------------

Signals are routed on M2 to M7 and clocks on M4 to M7, within the specification's M1 to M7. M1 carries
only the cells' own pins and the rails. M8 carries the power pins.

5. Power grid
=============

The grid has rails on M1 and M2 in every row, straps on M5 and M6, and straps on M7 and M8. Its pins
are the M8 straps, which run east-west along the slice, so that the chip's M9 straps, at least every
20 um, cross every one of them. Each macro has a grid of its own over it, with dense M5 and M7 straps
that take the current of its M4 supply bars up to the M8 pins.

.. table:: Power straps

   =====  ==========  ============  ==========  ===========  ===========
   Layer  Direction   Width (um)    Pitch (um)  Pair gap     Offset (um)
   =====  ==========  ============  ==========  ===========  ===========
   M1     horizontal  0.018         0.54        rows         0
   M2     horizontal  0.018         0.54        rows         0
   M5     vertical    0.120         5.4         0.072        0.300
   M6     horizontal  0.288         5.4         0.096        0.513
   M7     vertical    0.544         10.8        0.160        1.000
   M8     horizontal  1.600         10.8        0.400        2.000
   =====  ==========  ============  ==========  ===========  ===========

The macro grid is listed below. Its straps start at the macro's lower left corner, and its vias join
M4 to M5, M5 to the core M6 straps, M6 to M7 and M7 to the core M8 pins. The grid has no halo,
although the placement keeps one, because pdngen cuts the core M5 and M7 straps back to the grid's
halo, and the row beside a macro then lost its M5 straps. Where a core M6 strap overhangs a history
macro's edge, pdngen would join it to M5 with arrays of the small VIA56 cut, which is narrower than
the M6 strap and breaks the deck's V5.M6.AUX.2, so those two crossings are left without a via.

.. table:: Straps over the macros

   =====  ==========  ============  ==========  ===========  ===========
   Layer  Direction   Width (um)    Pitch (um)  Pair gap     Offset (um)
   =====  ==========  ============  ==========  ===========  ===========
   M5     vertical    0.312         1.2         0.288        0.300
   M7     vertical    0.544         2.16        0.536        0.300
   =====  ==========  ============  ==========  ===========  ===========

In run 12 the macros' M4 bars reached the grid only through the one or two core M5 straps that
crossed each macro, with two V5 cuts each, and the sign-off drop was 3.75% on VDD and 3.54% on VSS at
u_lms.u_hist1. On run 12's final database with its grid rebuilt by the present script, the sign-off
ir check gave 1.35% (8.5 mV) on VDD and 1.31% (8.2 mV) on VSS. The straps block 12.3% of the M5
tracks, 15.6% of M6 and 15.4% of M7, against 8.5%, 15.6% and 12.9% before, and a global route of
run 12's clock tree database had no overflow with either grid. ``make drop-map`` draws the drop of
both rails from a sign-off run's ir folder with flow/drop_map.py.

At SS the supply is 0.63 V, so the design target of 1.5% of own drop is 9.5 mV per rail. The
other half of the 3% limit is left to the chip grid and bumps, whose drop adds to the slice's.
The rails carry the current of one row each way to the nearest M5 strap, at most 2.7 um away, and
every upper layer in turn collects it over one pitch of the layer above. The M8 pins, 1.6 um wide,
run the full length of the slice and meet the chip's M9 straps at least every 20 um.

``make ir-estimate`` feeds the grid on its M8 pins and loads it with the vectorless power of the
placed cells. The figures below are estimates. The clock tree is not built yet, the activity is the
timer's default, and the macros draw only what their typical Liberty gives, not the 4 mW and 3 mW of
the specification.

.. table:: Drop estimate of the placed design of run 07

   ======  ==========  ===============  ==========================================
   Net     Power (mW)  Worst drop (mV)  Worst place
   ======  ==========  ===============  ==========================================
   VDD     11.9        4.04 (0.64%)     core clock mux, which drives every core
                                        register until the tree is built
   VSS     11.9        3.13 (0.50%)     core clock mux
   ======  ==========  ===============  ==========================================

More than 10 um from any clock mux the worst VDD drop is 0.8 mV. The margin to 9.5 mV is left for
the clock tree and the macros. The sign-off drop check, with the workload's activity and the macro
powers, is the measure.

The vias between M6 and M7 are placed at a cut pitch of 0.078 um in both directions. The default via
array puts V6 cuts 34 nm apart, below the 45 nm of the kit's rules. check_power_grid runs on VDD and
VSS at the end of the stage and stops the flow on any shape that is not joined to the pins.

6. Placement
============

Placement reads the SS Liberty files of all three threshold flavours and the macros' typical views,
and the func SDC. Wires are estimated with the kit's layer values, except clock nets, which are
estimated on M5 rather than by the platform's average. Global placement is timing-driven at a target
density of 0.62, and the ports are buffered before it, except scan_clk. scan_clk is no clock in func,
so port buffering gives it a buffer, whose delay would come on top of every insertion in shift, and
that buffer is removed again. After stitching, every tie net is split so that each load has its own
tie cell. The stitch stage has built the trees of scan_en and test_mode (section 6.1), whose ports
get a port buffer each, and repair_design then fixes slew, capacitance and fanout with both
signals freed from case analysis. A setup repair sizes and buffers the few paths on which a weak scan
flop drives a long wire, and detailed placement legalizes the cells. No repair of the flow clones
gates, because in run 12 repair cloned the capture clock gate and the clone drove 32 flops with no
tree below it. The tree builder clones gates too (section 7.1). Timing is reported at SS with the derates and the uncertainty of section 2, with
ideal clocks. Hold repair is left to the stage after the clock tree.

6.1 Test signal trees
---------------------

scan_en reaches every scan flop, the ICG test enables and the scan_out gates, and test_mode the
clock muxes and the reset bypasses. The stitch stage groups each signal's loads by scan band and by x
within the band, places a BUFx8 leaf buffer at each group's centroid (at most 48 loads within 20 um),
and runs a trunk of BUFx8 buffers every 75 um along each band from a BUFx12f root beside the port.
The root and trunk nets are dont-touch, so later repair does not rebuild them. In run 13 scan_en has
40 trunk and 297 leaf buffers and test_mode 20 and 8. Every scan_out port is driven through a BUFx4
port buffer behind its AND gate. On run 12's placement the worst SE slew at SS after the place
stage fell from 173.9 ps to 116.9 ps with these trees.

7. Clock trees
==============

7.1 Core trunk and taps
-----------------------

The core clock mux sits beside the core_clk and scan_clk pins, and a BUFx16f root buffer below it
drives the trunk. The trunk runs east-west along the middle of the core to eight tap buffers
(BUFx16f, SLVT), and is buffered as a tree of its own: the root drives a centre buffer on the
trunk line below it, which drives one buffer for each half of the taps, at the middle of that
half's span (x 100.9 and 260.5 um in run 21), and each of these drives its four tap buffers. Up to run 20
the root drove the eight taps over one net, which the tree builder's wire repair cut into a chain
of two buffers at x 196 um: on run 20's tree at SS, with the placement estimate, the tap inputs
arrived from 98.7 ps (tap 4, beside the chain) to 164.0 ps (tap 0, 149 um west of it, with 138 ps
of slew), and the balancing (section 7.2) delayed every other branch towards tap 0's tree, to a
target of 292.2 ps. With the buffered trunk on the same placement (run 21) the tap inputs arrived within
139.8 to 150.4 ps, and the latest branch before balancing was tap 7 at 284.3 ps, whose tree has
one level more than the others. Below the trunk the tap trees are alike, about 100 ps from the tap
buffer's output to the registers. A path between two taps of one half now also shares the trunk
down to that half's buffer, which the timer credits back as common path.

The core sinks are sorted by x and cut into eight groups of equal count, and each tap sits at the
median x of its group and takes all of it. The west of the core holds few core registers, so the
taps are not evenly spaced. The tree builder gives a tap one buffer level more (1, 4, 8 and 68
buffers, against 1, 8 and 67) where its sinks span more than about 50 um in x, and such a tap sets
the balancing target. In run 21 that was tap 7, whose equal share spanned 69 um at the east end
(284.3 ps, 10.6 ps above the next). Run 22 limited the end taps to 50 um and let the six inner
taps share the rest: tap 7 then took 477 sinks and the inner taps 1,476 each, tap 3 (52.8 um) took
the extra level instead, and tap 4 arrived latest without one (target 285.7 ps). Caps of 56 and
60 um, tried on the same placement, also gave tap 3 the extra level. The equal shares were kept.

.. table:: Taps of run 14

   ===  ======  ======
   Tap  x (um)  Sinks
   ===  ======  ======
   0    45.3    1,333
   1    89.6    1,333
   2    115.7   1,333
   3    156.5   1,334
   4    202.8   1,333
   5    245.3   1,333
   6    290.6   1,333
   7    316.4   1,334
   ===  ======  ======

The trunk nets carry a non-default rule of double spacing at the minimum width on M4 to M7. A double
width, as in run 12, breaks the kit's rule against widths that are even multiples of the minimum
(M4.W.3), and its wide wires left the router's Rect Only markers. The clock muxes and gates are
instantiated as RVT cells in the RTL and are swapped to LVT, and the two gates to ICGx4, because
each drives the root of a tree of up to 1,224 sinks. A gate whose sinks lie in groups more than
60 um apart gets a copy of itself on the same enables for each further group, with a gated net and a
tree of its own: the capture gate's registers lie at x 45 to 134 um by the capture memories and at
x 308 to 316 um by the reply path, and one tree over both arrived about 60 ps after the taps in a
trial of run 14. Each gate is placed at the centre of its sinks' bounding box, and its feed buffer
sits beside the root and drives a wire of its own to the gate,
so that the gate waits neither for the trunk nor for a tap's tree. Fed from the trunk, the gated
branches were the latest branches in run 12 and in the trials of run 13 (its record), and every tap
was delayed to meet them.

In shift each lane mux takes its clock from a buffer beside the root, on a wire of its own to the
west end. The tree builder is given the eight tap nets, the two gated nets and the three lane mux
outputs, and builds below each of them with sink clusters of 20 and 30 um. It clones the driver of
a listed net whose loads lie in groups further apart than its longest wire, and the clone's net gets
no tree: in run 13 it cloned the capture gate, whose clone drove 29 registers alone, and 13 of their
clock pins had 60.8 ps of slew at TT against 60 ps. It leaves a fixed driver alone, so the gates are
locked while the trees are built, and the stage stops if a clone appears. The tap buffers stay free,
since the tree builder moves them towards their sinks; locked at their median x, the four west taps
arrived 30 to 40 ps later in a trial on run 13's placement. The SRAM clock pins are
taken off their nets before the tree is built. Afterwards each gets a BUFx8 driver of its own on
the net above the nearest leaf buffer of the tree that clocked it, so that it arrives one buffer
below that net, as the registers of the leaf do. Hung on a leaf with others, a macro pin of 25 fF
arrived up to 130 ps after the registers, and hold repair padded every macro input for that
lateness (2,082 of the 3,285 hold buffers of run 12's tree stage).

The tap store memory has a clock gate of its own (section 11.2), whose output clocks that memory
alone. The gate sits beside the memory's clock pin, with a feed from the root like the register
gates, no tree below it, and its branch is balanced with the others. Hung on a leaf buffer's input
net, as in run 17, the memory's clock pin arrived 50 ps after the latest register (339.5 ps, skew
95.2 ps at SS, routed). Hung two levels higher, in a trial on run 17's placement, the gate sat on
tap 7's root net, whose wire then reached the memory: tap 7's mean rose from 273.5 to 309.4 ps, the
balancing raised every tap by 27 ps, and the tree stage ended at -33.7 ps. With its own feed the
same trial ended at -30.3 ps, with the memory's branch at 286.8 ps against a target of 292.2 ps.

The tree builder makes every buffer a BUFx16f SLVT, though a leaf drives only about 20 clock pins.
Once the trees are built and the macro clocks hung, each leaf buffer takes the smallest cell of
BUFx4f, BUFx6f, BUFx8, BUFx12f and BUFx16f whose worst slew at its clock pins stays within 40 ps at
SS, and every buffer above the leaves, which drives the longer wires between levels, takes a
BUFx12f SLVT. On the tree of run 16 (the rebuild of release 1.0), with the placement estimate and
SLVT leaves, this cut the power of the tree builder's buffers from 7.3 mW to 4.0 mW with the clocks
alone active, and the latest core sink came 8 ps earlier. Sizing the upper levels by slew as well
gave about the same power but made the latest sink 13 ps later, since their cells then fell to
BUFx4f and BUFx6f. The leaf buffers are LVT and the cells above them SLVT. In the SS Liberty an LVT buffer draws about a third
less internal energy per edge than the SLVT one (0.88 pJ against 1.24 pJ for a BUFx12f) and is about
6 ps slower at a leaf's load of some 20 fF, and run 17 had LVT leaves: its tree stage ended at
-9.0 ps of setup, its ECO stage at -26.9 ps and its routed design at -12.3 ps before the routed ECO,
on a path in u_lms launched 36 ps after its capture across two taps (run 15: -8.1 ps after the ECO
stage and +6.6 ps after the routed ECO). Run 19 repeated run 17 from its placement with SLVT leaves:
its tree stage's setup repair ended at -28.6 ps against run 17's -9.7 ps, so the leaves' flavour is
not the cause of the miss, and the leaves are LVT again. The setup after the tree depends on how the
paths fall across taps and leaves, which the useful skew step (section 7.2) steers.

7.2 Branch balancing
--------------------

After the tree is built, the mean SS arrival of the sinks below each branch is compared with the
latest functional branch, the target. Every branch that is at least 30 ps early gets a BUFx2 ahead
of its driver, up to eight rounds, and what is left of 2 ps or more is taken up by the flavour of
the branch's own driver, a BUFx16f: LVT, about 5 ps later at a tap's load, or from 7.5 ps on, RVT,
about 13 ps later. A BUFx2 adds 21 to 27 ps ahead of a tap buffer at SS, too coarse a step for a
tap a few ps early: up to run 20 every branch more than 14 ps early took one, and in a trial on
run 20's placement with the buffered trunk (section 7.1) five taps so ended up to 6.6 ps past the
target, and the stage's setup repair ended at -15.6 ps (TNS -66.3 ps). With cells from 30 ps on,
as in run 21 from the same placement, no tap took one, seven taps took the RVT driver, and the
repair ended at -4.0 ps (TNS -5.0 ps), with the branches at 270.3 to 285.5 ps. Each delay cell also lengthens the part of a clock path that a path to another tap
does not share, on which the 5% derate counts both ways. The branches are the eight taps, the gate feeds (the two register
gates, their copies, and the tap store memory's gate), and the shift clock of the lanes. A lane mux passes its shift clock as it passes its lane clock, so the shift
arrival of the lane registers is predicted from the func arrival at the mux's shift input plus the
func latency of the lane tree below the mux. The shift branch counts only in shift, so it is
delayed when it is early but sets no target for the functional branches.

.. table:: Mean arrival of each branch at SS, run 14

   ============================  ===============  ==============
   Branch                        Before (ps)      After (ps)
   ============================  ===============  ==============
   tap 0                         259.6            275.3
   tap 1                         256.4            273.0
   tap 2                         247.3            268.0
   tap 3                         231.6            271.5
   tap 4                         226.1            268.2
   tap 5                         252.4            274.1
   tap 6                         257.0            278.6
   tap 7                         277.5            267.8
   Stokes estimator gate         276.1            273.8
   capture gate                  243.4            270.4
   capture gate, east copy       190.2            273.3
   lane shift clock (predicted)  291.3            287.6
   ============================  ===============  ==============

In run 14 the capture gate's copy took the 32 registers east of x 282 um, and the gate kept 121.

After balancing, leaves whose registers capture setup misses get useful skew (flow/useful_skew.tcl).
Below the trunk a path between two taps shares no clock branch, so the 5% derate each way takes
about 28 ps of its period: run 17's worst path after global routing ran from tap 5, launched at
293.1 ps, to tap 7, captured at 256.6 ps, after a chain of 25 SLVT cells that repair could not
shorten. A leaf takes a BUFx2 (about 14 ps at SS) ahead of its leaf buffer when its worst capture
slack at the placement estimate is below 10 ps, its worst launch slack is at least that plus 28 ps,
so that the worse of the two improves, and its latest register clock stays at or below the latest
of the core before the step, so that insertion and skew do not grow; at most two rounds. Its capture
paths then lose hold by the same delay, which the hold repair that follows pays for. In a trial on
run 17's placement the step delayed 111 leaves in its first round and 11 in its second, and the
tree stage's repair ended at -12.0 ps (TNS -25.1 ps) against -30.3 ps (TNS -268.3 ps) without it,
with 3,242 hold buffers against 2,979 and 443 setup buffers against 663. The leaves and slacks of
each round are in cts_useful_skew.rpt.

A leaf can hold registers that capture a miss beside registers that launch close paths, and then it
cannot be delayed as a whole. In run 21 soft_data[24] to [27], which set the routed setup margin
(+0.5 ps), shared tap 7's leaf 34 with u_mimo.carrier_offset registers that launched with 18 to
38 ps of slack at the estimate. A third step, tried on run 21's placement and not kept, gave such
registers a clock driver of their own, an RVT BUFx2 beside the leaf buffer on its input net, where
it clocked them at least 6 ps later within 295 ps at the estimate: on run 21's placement 66 of 158
drivers were kept, the tree stage ended at -3.0 ps (TNS -14.9 ps) against run 21's -3.8 ps (TNS
-17.2 ps), and the global route stage's repair at -18.8 ps against -20.8 ps, still at soft_data[27].
Those paths start and end at LVT scan flops, which the repair may not swap, and the routed ECO now
gives such registers a faster flavour instead (section 8).

The figures are estimates with every clock wire on M5. The insertion and skew of every domain, per
tap and per gate, at SS and FF, are measured on the final database by the project's clock check,
which the verification plan describes.

The clock check measured the trees of run 15 on its detailed-routed database, extracted, as listed
below (build/kkrx_slice/checks/clocks_*.rpt of make signoff).

.. table:: Clock insertion and skew of run 15 at SS (routed, extracted)

   =========================  ==========  ==========  ==========
   Domain                     Min (ps)    Max (ps)    Skew (ps)
   =========================  ==========  ==========  ==========
   core_clk, func             233.9       274.6       40.6
   scan_clk, shift            233.1       273.8       40.6
   lane_clk0                  115.9       122.2       6.3
   lane_clk1                  118.6       124.7       6.1
   lane_clk2                  126.9       134.0       7.1
   =========================  ==========  ==========  ==========

At FF core_clk lies between 153.0 and 189.9 ps (skew 36.9 ps). Run 13 had read 240.5 to 297.0 ps at
SS (skew 56.5 ps) before the gate split. The shift feed is balanced against the taps at SS only, and
at FF the lane registers arrive up to about 32 ps before the core's synchronizers in shift (run 14's
worst path), which the shift hold session covers with its extra synchronizer margin (section 7.3).

7.3 Timing repair
-----------------

The SDC is read again with clock_tree_built set, so clocks are propagated and the east ports count
from the mean arrival. Both corners are loaded: setup is repaired at SS with scan_en held at 0, and
hold at SS and FF with scan_en free, so that the scan paths get hold repair along with the
functional ones. A shift path timed at the functional period is not a real path, so setup repair
runs before scan_en is freed. Hold is repaired to a margin of 10 ps. Run 13's routed hold at FF fell
up to 7 ps below the estimate that repair had met with 5 ps, and run 21's fell 7.2 ps below the
10 ps met, to +2.8 ps at recon_cos[16]/SI (a scan path from the capture gate's branch into tap 2),
against the +5 ps that the routed database must keep. A margin of 14 ps in run 22 lifted that to
+10.6 ps but took the tree stage's hold buffers from 2,901 to 5,314, so the margin stays at 10 ps
and the routed ECO gives the register that launches such a path a slower flavour (section 8). Slew and capacitance are
repaired 10% below their limits, because run 13's one slew miss (330.7 ps against 320 ps at SS) was
a 140 um net that repair had left at the limit.

The paths from a lane register into the core's synchronizers are crossings in func, which no
repair there touches, but in shift every register takes scan_clk and they are timed on one clock.
The shift feed is balanced at SS only, and in run 13 these paths missed hold by 12.8 ps at FF. A
session of its own after the tree stage (flow/shift_hold.tcl) therefore loads the shift SDC alone,
repairs hold at SS and FF with the same margin, legalizes only new and resized cells, and writes the
tree stage's database again. On run 13's tree database it took FF hold in shift from -6.7 ps to
+10.0 ps with 683 cells, and in run 14 from -13.1 ps to +10.0 ps with 115 cells. Routing then
took about 14 ps more from two lane 1 synchronizer inputs than from any other path in run 14 (-4.1 ps
at FF in the sign-off), because launch and capture sit on different branches of the shift feed. The
session therefore sets a hold uncertainty 20 ps above the shift SDC's on the clock pins of all 39
synchronizer first stages (sync_hold_extra_ps), so that repair leaves them 30 ps at the estimate.
A pin uncertainty replaces the clock's in OpenSTA, so the session reads the SDC's figure and adds to
it, and the setting stays in this session alone.

The data and control pins of the six memory macros get 10 ps more hold margin in every hold repair
(the tree stage, the shift session and the ECO after global routing), as a pin uncertainty on the
macros' clock pins set in the same way (macro_hold_extra_ps, flow/hold_margins.tcl). The macros'
timing views are typical only and give a hold constraint of 50 ps at every corner, which the
derate on their cell delays does not touch, so the repair keeps a fifth of that constraint in hand.
In run 15 the worst functional hold at FF (+5.2 ps in the sign-off) ended at a capture memory's
wd_in pin. Each stage report gives the worst hold slack over the memory pins (macro_hold_ps), with
the normal uncertainty, and the routed ECO lists it for both modes before and after the ECO
(route_eco_macro_hold.rpt).

In run 12 hold repair inserted 3,285 buffers, of which 2,082 padded
the macro data inputs for their late clock, 604 the scan paths between neighbours on different clock
leaves, and 408 the lane inputs. With the macro clock drivers built before repair, run 13's tree stage
inserted 1,830 hold buffers, and run 14's, with the margin of 10 ps, 2,740.

8. Routing, fill and GDS
========================

Global routing uses M2 to M7 for signals, with the M1 pins reached by the detailed router, and M4 to
M7 for clocks, with 25% of every layer's capacity held back. After global routing, slew and
capacitance, setup and hold are repaired again on the routed parasitics, incrementally, and the
cells are legalized.

The ECO stage then renames any cell that carries the name of a net, since a written netlist cannot
hold both, and repairs setup and hold once more on the global routes, legalizing only new and
resized cells. The scan order at synchronizers and the macro clock drivers that it made in run 12
now belong to the stitch and the tree stage.

Before that repair, the ECO stage gives useful skew once more, on the global-route estimate, to
every leaf of core_clk whose registers capture a setup miss, under the rules of the tree stage
(section 7.2) with two changes: any miss counts, and the latest register clock is the one at global
route. In run 27 the worst path after global routing (-23.7 ps) ran through the 24-bit adder of
u_stokes.sum0, all SLVT, from one leaf of the estimator's gated tree to another, and the repair
alone ended at -20.1 ps. With the step, 12 leaves took a delay cell, the sum0 leaf among them, and
the stage ended at -10.1 ps (TNS -18.1 ps) on u_mimo. The leaves and slacks are in
eco_useful_skew.rpt.

Every macro has its pins as 24 nm M4 stubs on its west edge. The floorplan puts them on M4 tracks
and the macro's west edge 6 nm past an M5 track (section 4.2). In run 12 they lay between tracks, and
the router found 779 pins off its grid, could not reach three pins of the tap store (DRT-0255), and
lost the connection of a macro net after its first iteration (DRT-0206). In run 12 the markers fell
from 36,475 after the first iteration to 45 after the sixth and then stayed near 41, while each
further pass took about 5 minutes. All but one of run 12's 43 markers lay on the trunk's repair nets
at double width. Detailed routing ran six iterations from then on, and in run 14 that limit stopped
it at 78, 7, 5 and 5 markers after its third to sixth, all five at the M3 landings of M2-to-M5
supply via stacks. It now runs up to sixteen iterations and ends by itself once none is left.

The routed ECO stage extracts the detailed routes with the kit's rcx rules (one process corner, so
one extraction serves SS, TT and FF) in a session of its own (flow/route_extract.tcl), because a
session that has run the extractor drops the route patches from the database that it then writes.
The repair session reads that SPEF, reports func at the three corners, repairs, writes its database,
and only then extracts again and reports after. Shift is timed in sessions of its own (flow/mode_timing.tcl), since OpenSTA can
neither replace nor unset a port delay with a reference pin, so one session cannot swap the SDC. With
eco_reroute set, the repair fixes slew and capacitance with scan_en free, setup at SS and hold at every
corner with buffers, legalizes only new and resized cells, and routes their nets again. In run 13 that
route reported almost two million violations at 60% of its first pass and was stopped. That session
had run the extractor first. With the separate extraction session, a trial of the reroute branch on
run 13's routed database added the same 894 cells (464 of them hold buffers) and its route's first
pass ended with 1,086 violations and the second was at 442 after 90% of the design, at 38 GB and
20 minutes; it then stopped on DRT-1231, a pin without an access point (the scan enable of
u_recon.piece[0][13]), whose net it was already routing, so destroying that net's wire could not
help. The stage
now runs with eco_reroute at 0: setup is repaired by threshold swaps alone, which keep every cell's
layout and every wire, and the stage fails if any cell changed more than its flavour.

The repair may not swap scan flops, which are left out of its cells so that it neither maps nor
sizes them, and in run 21 the paths that set the routed setup margin started and ended at LVT scan
flops: soft_data[24] to [27], at +0.5 to +2.2 ps after the routed ECO, ran from
u_mimo.g_slot[1].fine[53] (84.0 ps from clock to output at SS) to the soft_data registers, and no
other endpoint lay below +10.1 ps. After the repair, the register flavour step of
flow/vt_recover.tcl therefore swaps registers alone. First, each register that launches a path
below 10 ps of hold at any corner takes the next slower flavour where its own setup slack and that
of the pins driving it stay at or above the ECO's 10 ps or do not fall. Then each register at either
end of a path below 12 ps of setup takes the next faster flavour where the hold at its data pins, on
the paths it launches and at the pins driving it stays at or above 7 ps or does not fall: 2 ps above
the +5 ps that the routed database must keep at FF, since the sign-off's hold at FF was up to 2 ps
below the flow's on run 12, while the ECO's 10 ps would leave out every register that launches a
scan path, whose hold repair stopped at 10 ps. A register moved one way is not moved the other, and a
round goes back as a whole when the worst slack of the other kind falls below its floor and its start.
The swaps join the ECO's swap list, so they keep every wire, and route_eco_vt_registers.rpt lists
them. A trial of the first version, which ran the setup side first, on run 21's routed database made
12 registers faster and 159 slower: setup at SS went from +0.5 to +3.7 ps, hold at FF from +2.9 to
+8.5 ps in func and from +7.0 to +8.5 ps in shift. In that trial fine[53] went back; alone, on the
trial's final database, its SLVT flavour took its paths from +3.7 to +23.6 ps and kept 15.7 ps of
hold at its scan input and 31.0 ps on the paths it launches, so a hold miss elsewhere on the net of a
pin driving it is the likely cause, and the hold side now runs first. The step took 26 minutes of
the stage, since each pass reads the extracted parasitics again for the three corners.

Before the register step, a clock trim of flow/vt_recover.tcl reads the latency of every core_clk
sink (register, latch and macro clock pins, rising edge, late derate, from the port, as the clock
check reads it) at the slowest corner. While the skew exceeds 55 ps, 5 ps inside the plan's 60 ps,
the buffer on the clock net of each sink earlier than the latest minus 55 ps takes the next slower
flavour, and that of each sink later than the earliest plus 55 ps the next faster, at most two
rounds. A buffer goes back when a pin of its sinks' cells falls below 10 ps of setup or 7 ps of
hold and below its value before, and a round goes back when the skew does not fall;
route_eco_clock_trim.rpt lists the swaps. The clock check of run 21's final database read 237.3 to
297.3 ps at SS, 60.1 ps of skew, the earliest sinks on the capture gate's leaves. In a session of
its own on that database, with SS and FF, the trim made eight of those leaves RVT and one Stokes
leaf SLVT, and the core_clk sinks then lay between 242.4 and 293.0 ps (50.6 ps), with the worst
setup unchanged (+0.5 ps) and the worst hold from +2.8 to +4.4 ps.

Before it, a slew repair reads the pins above their slew limit at every loaded corner, and the cell
that drives each one takes the next faster flavour, which drives the same wire harder. A cell goes
back when its own hold, the hold of the paths it launches or that of a pin driving it falls below
7 ps and below its value before, and route_eco_slew_repair.rpt lists the swaps and any driver still
over. In run 24 the register step had made error[27] RVT, and its net then had 11 pins above
320 ps at SS, which failed the sign-off's electrical check; on that routed ECO's database the repair
made it LVT again, with no pin left over and the worst setup and hold unchanged (-8.2 and +8.2 ps).

The last step is a clock slew guard, after the recovery, since every step before it may change the
loads or the flavour of a clock buffer. The specification limits the clock slew to 60 ps at the
typical corner, and run 23's sign-off read 60.163 ps at u_capture.ram_write_data1[2]/CLK, below a
capture-gate leaf (BUFx16f LVT, 19.6 ps of wire) that the trim had left as it was. The guard reads
the larger of the rise and fall slew at TT at every clock sink, and the buffer that drives a sink
above 58 ps takes the next faster flavour, within the trim's floors. route_eco_clock_slew.rpt lists
the swaps, the sinks still above 58 ps and the worst sink slew. A faster flavour drives the same
wire harder but does not shorten it. On run 24's tree-stage database, at the placement estimate, it
took the worst capture sink from 110.9 to 109.9 ps at TT, so the guard removes a small excess only.

A net whose far loads stay above their slew limit after the routed ECO is limited by its own wire,
and a faster driver does not mend it. The route_slew stage (flow/route_slew.tcl) reads the routed
ECO's SPEF at the three corners, takes the net of every max-slew violator, gives those nets a
non-default rule of twice the width on M2 to M7 (create_ndr, assign_ndr), destroys their wires and
routes them again: incremental global routing, in which detaching and attaching each driver marks
the net, and the detailed router over the design. It then extracts and reports the worst load slew
of each net before and after (route_slew.rpt). With no violator it writes the database unchanged.
In run 26 the routed ECO left net21627, a BUFx10 placement buffer of u_lms's tap_load enable with 63
loads, at 368.3 ps against 320 ps, with 27.5 ps at the driver's output. The rule is twice the width
on M2 and M3 only. The kit's deck forbids an even multiple of the minimum width on M4 to M6 and a
bend on M5: a first version that widened M2 to M7 took the net to 272.4 ps, but left 24 Rect Only
router markers and 17 deck errors on M4 to M6, which failed the sign-off's drc (runs/21-run-26.rst).

The final stage fills the rows with filler cells of all three flavours and writes final.odb and
final.def. flow/gds.py streams the DEF with KLayout and merges the kit's cell GDS. The kit has no
layout for any of its SRAM macros, so all six are empty cells in the GDS, and gds.py stops on any
other empty cell, on a via that does not resolve, and on a cut layer without shapes.

9. Results
==========

The figures of every run, and a record of each run that decided something, are kept in runs/
(runs.rst). The outline, macro and grid figures of sections 4 and 5 are those of run 13 unless a
table names another run; the outline, macros and grid are unchanged since. The routed clock figures
of section 7.2 are those of run 15.

10. Floorplan check
===================

checks/floorplan_check.tcl holds the placed database and flow/settings.tcl to the targets of the
plan, which it carries itself. It reads the database named by CHECK_ODB, fails when a file cannot be
read, and names every item that misses. A copy of the settings with a channel of 2 um, floorplanned
from the same scan netlist, failed ten items, among them the channel setting, every macro channel
and the 340 row-end caps that then lay in the channels.

.. table:: Floorplan check items

   ================  ======================================================================
   Item              Passes when
   ================  ======================================================================
   settings          utilization 0.52, aspect 4, channel 4 um, top layer M7, eight chains,
                     and the macro region table equal the targets
   outline           the die is 4:1 within 1%, long side east-west, and die and core are the
                     frozen ones
   utilization       cells of the scan netlist and macros fill 52% of the core, within 1 point,
                     and the cells fit the free core at the placement density of 0.62
   macro             each macro is in the target set, R0 or MX, within one M4 pitch of its
                     edge, inside its region with its channel, not movable and with a blockage
                     over its channel, its signal pins on M4 tracks and its west edge 6 nm past
                     an M5 track, no two macros overlap, no row crosses a channel, and once
                     legalized no cell lies in one
   pin               every signal pin is placed on M7 or below, each group on its edge and in
                     its part of it, each lane clock in the middle of its group, the test pins
                     below the configuration pins
   scan              every flop but the reset synchronizers is a scan flop with SE connected,
                     and there are eight chains from scan_in to scan_out whose lengths differ
                     by at most one (a database before the stitch is judged without chains only
                     with CHECK_BEFORE_STITCH set)
   ================  ======================================================================

11. Power
=========

11.1 Breakdown of release 1.0
-----------------------------

The sign-off's power figure is that of the final netlist with its extracted parasitics, at SS in
func, with the activity of the testbench's sustained workload and, for each memory macro, the
specification's figure added to its Liberty power. ``make power-breakdown`` (checks/power_breakdown.py)
divides it by group, by cell class with threshold flavour, and by unit. A register, gate or macro
counts to the unit of its name, and a logic cell to the unit of the nearest such cell in its fan-out.
The figures below are those of run 16, the rebuild of release 1.0 from commit 112500e, whose
sign-off read 102.06 mW as run 15's did.

.. table:: Power of release 1.0 by cell class (run 16, mW)

   =========================  =======  ====================================================
   Class                       Power   Content
   =========================  =======  ====================================================
   clock-tree buffers          16.29   1,043 cells, 16.11 mW of it SLVT; 10.1 mW internal,
                                       5.9 mW switching of the clock wires and pins
   clock gates                  0.00   the estimator and capture gates
   flops                       23.41   LVT scan flops, 20.6 mW of it internal
   hold and delay buffers       0.60   3,349 BUFx2 RVT, little activity on their paths
   repair buffers               6.23   5.27 mW LVT, 0.94 mW SLVT
   other logic                 17.85   12.1 mW RVT, 5.36 mW SLVT (0.99 mW of it leakage)
   macros                      37.66   17.66 mW of Liberty power and 20 mW of the
                                       specification's figures
   total                      102.06   internal 59.5, switching 19.9, leakage 2.68
   =========================  =======  ====================================================

By unit, u_lms drew 30.1 mW (21.8 mW of it its two history memories), the clock network 16.3 mW,
u_mimo 14.9 mW, u_recon 12.6 mW, u_capture 9.5 mW, u_tapstore 6.6 mW, the top level 3.1 mW, each
lane about 2.2 mW, u_stokes 1.5 mW and u_config 0.3 mW.

11.2 Plan
---------

Release 1.1 is to draw at most 91.8 mW, 10.26 mW less. Each class below is cut at its cause.

.. table:: Power plan of release 1.1 against run 16

   ============================  ===========================================  ==========
   Class                         Cause and fix                                Expected
   ============================  ===========================================  ==========
   clock-tree buffers            every buffer a BUFx16f SLVT, a leaf of       3.5 to
                                 about 20 pins too: leaves sized to their     4.5 mW
                                 slew in LVT, upper levels BUFx12f
                                 (section 7.1)
   tap store memory              its view draws 1.345 pJ on each clock edge   3.4 mW
                                 whatever its enable, and the store is idle
                                 in all but a few cycles of the workload: a
                                 clock gate opened by the enable register
   SLVT and LVT logic, flops     cells with setup slack to spare in faster    1.5 to
                                 flavours than needed: threshold recovery     2.5 mW
                                 in the routed ECO (section 11.3)
   ============================  ===========================================  ==========

The expected savings add up to 8.4 to 10.4 mW, which may leave the goal short by up to 1.9 mW.
Further cuts were weighed and left out of this plan:

- The write registers of each lane's elastic buffer take every lane clock edge, though a word is
  written once in sixteen. A clock gate per word was estimated to save about 2 mW. In trials on
  run 16's placement, word gates hung on the lane trees gave the lane clocks about 70 ps of skew;
  with a feed of their own from each lane's clock mux the lanes met their limits (16 to 21 ps of
  skew), but scan_clk in shift then reached 363 ps of insertion and 113 ps of skew against 350 ps
  and 80 ps, since each word gate drives some 33 flops spread over the lane. The change stays out
  until its tree meets the shift limits.
- The history memories draw 13.8 mW of Liberty clock power, but the workload writes and reads them
  in almost every cycle, so a gate would rarely close.
- Hold buffers draw 0.6 mW: their paths have little activity, so removing them would gain little.

11.3 Threshold recovery
-----------------------

After the routed ECO's setup repair, in the same session and on the extracted parasitics of SS, TT
and FF, flow/vt_recover.tcl gives each cell whose pins all keep vt_recover_setup_ps plus
vt_recover_step_ps of setup slack (and the same of hold slack at a register's data pins) the next
slower flavour of the same layout: SLVT to LVT in the first round, LVT to RVT in the second. Every
swapped cell whose pins then fall below the floors (15 ps of setup and of hold) goes back, pass by
pass, and a round that leaves the worst slack of the mode below both its start and the floor is
undone as a whole. Clock cells, clock gates, macros and cells on unconstrained paths keep their
flavour. The swaps join the ECO's swap list, so they keep every wire; shift and func are timed again
after the ECO as before, and route_eco_vt_recover.rpt counts the swaps by flavour. A slower cell can
only add hold slack downstream, and the floors keep setup above the ECO's own margin of 10 ps.

11.4 Attempt 1
--------------

Run 17 (runs/14-power-runs-16-to-19.rst) carried the clock cell sizing with LVT leaves, the tap store
memory gate, the memory pin hold margin and the threshold recovery. The sign-off's power check read
91.10 mW against the goal of 91.8 mW: the clock-tree buffers fell from 16.29 to 8.81 mW and the
macros from 37.66 to 34.30 mW, and the rest changed by less than 0.4 mW a class. The run missed two
targets that release 1.0 met, so it is not a release:

- setup at SS after routing, -11.6 ps after the routed ECO (release 1.0: +6.6 ps), on a long u_lms
  path launched 36 ps after its capture across taps 5 and 7; run 19, the same placement with SLVT
  leaves, ended its tree stage at -28.6 ps against -9.7 ps, so the miss comes with the tree build
  rather than with the leaves' flavour
- core_clk skew at SS, 95.2 ps, from the tap store memory's clock pin behind its gate; hung two
  levels higher, the gate passed the clock check at the tree stage but raised every tap by 27 ps,
  and it now has a feed of its own (section 7.1)

11.5 Attempt 2
--------------

Run 20 (runs/15-power-run-20.rst) added the tap store memory gate's own feed (section 7.1) and the
useful skew of the tree stage (section 7.2) to attempt 1. Its whole sign-off passed every check but
the two that compare with release 1.0 (the committed views and runs/signoff.csv), and its power was
91.16 mW, within the goal. The core_clk skew came back within the plan (50.2 ps at SS), but two
figures that release 1.1 is to hold were missed:

- the flow's own setup margin after the routed ECO, +1.7 ps against +5 ps, on SLVT paths in u_mimo,
  u_lms and u_recon and at the soft_data registers, which threshold swaps cannot shorten
- core_clk insertion, 301.1 ps against 300 ps, from the tree stage's balancing target of 292.2 ps
  (run 17: 282.0 ps), set by tap 0's tree, which came out 29 ps later than run 17's from the same
  placement

The next attempt starts at the tree stage: a lower balancing target (a faster tree for the latest
tap instead of delay cells on every other branch), and setup margin in the tree stage's repair, so
that the global routing estimate is reached with slack to lose.


11.6 Attempt 3
--------------

Run 21 (runs/16-power-run-21.rst) changed the tree stage alone: the trunk is buffered as a tree of
its own (section 7.1), and the branches are balanced by their drivers' flavour, with delay cells only
for branches 30 ps early or more (section 7.2). The balancing target fell from 292.2 ps to 284.3 ps,
the tree stage's repair ended at -4.0 ps against -15.8 ps and needed 2,901 hold buffers against
3,242, and global routing ended at -22.6 ps (TNS -783.8 ps) against -26.2 ps (TNS -956.7 ps). The
routed ECO's setup repair ended at +0.5 ps, at soft_data[26], so the flow's own setup margin of
+5 ps was missed a third time.

What limits it is read from the paths, not yet removed: soft_data[24] to [27] are captured on one
leaf of tap 7 with registers of u_mimo.carrier_offset, which launch paths with 18 to 38 ps of slack
at the estimate, so neither useful skew step can delay the leaf, and tap 7, whose tree has one level
more than the others, holds the latest clocks, which the useful skew step may not exceed. A trial of
a third step, a clock buffer of their own for such registers below their leaf, gave 54 registers on
18 buffers on run 21's placement, but the soft_data registers lay beyond its limit of 300 ps at the
estimate, and global routing ended as without it (-22.7 ps, TNS -753.2 ps); it was not kept. The
next attempt is to take these registers off tap 7's leaf within the insertion limit: a tap tree for
tap 7 with as many levels as the others, or their own buffer with a smaller delay than a BUFx2.

11.7 Attempt 4
--------------

Run 22 (runs/17-power-run-22.rst) limited the end taps to 50 um of span and raised the hold margin
from 10 to 14 ps. The extra tree level moved from tap 7 to tap 3, the tree stage ended at -23.2 ps
against -3.8 ps, and the routed ECO ended at -10.6 ps of setup at soft_data[27], so the limit was
withdrawn. The hold margin lifted func hold at FF after routing from +2.8 to +10.6 ps, but took the
tree stage's hold buffers from 2,901 to 5,314. A trial of the register clock drivers (section 7.2)
on run 21's placement gave soft_data[24] to [27] a driver 7.3 ps later than their leaf, and the
global route stage's repair ended 2.0 ps better than run 21's (-18.8 against -20.8 ps), still at
soft_data[27]. No run of this attempt reached the sign-off. What remains is the path itself, 22 SLVT
cells from u_mimo.g_slot[1].fine[53], and a hold margin raised only where the routed hold fell.

11.8 Release 1.1
----------------

Run 25 (runs/20-run-25.rst) is release 1.1: its release sign-off ended in SIGNOFF PASS at 91.33 mW,
10.73 mW (10.5%) below release 1.0 and within the goal of 91.8 mW. It keeps the clock tree and the
tap store gate of the attempts above, and the routed ECO's clock trim and register flavour step of
run 23. Its setup at SS after the routed ECO (+12.4 ps) came from the RTL (13061b4, the soft stage
of u_mimo and the running mean of u_lms), not from the flow. The threshold recovery of section
11.3 undid both of its rounds in run 25, because the worst setup slack fell from 12.4 ps to 11.1 ps
after each, below its start and the floor of 15 ps, so release 1.1 has no recovered thresholds. In
run 27 (release 1.3) it kept both rounds, 5,420 cells slower in the end at a worst setup slack of
12.4 ps, and the sign-off read 90.86 mW. The
breakdown of ``make power-breakdown`` on its release sign-off (runs/power_breakdown_run25.rpt)
against that of release 1.0 (section 11.1):

.. table:: Power by cell class, release 1.0 (run 16) and release 1.1 (run 25), mW

   =========================  ===========  ===========  ========================================
   Class                      Release 1.0  Release 1.1  Cause of the change
   =========================  ===========  ===========  ========================================
   clock-tree buffers         16.29        8.97         buffers sized to their loads, leaves in
                                                        LVT (1,139 cells, 2.67 mW of them SLVT)
   clock gates                0.00         0.00         the tap store memory's gate added
   flops and latches          23.41        23.64        185 flops RVT and 21 SLVT; the routed
                                                        ECO's register step made 185 RVT and 20
                                                        SLVT
   hold and delay buffers     0.60         0.57         3,309 cells
   repair buffers             6.23         5.69
   other logic                17.85        18.16        scan-enable tree (0.02 mW) included
   macros                     37.66        34.30        the tap store memory clocked only when
                                                        enabled
   total                      102.06       91.33        internal 49.46, switching 19.38,
                                                        leakage 2.49
   =========================  ===========  ===========  ========================================

By unit, u_lms drew 30.2 mW, u_mimo 14.9 mW, u_recon 12.6 mW, u_capture 9.5 mW, the clock network
9.0 mW, u_tapstore 3.3 mW, the top level 3.1 mW, each lane about 2.3 mW, u_stokes 1.5 mW and
u_config 0.3 mW.
