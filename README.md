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

**Not signed off.** The sign-off command gives SIGNOFF PASS, but the
project's clock report fails (skew within clk_d4 and the port-register
bands).

The present database is the routed database of the clean run of commit
77b819f (runs/rtl_mends_run.rst), carried through the ECO loop, finishing
and the views of commit f010ee6 (runs/leaf_arrival_run.rst). The loop was
started again from round 1's port step after a fix to that step, keeping
the clock and electrical steps of its first start, which the fix does not
touch. A whole run from a clean checkout of this commit has not been made. `make record` on it gave
SIGNOFF PASS with 28 checks passed, and `make signoff` at commit ea6a06d,
which compares with that record, gave **SIGNOFF PASS** with 29 checks
passed, the record among them (not applicable: frozen, antenna, rebuilt,
levels, faults).

The project's own checks pass on that database (floorplan check, phase
simulation, four-state reset simulation, bus-reset simulation, scan shift
through all eight chains, read-back of the views), except the clock report,
which misses skew within clk_d4 and the port-register bands. Each miss
stands in `signoff/pending`. clk_core insertion, skew within clk_core and
every crossing are met, and the die is the frozen outline.

An earlier database, built over several sessions with the clk_core trunk
moved to M6 and M7 as an ECO (the trunk ECO database, runs/clock_trunk.rst),
had SIGNOFF PASS under the limits of its day. It cannot be rebuilt by
`make`. Its ECO script, runs/clock_trunk_eco.tcl, is kept outside the build
and CI; it runs at commit 99a7892 on the last ECO database of commit ff2eaa7
(`5_9_eco.odb`, named by `TRUNK_FROM`), and its result gave SIGNOFF PASS with
the configuration of commit 63a62fe.

## Targets and measured results

Figures from the present database unless a row says otherwise. Sign-off
figures come from its report (runs/signoff.csv), clock figures from the
clock report (runs/clock_report_leaf_arrivals.txt), and the bench figures
from sign-off's bench check on the RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Residual rate | one sample per clk_d4 cycle (100%) | 100% | bench `workload` |
| Receive latency, fixed | at most 6 clk_d4 cycles | 2 in every run | bench, all runs |
| Transmit latency | at most 10 clk_d4 cycles | 9 worst (8 in `workload`) | bench, all runs |
| Update time at 12 taps | at most 200 clk_d4 cycles | 144 (64 at 8 taps, scaled by 144/64) | bench `workload` |
| Setup, every mode and corner | no negative slack | +10.3 ps (func, SS) | sign-off |
| Hold, every mode and corner | no negative slack | +12.0 ps (FF) | sign-off |
| Insertion at SS, maximum | 350 ps (clk_core, clk_fab), 420 ps (divided), targets | clk_core 312.4, clk_d2 304.1, clk_d4 331.6 (macros 335.6), clk_fab 339.6 | clock report |
| Skew within a domain, after credit, every pair | 80 ps | SS: clk_core -64.6 / 51.8, clk_d2 -23.5 / 30.8, clk_d4 -86.8 / 88.1 (missed), clk_fab -7.8 / 6.6 ps | clock report |
| Crossing skew per clock pair, after credit | 80 ps | SS: clk_d2 to clk_core 32.5, clk_core to clk_d2 -33.7, clk_core to clk_d4 67.7, clk_d4 to clk_core -61.6 ps; FF at most 43.9 ps | clock report, doc/crossing_skew.rst |
| Port registers in [target - 40 ps, target] at SS | every interface | ahb_ met; tx_, rx_, res_ and sched_ below their bands, 7 of 10 sync_pulse registers below (missed) | clock report |
| Static IR drop | 2% per rail | VDD 1.57%, VSS 1.82% | sign-off |
| Power, workload at TT | none given | 34.25 mW (19.93 mW macros, 4.53 mW clock) | sign-off |
| SLVT share | at most 35% of cells | 21.3% | floorplan check |
| Outline | 1.6:1, 54% at the floorplan, die at most 35,790 um2 (frozen) | core 233.66 x 146.07 um (1.600), 54.5% at the floorplan, 60.7% placed; die 35,789.5 um2 | floorplan check, sign-off |
| Instances | about 50,000 (estimate); 110,000 planned, at most 1.5 times that | 112,162 synthesized cells and 6 macros | sign-off |
| DRC, LVS, routing | clean | 0 violations, 943,957 um of wire | sign-off |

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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the model's tests, the bus-reset simulation, synthesis to global placement, the early constraint checks and the floorplan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `hold`, `route`, `eco`, `finish` | one flow stage each, saving a database under `build/sic/`; `eco` is the ECO loop (`ECO_ROUNDS`, default 4) |
| `make signoff` | every stage to GDS and the views, then `signoff run signoff/sic.toml` (compared with the record in `runs/signoff.csv`) and the project's own checks side by side, each with its log in `build/sic/logs/9_*.log` |
| `make record` | rewrites the record from the built database; run only after a result changes on purpose |
| `make bench`, `make phase-sim`, `make xprop-sim`, `make regs-reset-sim` | the testbench, the divided-clock phase simulation, the four-state reset simulation and the bus-reset simulation of the control slave (a write in flight against `ahb_hresetn`, each held bit with its own delay into the clk_d4 half) |
| `make scan-sim`, `make clock-report` | scan shift through every chain and the clock report on the final database |
| `make views`, `make views-readback` | hand-off views with their manifest, and a read-back of them in fresh sessions |
| `make crossing-report`, `make phase-table`, `make pins` | the generated documents doc/crossing_skew.rst, doc/phase_simulation.rst and doc/pins.rst |

`.ci/run` installs what CI needs and runs `make ci`.

## Verification

The specification and the bit-exact model in `model/` came first. The
testbench `tb/sic_tb.v` checks every residual, handshake, AHB answer and
counter of its twelve runs against values that the model gives; the run
`swap_p` plays the cases `rls_overflow` and `swap_snap` after its own.
Sign-off's design, bench, coverage (99.1% of lines, 97.7% of branches) and
mutants checks pass (27 of 30 caught and 20 of 20 in control logic). The
three survivors are a reset condition in `sic_basis`, the reset term of
`u_tx_in.sample_odd` and the first stage of the clk_d2 reset synchronizer,
in files that the mends did not touch. For the RTL of release 1.0 three
survivors were shown by reasoning and a side-by-side simulation to change no
port; that study was not repeated for these three. The phase simulation, the four-state reset simulation, the bus-reset
simulation, the scan shift simulation and the floorplan check are the
project's own scripts.

The case `swap_snap` and the bus-reset simulation were made for two faults
that the RTL of release 1.0 had, and each fails on that RTL: a swap after
an update's snapshot, while the update waited for a P initialisation or in
the cycle of its start, kept the update's change, and a bus reset during the
clk_d4 half's pickup of a write could store a different write (107 corrupt
stores in 28,512 trials).

An update that waits for a P initialisation can receive its residual
before it starts; the RLS unit then holds the residual until the start.
The third epoch of `swap_snap` is the one place in the twelve runs where
such an update keeps its change (estimate 166, applied from estimate 262
on): in a copy of the RTL with a print at every update start, run outside
the repository on all twelve runs, it and the dropped update of 262 in the
first epoch are the only starts with a held residual. A fault that loses the held residual (the register
`request_resid` of `sic_rls` never loaded) fails `swap_p` in that epoch
at the residual of estimate 262, the first that the change alters, and
passes the other eleven runs.

## Open items

Each stands in `signoff/pending` with its figure and cause:

- Skew within clk_d4 at SS, -86.8 / 88.1 ps after credit against 80, on
  the present database (runs/clock_report_leaf_arrivals.txt), between a
  memory's read clock and an RLS lane and between `u_rls.acc_lanes[28]`
  and `delta_set[25]`. Three attempts missed: a leaf evening on extracted
  wires (-107.4 ps, runs/eco_loop.rst), splitting the late divider gates
  (-87.5 / 92.3 ps, runs/skew_split.rst), and giving the leaf delay cells
  that the ECO's clock step moves back their arrival (this figure,
  runs/leaf_arrival_run.rst). The best figure is -82.7 / 84.5 ps on the
  trunk ECO database.
- Port-register insertion bands: tx_, rx_ (320.9 to 324.2 ps), res_ and
  sched_ lie below their band of 380 to 420 ps and 7 of the 10 sync_pulse
  registers below 310 ps.
  Two attempts missed (runs/port_bands.rst). A fix needs a reset flop of
  their own for the port registers and a clk_d2 retiming stage before the
  transmit crossing, both RTL changes.

Known weaknesses of the flow:
- An ECO route of its touched nets can stop on a pin without an access
  point (DRT-1231) on a net that kept its wire. Why the pin loses its
  access point is not known. A second detailed route in the same session
  kept the stopped route's violations, so each try now runs in a session
  of its own with the named nets routed anew (runs/clean_run_final.rst):
  in the present run the second try of round 1 routed clean.
- The ECO loop's band and leaves steps are off, since both made the clock
  figures worse once routed. In the present run the loop ran three rounds
  with changes and ended on a fourth that needed none.
- The port step sizes a moved leaf delay cell's second cell without the
  wire to its register, so it is set one round later: in the present run
  the five registers end 3.4 ps early to 5.1 ps late of their arrival
  before the move.
- The IR drop of 1.82% on VSS leaves little of the 2% limit, and the macro powers
  behind it are estimates from the statement of work.

The block is one flat level, so flat timing across levels and the sharing
of the IR-drop limit between levels do not arise inside it.
