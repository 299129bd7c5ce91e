# Antigorite-SIC

Antigorite-SIC is a subband full-duplex self-interference canceller for one
antenna path of a 5G radio unit's digital front end. It forms an estimate of
the transmit leakage from the predistorted transmit reference (491.52 Msps)
with an 8-tap memory polynomial kernel on a 1062.5 MHz core clock, subtracts
it from the received samples (245.76 Msps), picks and blends stored kernel
sets per symbol from transmit statistics and the amplifier state, and refines
the active set in every cyclic-prefix window with a recursive least-squares
engine. It is one flat block, `sic`, in ASAP7 with six SRAM macros. The
specification with the floorplan, power grid, clock structure and timing
budgets is `doc/specification.rst`; the integration notes, pin table and
acceptance results are beside it in `doc/`.

![clock structure over the placed units](runs/clock_structure.png)

![routed die](runs/routed_die.png)

## Status

**Not signed off at the specification's clock targets.** The best routed
database is the trunk ECO database: the database of commit ff2eaa7 with the
clk_core trunk and H-tree rerouted on M6 and M7 and two trunk stages
removed (runs/clock_trunk.rst), after one round of the ECO loop
(runs/eco_loop.rst). It gives SIGNOFF PASS with 29 checks (configuration
and RTL of commit 63a62fe, whose RTL is that of ff2eaa7), and meets clk_core
insertion (346.3 ps against 350). The project's own clock
report on it fails two targets that sign-off does not measure
(runs/clock_report_trunk_eco.txt): skew within clk_d4 (-82.7 / 84.5 ps
against 80, found once the report examined every register pair rather than
2,000 endpoints) and the insertion bands of the port registers. Both stand
in `signoff/pending`, with the clk_core row until a clean run of the flow
meets it.

The present flow (trunk and H-tree on M6 and M7 with two trunk stages,
hold stages timed as sign-off times them, the ECO loop, the `sic_clkgen`
fix for a `sync_pulse` pulse on the last edge of reset) has not yet been
signed off from a clean checkout, so there is no Release 1.0. Its clean run
(runs/clean_run_final.rst) went from synthesis through the detailed route
(0 violations, 940,860 um) in 3 h 3 min. Its first ECO round exposed a
fault in the ECO sessions: they replayed the round's edits after reading
the SDC, so a clone of a divider gate carried clk_core to clk_d4
registers, and the setup step chased misses of up to 2,947 ps that were
not there. The sessions now replay the edits first (19 endpoints under the
10 ps margin on the same database, worst -19.5 ps). With that, the loop's
first round added hold cells on 295 pins, and its route stopped on a
register's scan pin without an access point (DRT-1231); the retry ended
with 641 violations over the whole die. Finishing, sign-off and the clock
report of the final flow are still to come, and the ECO route needs a fix
first.

Other changes since the trunk ECO database:

- The port-register bands were tried twice and missed (runs/port_bands.rst).
- Skew within clk_d4 was tried a second time, by splitting the late divider
  gates of `u_blend`, and got worse (runs/skew_split.rst).
- The hand-off SDCs are written resolved on the final database and read
  without the sign-off command's files (runs/views_readback.rst).
- A clean `make signoff` of commit ca85487, the flow before these changes,
  repeated the signed-off build exactly as far as it ran
  (runs/clean_run.rst).

## Targets and measured results

Figures from the trunk ECO database (runs/clock_trunk.rst) or the database of commit ff2eaa7, as each row says; the two differ only in the clk_core trunk.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Residual rate | one sample per clk_d4 cycle (100%) | 100% | bench `workload` |
| Receive latency, fixed | at most 6 clk_d4 cycles | 2 in every run | bench, all runs |
| Transmit latency | at most 10 clk_d4 cycles | 9 worst (8 in `workload`) | bench, all runs |
| Update time at 12 taps | at most 200 clk_d4 cycles | 144 (64 at 8 taps, scaled by 144/64) | bench `workload` |
| Setup, every mode and corner | no negative slack | +9.7 ps func SS (+6.5 on the database of ff2eaa7) | sign-off of the trunk ECO database |
| Hold, every mode and corner | no negative slack | +12.0 ps FF (+8.2 on the database of ff2eaa7) | sign-off of the trunk ECO database |
| Crossing skew per clock pair, after credit | 80 ps | SS: 44.8, -44.1, 67.1, -64.2 ps; FF within 43 ps | runs/clock_report_trunk_eco.txt; doc/crossing_skew.rst (commit ff2eaa7's database) |
| Skew within a domain, after credit, every pair | 80 ps | SS: clk_core -68.4 / 75.9, clk_d2 40.4, clk_d4 -82.7 / 84.5 (missed), clk_fab 7.5 ps | runs/clock_report_trunk_eco.txt |
| Insertion at SS, maximum | 350 ps (clk_core, clk_fab), 420 ps (divided), targets | clk_core 346.3 (373.0 on the database of ff2eaa7), clk_d2 314.3, clk_d4 343.9, clk_fab 338.0 | runs/clock_report_trunk_eco.txt |
| Port registers in [target - 40 ps, target] at SS | every interface | ahb_ met; tx_, rx_, res_, sched_ below, one sync_pulse register below (missed) | runs/clock_report_trunk_eco.txt, runs/port_bands.rst |
| Static IR drop | 2% per rail | 1.82% (VSS) | sign-off of the trunk ECO database |
| Power, workload at TT | none given | 34.06 mW (19.93 mW macros, 4.46 mW clock) | sign-off of the trunk ECO database |
| SLVT share | at most 35% of cells | 21.5% | `make check-floorplan` on the trunk ECO database |
| Outline | 1.6:1, 54% at the floorplan | core 233.66 x 146.07 um, die 237.98 x 150.39 um (35,790 um2, the goal), 59.8% placed | sign-off, commit ff2eaa7 |
| Instances | about 50,000 (estimate); 110,000 planned, at most 1.5 times that | 110,487 synthesized cells and 6 macros | sign-off, commit ff2eaa7 |
| DRC, LVS, routing | clean | 0 violations, 884,991 um of wire | sign-off of the trunk ECO database |

The instance count is about twice the first estimate: the RLS engine's four
exact 32 x 18 complex multiply-accumulate units are about half of it and do
not scale with the tap count, so TAPS is 8 (runs/sizing.rst).

## Building

The tools the project needs are installed on the machine: Yosys, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the
machine's `signoff` command, which the project needs; only its
`SIGNOFF PASS` verdict is signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's tests, synthesis to global placement, the early constraint checks and the floorplan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `hold`, `route`, `eco`, `finish` | one flow stage each, saving a database under `build/sic/`; `eco` is the ECO loop (`ECO_ROUNDS`, default 4) |
| `make signoff` | every stage to GDS and the views, then `signoff run signoff/sic.toml` (compared with the record in `runs/signoff.csv`) and the project's own checks side by side, each with its log in `build/sic/logs/9_*.log` |
| `make record` | rewrites the record from the built database; run only after a result changes on purpose |
| `make bench`, `make phase-sim`, `make xprop-sim` | the testbench, the divided-clock phase simulation and the four-state reset simulation |
| `make scan-sim`, `make clock-report` | scan shift through every chain and the clock report on the final database |
| `make views`, `make views-readback` | hand-off views with their manifest, and a read-back of them in fresh sessions |
| `make crossing-report`, `make phase-table`, `make pins` | the generated documents doc/crossing_skew.rst, doc/phase_simulation.rst and doc/pins.rst |

`.ci/run` installs what CI needs and runs `make ci`.

## Verification

The specification and the bit-exact model in `model/` came first. The
testbench `tb/sic_tb.v` checks every residual, handshake, AHB answer and
counter of its twelve runs against values that the model gives. Sign-off's
design, bench, coverage (97.9% of lines, 95.1% of branches) and mutants
checks pass (27 of 30 caught and 20 of 20 in control logic; the three
survivors were shown by reasoning and a side-by-side simulation to change
no port). The phase simulation, the four-state reset simulation, the scan
shift simulation and the floorplan check are the project's own scripts.

## Open items

Each stands in `signoff/pending` with its figure and cause:

- Port-register insertion bands: two attempts missed (runs/port_bands.rst).
  A fix needs a reset flop of their own for the port registers and a clk_d2
  retiming stage before the transmit crossing, both RTL changes.
- Skew within clk_d4 at SS, -82.7 / 84.5 ps on the trunk ECO database
  (-82.6 / 81.8 on that of ff2eaa7). A leaf evening on extracted wires made
  it worse (-107.4 ps, runs/eco_loop.rst) and is off; splitting the late
  divider gates made it -87.5 / 92.3 ps and was not kept
  (runs/skew_split.rst).
- clk_core insertion, met by the trunk ECO database (346.3 ps) but not yet
  by a clean run of the flow.

Known weaknesses of the flow:
- An ECO route of its touched nets can stop on a pin without an access
  point (DRT-1231), always a register's scan pin in the runs so far. The
  cause is not found: the router computes access points for every unique
  instance, and the cells beside the failing pins were not new. The route
  then retries with those pins' nets routed again, and falls back to
  routing every net. In the clean run of the final flow the retry ended
  with 641 violations spread over the die (runs/clean_run_final.rst),
  which nothing in the loop removes.
- Hold at FF came out at +8.2 ps on the database of ff2eaa7, under the
  ECO's 12 ps margin, because round H's sessions analysed its clock edits
  before their nets were routed again. The loop now ends only on a round
  whose fresh extraction needs no change, or at its limit; one round on the
  trunk ECO database brought hold at FF to +12.0 ps.
- The ECO loop has run one round at a time only (runs/eco_loop.rst), never
  to its end; its band and leaves steps are off, since both made the clock
  figures worse once routed.

The block is one flat level, so flat timing across levels and the sharing
of the IR-drop limit between levels do not arise inside it.
