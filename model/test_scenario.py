import pytest

from .sic_model import (SPAN, Boundary, Canceller, Config, basis, blend, histogram_bin, kernel,
                        regressor, rls_update, run_scenario, swap)
from .sic_signal import leakage, leakage_set, ofdm, power, scenario


def small_config(taps=12, rls_enable=True):
    config = Config(taps=taps, rls_enable=rls_enable)
    config.bank[5] = leakage_set(16, 3)
    config.bank[6] = leakage_set(16, 4)
    config.table = [(5, 6, 200)] * 64
    return config


@pytest.fixture(scope="module")
def signals():
    tx = ofdm(4000, 8000.0, 21)
    rx = leakage(tx, leakage_set(12, 3), 4.0, 22)
    return tx, rx


def test_swap_takes_effect_at_named_estimate(signals):
    tx, rx = signals
    config = small_config(rls_enable=False)
    result = run_scenario(config, tx, rx, [Boundary(100, 0, 0)])
    terms = [basis(x) for x in tx]
    active = blend(config.bank[5][:12], config.bank[6][:12], 200)
    assert result.estimates[99] == (0, 0)
    assert regressor(terms, 99, 12) != [(0, 0)] * 12
    assert result.estimates[100] == kernel(active, regressor(terms, 100, 12))
    assert result.estimates[100] != (0, 0)
    assert result.residual[99] == rx[99]
    assert result.trace.swaps[0].index == 100
    assert result.trace.swaps[0].active == active


def test_statistics_latched_at_swap(signals):
    tx, rx = signals
    config = small_config(rls_enable=False)
    result = run_scenario(config, tx, rx, [Boundary(300, 0, 0), Boundary(700, 0, 0)])
    powers = [basis(x)[3] for x in tx]
    first, second = result.trace.statistics
    assert first.index == 300
    assert first.count == 600
    assert first.total == sum(powers[:600])
    assert first.mean == sum(powers[:600]) // 600
    assert first.peak == max(powers[:600])
    assert list(first.histogram) == [sum(histogram_bin(p) == b for p in powers[:600]) for b in range(16)]
    assert second.count == 800
    assert second.total == sum(powers[600:1400])


def test_selection_follows_class_of_closing_symbol(signals):
    tx, rx = signals
    config = small_config(rls_enable=False)
    config.thresholds = (1, 0xFFFF, 0xFFFF)
    config.table = [(5, 6, 200)] * 64
    config.table[16 + 3] = (6, 5, 10)
    result = run_scenario(config, tx, rx, [Boundary(100, 3, 0), Boundary(300, 3, 0)])
    first, second = result.trace.swaps
    assert (first.power_class, first.set_a, first.weight) == (0, 5, 200)
    assert (second.power_class, second.set_a, second.weight) == (1, 6, 10)


def test_missing_estimate_passes_sample(signals):
    tx, rx = signals
    result = run_scenario(small_config(rls_enable=False), tx, rx, [Boundary(64, 0, 0)], missing={500})
    assert result.residual[500] == rx[500]
    assert result.residual[501] != rx[501]
    assert result.trace.counters.rx_missed == 1


def test_cancellation_disable(signals):
    tx, rx = signals
    config = small_config(rls_enable=False)
    config.cancel_enable = False
    result = run_scenario(config, tx, rx, [Boundary(64, 0, 0)])
    assert result.residual == rx
    assert result.estimates[500] != (0, 0)


def test_missed_boundary_keeps_active_set(signals):
    tx, rx = signals
    boundaries = [Boundary(100, 0, 0), Boundary(300, 0, 0, missed=True), Boundary(500, 0, 0)]
    result = run_scenario(small_config(rls_enable=False), tx, rx, boundaries)
    counters = result.trace.counters
    assert [s.index for s in result.trace.swaps] == [100, 500]
    assert (counters.swap_count, counters.swap_missed) == (2, 1)
    assert result.trace.statistics[1].count == 800


def test_acceptance_in_queue(signals):
    tx, rx = signals
    boundaries = [
        Boundary(200, 0, 0, arrival=0),
        Boundary(200, 0, 0, arrival=10),
        Boundary(263, 0, 0, arrival=11),
        Boundary(264, 0, 0, arrival=12),
        Boundary(400, 0, 0, arrival=13),
        Boundary(30, 0, 0, arrival=300),
        Boundary(600, 0, 0, arrival=536),
        Boundary(600 + 63, 0, 0, arrival=600),
    ]
    result = run_scenario(small_config(rls_enable=False), tx, rx, boundaries)
    outcomes = [record.outcome for record in result.trace.messages]
    assert outcomes == ["swapped", "rejected on arrival", "rejected on arrival", "swapped",
                        "not ready", "rejected on arrival", "swapped", "rejected on arrival"]
    assert [s.index for s in result.trace.swaps] == [200, 264, 600]
    assert (result.trace.counters.sched_accepted, result.trace.counters.sched_rejected) == (3, 4)


def test_boundary_index_wraps_at_2_16():
    count = 65800
    tx = [(3000, -2000)] * (2 * count)
    rx = [(100, 100)] * count
    config = small_config(taps=8, rls_enable=False)
    boundaries = [
        Boundary(65500, 0, 0, arrival=65400),
        Boundary((65500 + 200) % 65536, 0, 0),
        Boundary(65650 % 65536, 0, 0, arrival=65701),
    ]
    result = run_scenario(config, tx, rx, boundaries)
    assert [s.index for s in result.trace.swaps] == [65500, 65700]
    assert result.trace.counters.sched_rejected == 1


# rls schedule and drop rules

def two_boundaries(second, window=576):
    return [Boundary(64, 0, window), Boundary(second % 65536, 0, window)]


def rls_run(signals, boundaries, rx=None):
    tx, full_rx = signals
    return run_scenario(small_config(), tx, full_rx if rx is None else rx, boundaries)


def test_updates_and_writes_follow_schedule(signals):
    result = rls_run(signals, [Boundary(64, 0, 576)])
    assert [u.index for u in result.trace.updates] == [80, 240, 400]
    assert [w.index for w in result.trace.writes] == [240, 400, 560]
    assert [u.outcome for u in result.trace.updates] == ["applied"] * 3
    last = result.trace.writes[-1]
    assert last.correction == result.trace.correction
    assert result.trace.counters.rls_updates == 3


def test_write_reaches_estimate_at_span(signals):
    tx, rx = signals
    result = rls_run(signals, [Boundary(64, 0, 176)])
    terms = [basis(x) for x in tx]
    before = result.trace.swaps[0].active
    after = result.trace.writes[0].active
    assert result.trace.writes[0].index == 80 + SPAN[12]
    assert result.estimates[239] == kernel(before, regressor(terms, 239, 12))
    assert result.estimates[240] == kernel(after, regressor(terms, 240, 12))
    assert after != before


@pytest.mark.parametrize("second, outcome", [(128, "dropped"), (240, "dropped"), (241, "applied")])
def test_swap_drops_pending_change(signals, second, outcome):
    result = rls_run(signals, two_boundaries(second))
    first = result.trace.updates[0]
    assert first.index == 80
    assert first.outcome == outcome


def test_p_update_completes_when_change_dropped(signals):
    result = rls_run(signals, two_boundaries(150))
    first = result.trace.updates[0]
    assert first.outcome == "dropped"
    expected = rls_update(Canceller(small_config()).p, first.regressor, 6, small_config().p_init).p
    assert first.step.p == expected
    assert result.trace.counters.rls_dropped >= 1


def test_swap_ends_previous_window(signals):
    result = rls_run(signals, [Boundary(64, 0, 1000), Boundary(545, 0, 576)])
    assert [u.index for u in result.trace.updates] == [80, 240, 400, 561, 721, 881]
    assert [u.outcome for u in result.trace.updates][2:4] == ["dropped", "applied"]
    assert result.trace.skipped == []
    result = rls_run(signals, two_boundaries(200))
    assert [u.index for u in result.trace.updates] == [80, 376, 536]
    assert result.trace.skipped == [216]


def test_late_residual_drops_change(signals):
    tx, rx = signals
    result = rls_run(signals, [Boundary(64, 0, 576)], rx=rx[:80])
    assert [u.outcome for u in result.trace.updates] == ["dropped", "dropped", "dropped"]
    assert result.trace.writes == []
    assert result.trace.counters.rls_dropped == 3


def test_restart_drops_change_and_keeps_sets(signals):
    tx, rx = signals
    canceller = Canceller(small_config())
    first = canceller.run(tx[:500], rx[:250], [Boundary(64, 0, 576)])
    assert first.trace.updates[-1].outcome == "pending"
    assert first.trace.counters.rls_dropped == 0
    active = list(canceller.active)
    second = canceller.run(tx, rx, [])
    assert first.trace.updates[-1].outcome == "dropped"
    assert second.trace.counters.rls_dropped == 1
    assert canceller.active == active
    terms = [basis(x) for x in tx]
    assert second.estimates[0] == kernel(active, regressor(terms, 0, 12))


def test_updates_disabled(signals):
    tx, rx = signals
    result = run_scenario(small_config(rls_enable=False), tx, rx, [Boundary(64, 0, 576)])
    assert result.trace.updates == []
    assert result.trace.correction == [(0, 0)] * 12


# convergence over symbols

def symbol_powers(result):
    edges = [s.index for s in result.trace.swaps] + [len(result.residual)]
    return [power(result.residual[start:end]) for start, end in zip(edges, edges[1:])]


def test_refinement_survives_swaps():
    case = scenario(seed=1, estimates=14000, symbol=2624)
    case.config.rls_enable = True
    refined = run_scenario(case.config, case.tx, case.rx, case.boundaries)
    case.config.rls_enable = False
    stored = run_scenario(case.config, case.tx, case.rx, case.boundaries)

    assert [s.index for s in refined.trace.swaps] == [64 + n * 2624 for n in range(6)]
    for record in refined.trace.swaps[1:]:
        assert record.active == swap(record.shadow, record.correction)
        assert record.correction != [(0, 0)] * 12

    on = symbol_powers(refined)
    off = symbol_powers(stored)
    assert all(later < 0.9 * earlier for earlier, later in zip(on[:4], on[1:5]))
    assert max(off) < 1.15 * min(off)
    assert on[4] < 0.05 * off[4]


def test_generator_is_deterministic():
    assert ofdm(600, 5000.0, 9) == ofdm(600, 5000.0, 9)
    assert ofdm(600, 5000.0, 9) != ofdm(600, 5000.0, 10)
    samples = ofdm(20000, 5000.0, 9)
    assert abs(power(samples) ** 0.5 - 5000.0) < 50.0
    clipped = [c for sample in ofdm(20000, 20000.0, 9) for c in sample]
    assert -32768 <= min(clipped) and max(clipped) <= 32767
    assert clipped.count(32767) + clipped.count(-32768) > 10


def test_residual_without_estimate_drops_change(signals):
    tx, rx = signals
    config = small_config()
    result = run_scenario(config, tx, rx, [Boundary(64, 0, 576)], missing=[80])
    assert result.trace.updates[0].change is None
    assert result.trace.updates[0].outcome == "dropped"
    assert result.trace.updates[1].change is not None
    config = small_config()
    config.cancel_enable = False
    result = run_scenario(config, tx, rx, [Boundary(64, 0, 576)])
    assert all(u.change is None for u in result.trace.updates)
    assert result.trace.writes == []


def test_weight_above_256_is_taken_as_256(signals):
    tx, rx = signals
    config = small_config(rls_enable=False)
    config.table = [(5, 6, 400)] * 64
    result = run_scenario(config, tx, rx, [Boundary(100, 0, 0)])
    assert result.trace.swaps[0].weight == 256
    assert result.trace.swaps[0].active == config.bank[5][:12]


def test_restart_clears_live_statistics(signals):
    tx, rx = signals
    canceller = Canceller(small_config(rls_enable=False))
    canceller.run(tx[:400], rx[:200])
    result = canceller.run(tx[:800], rx[:400], [Boundary(300, 0, 0)])
    assert result.trace.statistics[0].count == 600
