# Antigorite-SIC

Antigorite-SIC is a subband full-duplex self-interference canceller for one
antenna path of a 5G radio unit's digital front end. It forms an estimate of
the transmit leakage from the predistorted transmit reference (491.52 Msps)
with an 8-tap memory polynomial kernel on a 1062.5 MHz core clock, subtracts
it from the received samples (245.76 Msps), picks and blends stored kernel
sets per symbol from transmit statistics and the amplifier state, and refines
the active set in every cyclic-prefix window with a recursive least-squares
engine. It is one flat block, `sic`, in ASAP7 with six SRAM macros.

![placement](runs/full_flow.png)

**Status: not signed off.** The block has been taken through synthesis,
floorplan, placement and a first stock clock tree at full size. The
project's own clock trunk, the skew evening at the crossings, routing, GDS
and the whole sign-off run have not been completed, so the layout, timing
and deck checks have not run. The RTL is not frozen.

## Targets and measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Residual rate | one sample per clk_d4 cycle (100%) | 100% | bench `workload` |
| Receive latency, fixed | at most 6 clk_d4 cycles | 2 in every run | bench, all runs |
| Transmit latency | at most 10 clk_d4 cycles | 9 worst (8 in `workload`) | bench, all runs |
| Update time at 12 taps | at most 200 clk_d4 cycles | 144 (64 cycles at 8 taps, scaled by 144/64) | bench `workload` |
| Setup at SS, placed (clk_core, clk_d2, clk_d4, clk_fab) | within 5% of each period | +0.5, +634.5, +192.5, +1891.5 ps | runs/full_flow.rst |
| Hold after the stock tree, FF | no negative slack | -137.9 ps (clk_core to clk_d4 crossings) | runs/full_flow.rst |
| Setup and hold, every mode and corner, routed | no negative slack | not run | |
| Crossing skew per clock pair | 80 ps | not run | |
| Insertion delay at SS | 350 ps (clk_core, clk_fab), 420 ps (divided), as targets | 314, 92 and 265, 376 ps after the stock tree, not padded | runs/full_flow.rst |
| Static IR drop | 2% per rail | not run | |
| SLVT share | at most 35% of cells | 18.1% (placed) | runs/full_flow.rst |
| Outline and utilization | 1.6:1, 54% | 234.14 x 146.34 um core (die 238.46 x 150.66 um), 54% at the floorplan | runs/full_flow.rst |
| Instances | about 50,000 (estimate) | 104,493 logic cells and 6 macros | runs/sizing.rst |
| DRC, LVS, antennas | clean | not run | |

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
reset, in Icarus) pass. Gate-level simulation, equivalence and the scan
shift simulation have not been run.

## Open items

Every miss stands in `signoff/pending` with its figure. The block is one
flat level, so flat timing across levels and the sharing of the IR-drop
limit between levels do not arise inside it.
