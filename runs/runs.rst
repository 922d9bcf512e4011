.. ------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ------------------------------------------------------------------

===================
Implementation runs
===================

Every run of the flow that decided something is listed below, with its record in this folder. The
RTL is named by the time of day at which synthesis read it, or by its commit. Slack is that of the
last stage reached, at SS with 5% OCV: with ideal clocks at placement (before timing repair up to
run 09, after the setup repair of the place stage from run 10 on), and with propagated clocks and
estimated parasitics from the clock tree stage on. Overflow is that of global placement up to
run 10 and that of global routing from run 11 on. DRC is the count of the detailed router's last
iteration.

.. table:: Runs

   ===  =======  ====  =============  ========  ========  =========  ========  =====  ==========  =======  =====
   Run  RTL      Taps  Stage reached  WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Core (um2)  Cells    SLVT
   ===  =======  ====  =============  ========  ========  =========  ========  =====  ==========  =======  =====
   01   11:53    16    synth                                                                      118,400
   02   13:12    12    synth                                                                      106,875
   03   12:12    16    global_place                                                   31,560      111,889
   04   12:12    16    place          -214.0    -137.9                                31,560      125,757  7.0%
   05   12:40    16    place          -231.1    -152.7               0.099            31,369      124,773  7.6%
   06   13:12    16    place          -246.4    -160.5    29.6       0.099            30,988      119,522  6.4%
   07   13:53    24    place          -84.5     -0.34     30.5       0.099            34,503      116,910  13.9%
   08   f409c80  24    place          -38.4     -0.60     29.2       0.099            34,503      116,821  13.9%
   09   9d35cba  24    place          -63.8     -1.33     30.3       0.099            34,503      117,991  11.8%
   10   9d35cba  24    place          -3.8      -0.04     30.3       0.099            34,503      118,028  11.8%
   11   9d35cba  24    global_route   -251.9    -0.80     -1.6       0                34,503
   12   9d35cba  24    gds            41.4      0.00      -14.0      0         43     34,503      124,065  13.6%
   13   d7a2478  24    gds            6.4       0.00      -12.8      0         0      34,504      116,527  14.6%
   14   d7a2478  24    gds            9.8       0.00      -4.1       0         5      34,504      116,892  13.6%
   15   d7a2478  24    gds            6.6       0.00      5.2        0         0      34,504      116,892  13.6%
   16   d7a2478  24    gds            6.6       0.00      5.2        0         0      34,504      116,892  13.6%
   17   ed7762e  24    gds            -11.6     -0.12     5.6        0         0      34,504      117,069  12.1%
   19   ed7762e  24    route_eco      -21.8     -0.25     6.0        0         0      34,504      117,069  12.1%
   20   8c37093  24    gds            1.7       0.00      5.2        0         0      34,504      117,069  12.1%
   21   0d5f225  24    gds            0.5       0.00      2.8        0         0      34,504      117,069  12.1%
   22   743105f  24    route_eco      -10.6     -0.08     10.6       0         0      34,504      117,069  12.1%
   23   e7c4b1d  24    route_eco      5.2       0.00      7.1        0         0      34,504      117,069  12.1%
   24   6756f46  24    route_eco      -8.2      -0.02     8.2        0         0      34,504      117,983  10.9%
   25   13061b4  24    gds            12.4      0.00      8.2        0         0      34,504      116,326  13.7%
   26   75c2993  24    gds            12.6      0.00      7.4        0         0      34,504      116,305  12.9%
   27   657b9a9  24    gds            12.4      0.00      9.9        0         0      34,504      116,549  12.4%
   ===  =======  ====  =============  ========  ========  =========  ========  =====  ==========  =======  =====

The cells are those after synthesis for runs that stop there, and those after placement without
taps otherwise. Hold was not reported before run 06. The records are:

- 01-first-synthesis.rst: the full RTL at 2.4 times the planned size
- 02-taps-12.rst: the tap count moves the size by 0.4%
- 03-multiple-clocks.rst: core_clk through the lane clock muxes in func mode
- 04-first-placement.rst: first placed timing, failures in the arithmetic
- 05-scan-enable-repair.rst: scan_en, test_mode and tie nets left unrepaired
- 06-second-placement.rst: placement after the first loop changes
- 07-abc-delay-target.rst: a delay target for ABC, and 24 Hilbert taps
- 08-commit-f409c80.rst: the timing RTL of commit f409c80, same netlist as run 07
- 09-setup-repair.rst: the carrier trim, and setup repair at placement (runs 09 and 10)
- 10-clock-tree-and-routing.rst: scan bands, clock trees, routing, GDS and the whole sign-off (runs
  11 and 12)
- 11-closure-run-13.rst: the closure rebuild, its clock tree trials, the routed ECO and the whole
  sign-off (run 13)
- 12-clean-checkout-run-14.rst: make signoff as one command from a clean checkout (run 14)
- 13-release-run-15.rst: make signoff from a clean checkout with both open items closed, the
  record and the release sign-off (run 15)
- 14-power-runs-16-to-19.rst: release 1.0 rebuilt (run 16), and the first power attempt of release
  1.1 (run 17, 91.10 mW with setup and the core_clk skew missed), its SLVT-leaf repeat (run 19) and
  the stopped rebuild (run 18); power_breakdown_run17.rpt and layout_run17.png belong to it
- 15-power-run-20.rst: power attempt 2 (run 20, 91.16 mW, setup margin +1.7 ps after the routed
  ECO); power_breakdown_run20.rpt belongs to it
- 16-power-run-21.rst: power attempt 3, a buffered clock trunk (run 21, setup margin +0.5 ps and
  func hold +2.8 ps at FF after the routed ECO; its sign-off was not read)
- 17-power-run-22.rst: power attempt 4, end taps limited in span and a hold margin of 14 ps
  (run 22, stopped after the routed ECO), and a trial of clock drivers of their own for registers
  that capture misses
- 18-power-run-23.rst: power attempt 5, run 21's stages with a clock trim and a register flavour step
  in the routed ECO (run 23, recorded before its sign-off)
- 19-run-24.rst: layout of the repaired RTL (run 24), setup -8.2 ps at SS after the routed ECO
- 20-run-25.rst: layout of the repaired RTL with the soft stage and running mean shortened (run 25),
  its record and release sign-off: release 1.1, 91.33 mW; power_breakdown_run25.rpt and
  worst_paths.rpt belong to it
- 21-run-26.rst: the later-ADAPT repair of commit 75c2993, the route_slew stage, and the sign-off
- 22-run-27.rst: the ratio-test repair of commit 657b9a9, useful skew in the ECO stage, the record
  and the release sign-off: release 1.3

Run 11 is a trial of the clock tree and global routing stages on the placed database of run 10,
with the old chain order, and its slack is that of two scan_in paths. Run 12 rebuilt everything;
its slack is that of the ECO stage on global routing estimates, and the sign-off figures of its
final database are in its record. Run 23's slack is the flow's own extraction after the routed ECO (setup func SS) and its hold the worst of both modes at FF. Run 19 stops at its routed ECO in this table, and run 18 is left out (its detailed route was
stopped). The slack of runs 13 to 17, 19 and 20 is the flow's own extraction after the routed ECO
(setup func SS), and their hold the worst of both modes (shift FF in runs 13 and 14, func FF in run
15, both at FF in runs 17 and 20), in run 19 of func alone. The picture place.png shows the placed design of run 10 and
layout.png the final layout of run 27, both with the power grid left out, and drop_map.png the
static drop of run 15's sign-off (``make drop-map``). Run 13's sign-off gave no drop map, because its ir check stopped
on the fault of the port flop names described in the run 14 record. They are made from the
stages' pictures by ``make runs/place.png`` and ``make runs/layout.png``.
