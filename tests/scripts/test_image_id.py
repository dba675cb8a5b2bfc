# ============================================================================
# test_image_id.py  IMAGE_ID from the design sources, in a scratch repository
# ============================================================================

import os
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "image_id.py"


def run(repo, *arguments, check=True):
    environment = dict(os.environ, GIT_AUTHOR_NAME="build", GIT_AUTHOR_EMAIL="build@localhost",
                       GIT_COMMITTER_NAME="build", GIT_COMMITTER_EMAIL="build@localhost",
                       GIT_CONFIG_GLOBAL=os.devnull, GIT_CONFIG_NOSYSTEM="1")
    result = subprocess.run(list(arguments), cwd=repo, env=environment, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if check and result.returncode:
        raise AssertionError(f"{' '.join(arguments)} failed:\n{result.stdout}")
    return result


def commit(repo, message):
    run(repo, "git", "add", "-A")
    run(repo, "git", "commit", "-q", "-m", message)


def identifier(repo):
    output = repo / "id.txt"
    result = run(repo, sys.executable, str(SCRIPT), "--output", str(output))
    return output.read_text().strip(), result.stdout


@pytest.fixture
def repo(tmp_path):
    run(tmp_path, "git", "init", "-q")
    for name in ["rtl/a.sv", "constraints/top.lpf", "flow/settings.mk", "Makefile",
                 "scripts/slot_marker.py", "README.md"]:
        path = tmp_path / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(name + "\n")
    (tmp_path / ".gitignore").write_text("id.txt\n")
    commit(tmp_path, "first")
    return tmp_path


def test_records_keep_the_identifier(repo):
    first, _ = identifier(repo)
    assert len(first) == 8 and first != "00000000"
    (repo / "README.md").write_text("records\n")
    (repo / "runs").mkdir()
    (repo / "runs" / "note.md").write_text("run\n")
    commit(repo, "records")
    assert identifier(repo)[0] == first


def test_a_design_source_changes_the_identifier(repo):
    first, _ = identifier(repo)
    for name in ["rtl/a.sv", "constraints/top.lpf", "flow/settings.mk", "Makefile", "scripts/slot_marker.py"]:
        (repo / name).write_text(name + " changed\n")
        commit(repo, "change " + name)
        changed, _ = identifier(repo)
        assert changed not in (first, "00000000"), name
        first = changed


def test_uncommitted_change_gives_zero(repo):
    (repo / "rtl" / "b.sv").write_text("new\n")
    value, stdout = identifier(repo)
    assert value == "00000000"
    assert "1 uncommitted changes" in stdout


def test_commits_lists_every_commit_with_the_identifier(repo):
    first, _ = identifier(repo)
    (repo / "README.md").write_text("records\n")
    commit(repo, "records")
    (repo / "rtl" / "a.sv").write_text("changed\n")
    commit(repo, "design")
    found = run(repo, sys.executable, str(SCRIPT), "--commits", "0x" + first).stdout
    assert [line.split(" ", 1)[1] for line in found.splitlines()] == ["records", "first"]


def test_unknown_identifier_fails(repo):
    result = run(repo, sys.executable, str(SCRIPT), "--commits", "12345678", check=False)
    assert result.returncode == 1
    assert "no commit" in result.stdout


def test_missing_design_source_fails(repo):
    run(repo, "git", "rm", "-q", "scripts/slot_marker.py")
    run(repo, "git", "commit", "-q", "-m", "drop")
    result = run(repo, sys.executable, str(SCRIPT), "--output", str(repo / "id.txt"), check=False)
    assert result.returncode == 1
    assert "lacks scripts/slot_marker.py" in result.stdout
