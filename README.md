# Antigorite-SIC

Antigorite-SIC is a subband full-duplex self-interference canceller for one
antenna path of a 5G radio unit's digital front end. It forms an estimate of
the transmit leakage from the predistorted transmit reference (491.52 Msps)
with an 8-tap memory polynomial kernel on a 1062.5 MHz core clock, subtracts
it from the received samples (245.76 Msps), picks and blends stored kernel
sets per symbol from transmit statistics and the amplifier state, and refines
the active set in every cyclic-prefix window with a recursive least-squares
engine. It is one flat block, `sic`, in ASAP7 with six SRAM macros.

![layout](runs/routed.png)

**Status: not signed off.** A routed database of the stock-tree run went
through the finish stage, GDS and every sign-off check: drc, lvs, routing,
grid, crossings, sdc and the bench passed, and slack (hold), clocks,
electrical, gatesim, equiv, rtl, power and ir failed
(runs/first_signoff.rst). The flow has since gained scan stitching, a
memory clock fix, antenna repair and slew margins, and the present RTL is
being routed with it. The project's own clock trunk and H-tree are not
built, and the crossing evening by leaf delay was tried and switched off
(runs/crossing_evening.rst). The RTL is not frozen.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Residual rate | one sample per clk_d4 cycle (100%) | 100% | bench `workload` |
| Receive latency, fixed | at most 6 clk_d4 cycles | 2 in every run | bench, all runs |
| Transmit latency | at most 10 clk_d4 cycles | 9 worst (8 in `workload`) | bench, all runs |
| Update time at 12 taps | at most 200 clk_d4 cycles | 144 (64 cycles at 8 taps, scaled by 144/64) | bench `workload` |
| Setup at SS, placed (clk_core, clk_d2, clk_d4, clk_fab) | within 5% of each period | +0.5, +634.5, +192.5, +1891.5 ps | runs/full_flow.rst |
| Hold after the tree, SS, present RTL with scan | no negative slack | -177.2 ps (scan hops between clock subtrees) | runs/crossing_evening.rst |
| Setup and hold, every mode and corner, routed | no negative slack | setup +18.4 ps SS; hold -81.3 ps SS, -96.3 ps FF (first routed database, before scan) | runs/first_signoff.rst |
| Crossing skew per clock pair, after credit | 80 ps | SS: -96.2 (clk_d2 to clk_core), 104.7 (clk_core to clk_d2), 198.0 (clk_core to clk_d4), -240.3 ps (clk_d4 to clk_core); FF: -63.4, 68.2, 126.0, -150.3 ps, on the tree that is being routed | runs/crossing_evening.rst, `scripts/clock_report.sh` |
| Insertion delay at SS, maximum (mean) | 350 ps (clk_core, clk_fab), 420 ps (divided), as targets | clk_core 312.6 (288.0), clk_d2 293.2, clk_d4 473.8 (404.6), clk_fab 96.9 ps; not padded | `scripts/clock_report.sh` on the tree that is being routed |
| Static IR drop | 2% per rail | not run: the bench failed on the first final netlist (memory clocks), so there was no workload power | runs/first_signoff.rst |
| SLVT share | at most 35% of cells | 18.1% (placed) | runs/full_flow.rst |
| Outline and utilization | 1.6:1, 54% | 234.14 x 146.34 um core (die 238.46 x 150.66 um), 54% at the floorplan | runs/full_flow.rst |
| Instances | about 50,000 (estimate) | 104,493 logic cells and 6 macros | runs/sizing.rst |
| DRC, LVS, antennas | clean | drc and lvs pass; the kit has no antenna rules | runs/first_signoff.rst |

The instance count is about twice the plan's estimate at every tap count.
The RLS engine's four exact 32 x 18 complex multiply-accumulate units make
up about half of it and do not scale with the tap count, so TAPS was set to
8, the size nearest the estimate (runs/sizing.rst).

## Building

The tools the project needs are installed on the machine: Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the
machine's `signoff` command; only its `SIGNOFF PASS` verdict is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's tests, synthesis to global placement, the early constraint checks and the floorplan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `finish` | one flow stage each, each saving a database under `build/sic/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/sic.toml` and the project's own checks |
| `make bench` | the testbench through sign-off's bench check |
| `make phase-sim`, `make xprop-sim` | the divided-clock phase simulation and the four-state reset simulation |
| `make scan-sim`, `make clock-report` | the scan shift simulation and the clock report on the final database |

`.ci/run` installs what CI needs and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the RTL, one module per file, with own models of the two SRAM macros in `rtl/macros/` |
| `model/` | the bit-exact Python reference model and its tests |
| `tb/`, `tests/` | the self-checking testbench, its model-generated cases, the phase and four-state simulations |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | the Tcl flow, one OpenROAD session per stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | the run table and a record of each run that decided something |

## Verification

The specification (`doc/specification.rst`) and the bit-exact model in
`model/` came first. The testbench `tb/sic_tb.v` checks every residual,
handshake, AHB answer and counter of its twelve runs against values that
`tests/gen_cases.py` takes from the model. Sign-off's design, bench,
coverage (97.9% of lines, 95.1% of branches) and mutants (26 of 30, 20 of
20 in control logic) checks pass (`signoff run signoff/sic.toml --only
design,bench,coverage,mutants` on the commit that adds this sentence).
Three of the four survivors were shown by reasoning and a side-by-side
simulation to change no port: the reset of a
basis pipeline register that is always reloaded before use, the reset of
the transmit parity that the restart also clears, and the clk_d2 reset
synchronizer stuck released, whose domain the restart also clears. A fourth
survivor, the overflow flag of the RLS rounding, needs an accumulator
beyond 34 bits that the bench never drives. A SAT proof covers that logic,
and the survivor stays listed until a run reaches it.
`make phase-sim` (divided-clock phase after each sync pulse, in and out of
phase and reset) and `make xprop-sim` (no unknown control output after
reset, in Icarus) pass. `scripts/scan_shift_sim.sh` shifts a pattern
through all eight chains in Verilator and passes on the placed netlist; it
has not yet run on a final netlist. Gate-level simulation and equivalence
ran in the first sign-off and failed on the memory clock fault described
in runs/first_signoff.rst. `scripts/clock_report.sh` gives insertion
delay, skew per domain and crossing skew with pessimism credit per clock
pair, one corner a session.

## Open items

Every miss stands in `signoff/pending` with its figure. The block is one
flat level, so flat timing across levels and the sharing of the IR-drop
limit between levels do not arise inside it.
