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

The table below compares the requirement's targets with the figures of release 1.3 and of release
1.2. Each figure names the run (runs/) or check that produced it.

- Release 1.3 is commit 474ec69, run 27 (runs/22-run-27.rst). Its RTL is that of commit 657b9a9,
  which takes the ratio test of the carrier condition at 20 bits, and its flow that of commit
  205632c, whose ECO stage gives useful skew on the global-route estimate. Run 27 is
  `make gds power-sources` and `make views` at 8 threads a stage from an empty build folder, in a
  clone of 657b9a9 that took flow/eco.tcl of 205632c after global routing, which no earlier stage
  reads. The views of run 27 were committed (3df2ac1). `signoff run --record` renewed every figure
  of runs/signoff.csv from run 27 (474ec69), and `signoff run --release` at 474ec69 ended in
  SIGNOFF PASS (30 checks passed, nothing open).
- Release 1.2 is commit 795389b, run 26 (runs/21-run-26.rst), from the RTL of commit 75c2993.
- Release 1.1 is commit 3777874, run 25 (runs/20-run-25.rst), and release 1.0 commit 112500e,
  run 15 (runs/13-release-run-15.rst). Their figures are in those records and in the tables of
  earlier versions of this file.

The slice is implemented flat, as one level, so its timing is flat. All four releases are **signed
off**; release 1.3 is the current one, and the README's other sections describe it.

| Target | Limit | Release 1.3 (run 27, 474ec69) | Release 1.2 (run 26, 795389b) | Source |
|---|---|---|---|---|
| Timing at sign-off, func and shift, SS/TT/FF, extracted | no negative slack | met in every mode and corner: setup func SS +12.4 ps, hold func FF +9.9 ps, shift FF +9.9 ps | met: setup func SS +12.5 ps, hold func FF +6.0 ps, shift FF +6.2 ps | whole sign-off (slack) |
| Flow's own extracted timing after the routed ECO | +5 ps margin | setup func SS +12.4 ps; hold func FF +9.9 ps, shift FF +9.9 ps | setup func SS +12.6 ps; hold func FF +7.4 ps, shift FF +6.4 ps | route_eco.rpt |
| Memory data pins, hold at FF | figure only | +17.8 ps func, +19.3 ps shift, after the routed ECO | +12.2 ps | route_eco.rpt |
| Routed design | no overflow, no router marker, no DRC | 0 overflow (18.75% used); 0 markers after route; deck DRC and lvs passed | 0 overflow (18.87%); 0 markers after route and route_slew; DRC and lvs passed | run record, whole sign-off (drc, lvs) |
| Slew at every pin | Liberty limit (320 ps) | met; no net left over its limit by the routed ECO, so route_slew rewired none | met after route_slew (one net rewired) | whole sign-off (electrical), route_slew.rpt |
| core_clk insertion and skew at SS | 350 ps and 80 ps (targets 300 and 60) | 249.1 to 300.6 ps, skew 51.5 ps | 236.6 to 288.1 ps, skew 51.4 ps | make check-clocks on the final database, extracted |
| scan_clk in shift at SS | 350 ps and 80 ps | 241.8 to 299.8 ps, skew 58.0 ps | 235.7 to 287.1 ps, skew 51.4 ps | same |
| Lane trees at SS | 350 ps, 80 ps (plan 100 ps) | 119.6 to 130.1 ps, skew at most 6.5 ps | 118.5 to 134.6 ps, skew at most 8.1 ps | same |
| Clock-pin slew | sign-off limit (60 ps at TT) | met, worst 34.2 ps | met, worst 59.7 ps | whole sign-off (clocks) |
| Gray pointer buses, SS and FF | 600 ps, 200 ps spread | at most 236.9 ps and 92.7 ps at SS, 109.0 ps and 37.6 ps at FF (runs/gray_SS.rpt, runs/gray_FF.rpt) | 207.3 and 68.9 ps at SS, 99.2 and 27.1 ps at FF | make check-gray |
| No path from an input port to an output port | none in func or shift | 0 paths in func and in shift | 0 and 0 | make check-ports |
| Throughput | 2 symbols per cycle | 2.0 | 2.0 | testbench workload run |
| LMS loop latency D | 16 cycles or less | 15 in both error modes | 15 in both | make check-latency |
| Elastic buffers, worst start, 5 words of wander, 8 words of skew | never empty or full | 1 to 11 words in all three, no event (runs/occupancy.rpt) | 1 to 11 words, no event | make check-occupancy |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors in the verification plan, section 4.2) | 28 of 30, 19 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 99.3% and 99.3% | 99.3% and 99.3% | signoff coverage |
| SLVT share | 32% or less | 11.9% | 13.8% | make check-area on the final database |
| Outline | 4:1, 52% at start, die at most 35,518 um2 | 376.92 x 94.23 um (35,517 um2), 51.4% at start | the same | floorplan |
| Static IR drop | 3% per rail, fed at the M9 crossings | VDD 1.35% (8.5 mV), VSS 1.31% (8.2 mV) | VDD 1.35% (8.5 mV), VSS 1.31% (8.2 mV) | whole sign-off (ir) |
| Power | at most 91.8 mW (goal of release 1.1) | 90.86 mW | 91.38 mW | whole sign-off (power, goals) |
| Four-state simulation of the gate netlist | no unknown control output | pass | pass | make check-fourstate on the final netlist |
| Scan shift through all eight chains | pass | pass, 8 chains of 1,731 and 1,732 flops | pass, 8 chains of 1,731 and 1,732 flops | make check-scan on the final netlist |
| Models against flat timing | 5.5 ps | 40 of 40 rows within, largest -1.3 ps (cfg_ready at SS) | 40 of 40, largest -4.7 ps (cfg_ready at FF) | make view-compare (integration notes, section 5.4) |
| Noise-free symbol errors | none (model) | Y none; X floor 1.3e-2 in the model at 24 taps | the same | datapath specification, section 4.2 |
| Rotation tracking | fast rotation | 112 krad/s in the model | the same | LMS loop specification |
| Signal routing | M1 to M7 | M2 to M7 routed, M1 for pins | the same | sign-off (routing) |
| Whole sign-off, func and shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, nothing open; not applicable: lock (no locked copy beside the clone), frozen, antenna (no antenna rules in the kit), levels (one level) | SIGNOFF PASS, 30 checks passed, nothing open | `signoff run --release` |

## Status

Release 1.3 (commit 474ec69) is signed off; see the list above for how run 27 made it. Its stages
took 9,832 s (2 hours 44 minutes) on this machine from synthesis to the GDS, the stopped first
version of the ECO stage and the detailed route that followed it not counted, `make views` about
10 minutes, the recording sign-off 46 minutes and the release sign-off 45 minutes.
signoff/pending is empty. After release 1.3 only the testbench changed: the lanereset run also resets
lanes 1 and 2 late in an estimate and times the estimate that follows, and the RTL of the release
passes it (verification plan, sections 3 and 4.1). The gate-level runs were not made again with it.
The function checks of `.ci/run` now count the quotient mutant of u_stokes as a fourth survivor
(27 of 30 caught, bar 85%), with the testbench as it stands and on the release commit alike
(verification plan, section 4.2).

Closed with release 1.3:

- a Y field far stronger than the carrier, which passed the ratio test of the carrier condition
  because 4 (V0 - M) wrapped at 18 bits, so that CARRIER_OK read 1 and a seed was loaded; the PDL
  run's strong Y case and the stokes unit bench's sixth estimate fail on the RTL before the repair
  (verification plan, section 4.1, and datapath specification, section 5.2)
- the threshold recovery of the routed ECO, which undid both of its rounds in runs 25 and 26, kept
  both in run 27 (5,420 cells to a slower flavour)
- runs/signoff.csv, which mixed release 1.1's figures with four of run 26's, now holds run 27's
  alone

Not done or not judged: the routed ECO inserts no cells (threshold swaps only), because its
incremental detailed route after new buffers did not complete (runs/11-closure-run-13.rst and the
flow document, section 8); the views were not timed at a chip top; the six memory macros have no
layout in the kit and are empty cells in the GDS; the excepted endpoints grew from 6,778 (release
1.0) to 6,800 (release 1.1) and 6,802 (releases 1.2 and 1.3), not traced; built with HILBERT_TAPS 12,
the PDL run's short outages miss their relock on the RTL before and after the ratio-test repair, not
traced, since the testbench and the sign-off run at 24 taps (verification plan, section 4.1). The
noise-free X symbol error floor of the reconstruction at 2 samples per symbol and the supported rotation rate of 112 krad/s are properties
of the design, stated in the datapath and LMS loop specifications and in the design review. The
route_slew stage stays in the flow, and in run 27 it found no net to rewire. No script or patch of
an ECO or metal change was left that the new layout no longer needs.

Earlier attempts at release 1.1 (runs 17 and 19 to 24) are recorded in runs/ and listed in
runs/runs.rst. Releases 1.2 (795389b), 1.1 (3777874) and 1.0 (112500e) stay buildable with
`git checkout` and `make signoff` from an empty build folder; their RTL lacks the later repairs.

## RTL freeze

The RTL was frozen at commit 9d35cba with the outline of run 12: 119,872 cells, 16,087 um2 of cells
in the scan netlist and 1,883 um2 of macros, a core of 374.76 x 92.07 um and a die of
376.92 x 94.23 um at 52.1%. One change followed, with its reason: commit d7a2478 drives cfg_ready
from a register, because the reset reached cfg_ready through a gate (-362 ps in shift in run 12,
and the second review's case S5). Its synthesis in run 13 gave 117,351 cells and 51.3% of the
frozen core. A second change came for release 1.1: commit ed7762e clocks the tap store memory
through a clock gate, since its view draws clock power on every edge (3.5 mW of release 1.0's
power). Commits a272f25 and 6756f46 changed the RTL after release 1.0 for three faults of the
function, each with a testbench case, 92e151b made their two identical counters one module, and
13061b4 shortened the soft stage of u_mimo and the running mean of u_lms without a change of
behaviour, for setup at SS. Commit 75c2993 makes a later write of ADAPT start the trial of a loaded
set, with the outage run's later-ADAPT cases failing before it. Commit 657b9a9 takes the ratio test
of the carrier condition at 20 bits, so that a Y field far stronger than the carrier fails it, with
the PDL run's strong Y case failing before it.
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
floorplan, pdn, global_place, stitch, place, cts, global_route, eco, route, route_eco, route_slew,
final, gds), writes the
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
