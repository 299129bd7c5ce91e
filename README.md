# Antigorite-SIC

Antigorite-SIC is a subband full-duplex self-interference canceller for one
antenna path of a 5G radio unit's digital front end. It forms an estimate of
the transmit leakage from the predistorted transmit reference (491.52 Msps)
with an 8-tap memory polynomial kernel on a 1062.5 MHz core clock, subtracts
it from the received samples (245.76 Msps), picks and blends stored kernel
sets per symbol from transmit statistics and the amplifier state, and refines
the active set in every cyclic-prefix window with a recursive least-squares
engine. It is one flat block, `sic`, in ASAP7 with six SRAM macros.

![layout](runs/htree_final.png)

**Status: signed off.** `signoff run signoff/sic.toml` gives SIGNOFF PASS
(28 checks passed) on the present RTL, with eight scan chains, the plan's
placed clk_core trunk, H-tree and regional divider and functional gates
(the default clock tree), hold repair in every mode and corner and eight
rounds of ECO on the routed database (runs/clock_htree.rst, "ECO round H
and its sign-off"): setup +6.5 ps at func SS, hold +8.2 ps at FF, every
electrical limit met, and gate-level simulation, equivalence with the
synthesized netlist and with the RTL, power, IR drop, DRC, LVS, clock pin
slew, port register skew and the clock-domain crossings passed. Of the
clock targets that sign-off does not measure, the project's clock report
meets every crossing skew, every skew within a domain and the insertion
targets of clk_d2, clk_d4 and clk_fab, and misses one: clk_core insertion
(373.0 ps against 350) (open items below).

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
| Setup, routed, every mode and corner | no negative slack | +6.5 ps func SS; every other mode and corner more | sign-off after ECO round H, runs/clock_htree.rst |
| Hold, routed, every mode and corner | no negative slack | +8.2 ps worst (FF) | sign-off after ECO round H, runs/clock_htree.rst |
| Crossing skew per clock pair, after credit | 80 ps | SS: 44.8 (clk_d2 to clk_core), -44.1 (clk_core to clk_d2), -66.2 (clk_core to clk_d4), -65.6 ps (clk_d4 to clk_core); FF within 43 ps | `make clock-report` after ECO round H, runs/clock_htree_route5h.txt |
| Insertion delay at SS, maximum (mean) | 350 ps (clk_core, clk_fab), 420 ps (divided), as targets | clk_core 373.0 (333.7), missed; clk_d2 339.9, clk_d4 370.6 (342.5), clk_fab 338.0 ps | `make clock-report` after ECO round H, runs/clock_htree_route5h.txt |
| Skew within a domain, after credit | 80 ps | SS: clk_core -67.7, clk_d2 40.4, clk_d4 -62.5, clk_fab 7.5 ps; FF within 45 ps | `make clock-report` after ECO round H, runs/clock_htree_route5h.txt |
| Static IR drop | 2% per rail | 1.82% worst rail (VSS) | sign-off after ECO round H |
| Power, workload at TT | none given | 34.08 mW, 19.93 mW of it in the macros and 4.48 mW clock | sign-off after ECO round H |
| SLVT share | at most 35% of cells | 21.5% (25,309 of 117,702 cells, final database) | `make check-floorplan` after ECO round H |
| Outline and utilization | 1.6:1, 54% | 233.66 x 146.07 um core (die 237.98 x 150.39 um), 54% at the floorplan, 59.8% routed | `make check-floorplan` after ECO round H |
| Instances | about 50,000 (estimate) | 101,235 logic cells and 6 macros; 117,702 placed cells in the final database by sign-off's count | sign-off after ECO round H |
| DRC, LVS, routing | clean | 0 violations, 0 opens, 0 shorts, 884,857 um of wire; the kit has no antenna rules | sign-off after ECO round H |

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
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `hold`, `route`, `eco`, `finish` | one flow stage each, each saving a database under `build/sic/`; `hold` is four sessions, func and shift mode at SS and FF; `eco` is eight rounds of ECO on the routed database, each of sessions of one mode and corner on extracted parasitics and a new route (runs/eco.rst) |
| `make signoff` | every stage to GDS, then `signoff run signoff/sic.toml`, which compares the figures with the record in `runs/signoff.csv`, and the project's own checks |
| `make record` | `signoff run signoff/sic.toml --record` on the built database: rewrites that record; run only after a result changes on purpose |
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
coverage (97.9% of lines, 95.1% of branches) and mutants (27 of 30, 20 of
20 in control logic, `signoff run signoff/sic.toml --only mutants` on the
commit that adds the case `rls_overflow`) checks pass. The three survivors
were shown by reasoning and a side-by-side simulation to change no port:
the reset of a
basis pipeline register that is always reloaded before use, the reset of
the transmit parity that the restart also clears, and the clk_d2 reset
synchronizer stuck released, whose domain the restart also clears. The
overflow flag of the RLS rounding, a survivor before, is caught by the case
`rls_overflow`, played after `swap_p` in the same run: it writes a negative
`RLS_P_INIT`, so the gain and the P correction pass 34 bits before they
saturate.
`make phase-sim` (divided-clock phase after each sync pulse, in and out of
phase and reset) and `make xprop-sim` (no unknown control output after
reset, in Icarus) pass. `scripts/scan_shift_sim.sh` shifts a pattern
through all eight chains of the final netlist in Verilator and passes.
Sign-off's gatesim runs every bench run on the final netlist, and equiv and
rtl prove it equal to the synthesized netlist and to the RTL
(runs/clock_htree.rst, "ECO round H and its sign-off"). `scripts/clock_report.sh` gives insertion
delay, skew per domain and crossing skew with pessimism credit per clock
pair, one corner a session; its credit agrees with the timer's on every
path end.

## Open items

Every miss stands in `signoff/pending` with its figure (runs/clock_htree.rst,
"ECO round H and its sign-off"):

- clk_core insertion delay: 373.0 ps at SS against the 350 ps target. Three
  trees have missed it: the stock tree (369.6 ps), the binary H-tree
  (369.3 ps on its fourth route, the best; 373.0 ps on the signed-off fifth)
  and a four-way H-tree (`HTREE_FANOUT=4`, 380.8 ps against the binary
  tree's 374.6 ps at global route). The about 330 um of M5 and M6 wire from
  the southwest pin to the farthest tap limits it, not the number of
  buffers. Not tried: wider wires on M6 and M7, which only an extraction
  after detailed routing would judge.

The stock tree stays as `make CLOCK_TREE=stock`; its own signed-off
database (runs/eco.rst) missed crossing skew on the clk_d4 pairs (158.2 ps),
skew within clk_core and clk_d4 (128.7 and 137.2 ps) and clk_d4 insertion
(507.1 ps). That database was made with seven ECO rounds; a stock rebuild
now runs round H as well.

Known weaknesses of the flow (runs/eco.rst, runs/clock_htree.rst):
- The hold stages before routing read the SDC before their parasitics and
  leave the registers behind clock gates untimed in shift mode, which the
  ECO's sessions make up for.
- An ECO round's route of its touched nets can stop on a pin without an
  access point (DRT-1231), always a register's scan pin in these runs, and
  the round then routes every net again: in the signed-off run, rounds A to
  C did so (30 to 60 minutes each; round A left 137 violations, round B 39
  and round C 1,003, which round D's touched-net route cleared). Round H's route
  retries such a stop with the named pins' nets routed again
  (`ECO_ACCESS_RETRY`); tried on round B's inputs, the retry routed without
  a second stop but ended with the same 39 violations as the full route,
  on a start that carried round A's 137 (runs/eco.rst).
- Hold at FF came out at +8.2 ps after round H, under the ECO's 12 ps
  margin, on a scan path that its sessions had read at 12 ps or more.
- Round C's edits on the stock tree came from an earlier form of the
  electrical step, so a stock rebuild does not repeat that round exactly.
- One route step ended with an unexplained Tcl error after its database
  was written.

The block is one flat level, so flat timing across levels and the sharing
of the IR-drop limit between levels do not arise inside it.
