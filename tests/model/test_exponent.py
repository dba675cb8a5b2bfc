# ============================================================================
# test_exponent.py  Exponent range flag of the model
# ============================================================================

import glob
import os

import numpy as np
import pytest

from gorget.cases import check_case, read_case, run_case
from gorget.charges import KINDS, charge_set, host_load
from gorget.fixed import exp_wrap
from gorget.influence import influence, quantize_table
from gorget.machine import ERROR_KEYS, FULL, REDUCED, STAGE_ERRORS, node_exponent_error, run_timestep

CASES = os.path.join(os.path.dirname(__file__), "..", "cases", "exponent")
GOOD = sorted(glob.glob(os.path.join(CASES, "*.case")))


def test_cases_present():
    assert len(GOOD) == 4


@pytest.mark.parametrize("path", GOOD, ids=os.path.basename)
def test_case_reaches_limit_with_stated_flag(path):
    assert check_case(path) == []


def test_case_check_fails_on_wrong_statement():
    problems = check_case(os.path.join(CASES, "bad", "wrong_flag.case"))
    assert len(problems) == 2


def test_case_without_flag_line_refused():
    with pytest.raises(ValueError, match="missing flag"):
        read_case(os.path.join(CASES, "bad", "no_flag_line.case"))


def test_flag_follows_the_engine_reports():
    _, _, step, *_ = run_case(os.path.join(CASES, "low_over.case"))
    assert step["column_error"].sum() == 1 and step["mul_error"].sum() == 1
    _, _, step, *_ = run_case(os.path.join(CASES, "high_over.case"))
    assert step["orow_error"].any() and not step["row_error"].any()


def test_exponents_wrap_to_8_bits():
    _, _, step, *_ = run_case(os.path.join(CASES, "high_over.case"))
    for stage in STAGE_ERRORS:
        assert -128 <= step[stage].min() and step[stage].max() <= 127


def test_wrap():
    wrapped, error = exp_wrap(np.array([-129, -128, 0, 127, 128, 300]))
    assert list(wrapped) == [127, -128, 0, 127, -128, 44]
    assert list(error) == [True, False, False, False, True, True]


def test_all_exponents_127_flagged():
    n = 16
    g_mant, g_exp = quantize_table(influence(n))
    mant, exp = host_load(charge_set("random", n, 1))
    step = run_timestep(REDUCED, mant, np.full_like(exp, 127), g_mant, g_exp)
    assert step["exponent_error"]


@pytest.mark.parametrize("kind", KINDS)
def test_ordinary_sets_never_flag(kind):
    n = REDUCED.n
    g_mant, g_exp = quantize_table(influence(n))
    for seed in range(3):
        mant, exp = host_load(charge_set(kind, n, seed))
        step = run_timestep(REDUCED, mant, exp, g_mant, g_exp)
        assert not step["exponent_error"]
        assert not any(step[k].any() for k in ERROR_KEYS)


def test_full_random_set_never_flags():
    n = FULL.n
    g_mant, g_exp = quantize_table(influence(n))
    mant, exp = host_load(charge_set("random", n, 0))
    assert not run_timestep(FULL, mant, exp, g_mant, g_exp)["exponent_error"]


# ============================================================================
# Flags of each node
# ============================================================================

@pytest.mark.parametrize("name, flags", [("high_limit", [0, 0, 0, 0]), ("high_over", [1, 1, 1, 1]),
                                         ("low_limit", [0, 0, 0, 0]), ("low_over", [0, 0, 1, 0])])
def test_node_flags_of_the_cases(name, flags):
    _, machine, step, *_ = run_case(os.path.join(CASES, f"{name}.case"))
    found = [int(node_exponent_error(machine, step, node)) for node in range(machine.nodes)]
    assert found == flags
    assert any(found) == step["exponent_error"]


def test_node_flag_follows_its_own_engines():
    _, machine, step, *_ = run_case(os.path.join(CASES, "high_limit.case"))
    for key, node, index in (("row_error", 1, (5, 0)), ("line_error", 3, (15, 2)),
                             ("iline_error", 0, (3, 9)), ("orow_error", 2, (8, 15)),
                             ("column_error", 1, (4, 0)), ("column_error", 3, (15, 15))):
        flags = np.zeros_like(step[key])
        flags[index] = True
        step.stages[key], saved = flags, step[key]
        found = [node_exponent_error(machine, step, m) for m in range(machine.nodes)]
        step.stages[key] = saved
        assert found == [m == node for m in range(machine.nodes)], key
