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

The table below compares the requirement's targets with the latest measured figures. Each figure
names the run (runs/) or check that produced it. Run 14 is `make signoff` run once as a single
command from a clean checkout of commit 528b48f (RTL of commit d7a2478), with an empty build folder.
The slice is implemented flat, as one level, so its timing is flat. The design is **not signed
off**: see Status.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Timing at sign-off, func and shift, SS/TT/FF, extracted | no negative slack | setup met in every mode and corner (func SS +9.8 ps); hold met except shift FF -4.1 ps at 2 endpoints (func FF +2.8 ps) | whole sign-off of run 14 |
| Flow's own extracted timing after the routed ECO | +5 ps margin | setup func SS +9.8 ps; hold func FF +2.8 ps, shift FF -4.1 ps | run 14, route_eco.rpt |
| Routed design | no overflow, no router marker, no DRC | global route 0 overflow (18.8% used); 5 router markers (M3 spacing to supply via stacks); deck DRC passed; lvs passed | run 14 |
| core_clk insertion and skew at SS | 350 ps and 80 ps (targets 300 and 60) | 233.8 to 275.8 ps, skew 41.9 ps | make check-clocks on run 14's final database, extracted |
| scan_clk in shift at SS | 350 ps and 80 ps | 233.1 to 275.0 ps, skew 41.9 ps | same |
| Lane trees at SS | 350 ps, 80 ps (plan 100 ps) | 115.8 to 136.2 ps, skew at most 8.6 ps | same |
| Clock-pin slew | sign-off limit | met at every corner | whole sign-off of run 14 (clocks) |
| Gray pointer buses, SS and FF | 600 ps, 200 ps spread | at most 171.2 ps and 48.8 ps at SS, 83.1 ps and 21.5 ps at FF | make check-gray on run 14's final database (runs/gray_SS.rpt, runs/gray_FF.rpt) |
| No path from an input port to an output port | none in func or shift | 0 paths in func and in shift | make check-ports on run 14's final database |
| Throughput | 2 symbols per cycle | 2.0 | testbench workload run |
| LMS loop latency D | 16 cycles or less | 15 in both error modes | make check-latency |
| Elastic buffers, worst start, 5 words of wander, 8 words of skew | never empty or full | 1 to 11 words in all three, no event | make check-occupancy (runs/occupancy.rpt) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 99.2% and 99.2% | signoff coverage |
| SLVT share | 32% or less | 13.6% | make check-area on run 14's final database |
| Outline | 4:1, 52% at start, die at most 35,518 um2 | 376.92 x 94.23 um (35,517 um2), 51.4% at start | run 14 |
| Static IR drop | 3% per rail, fed at the M9 crossings | VDD 1.35% (8.5 mV), VSS 1.31% (8.2 mV), at the history macros (runs/drop_map.png) | whole sign-off of run 14 |
| Four-state simulation of the gate netlist | no unknown control output | pass | make check-fourstate on run 14's final netlist |
| Scan shift through all eight chains | pass | pass, 8 chains of 1,726 and 1,727 flops | make check-scan on run 14's final netlist |
| Noise-free symbol errors | none (model) | Y none; X floor 1.3e-2 in the model at 24 taps | datapath specification, section 4.2 |
| Rotation tracking | fast rotation | 112 krad/s in the model | LMS loop specification |
| Signal routing | M1 to M7 | M2 to M7 routed, M1 for pins | run 14 |
| Whole sign-off, func and shift | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed; failed routing (5 markers) and slack (shift FF hold), both now listed in signoff/pending; rebuilt (views of run 13, since replaced by those of run 14) and record (a new power figure) | whole sign-off of run 14 |

## Status

Done: the specification and review table, the reference model, the full RTL at full size (frozen,
with one change listed below), the self-checking testbench (12 runs, all passing on the RTL), the
constraints of both modes, and the flow from synthesis to GDS with the hand-off views. `make
signoff` ran once as a single command from a clean checkout (run 14, runs/12-clean-checkout-run-14.rst).
Its stages took about 4 hours 10 minutes, the views 16 minutes and its sign-off 60 minutes, on a machine about twice as
slow as that of run 13, and it ended with SIGNOFF FAIL after 6 hours 28 minutes in all. The clock trees, the grid and drop, slew,
parasitics, power, DRC and LVS pass, and every own check passes on the final database.

Open, each listed in signoff/pending with its figure and attempts:

- hold in shift at FF, -4.1 ps at two synchronizer inputs of lane 1, which the routed wires took
  below the 10 ps margin of the tree stage's shift repair
- five router markers (M3 spacing between signal wires and supply via stacks), which the last two
  router iterations did not move

The routed ECO repairs setup by threshold swaps only, because its incremental detailed route after
new buffers did not complete (runs/11-closure-run-13.rst and the flow document, section 8). The
record check needs one whole run with `--record`, which writes the new power figure. The release
run has not been made. The noise-free X symbol error floor of the reconstruction at 2 samples per
symbol and the supported rotation rate of 112 krad/s are properties of the design, stated in the
datapath and LMS loop specifications and in the design review.

## RTL freeze

The RTL was frozen at commit 9d35cba with the outline of run 12: 119,872 cells, 16,087 um2 of cells
in the scan netlist and 1,883 um2 of macros, a core of 374.76 x 92.07 um and a die of
376.92 x 94.23 um at 52.1%. One change followed, with its reason: commit d7a2478 drives cfg_ready
from a register, because the reset reached cfg_ready through a gate (-362 ps in shift in run 12,
and the second review's case S5). Its synthesis in run 13 gave 117,351 cells and 51.3% of the
frozen core. The specification (section 6) lists the change.

## Tools

The project needs the machine's sign-off command `signoff`, which judges the design and is
configured in signoff/kkrx_slice.toml; only its verdict SIGNOFF PASS counts as signed off. It also
needs Yosys (with read_slang), OpenROAD, KLayout with its Python module (`$PYTHON_EXE`), Verilator,
Icarus Verilog, GNU make and Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs signoff's function checks (lock, design, bench, coverage, mutants) and, beside them, the flow
through global placement and scan stitching, the floorplan check, and signoff's early check on the
stitched database.

`make signoff` runs outside CI. It builds every stage from the sources to the GDS (synth, scan,
floorplan, pdn, global_place, stitch, place, cts, global_route, eco, route, route_eco, final, gds), writes the
sign-off feed points, runs the whole sign-off, and then the project's own checks on the final
database. Each stage also has a target of its own and keeps its checkpoint in build/kkrx_slice/.
The own checks are `make check-own` (clock insertion and skew, Gray pointer buses, loop latency,
SLVT share, elastic-buffer occupancy, port-to-port paths), `make check-scan` (scan shift simulation
of a gate netlist), `make check-fourstate` (four-state simulation of the RTL, or of a gate netlist
with NETLIST=file), `make check-floorplan` and `make check-lef-pins`; each has a `-bad` target that
shows it failing on a bad input. `make views` builds the hand-off views from the final database
(doc/integration.rst), and `make drop-map` draws the static drop of a sign-off run. `python3 model/slice.py` runs the reference model, and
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
