import filecmp
import importlib.util
import os

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


@pytest.fixture(scope="module")
def generator():
    spec = importlib.util.spec_from_file_location("rls_overflow_case",
                                                  os.path.join(ROOT, "scripts", "rls_overflow_case.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def test_committed_case_is_current(generator, tmp_path):
    directory = generator.generate(str(tmp_path))
    committed = os.path.join(ROOT, "tests", "cases", generator.NAME)
    for name in generator.FILES:
        assert filecmp.cmp(os.path.join(directory, name), os.path.join(committed, name), shallow=False), name


def test_every_epoch_passes_34_bits(generator):
    case = generator.build()
    case.solve()
    assert len(generator.check(case)) == len(generator.EPOCHS)
    for epoch in case.epochs:
        step = epoch["result"].trace.updates[0].step
        assert step.den == 1 << 20
        assert all(abs(c) == (1 << 31) - 1 or c == -(1 << 31) for pair in step.gain for c in pair)


def test_positive_p_init_is_refused(generator):
    epochs = ((1 << 28, 3),)
    case = generator.build(epochs)
    case.solve()
    with pytest.raises(generator.cases.Ambiguous):
        generator.check(case, epochs)
