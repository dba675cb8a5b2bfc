# ============================================================================
# vectors.py  Per-node test vectors of whole timesteps
# ============================================================================

import argparse
import os
import sys

import numpy as np

from .cases import case_charges, read_case
from .charges import KINDS, charge_set, host_load
from .frames import Frame, pack_word, to_signed, x1_address, x2_address
from .influence import TABLE_BITS, influence, quantize_table
from .machine import MACHINES, kx_order, node_exponent_error, run_timestep
from .routing import route


# ============================================================================
# Frames of a timestep
# ============================================================================

def exchange_frames(machine, step):
    """Every data frame of both exchanges, in each source's canonical order:
    exchange 1 by column-pass line, plane and half, exchange 2 by owned kx,
    block and destination."""
    n, k, p = machine.n, machine.kx_per_node, machine.nodes
    width = min(32, n)
    lines = pack_word(step["line_re"], step["line_im"])
    returned = pack_word(step["x2_re"], step["x2_im"])
    frames = []
    for source in range(p):
        for kx in kx_order(machine, source):
            dest = machine.kx_owner(kx)
            if dest == source:
                continue
            for plane in range(machine.planes):
                z = machine.planes * source + plane
                for half in range(n // width):
                    points = lines[z, kx, half * width:(half + 1) * width]
                    frames.append(Frame(1, source, dest, x1_address(plane, kx, half),
                                        int(step["line_exp"][z, kx]),
                                        tuple(int(w) for w in points)))
        for kx in range(k * source, k * source + k):
            for block in range(n // 8):
                for dest in range(p):
                    if dest == source:
                        continue
                    points = returned[kx, 8 * block:8 * block + 8,
                                      machine.planes * dest:machine.planes * (dest + 1)]
                    frames.append(Frame(2, source, dest, x2_address(kx, block),
                                        int(step["frame_exp"][kx, block]),
                                        tuple(int(w) for w in points.reshape(-1))))
    return frames


def frame_routes(machine, frames):
    return [route(machine, f.kind, f.source, f.dest, f.address) for f in frames]


# ============================================================================
# Text formats
# ============================================================================

def hex_lines(values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    return "".join(f"{int(v) & mask:0{digits}x}\n" for v in np.asarray(values).reshape(-1))


def write_hex(path, values, bits):
    with open(path, "w") as f:
        f.write(hex_lines(values, bits))


def read_hex(path, bits, signed=True):
    digits = (bits + 3) // 4
    values = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if len(text) != digits or text != text.lower():
                raise ValueError(f"{path}:{number}: expected {digits} lower-case hex digits")
            value = int(text, 16)
            if value >> bits:
                raise ValueError(f"{path}:{number}: value wider than {bits} bits")
            values.append(to_signed(value, bits) if signed else value)
    return np.array(values, dtype=np.int64)


def frame_text(comment, words):
    return f"# {comment}\n" + hex_lines(words, 36) + "\n"


def read_frames(path):
    """(comment fields, words) of every frame of a frames or transit file."""
    out = []
    fields, words = None, []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if text.startswith("#"):
                if fields is not None:
                    raise ValueError(f"{path}:{number}: frame without a closing blank line")
                parts = text[1:].split()
                if len(parts) % 2:
                    raise ValueError(f"{path}:{number}: unpaired comment fields")
                fields = {parts[i]: int(parts[i + 1]) for i in range(0, len(parts), 2)}
                words = []
            elif not text:
                if fields is not None:
                    out.append((fields, words))
                fields = None
            else:
                if fields is None or len(text) != 9 or text != text.lower():
                    raise ValueError(f"{path}:{number}: unexpected line {text!r}")
                words.append(int(text, 16))
    if fields is not None:
        raise ValueError(f"{path}: last frame without a closing blank line")
    return out


# ============================================================================
# One node and timestep
# ============================================================================

def write_node_timestep(machine, step, charge, charge_exp, frames, routes, node, folder, epoch):
    n, k, lanes = machine.n, machine.kx_per_node, machine.planes
    planes = slice(lanes * node, lanes * (node + 1))
    owned = slice(k * node, k * (node + 1))
    os.makedirs(folder, exist_ok=True)

    def put(name, values, bits):
        write_hex(os.path.join(folder, name), values, bits)

    # Host side
    for plane in range(lanes):
        z = lanes * node + plane
        put(f"charge_l{plane}.hex", pack_word(charge[z], 0), 36)
        put(f"potential_l{plane}.hex", step["potential"][z], 18)
    put("charge_exp.hex", charge_exp[planes], 8)
    put("potential_exp.hex", step["potential_exp"][planes], 8)
    put("exponent_error.hex", [int(node_exponent_error(machine, step, node))], 1)

    # Frames sent, received and passed on
    tx, rx, transit = [], [], []
    for frame, hops in zip(frames, routes):
        words = frame.words(epoch)
        head = f"exchange {frame.exchange} src {frame.source} dst {frame.dest}"
        if frame.source == node:
            tx.append(frame_text(f"{head} port {hops[0][2]}", words))
        if frame.dest == node:
            rx.append(frame_text(f"{head} port {hops[-1][1]}", words))
        for here, port_in, port_out in hops[1:-1]:
            if here == node:
                transit.append(frame_text(f"{head} in {port_in} out {port_out}", words))
    for name, items in (("frames_tx.txt", tx), ("frames_rx.txt", rx), ("transit.txt", transit)):
        with open(os.path.join(folder, name), "w") as f:
            f.write("".join(items))

    # Intermediate results
    put("row_exp.hex", step["row_exp"][planes], 8)
    put("line_exp.hex", step["line_exp"][planes], 8)
    for plane in range(lanes):
        z = lanes * node + plane
        put(f"lines_l{plane}.hex", pack_word(step["line_re"][z], step["line_im"][z]), 36)
        put(f"x2_l{plane}.hex", pack_word(step["x2_re"][:, :, z], step["x2_im"][:, :, z]), 36)
    put("col_emax.hex", step["col_emax"][owned], 8)
    put("zf_exp.hex", step["zf_exp"][owned], 8)
    put("mul_exp.hex", step["mul_exp"][owned], 8)
    put("col_exp.hex", step["col_exp"][owned], 8)
    put("columns.hex", pack_word(step["col_re"][owned], step["col_im"][owned]), 36)
    put("frame_exp.hex", step["frame_exp"], 8)
    put("iline_exp.hex", step["iline_exp"][planes], 8)
    put("orow_exp.hex", step["orow_exp"][planes], 8)


def write_table(machine, table, table_exp, node, folder):
    owned = slice(machine.kx_per_node * node, machine.kx_per_node * (node + 1))
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "influence.hex"), table[owned], TABLE_BITS)
    write_hex(os.path.join(folder, "influence_exp.hex"), table_exp[owned], 8)


# ============================================================================
# Whole run
# ============================================================================

def timestep_seed(seed, index):
    return seed + 7919 * index


def timestep_loads(machine, kind, seed, timesteps, width, cases):
    """(charges, exponents, machine.txt entry) of every timestep: the
    directed cases in order, then the sets of the seed."""
    loads = []
    for path in cases:
        fields = read_case(path)
        if fields["machine"] != machine.name:
            raise ValueError(f"{path}: case of the {fields['machine']} machine")
        name = os.path.splitext(os.path.basename(path))[0]
        loads.append(case_charges(fields) + (f"case {name}",))
    for index in range(timesteps):
        seed_of_step = timestep_seed(seed, index)
        loads.append(host_load(charge_set(kind, machine.n, seed_of_step, width)) + (f"seed {seed_of_step}",))
    return loads


def generate(machine, kind, seed, timesteps, out, first_epoch=1, width=None, cases=()):
    n = machine.n
    table, table_exp = quantize_table(influence(n))
    loads = timestep_loads(machine, kind, seed, timesteps, width, cases)
    steps = []
    lines = [f"machine {machine.name}", f"n {n}", f"t {machine.t}", f"nodes {machine.nodes}",
             f"set {kind}", f"seed {seed}", f"timesteps {len(loads)}", f"first_epoch {first_epoch}"]
    for index, (charge, charge_exp, source) in enumerate(loads):
        step = run_timestep(machine, charge, charge_exp, table, table_exp)
        frames = exchange_frames(machine, step)
        routes = frame_routes(machine, frames)
        epoch = (first_epoch + index) & 0xFF
        for node in range(machine.nodes):
            folder = os.path.join(out, f"node{node}")
            if len(loads) > 1:
                folder = os.path.join(folder, f"ts{index}")
            write_node_timestep(machine, step, charge, charge_exp, frames, routes, node, folder, epoch)
        lines.append(f"ts {index} {source} epoch {epoch}")
        steps.append((charge, charge_exp, step, frames))
    for node in range(machine.nodes):
        write_table(machine, table, table_exp, node, os.path.join(out, f"node{node}"))
    with open(os.path.join(out, "machine.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")
    return table, table_exp, steps


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m gorget.vectors",
                                     description="Write per-node timestep vectors.")
    parser.add_argument("--machine", choices=sorted(MACHINES), required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--set", dest="kind", choices=KINDS, required=True)
    parser.add_argument("--timesteps", type=int, default=1)
    parser.add_argument("--width", type=float, help="cluster width in cells (clustered set)")
    parser.add_argument("--first-epoch", type=int, default=1,
                        help="epoch byte of the first timestep, 1 after a reset")
    parser.add_argument("--case", dest="cases", action="append", default=[],
                        help="directed case of tests/cases/exponent, run ahead of the random "
                             "timesteps (repeatable)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    if args.timesteps < 0 or args.timesteps + len(args.cases) < 1:
        parser.error("--timesteps must be 1 or more, or 0 with a --case")
    try:
        generate(MACHINES[args.machine], args.kind, args.seed, args.timesteps, args.out,
                 args.first_epoch, args.width, args.cases)
    except (OSError, ValueError) as error:
        parser.error(str(error))
    return 0


if __name__ == "__main__":
    sys.exit(main())
