# Malacky-KKRX receiver slice (kkrx_slice)

kkrx_slice is one wavelength slice of a short-reach polarization-multiplexed direct-detection
receiver, in ASAP7. It takes three die-to-die lanes of Stokes photocurrents at 5 GSa/s on their own
recovered clocks, aligns them, rebuilds both polarization fields by the Kramers-Kronig relation,
undoes the fibre's polarization rotation with an LMS-adapted real 3 x 4 matrix, and delivers two
DP-16QAM symbols of soft values in every cycle of core_clk (1.25 GHz) to the FEC decoder. The RTL,
the reference model, the testbench, the constraints and the Yosys and OpenROAD flow are all in this
repository.

![Layout of kkrx_slice](runs/layout.png)

## Targets and results

The table below compares the requirement's targets with the figures of release 1.0. Each figure
names the run (runs/) or check that produced it. Run 15 is `make signoff` run once as a single
command from a clean checkout of commit fd08922 (RTL of commit d7a2478), with an empty build folder;
the release sign-off then ran on the same build at commit 112500e, whose only changes after
fd08922 are the committed views of run 15, the emptied pending list, runs/signoff.csv, the new
`make view-summary` script and documents; no stage's inputs changed, and no stage reran.
The slice is implemented flat, as one level, so its timing is flat. Release 1.0 is **signed
off**: its release sign-off ended in SIGNOFF PASS with nothing open (see Status). The RTL of this
commit, which adds the repairs of commits a272f25 and 6756f46, is **not signed off**: its layout,
run 24, missed setup at SS by 8.2 ps after the routed ECO, and the table does not describe it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Timing at sign-off, func and shift, SS/TT/FF, extracted | no negative slack | met in every mode and corner: setup func SS +6.6 ps, hold func and shift FF +5.2 ps | whole sign-off of run 15 |
| Flow's own extracted timing after the routed ECO | +5 ps margin | setup func SS +6.6 ps; hold func FF +5.2 ps, shift FF +5.6 ps | run 15, route_eco.rpt |
| Routed design | no overflow, no router marker, no DRC | global route 0 overflow (18.8% used); 0 router markers; deck DRC passed; lvs passed | run 15 |
| core_clk insertion and skew at SS | 350 ps and 80 ps (targets 300 and 60) | 233.9 to 274.6 ps, skew 40.6 ps | make check-clocks on run 15's final database, extracted |
| scan_clk in shift at SS | 350 ps and 80 ps | 233.1 to 273.8 ps, skew 40.6 ps | same |
| Lane trees at SS | 350 ps, 80 ps (plan 100 ps) | 115.9 to 134.0 ps, skew at most 7.1 ps | same |
| Clock-pin slew | sign-off limit | met at every corner | whole sign-off of run 15 (clocks) |
| Gray pointer buses, SS and FF | 600 ps, 200 ps spread | at most 205.4 ps and 63.1 ps at SS, 99.8 ps and 24.0 ps at FF | make check-gray on run 15's final database (runs/gray_SS.rpt, runs/gray_FF.rpt) |
| No path from an input port to an output port | none in func or shift | 0 paths in func and in shift | make check-ports on run 15's final database |
| Throughput | 2 symbols per cycle | 2.0 | testbench workload run |
| LMS loop latency D | 16 cycles or less | 15 in both error modes | make check-latency |
| Elastic buffers, worst start, 5 words of wander, 8 words of skew | never empty or full | 1 to 11 words in all three, no event | make check-occupancy at 112500e (runs/occupancy.rpt) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants, run 15 |
| Coverage | 90% lines and branches | 99.4% and 99.3% | signoff coverage, run 15 |
| SLVT share | 32% or less | 13.6% | make check-area on run 15's final database |
| Outline | 4:1, 52% at start, die at most 35,518 um2 | 376.92 x 94.23 um (35,517 um2), 51.4% at start | run 15 |
| Static IR drop | 3% per rail, fed at the M9 crossings | VDD 1.35% (8.5 mV), VSS 1.31% (8.2 mV), at the history macros (runs/drop_map.png) | whole sign-off of run 15 |
| Power | figure only | 102.06 mW | whole sign-off of run 15 (power) |
| Four-state simulation of the gate netlist | no unknown control output | pass | make check-fourstate on run 15's final netlist |
| Scan shift through all eight chains | pass | pass, 8 chains of 1,726 and 1,727 flops | make check-scan on run 15's final netlist |
| Noise-free symbol errors | none (model) | Y none; X floor 1.3e-2 in the model at 24 taps | datapath specification, section 4.2 |
| Rotation tracking | fast rotation | 112 krad/s in the model | LMS loop specification |
| Signal routing | M1 to M7 | M2 to M7 routed, M1 for pins | run 15 |
| Whole sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, nothing open; not applicable: lock (no locked copy to compare beside the clone; `signoff lock` in the working tree passed), frozen, antenna (no antenna rules in the kit), levels (one level) | `signoff run --release` on run 15 at 112500e |

## Status

Release 1.0 is commit 112500e. `make signoff` ran once as a single command from a clean
checkout of fd08922 with an empty build folder (run 15, runs/13-release-run-15.rst): its stages took
1 hour 58 minutes, the views 9 minutes, its sign-off about 50 minutes and the own checks after it
about 6 minutes, 3 hours 8 minutes (11,260 s) in all on this machine. Its sign-off failed only on its own bookkeeping: the two pending rows had
nothing left under them, the committed models were run 14's, and the power figure was not yet
recorded. The models of run 15 were then committed and the pending list emptied; at that commit
the build reran nothing. `signoff run --record` on that build ended in SIGNOFF PASS and wrote
runs/signoff.csv, and `signoff run --release` at 112500e ended in SIGNOFF PASS with 30 checks passed and nothing open, after
32 minutes. `make views` then rebuilt nothing and its LEF pin check passed.

Closed in run 15, with nothing left in signoff/pending:

- hold in shift at FF (-4.1 ps in run 14 at two lane 1 synchronizer inputs): the shift hold session
  now leaves 20 ps more margin at the 39 synchronizer first stages, and these inputs hold +17.4 ps
  or more at FF; the worst hold of both modes is +5.2 ps
- the five router markers of run 14: the router ended with none after its sixth iteration. It was
  not shown why they did not recur beyond the changed routes; a scripted rip-up step for such a
  marker was not written

Not done or not judged: the routed ECO repairs setup by threshold swaps only, because its
incremental detailed route after new buffers did not complete (runs/11-closure-run-13.rst and the
flow document, section 8); the views were not timed at a chip top, nor the models compared with flat
timing; the six memory macros have no layout in the kit and are empty cells in the GDS. The
noise-free X symbol error floor of the reconstruction at 2 samples per symbol and the supported
rotation rate of 112 krad/s are properties of the design, stated in the datapath and LMS loop
specifications and in the design review.

### Release 1.1 in progress

Release 1.1 is to draw at most 91.8 mW with every target of release 1.0 held; the sign-off judges
the figure as a goal (signoff/kkrx_slice.toml). It is not made yet. Its first attempt, run 17 at
commit 971e34d with the routed ECO of later commits (runs/14-power-runs-16-to-19.rst), read 91.10 mW
in the sign-off's power check, 10.7% below release 1.0, but missed setup at SS after routing
(-11.6 ps) and the core_clk skew (95.2 ps, from the gated tap store memory's clock pin); the whole
sign-off was not run on it. The breakdown before and after, the plan and the changes are in the
flow document, section 11, and runs/power_breakdown_run17.rpt. The gate's placement in the tree is
given a feed of its own, and the tree stage gained useful skew. The second attempt, run 20 at
commit 8c37093 (runs/15-power-run-20.rst), passed its whole sign-off but for the two checks that
compare with release 1.0 (committed views and recorded figures), at 91.16 mW with 7 of 7 planted
faults caught, hold +5.2 ps at FF in both modes and core_clk skew 50.2 ps; it missed the setup
margin (+1.7 ps against +5 ps after the routed ECO) and core_clk insertion (301.1 ps against
300 ps). The third attempt, run 21 at commit 0d5f225 (runs/16-power-run-21.rst), buffered the clock
trunk and balanced the branches by their drivers' flavour; its tree stage and global route ended
better than run 20's, but after the routed ECO the flow's own setup margin was +0.5 ps and func hold
at FF +2.8 ps, both against +5 ps, and its sign-off was not read. The fourth attempt, run 22 at
commit 743105f (runs/17-power-run-22.rst), raised the hold margin, which brought func hold at FF to
+10.6 ps after routing, but its tap limit cost setup (-10.6 ps after the routed ECO) and was
withdrawn; it was not signed off. The fifth attempt, run 23 (runs/18-power-run-23.rst), keeps run
21's stages and adds two steps to the routed ECO, which swap flavours only: a clock trim of the
core_clk leaves, which took the skew from 60.6 to 49.2 ps at SS, and a register flavour step for
the scan flops that the repair may not swap, and after the routed ECO its setup at SS was +5.2 ps and
its hold at FF +7.1 ps in both modes, all three within the +5 ps that release 1.1 is to hold, and
the clock check read core_clk 244.4 to 293.5 ps at SS. Its sign-off, read before it ended, failed
the clock slew limit at one pin (60.163 ps against 60 ps at TT), below a capture gate leaf that the
clock trim had not swapped, and its goals check passed (power_mw within 91.8 mW, the figure not
read). Release 1.1 is therefore not made, its views are not committed, and the figures of the
table above remain those of release 1.0.

Run 24 (runs/19-run-24.rst) lays out the repaired RTL of commit 6756f46 from a clean clone, with
two faults of the flow fixed on the way (a scan band edge that left a synchronizer first stage
alone in a run, and an underflow of the global router's incremental usage count). It routed with
no overflow and no marker, but after detailed routing it missed setup at SS by 22.2 ps, in the same
two groups that bound runs 21 and 23 (the carrier removal and soft value of u_mimo, and the
running mean of u_lms), and the routed ECO brought that to -8.2 ps. The
repaired RTL is therefore not yet signed off in layout, and release 1.1 is not made; the figures
of the table above remain those of release 1.0, whose RTL lacks the three repairs. Its sign-off
failed on that setup miss, on 11 pins above the slew limit at SS on one net (whose driver the
routed ECO had made slower for hold, which its new slew repair undoes), and on the comparisons with
release 1.0; every other check passed, and its power was 90.984 mW, within the 91.8 mW of
release 1.1.

Release 1.0 stays buildable: `git checkout 112500e` and `make signoff` from an empty build folder
rebuild it, as run 16 did, with SIGNOFF PASS and the figures of run 15 to the digit.

Since release 1.0 the own checks print a pending key only on a failing line, the memory pins get
10 ps more hold margin in every hold repair, the timing views are written before any report (the
committed models of release 1.0 carry 7.5 to 8.4 ps of the constraints' output load at SS, see the
integration notes, section 5.4), and `make view-compare` compares the models with flat timing. The
routed ECO still inserts no cells: it swaps thresholds only, now also for the recovery.

## RTL freeze

The RTL was frozen at commit 9d35cba with the outline of run 12: 119,872 cells, 16,087 um2 of cells
in the scan netlist and 1,883 um2 of macros, a core of 374.76 x 92.07 um and a die of
376.92 x 94.23 um at 52.1%. One change followed, with its reason: commit d7a2478 drives cfg_ready
from a register, because the reset reached cfg_ready through a gate (-362 ps in shift in run 12,
and the second review's case S5). Its synthesis in run 13 gave 117,351 cells and 51.3% of the
frozen core. A second change came for release 1.1: commit ed7762e clocks the tap store memory
through a clock gate, since its view draws clock power on every edge (3.5 mW of release 1.0's
power). Commits a272f25 and 6756f46 changed the RTL after release 1.0 for three faults of the
function, each with a testbench case, and 92e151b made their two identical counters one module.
The specification (section 6) lists every change with its reason.

## Tools

The project needs the machine's sign-off command `signoff`, which judges the design and is
configured in signoff/kkrx_slice.toml; only its verdict SIGNOFF PASS counts as signed off. It also
needs Yosys (with read_slang), OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator,
Icarus Verilog, GNU make and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's function checks (lock, design, bench, coverage, mutants) and the power breakdown's
bad-input cases (`make power-breakdown-bad`) and, beside them, the flow through global placement and
scan stitching, the floorplan check, and signoff's early check on the stitched database.

`make signoff` runs outside CI. It builds every stage from the sources to the GDS (synth, scan,
floorplan, pdn, global_place, stitch, place, cts, global_route, eco, route, route_eco, final, gds), writes the
sign-off feed points, runs the whole sign-off, and then the project's own checks on the final
database. Each stage also has a target of its own and keeps its checkpoint in build/kkrx_slice/.
The own checks are `make check-own` (clock insertion and skew, Gray pointer buses, loop latency,
SLVT share, elastic-buffer occupancy, port-to-port paths), `make check-scan` (scan shift simulation
of a gate netlist), `make check-fourstate` (four-state simulation of the RTL, or of a gate netlist
with NETLIST=file), `make check-floorplan` and `make check-lef-pins`; each has a `-bad` target that
shows it failing on a bad input. `make views` builds the hand-off views from the final database
(doc/integration.rst), `make view-summary` prints the clock insertion and port timing of the
committed models, `make view-compare` compares the models with flat timing of the final database
(`make view-compare-bad` shows it failing on bad inputs), `make power-breakdown` divides the power
of a sign-off run by cell class, threshold flavour and unit, and `make drop-map` draws the static
drop of a sign-off run. `python3 model/slice.py` runs the reference model, and
`python3 model/make_vectors.py` rewrites the testbench vectors.

## Contents

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; top kkrx_slice |
| tb/ | testbench, simulation models of the memory macros, vectors |
| model/ | reference model and channel generator (Python) |
| constraints/ | SDC of the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the GDS script |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, feed points, pending list |
| views/ | committed LEF abstract and Liberty models of the slice, rebuilt by `make views` |
| doc/ | specification (spec.rst and the documents it lists), design review |
| runs/ | table and records of the implementation runs, layout pictures, sign-off figures |
| tests/ | unit benches of the RTL against the model, and inputs of the own checks |
