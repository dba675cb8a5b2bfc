# ============================================================================
# machine.py  Timestep data path of every node
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from .fixed import align, exp_check, exp_wrap, fft_core, ifft_core, normalize
from .influence import TABLE_BITS

XY_MUL_W = 25
Z_MUL_W = 25


@dataclass(frozen=True)
class Machine:
    name: str
    n: int
    t: int

    @property
    def nodes(self):
        return self.t * self.t

    @property
    def planes(self):
        return self.n // self.nodes

    @property
    def kx_per_node(self):
        return self.n // self.nodes

    def coords(self, node):
        return node % self.t, node // self.t

    def node_at(self, x, y):
        return (y % self.t) * self.t + (x % self.t)

    def plane_owner(self, z):
        return z // self.planes

    def kx_owner(self, kx):
        return kx // self.kx_per_node


FULL = Machine("full", 64, 4)
REDUCED = Machine("reduced", 16, 2)
MACHINES = {"full": FULL, "reduced": REDUCED}

DISPLACEMENTS = {
    4: [(1, 0), (0, 1), (-1, 0), (0, -1), (1, 1), (-1, -1), (1, -1), (-1, 1),
        (2, 0), (0, 2), (2, 2), (2, 1), (2, -1), (1, 2), (-1, 2), (0, 0)],
    2: [(1, 0), (0, 1), (1, 1), (0, 0)],
}


def kx_order(machine, node):
    tx, ty = machine.coords(node)
    order = []
    for r in range(machine.kx_per_node):
        for dx, dy in DISPLACEMENTS[machine.t]:
            dest = machine.node_at(tx + dx, ty + dy)
            order.append(machine.kx_per_node * dest + r)
    return order


# ============================================================================
# Transform stages
# ============================================================================

def _transform(re, im, n, mul_w, exponent, inverse=False):
    core = ifft_core if inverse else fft_core
    out_re, out_im, c = core(re, im, n, mul_w)
    out_re, out_im, s = normalize(out_re, out_im)
    out_exp, error = exp_wrap(exponent + c + s)
    return out_re, out_im, out_exp, error


@dataclass
class Timestep:
    machine: Machine
    stages: dict = field(default_factory=dict)

    def __getitem__(self, key):
        return self.stages[key]


def run_timestep(machine, charge, charge_exp, table, table_exp):
    """Global arrays: charge[z, y, x], charge_exp[z], table[kx, ky, kz],
    table_exp[kx, ky]. Returns a Timestep holding every stage."""
    n = machine.n
    charge = np.asarray(charge, dtype=np.int64)
    charge_exp = exp_check(np.asarray(charge_exp, dtype=np.int64), "charge exponent")
    table = np.asarray(table, dtype=np.int64)
    table_exp = exp_check(np.asarray(table_exp, dtype=np.int64), "influence exponent")
    if charge.shape != (n, n, n) or table.shape != (n, n, n) or table_exp.shape != (n, n):
        raise ValueError("grid shapes do not match the machine")
    if np.abs(charge).max() > 131071:
        raise ValueError("charge mantissa outside the 18-bit symmetric range")
    if table.min() < 0 or table.max() >= 1 << TABLE_BITS:
        raise ValueError("influence entry outside its unsigned range")
    out = Timestep(machine)
    st = out.stages

    # Step 1: rows along x, [z, y, kx]
    re, im, row_exp, st["row_error"] = _transform(charge, np.zeros_like(charge), n, XY_MUL_W,
                                                  charge_exp[:, None])
    st["row_exp"] = row_exp

    # Step 2: column-pass lines along y, [z, kx, ky]
    plane_max = row_exp.max(axis=1)
    shift = (plane_max[:, None] - row_exp)[:, :, None]
    re = align(re, shift).transpose(0, 2, 1)
    im = align(im, shift).transpose(0, 2, 1)
    re, im, line_exp, st["line_error"] = _transform(re, im, n, XY_MUL_W, plane_max[:, None])
    st["line_re"], st["line_im"], st["line_exp"] = re, im, line_exp

    # Steps 3 to 5: z columns, [kx, ky, z]
    col_max = line_exp.max(axis=0)
    st["col_emax"] = col_max
    shift = (col_max[None, :] - line_exp)[:, :, None]
    re = align(re, shift).transpose(1, 2, 0)
    im = align(im, shift).transpose(1, 2, 0)
    st["col_in_re"], st["col_in_im"] = re, im
    base = np.broadcast_to(col_max[:, None], (n, n))
    st.update(z_columns(re, im, base, table, table_exp, n))
    re, im = st["col_re"], st["col_im"]
    col_exp = st["col_exp"]

    # Step 6: exchange-2 frames of 8 columns, [kx, b]
    frame_exp = col_exp.reshape(n, n // 8, 8).max(axis=2)
    st["frame_exp"] = frame_exp
    shift = (np.repeat(frame_exp, 8, axis=1) - col_exp)[:, :, None]
    re = align(re, shift)
    im = align(im, shift)
    st["x2_re"], st["x2_im"] = re, im

    # Step 7: inverse ky lines, [z, kx, y]
    line_max = frame_exp.max(axis=1)
    shift = (line_max[:, None] - np.repeat(frame_exp, 8, axis=1))[:, :, None]
    re = align(re, shift).transpose(2, 0, 1)
    im = align(im, shift).transpose(2, 0, 1)
    base = np.broadcast_to(line_max[None, :], (n, n))
    re, im, iline_exp, st["iline_error"] = _transform(re, im, n, XY_MUL_W, base, inverse=True)
    st["iline_re"], st["iline_im"], st["iline_exp"] = re, im, iline_exp

    # Step 8: inverse kx rows, [z, y, x]
    plane_max = iline_exp.max(axis=1)
    shift = (plane_max[:, None] - iline_exp)[:, :, None]
    re = align(re, shift).transpose(0, 2, 1)
    im = align(im, shift).transpose(0, 2, 1)
    base = np.broadcast_to(plane_max[:, None], (n, n))
    re, im, out_exp, st["orow_error"] = _transform(re, im, n, XY_MUL_W, base, inverse=True)
    st["orow_exp"] = out_exp

    # Step 9: potential planes
    pot_exp = out_exp.max(axis=1)
    st["potential"] = align(re, (pot_exp[:, None] - out_exp)[:, :, None])
    st["potential_exp"] = pot_exp
    st["exponent_error"] = bool(any(st[k].any() for k in ERROR_KEYS))
    return out


def z_columns(re, im, col_max, table, table_exp, n):
    """Steps 3 to 5 on aligned columns with points on the last axis, as one
    z engine runs them. col_max, table_exp and the leading axes of the
    other arrays must agree."""
    st = {}
    re, im, fwd_exp, st["zf_error"] = _transform(re, im, n, Z_MUL_W, col_max)
    st["zf_re"], st["zf_im"], st["zf_exp"] = re, im, fwd_exp

    # The products are exact and reach 37 bits, so the column is normalized
    # as a block before the inverse core, in kz order.
    re, im, s = normalize(re * table, im * table, reorder=False)
    mul_exp, st["mul_error"] = exp_wrap(fwd_exp + table_exp + s)
    st["mul_re"], st["mul_im"], st["mul_exp"] = re, im, mul_exp

    re, im, col_exp, st["zcol_error"] = _transform(re, im, n, Z_MUL_W, mul_exp, inverse=True)
    st["col_re"], st["col_im"], st["col_exp"] = re, im, col_exp
    st["column_error"] = st["zf_error"] | st["mul_error"] | st["zcol_error"]
    return st


# Range flags of each stage, and those that the engines report: one per
# line of an xy engine and one per column of a z engine
STAGE_ERRORS = {"row_exp": "row_error", "line_exp": "line_error", "zf_exp": "zf_error",
                "mul_exp": "mul_error", "col_exp": "zcol_error", "iline_exp": "iline_error",
                "orow_exp": "orow_error"}
ERROR_KEYS = ("row_error", "line_error", "column_error", "iline_error", "orow_error")


def node_exponent_error(machine, step, node):
    """Flag of one node's own engines: its planes in the xy stages and its
    owned kx in the z stages."""
    planes = slice(machine.planes * node, machine.planes * (node + 1))
    owned = slice(machine.kx_per_node * node, machine.kx_per_node * (node + 1))
    xy = [step[key][planes].any() for key in ("row_error", "line_error", "iline_error", "orow_error")]
    return bool(any(xy) or step["column_error"][owned].any())


def potential_value(step):
    pot = step["potential"].astype(np.float64)
    return pot * np.exp2(step["potential_exp"].astype(np.float64))[:, None, None]


def exponent_span(step):
    keys = ("row_exp", "line_exp", "zf_exp", "mul_exp", "col_exp", "frame_exp",
            "iline_exp", "orow_exp", "potential_exp")
    lows = [int(np.min(step[k])) for k in keys]
    highs = [int(np.max(step[k])) for k in keys]
    return min(lows), max(highs)
