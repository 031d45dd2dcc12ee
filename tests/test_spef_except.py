import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "lib" / "spef_except.py"
CASE = ROOT / "tests" / "cases" / "spef_two_nets.spef"


def run(tmp_path, names):
    listed = tmp_path / "names.txt"
    listed.write_text("\n".join(names) + "\n")
    target = tmp_path / "kept.spef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASE), str(target), str(listed)],
                            capture_output=True, text=True)
    return result, target


@pytest.mark.parametrize("name, dropped, kept", [
    ("u_a/_038_", "*D_NET *1 ", "*D_NET *2 "),
    ("u_b/taps\\[5\\]", "*D_NET *2 ", "*D_NET *1 "),
])
def test_listed_net_left_out(tmp_path, name, dropped, kept):
    result, target = run(tmp_path, [name])
    assert result.returncode == 0, result.stderr
    text = target.read_text()
    assert dropped not in text
    assert kept in text
    assert text.count("*END") == 1


def test_unknown_net_fails(tmp_path):
    result, _ = run(tmp_path, ["u_c/missing"])
    assert result.returncode == 1
    assert "not in" in result.stderr
