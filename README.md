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

**Status: not signed off.** The present RTL, with eight scan chains, the
clock tree stage's divider taps and crossing evening, and hold repaired in
every mode and corner, routes clean and passes every sign-off check but two
(runs/routed_signoff.rst): slack, with hold misses of up to 21.3 ps in func
mode and 67.1 ps on scan_en in shift mode, and clocks, with clock pin slew
of 136.1 ps at TT and two divider enable registers 69.3 ps from the clk_core
mean at SS. Gate-level simulation, equivalence with the synthesized netlist
and with the RTL, power, IR drop, DRC and LVS pass. Crossing skew meets the
80 ps limit for the clk_d2 pairs but not for the clk_d4 pairs. The hold ECO
on the routed database and the hand-placed trunk and H-tree are not built.

**RTL freeze.** The RTL is frozen at this commit. Scan, the clock trees,
routing and sign-off called for no RTL change, and coverage stays in CI
(97.9% of lines, 95.1% of branches). The die outline that the 54% starting
utilization gave is 237.98 x 150.39 um (35,790 um2), with a core of
233.66 x 146.07 um (34,130 um2). From here an RTL change needs a reason from
a report, a review or a failing test.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Residual rate | one sample per clk_d4 cycle (100%) | 100% | bench `workload` |
| Receive latency, fixed | at most 6 clk_d4 cycles | 2 in every run | bench, all runs |
| Transmit latency | at most 10 clk_d4 cycles | 9 worst (8 in `workload`) | bench, all runs |
| Update time at 12 taps | at most 200 clk_d4 cycles | 144 (64 cycles at 8 taps, scaled by 144/64) | bench `workload` |
| Setup, routed, every mode and corner | no negative slack | +1.0 ps func SS, +177.5 TT, +248.6 FF; shift +1319.4 ps SS | runs/routed_signoff.rst |
| Hold, routed, every mode and corner | no negative slack | func -21.3 ps SS, -12.5 TT, -16.5 FF; shift -67.1 ps SS, -47.2 TT, -38.5 FF | runs/routed_signoff.rst |
| Crossing skew per clock pair, after credit | 80 ps | SS: -77.0 (clk_d2 to clk_core), 74.4 (clk_core to clk_d2), 164.4 (clk_core to clk_d4), -123.6 ps (clk_d4 to clk_core); FF: -44.3, 47.4, 93.2, -82.5 ps | `scripts/clock_report.sh` on the routed database with its SPEF, runs/clock_taps.rst |
| Insertion delay at SS, maximum (mean) | 350 ps (clk_core, clk_fab), 420 ps (divided), as targets | clk_core 370.3 (301.0), clk_d2 346.4, clk_d4 495.0 (384.8), clk_fab 94.2 ps; not padded | `scripts/clock_report.sh`, routed |
| Skew within a domain, after credit | 80 ps | clk_core 129.6 ps, clk_d4 196.3 ps at SS | `scripts/clock_report.sh`, routed |
| Static IR drop | 2% per rail | VDD 1.56%, VSS 1.81% | runs/routed_signoff.rst |
| Power, workload at TT | none given | 32.73 mW, 19.93 mW of it in the macros | runs/routed_signoff.rst |
| SLVT share | at most 35% of cells | 18.1% (placed) | runs/full_flow.rst |
| Outline and utilization | 1.6:1, 54% | 233.66 x 146.07 um core (die 237.98 x 150.39 um), 54% at the floorplan, 59.6% routed | runs/routed_signoff.rst |
| Instances | about 50,000 (estimate) | 101,235 logic cells and 6 macros; 120,518 instances routed | runs/routed_signoff.rst |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts; the kit has no antenna rules | runs/routed_signoff.rst |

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
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `hold`, `route`, `finish` | one flow stage each, each saving a database under `build/sic/`; `hold` is four sessions, func and shift mode at SS and FF |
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
through all eight chains of the final netlist in Verilator and passes.
Sign-off's gatesim runs every bench run on the final netlist, and equiv and
rtl prove it equal to the synthesized netlist and to the RTL
(runs/routed_signoff.rst). `scripts/clock_report.sh` gives insertion
delay, skew per domain and crossing skew with pessimism credit per clock
pair, one corner a session; its credit agrees with the timer's on every
path end.

## Open items

Every miss stands in `signoff/pending` with its figure: hold (the ECO on the
routed database is not built), clock pin slew and the divider enable
registers' skew, crossing skew on the clk_d4 pairs, insertion delay, skew
within the clk_core and clk_d4 domains, and the hand-placed trunk and
H-tree. The block is one flat level, so flat timing across levels and the
sharing of the IR-drop limit between levels do not arise inside it.
