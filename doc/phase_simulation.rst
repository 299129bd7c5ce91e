Divided-clock phase simulation
==============================

clk_d2 and clk_d4 are clk_core pulses passed by the divider gates of ``sic_clkgen``, whose
enables come from a 2-bit phase counter. A sync pulse sampled high at clk_core edge c
commands clk_d2 rises on core edges c + 2 + 2n and clk_d4 rises on c + 4 + 4n (specification,
section "Clocks, phase and restart"). A counter found out of phase runs on to phase 0 and
waits there, so one divided cycle grows by up to three core cycles and the rule holds from
the restart point E0 on.

Simulation
----------

The testbench ``tests/phase_tb.v`` runs the RTL in Icarus Verilog (``make phase-sim``, and
``make phase-table`` to regenerate this document). It places each pulse against the running
clk_d4: at offset o the pulse is sampled at c = E + 4 + o for a clk_d4 rise E, so the counter
is o core cycles off the commanded phase. One pulse in reset gives the counter a known phase
first. The testbench compares every core edge with its own model of the phase rules, checks
that the seven clk_d4 divider gates agree and that all eight gate outputs stay low while
clk_core is low, and checks every edge from E0 to c + 24 against the rule.

A pair places its first pulse at offset o and a second one 1, 2 or 3 core cycles later, before
the first pulse's E0. There c is the edge of the second pulse, because the rule and E0 follow
the last pulse, and rises between the two pulses are counted back from it. The specification
bounds the stretch for each pulse, and the testbench reads that bound as a budget of one
stretched cycle and three core cycles for each pulse of a case. A second pulse that arrives
while the counter waits at phase 0 therefore may stretch the same cycle again, to at most six
core cycles over its period.

Two reset cases release ``rst_n`` around the pulse. With ``rst_n`` first sampled high at c, the
core domain is in reset at c and c + 1, so the pulse loads the counter and must give the
in-phase result. With ``rst_n`` first sampled high at c - 1, the pulse is sampled in reset but
acts on the counter at c + 1, where the core domain has left reset. The testbench takes it
as a pulse outside reset.

Results
-------

Each row gives the core edges, counted from c, on which the divided clocks rose up to
c + 24. A rise that the rule does not give, or a commanded edge without a rise, is listed as
off the rule. The longest cycle is the longest divided cycle, in core cycles, that the
testbench measured while it watched the case, which starts a few cycles before c. A case meets the
specification when an in-phase pulse (and every pulse in reset) leaves no edge off the rule
and gives E0 = c + 4, every off-rule edge lies before E0, no divided cycle is shorter
than its period, no cycle is longer than its period plus three core cycles for each pulse
of the case, and the testbench found no fault.

.. list-table::
   :header-rows: 1

   * - Case
     - c
     - clk_d2 rises, edge - c
     - clk_d2 off the rule
     - clk_d4 rises, edge - c
     - clk_d4 off the rule
     - E0 - c
     - Longest cycle, d2 / d4
     - Result
   * - in reset, in phase
     - 52
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 4
     - meets
   * - in reset, out of phase by 1
     - 97
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 3 / 5
     - meets
   * - in reset, out of phase by 2
     - 143
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 6
     - meets
   * - in reset, out of phase by 3
     - 190
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 3 / 7
     - meets
   * - running, in phase
     - 254
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 4
     - meets
   * - running, out of phase by 1
     - 299
     - 1, 3, 6, 8, ..., 24
     - rises at 1, 3 and none at 2, 4
     - 3, 8, 12, ..., 24
     - rises at 3 and none at 4
     - 8
     - 3 / 5
     - meets
   * - running, out of phase by 2
     - 345
     - 2, 6, 8, ..., 24
     - none at 4
     - 2, 8, 12, ..., 24
     - rises at 2 and none at 4
     - 8
     - 4 / 6
     - meets
   * - running, out of phase by 3
     - 392
     - 1, 6, 8, ..., 24
     - rises at 1 and none at 2, 4
     - 1, 8, 12, ..., 24
     - rises at 1 and none at 4
     - 8
     - 5 / 7
     - meets
   * - running, in phase again
     - 436
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 4
     - meets
   * - second pulse 1 core cycles after one in phase
     - 481
     - 1, 3, 6, 8, ..., 24
     - rises at 1, 3 and none at 2, 4
     - 3, 8, 12, ..., 24
     - rises at 3 and none at 4
     - 8
     - 3 / 5
     - meets
   * - second pulse 1 core cycles after one out of phase by 1
     - 527
     - 0, 2, 6, 8, ..., 24
     - rises at 0 and none at 4
     - 2, 8, 12, ..., 24
     - rises at 2 and none at 4
     - 8
     - 4 / 6
     - meets
   * - second pulse 2 core cycles after one out of phase by 1
     - 574
     - -1, 1, 6, 8, ..., 24
     - rises at -1, 1 and none at 2, 4
     - 1, 8, 12, ..., 24
     - rises at 1 and none at 4
     - 8
     - 5 / 7
     - meets
   * - second pulse 3 core cycles after one out of phase by 1
     - 622
     - -2, 0, 6, 8, ..., 24
     - rises at -2, 0 and none at 2, 4
     - 0, 8, 12, ..., 24
     - rises at 0 and none at 4
     - 8
     - 6 / 8
     - meets
   * - second pulse 1 core cycles after one out of phase by 2
     - 669
     - 1, 6, 8, ..., 24
     - rises at 1 and none at 2, 4
     - 1, 8, 12, ..., 24
     - rises at 1 and none at 4
     - 8
     - 5 / 7
     - meets
   * - second pulse 2 core cycles after one out of phase by 2
     - 717
     - 0, 6, 8, ..., 24
     - rises at 0 and none at 2, 4
     - 0, 8, 12, ..., 24
     - rises at 0 and none at 4
     - 8
     - 6 / 8
     - meets
   * - second pulse 3 core cycles after one out of phase by 2
     - 766
     - -1, 6, 8, ..., 24
     - rises at -1 and none at 2, 4
     - -1, 8, 12, ..., 24
     - rises at -1 and none at 4
     - 8
     - 7 / 9
     - meets
   * - second pulse 1 core cycles after one out of phase by 3
     - 814
     - 0, 6, 8, ..., 24
     - rises at 0 and none at 2, 4
     - 0, 8, 12, ..., 24
     - rises at 0 and none at 4
     - 8
     - 6 / 8
     - meets
   * - second pulse 2 core cycles after one out of phase by 3
     - 863
     - -1, 6, 8, ..., 24
     - rises at -1 and none at 2, 4
     - -1, 8, 12, ..., 24
     - rises at -1 and none at 4
     - 8
     - 7 / 9
     - meets
   * - second pulse 3 core cycles after one out of phase by 3
     - 913
     - -2, 6, 8, ..., 24
     - rises at -2 and none at 2, 4
     - -2, 8, 12, ..., 24
     - rises at -2 and none at 4
     - 8
     - 8 / 10
     - meets
   * - rst_n first high at c, in phase
     - 977
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 4
     - meets
   * - rst_n first high at c, out of phase by 1
     - 1042
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 3 / 5
     - meets
   * - rst_n first high at c, out of phase by 2
     - 1108
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 6
     - meets
   * - rst_n first high at c, out of phase by 3
     - 1175
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 3 / 7
     - meets
   * - rst_n first high at c - 1, in phase
     - 1239
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 4
     - meets
   * - rst_n first high at c - 1, out of phase by 1
     - 1304
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 3 / 5
     - meets
   * - rst_n first high at c - 1, out of phase by 2
     - 1370
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 2 / 6
     - meets
   * - rst_n first high at c - 1, out of phase by 3
     - 1437
     - 2, 4, ..., 24
     - none
     - 4, 8, ..., 24
     - none
     - 4
     - 3 / 7
     - meets

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Simulated
   * - Sync pulse in phase, running
     - yes, offset 0
   * - Out of phase, running
     - yes, offsets 1, 2, 3
   * - Inside reset
     - yes, offsets 0, 1, 2, 3
   * - Pulses on consecutive edges
     - yes, first pulse at offsets 0, 1, 2, 3
   * - Second pulse before the E0 of an out-of-phase pulse
     - yes, 1, 2, 3 core cycles after it
   * - Pulse on the edge that first samples rst_n high
     - yes, offsets 0, 1, 2, 3
   * - Pulse one edge after that
     - yes, offsets 0, 1, 2, 3

Source
------

This document is generated by ``scripts/phase_table.py`` from the log of ``scripts/phase_sim.sh`` (build/sim/phase/phase.log), run on the RTL of commit 9192d5a with the testbench ``tests/phase_tb.v`` of SHA-256 de7938ccc6d08be9. Edit the generator, not this file.
The summary and failure lines of the log and the rise traces of the last pair and of
every case that misses are kept in ``runs/phase_simulation.txt``.
