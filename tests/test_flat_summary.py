import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_summary.py"
# Four sessions (func and shift at SS and FF) and the func sessions' clock reports, every check passing.
CASE = ROOT / "tests" / "cases" / "flat_summary"


def folder(tmp_path):
    out = tmp_path / "flat"
    shutil.copytree(CASE, out)
    return out


def summary(out, pending=None, modes="func,shift", checks="timing,insertion"):
    rows = out.parent / "pending"
    rows.write_text(pending or "")
    result = subprocess.run([sys.executable, str(SCRIPT), "--out", str(out), "--modes", modes, "--corners",
                             "SS,FF", "--checks", checks, "--pending", str(rows)], capture_output=True, text=True)
    return result, result.stdout.strip().splitlines()


def row(lines, start):
    found = [line for line in lines if line.startswith(start)]
    assert len(found) == 1, lines
    return found[0]


def skew_miss(out, corner="FF", skew="138.1"):
    # What the func session writes when the clock tree misses only its skew limit
    report = out / f"insertion_{corner}.rpt"
    report.write_text(report.read_text().replace(
        "RESULT PASS", f"FAIL {corner}_skew: skew {skew} ps, at most 100 ps allowed\nRESULT FAIL"))
    (out / f"insertion_{corner}.figures").write_text(f"{corner} 368.3 230.2 {skew}\n")
    (out / f"flat_func_{corner}.status").write_text("1\n")


def test_all_pass(tmp_path):
    result, lines = summary(folder(tmp_path))
    assert result.returncode == 0, result.stdout
    assert lines[-1] == "FLAT TIMING PASS"
    assert row(lines, "| func  | SS").endswith("| PASS   |")
    assert (tmp_path / "flat" / "summary.rpt").read_text().strip().splitlines() == lines


def test_unlisted_skew_fails_its_row_only(tmp_path):
    out = folder(tmp_path)
    skew_miss(out)
    result, lines = summary(out)
    assert result.returncode == 1
    assert lines[-1] == "FLAT TIMING FAIL"
    assert row(lines, "| func  | FF").endswith("| PASS   |")
    assert row(lines, "| FF     |").endswith("| FAIL   |")
    assert "FAIL FF_skew: skew 138.1 ps, at most 100 ps allowed" in lines
    assert not any("session ended" in line for line in lines)


def test_listed_skew_is_open(tmp_path):
    out = folder(tmp_path)
    skew_miss(out)
    result, lines = summary(out, "flat.insertion.FF_skew  the tree is not balanced across levels\n")
    assert result.returncode == 0, result.stdout
    assert lines[-1] == "FLAT TIMING OPEN"
    assert row(lines, "| FF     |").endswith("| OPEN   |")
    assert row(lines, "OPEN FF_skew").startswith("OPEN FF_skew: skew 138.1 ps")


def test_listing_one_corner_leaves_the_other(tmp_path):
    out = folder(tmp_path)
    skew_miss(out, "FF")
    skew_miss(out, "SS", "224.3")
    result, lines = summary(out, "flat.insertion.FF_skew  listed\n")
    assert result.returncode == 1
    assert "FAIL SS_skew: skew 224.3 ps, at most 100 ps allowed" in lines


def test_session_without_result_fails_even_when_listed(tmp_path):
    out = folder(tmp_path)
    report = out / "flat_func_SS.rpt"
    report.write_text(report.read_text().replace("RESULT PASS", ""))
    (out / "flat_func_SS.status").write_text("1\n")
    with open(out / "flat_func_SS.log", "a") as handle:
        handle.write("Error: flat_timing.tcl, 12 cannot open file.\n")
    result, lines = summary(out, "flat.timing.func_SS_*  listed\n")
    assert result.returncode == 1
    assert lines[-1] == "FLAT TIMING FAIL"
    assert any(line.startswith("FAIL func_SS_session:") and "status 1 before its result" in line for line in lines)


def test_status_must_agree_with_reports(tmp_path):
    out = folder(tmp_path)
    (out / "flat_shift_FF.status").write_text("1\n")
    result, lines = summary(out)
    assert result.returncode == 1
    assert any(line.startswith("FAIL shift_FF_session:") and "status 1" in line for line in lines)


def test_unexpected_warning_fails(tmp_path):
    out = folder(tmp_path)
    with open(out / "flat_shift_SS.log", "a") as handle:
        handle.write("Warning: ltm_top.shift.sdc line 40, object 'scan_in[99]' not found.\n")
    result, lines = summary(out)
    assert result.returncode == 1
    assert any(line.startswith("FAIL shift_SS_log:") for line in lines)


def test_missing_figures_fail(tmp_path):
    out = folder(tmp_path)
    (out / "insertion_SS.figures").unlink()
    result, lines = summary(out)
    assert result.returncode == 1
    assert row(lines, "| SS     |").startswith("| SS     |            - |")


def test_unknown_item_fails(tmp_path):
    out = folder(tmp_path)
    report = out / "flat_func_FF.rpt"
    report.write_text(report.read_text().replace("RESULT PASS", "FAIL setup slack -3.0 ps\nRESULT FAIL"))
    (out / "flat_func_FF.status").write_text("1\n")
    result, lines = summary(out, "flat.timing.*  listed\n")
    assert result.returncode == 1
    assert any("unparsed line 'FAIL setup slack -3.0 ps'" in line for line in lines)


def test_listed_setup_miss_is_open(tmp_path):
    out = folder(tmp_path)
    report = out / "flat_func_SS.rpt"
    report.write_text(report.read_text().replace(
        "RESULT PASS", "FAIL func_SS_setup: setup slack -11.1 ps, total -305.1 ps\nRESULT FAIL"))
    (out / "flat_func_SS.figures").write_text("func SS -11.1 -305.1 5.0 0.0\n")
    (out / "flat_func_SS.status").write_text("1\n")
    result, lines = summary(out, "flat.timing.func_SS_setup  port path into u_lane3\n")
    assert result.returncode == 0, result.stdout
    assert row(lines, "| func  | SS").endswith("| OPEN   |")


def test_row_with_nothing_failing_is_named(tmp_path):
    result, lines = summary(folder(tmp_path), "flat.insertion.SS_skew  listed\nltm_top:ir  sign-off's own row\n")
    assert result.returncode == 0
    assert lines[-1] == "FLAT TIMING PASS"
    assert any(line.startswith("NOTE") and "flat.insertion.SS_skew is listed but nothing" in line for line in lines)


def test_unparsed_or_session_rows_fail(tmp_path):
    for pending in ("flat.clock.SS_skew  listed\n", "flat.insertion.SS_skew\n", "flat.timing.func_SS_session  x\n",
                    "flat:insertion:SS_skew  keyed as sign-off's own\n"):
        result, lines = summary(folder(tmp_path / pending.split()[0].replace(":", "_")), pending)
        assert result.returncode == 1, pending
        assert lines[-1] == "FLAT TIMING FAIL"


def test_insertion_only_skips_shift(tmp_path):
    out = folder(tmp_path)
    for name in ("flat_shift_SS.status", "flat_shift_FF.status"):
        (out / name).unlink()
    result, lines = summary(out, checks="insertion")
    assert result.returncode == 0, result.stdout
    assert not any(line.startswith("| shift") for line in lines)
