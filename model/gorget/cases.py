# ============================================================================
# cases.py  Directed charge cases read from tests/cases
# ============================================================================

import numpy as np

from .charges import charge_set, quantize_planes
from .influence import influence, quantize_table
from .machine import MACHINES, STAGE_ERRORS, run_timestep

REQUIRED = ("machine", "set", "seed", "offset", "stage", "extreme", "flag")


def read_case(path):
    fields = {}
    with open(path) as src:
        for number, line in enumerate(src, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            parts = text.split()
            if len(parts) != 2 or parts[0] in fields:
                raise ValueError(f"{path}:{number}: expected one new name and one value")
            fields[parts[0]] = parts[1]
    missing = [name for name in REQUIRED if name not in fields]
    if missing:
        raise ValueError(f"{path}: missing {', '.join(missing)}")
    if fields["machine"] not in MACHINES:
        raise ValueError(f"{path}: unknown machine {fields['machine']}")
    return fields


def case_charges(fields):
    """Quantized set of the case with every charge exponent moved by its
    offset."""
    n = MACHINES[fields["machine"]].n
    mant, exp = quantize_planes(charge_set(fields["set"], n, int(fields["seed"])))
    return mant, exp + int(fields["offset"])


def run_case(path):
    """Charges of the case and the timestep of the model on them."""
    fields = read_case(path)
    machine = MACHINES[fields["machine"]]
    mant, exp = case_charges(fields)
    table, table_exp = quantize_table(influence(machine.n))
    step = run_timestep(machine, mant, exp, table, table_exp)
    return fields, machine, step, mant, exp, table, table_exp


def extreme_of(step, stage, value):
    """The stage's largest exponent before it wraps for a positive limit,
    its smallest for a negative one, and the index of the first place that
    holds it."""
    exps = np.asarray(step[stage]) + np.where(step[STAGE_ERRORS[stage]], 256 if value >= 0 else -256, 0)
    found = exps.max() if value >= 0 else exps.min()
    return int(found), np.unravel_index(int(np.argmax(exps == found)), exps.shape)


def check_case(path):
    """Differences between a case's stated extreme and flag and those of the
    model, as a list of messages. An empty list is a pass."""
    fields, _, step, *_ = run_case(path)
    stated = int(fields["extreme"])
    found, where = extreme_of(step, fields["stage"], stated)
    problems = []
    if found != stated:
        problems.append(f"{fields['stage']} reaches {found} at {tuple(int(i) for i in where)}, not {stated}")
    if int(step["exponent_error"]) != int(fields["flag"]):
        problems.append(f"flag {int(step['exponent_error'])}, case states {fields['flag']}")
    return problems
