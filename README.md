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

**Status: signed off.** `signoff run signoff/sic.toml` gives SIGNOFF PASS
(28 checks passed) on the present RTL, with eight scan chains, the clock
tree stage's divider taps, hold repair in every mode and corner and seven
rounds of ECO on the routed database (runs/eco.rst): setup +7.1 ps at func
SS, hold +12.0 ps at FF, every electrical limit met, and gate-level
simulation, equivalence with the synthesized netlist and with the RTL,
power, IR drop, DRC, LVS, clock pin slew and port register skew passed.
The clock targets that sign-off does not measure are not met by this
database: crossing skew meets the 80 ps limit for the clk_d2 pairs but not
for the clk_d4 pairs, skew within clk_core and clk_d4 and the insertion of
clk_core and clk_d4 are over their limits, and the hand-placed trunk and
H-tree are not part of it (open items below).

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
| Setup, routed, every mode and corner | no negative slack | +7.1 ps func SS after ECO round G; every other mode and corner more | sign-off after round G, runs/eco.rst |
| Hold, routed, every mode and corner | no negative slack | +12.0 ps worst (FF) after ECO round G | sign-off after round G, runs/eco.rst |
| Crossing skew per clock pair, after credit | 80 ps | SS: -75.3 (clk_d2 to clk_core), 71.8 (clk_core to clk_d2), 158.2 (clk_core to clk_d4), -125.5 ps (clk_d4 to clk_core); FF 92.6 ps for clk_core to clk_d4 | `make clock-report` after ECO round G, runs/eco.rst |
| Insertion delay at SS, maximum (mean) | 350 ps (clk_core, clk_fab), 420 ps (divided), as targets | clk_core 369.6 (307.1), clk_d2 348.0, clk_d4 507.1 (391.3), clk_fab 95.6 ps; not padded | `make clock-report` after ECO round G, runs/eco.rst |
| Skew within a domain, after credit | 80 ps | clk_core 128.7 ps, clk_d4 137.2 ps at SS | `make clock-report` after ECO round G, runs/eco.rst |
| Static IR drop | 2% per rail | 1.81% worst rail | runs/eco.rst |
| Power, workload at TT | none given | 32.78 mW, 19.93 mW of it in the macros | runs/eco.rst |
| SLVT share | at most 35% of cells | 18.1% (placed) | runs/full_flow.rst |
| Outline and utilization | 1.6:1, 54% | 233.66 x 146.07 um core (die 237.98 x 150.39 um), 54% at the floorplan, 59.8% routed | runs/eco.rst |
| Instances | about 50,000 (estimate) | 101,235 logic cells and 6 macros; 122,439 instances after ECO round G, taps included, fill and decaps not | runs/eco.rst |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts; the kit has no antenna rules | runs/eco.rst |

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
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `hold`, `route`, `eco`, `finish` | one flow stage each, each saving a database under `build/sic/`; `hold` is four sessions, func and shift mode at SS and FF; `eco` is seven rounds of ECO on the routed database, each of sessions of one mode and corner on extracted parasitics and a new route (runs/eco.rst) |
| `make signoff` | every stage to GDS, then `signoff run signoff/sic.toml` and the project's own checks |
| `make bench` | the testbench through sign-off's bench check |
| `make phase-sim`, `make xprop-sim` | the divided-clock phase simulation and the four-state reset simulation |
| `make scan-sim`, `make clock-report` | the scan shift simulation and the clock report on the final database |
| `make views` | the hand-off views under `build/sic/views/`: Liberty at SS and FF, abstract LEF, netlist, SDC per mode, SPEF, GDS |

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
(runs/eco.rst). `scripts/clock_report.sh` gives insertion
delay, skew per domain and crossing skew with pessimism credit per clock
pair, one corner a session; its credit agrees with the timer's on every
path end.

## Open items

Every miss stands in `signoff/pending` with its figure: crossing skew on the clk_d4 pairs,
insertion delay, skew within the clk_core and clk_d4 domains, and the
hand-placed trunk and H-tree. The clock tree stage builds the plan's trunk,
H-tree and regional divider and functional gates with `make CLOCK_TREE=htree`
(runs/clock_htree.rst). Its earlier routed clock figures were read
without the parasitics of the tree's own nets, which shared their cells'
names, and are void; the nets are now named apart, every stage stops on
such a name, and the clock report stops on a net without parasitics.
Rebuilt from synthesis, routed (0 violations) and taken through the ECO
rounds, its final database meets every crossing (worst -74.4 ps, clk_d4
to clk_core), every skew limit and clk_d4's insertion target (373.3 ps)
at SS, and misses only the clk_core insertion target (369.3 ps against
350), set by the tree's depth of thirteen stages. Sign-off on it gave
SIGNOFF FAIL: 27 checks passed (setup +10.3 ps and hold +12.0 ps at
worst), and two failed: crossings, since the clk_d2 reset synchronizer's
first stage ended a chain segment and fed a lockup latch, and record,
since its power (34.09 mW) differs from the 32.79 mW recorded for the
stock tree's database. The scan reorder now keeps first
stages from segment ends. The layout run again with it routed with 0
violations (883,122 um), but ECO round B's route fell back to routing
every net and left 39 violations, and round C's 1,003, which round D's
route cleared (0 violations, 887,144 um; round E 0 at 885,026 um);
rounds F and G, finishing and sign-off have not run, so the default stays the stock tree of the
signed-off database (runs/clock_htree.rst, layout of the fourth route in
runs/htree_final.png). The clk_core insertion target is missed by three
trees: the stock tree (369.6 ps), the binary H-tree (369.3 ps, the best)
and a four-way H-tree (`HTREE_FANOUT=4`, 380.8 ps against the binary
tree's 374.6 ps at global route); the wire from the southwest pin to the
farthest tap limits it (runs/clock_htree.rst). Known weaknesses of the flow (runs/eco.rst):
the hold stages before routing read the SDC before their parasitics and
leave the registers behind clock gates untimed in shift mode, which the
ECO's sessions make up for; ECO rounds A to E route every signal net
again, which moved some nets over the slew limit each time, and from round
F on only the changed cells' nets are routed; round C's edits came from an
earlier form of the electrical step, so a rebuild does not repeat it
exactly; one route step ended with an unexplained Tcl error after its
database was written. The block is one flat level, so flat timing across levels and
the sharing of the IR-drop limit between levels do not arise inside it.
