# ============================================================================
# test_vectors.py  Vector files parse back to the model's arrays
# ============================================================================

import os

import numpy as np
import pytest

from gorget.frames import pack_word, parse_header
from gorget.machine import FULL, REDUCED, node_exponent_error
from gorget.routing import route
from gorget.vectors import generate, main, read_frames, read_hex

CASES = os.path.join(os.path.dirname(__file__), "..", "cases", "exponent")


@pytest.fixture(scope="module")
def reduced_run(tmp_path_factory):
    out = tmp_path_factory.mktemp("reduced")
    return out, generate(REDUCED, "clustered", 3, 2, str(out))


@pytest.fixture(scope="module")
def full_run(tmp_path_factory):
    out = tmp_path_factory.mktemp("full")
    return out, generate(FULL, "random", 11, 1, str(out))


# ============================================================================
# Checkers
# ============================================================================

def check_node(machine, folder, table_folder, node, table, table_exp, run, epoch):
    charge, charge_exp, step, frame_list = run
    n, k, lanes = machine.n, machine.kx_per_node, machine.planes
    planes = slice(lanes * node, lanes * node + lanes)
    owned = slice(k * node, k * node + k)

    def get(name, bits, signed=True):
        return read_hex(os.path.join(folder, name), bits, signed)

    for plane in range(lanes):
        z = lanes * node + plane
        assert np.array_equal(get(f"charge_l{plane}.hex", 36, False), pack_word(charge[z], 0).reshape(-1))
        assert np.array_equal(get(f"potential_l{plane}.hex", 18), step["potential"][z].reshape(-1))
        assert np.array_equal(get(f"lines_l{plane}.hex", 36, False),
                              pack_word(step["line_re"][z], step["line_im"][z]).reshape(-1))
        assert np.array_equal(get(f"x2_l{plane}.hex", 36, False),
                              pack_word(step["x2_re"][:, :, z], step["x2_im"][:, :, z]).reshape(-1))
    assert np.array_equal(get("charge_exp.hex", 8), charge_exp[planes])
    assert np.array_equal(get("potential_exp.hex", 8), step["potential_exp"][planes])
    assert list(get("exponent_error.hex", 1, False)) == [int(node_exponent_error(machine, step, node))]
    for name, key, part in (("row_exp.hex", "row_exp", planes), ("line_exp.hex", "line_exp", planes),
                            ("iline_exp.hex", "iline_exp", planes), ("orow_exp.hex", "orow_exp", planes),
                            ("col_emax.hex", "col_emax", owned), ("zf_exp.hex", "zf_exp", owned),
                            ("mul_exp.hex", "mul_exp", owned), ("col_exp.hex", "col_exp", owned)):
        assert np.array_equal(get(name, 8), step[key][part].reshape(-1)), name
    assert np.array_equal(get("frame_exp.hex", 8), step["frame_exp"].reshape(-1))
    assert np.array_equal(get("columns.hex", 36, False),
                          pack_word(step["col_re"][owned], step["col_im"][owned]).reshape(-1))
    assert np.array_equal(read_hex(os.path.join(table_folder, "influence.hex"), 19, False),
                          table[owned].reshape(-1))
    assert np.array_equal(read_hex(os.path.join(table_folder, "influence_exp.hex"), 8),
                          table_exp[owned].reshape(-1))

    # Frames: every one the model makes for this node, with its ports
    expect = {"frames_tx.txt": {}, "frames_rx.txt": {}, "transit.txt": {}}
    for frame in frame_list:
        hops = route(machine, frame.kind, frame.source, frame.dest, frame.address)
        base = (frame.exchange, frame.source, frame.dest, frame.address)
        if frame.source == node:
            expect["frames_tx.txt"][base + (hops[0][2],)] = frame.words(epoch)
        if frame.dest == node:
            expect["frames_rx.txt"][base + (hops[-1][1],)] = frame.words(epoch)
        for here, port_in, port_out in hops[1:-1]:
            if here == node:
                expect["transit.txt"][base + (port_in, port_out)] = frame.words(epoch)
    for name, want in expect.items():
        got = {}
        for fields, words in read_frames(os.path.join(folder, name)):
            head = parse_header(words[0], words[1])
            assert (head["kind"], head["source"], head["dest"]) == \
                (fields["exchange"], fields["src"], fields["dst"])
            assert head["link"] == 0 and head["epoch"] == epoch
            ports = (fields["port"],) if "port" in fields else (fields["in"], fields["out"])
            key = (fields["exchange"], fields["src"], fields["dst"], head["address"]) + ports
            assert key not in got
            got[key] = words
        assert got == want, name


# ============================================================================
# Reduced machine, two timesteps
# ============================================================================

def test_reduced_vectors_parse_back(reduced_run):
    out, (table, table_exp, steps) = reduced_run
    assert len(steps) == 2
    assert not np.array_equal(steps[0][0], steps[1][0])
    for index, run in enumerate(steps):
        for node in range(REDUCED.nodes):
            folder = os.path.join(out, f"node{node}", f"ts{index}")
            check_node(REDUCED, folder, os.path.join(out, f"node{node}"), node,
                       table, table_exp, run, 1 + index)


def test_reduced_ports_all_used(reduced_run):
    out = reduced_run[0]
    for node in range(REDUCED.nodes):
        frames = read_frames(os.path.join(out, f"node{node}", "ts0", "frames_tx.txt"))
        for exchange in (1, 2):
            assert {f["port"] for f, _ in frames if f["exchange"] == exchange} == {0, 1, 2, 3}


def test_full_vectors_parse_back(full_run):
    out, (table, table_exp, steps) = full_run
    for node in (0, 5, 15):
        check_node(FULL, os.path.join(out, f"node{node}"), os.path.join(out, f"node{node}"), node,
                   table, table_exp, steps[0], 1)
    with open(os.path.join(out, "machine.txt")) as f:
        assert "machine full\n" in f.read()


def test_full_frame_counts(full_run):
    out = full_run[0]
    for node in range(FULL.nodes):
        folder = os.path.join(out, f"node{node}")
        tx = read_frames(os.path.join(folder, "frames_tx.txt"))
        rx = read_frames(os.path.join(folder, "frames_rx.txt"))
        transit = read_frames(os.path.join(folder, "transit.txt"))
        for exchange in (1, 2):
            sent = [f for f, _ in tx if f["exchange"] == exchange]
            assert len(sent) == 480 and len([f for f, _ in rx if f["exchange"] == exchange]) == 480
            through = [f for f, _ in transit if f["exchange"] == exchange]
            for port in range(4):
                out_load = sum(f["port"] == port for f in sent) + sum(f["out"] == port for f in through)
                assert out_load == 256


# ============================================================================
# Checkers against bad files
# ============================================================================

def test_checker_rejects_bad_files(reduced_run, tmp_path):
    out, (table, table_exp, steps) = reduced_run
    source = os.path.join(out, "node1", "ts0")
    table_folder = os.path.join(out, "node1")

    def corrupted(name, edit):
        folder = tmp_path / name.replace(".", "_")
        folder.mkdir()
        for item in os.listdir(source):
            with open(os.path.join(source, item)) as f:
                text = f.read()
            if item == name:
                text = edit(text)
            (folder / item).write_text(text)
        return str(folder)

    def flip_line(text):
        lines = text.split("\n")
        lines[3] = f"{int(lines[3], 16) ^ 1:0{len(lines[3])}x}"
        return "\n".join(lines)

    cases = [
        ("potential_l2.hex", flip_line),
        ("exponent_error.hex", lambda t: "1\n"),
        ("col_exp.hex", flip_line),
        ("charge_exp.hex", lambda t: "0" + t),
        ("columns.hex", lambda t: t.upper()),
        ("frames_rx.txt", lambda t: t.replace("port 0", "port 3", 1)),
        ("transit.txt", lambda t: t[:t.rindex("#")]),
        ("frames_tx.txt", flip_line),
    ]
    for name, edit in cases:
        folder = corrupted(name, edit)
        with pytest.raises((AssertionError, ValueError)):
            check_node(REDUCED, folder, table_folder, 1, table, table_exp, steps[0], 1)


def test_writer_rejects_bad_arguments(tmp_path):
    with pytest.raises(SystemExit):
        main(["--machine", "reduced", "--seed", "1", "--set", "nothing", "--out", str(tmp_path)])
    with pytest.raises(SystemExit):
        main(["--machine", "reduced", "--seed", "1", "--set", "random", "--timesteps", "0",
              "--out", str(tmp_path)])


def test_cases_ahead_of_random_timesteps(tmp_path):
    cases = [os.path.join(CASES, f"{name}.case") for name in ("high_over", "low_over")]
    main(["--machine", "reduced", "--seed", "3", "--set", "random", "--timesteps", "1",
          "--case", cases[0], "--case", cases[1], "--out", str(tmp_path)])
    flags = [[int(read_hex(os.path.join(tmp_path, f"node{node}", f"ts{index}", "exponent_error.hex"),
                           1, False)[0]) for node in range(4)] for index in range(3)]
    assert flags == [[1, 1, 1, 1], [0, 0, 1, 0], [0, 0, 0, 0]]
    with open(os.path.join(tmp_path, "machine.txt")) as f:
        text = f.read()
    assert "timesteps 3\n" in text and "ts 1 case low_over epoch 2\n" in text
    assert "ts 2 seed 3 epoch 3\n" in text

    # The random timestep is the one written without cases
    plain = tmp_path / "plain"
    generate(REDUCED, "random", 3, 1, str(plain))
    for name in ("charge_l0.hex", "potential_l3.hex", "potential_exp.hex", "exponent_error.hex"):
        with open(os.path.join(tmp_path, "node2", "ts2", name)) as f, open(plain / "node2" / name) as g:
            assert f.read() == g.read(), name


def test_case_of_another_machine_refused(tmp_path):
    with pytest.raises(SystemExit):
        main(["--machine", "full", "--seed", "1", "--set", "random", "--timesteps", "0",
              "--case", os.path.join(CASES, "high_over.case"), "--out", str(tmp_path)])
    with pytest.raises(SystemExit):
        main(["--machine", "reduced", "--seed", "1", "--set", "random", "--timesteps", "0",
              "--out", str(tmp_path)])


def test_epoch_byte_wraps(tmp_path):
    generate(REDUCED, "single", 2, 2, str(tmp_path), first_epoch=255)
    for index, epoch in ((0, 0xFF), (1, 0x00)):
        frames = read_frames(os.path.join(tmp_path, "node3", f"ts{index}", "frames_tx.txt"))
        assert {parse_header(w[0], w[1])["epoch"] for _, w in frames} == {epoch}
