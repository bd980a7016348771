"""lib_compare.py passes views whose chain-port arcs agree and fails views that differ on them."""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "checks" / "lib_compare.py"
OLD = ROOT / "tests" / "cases" / "lib_compare_old.lib"
REINDEXED = ROOT / "tests" / "cases" / "lib_compare_reindexed.lib"


def check(*corners, max_ps=1.0, options=()):
    words = [sys.executable, CHECK, "--max-ps", max_ps, *options]
    for corner in corners:
        words += ["--corner", *corner]
    result = subprocess.run([str(word) for word in words], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.stdout.strip(), result.stderr
    return result


def group_end(text, start):
    """Index just past the Liberty group whose header begins at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unclosed group")


def variant(path, *changes, remove=()):
    """The old case with each old text (found once) replaced, and the groups whose headers follow
    the given texts removed."""
    text = OLD.read_text()
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    for before, header in remove:
        start = text.index(header, text.index(before))
        text = text[:start] + text[group_end(text, start):]
    path.write_text(text)
    return path


def test_identical_views_pass():
    result = check(("SS", OLD, OLD), ("FF", OLD, OLD))
    assert result.returncode == 0, result.stdout
    for corner in ("SS", "FF"):
        assert f"{corner}: largest chain-port difference 0.00 ps at " in result.stdout
        assert f"{corner}: 0 of 16 APB and other arcs differ by more than 0.5 ps" in result.stdout
    assert "20 arcs compared" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS lib_compare"


def test_chain_arc_over_limit_fails(tmp_path):
    new = variant(tmp_path / "new.lib", ('values("-55.13,', 'values("-52.13,'))
    result = check(("SS", OLD, OLD), ("TT", OLD, new))
    assert result.returncode == 1, result.stdout
    assert "TT: largest chain-port difference 3.00 ps at est_in_data[0] setup_rising from clk rise_constraint" \
        in result.stdout
    assert "TT est_in_data[0] setup_rising from clk rise_constraint: differs by 3.00 ps, over 1 ps" in result.stdout
    assert "SS est_in_data" not in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL lib_compare"


def test_chain_arc_within_limit_passes(tmp_path):
    new = variant(tmp_path / "new.lib", ('values("-55.13,', 'values("-54.53,'))
    result = check(("SS", OLD, new))
    assert result.returncode == 0, result.stdout
    assert "SS: largest chain-port difference 0.60 ps at est_in_data[0] setup_rising" in result.stdout


def test_apb_change_passes_and_is_counted(tmp_path):
    new = variant(tmp_path / "new.lib", ('values("284.87,', 'values("289.87,'))
    result = check(("SS", OLD, new))
    assert result.returncode == 0, result.stdout
    assert "SS: largest chain-port difference 0.00 ps" in result.stdout
    assert "SS: 1 of 16 APB and other arcs differ by more than 0.5 ps" in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS lib_compare"


def test_missing_chain_arc_fails(tmp_path):
    new = variant(tmp_path / "new.lib", remove=[('pin("est_in_valid")', "timing()")])
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS est_in_valid hold_rising from clk rise_constraint: missing from {new}" in result.stdout
    assert f"SS est_in_valid hold_rising from clk fall_constraint: missing from {new}" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL lib_compare"


def test_chain_arc_only_in_new_fails(tmp_path):
    new = variant(tmp_path / "new.lib", ('timing_type : hold_rising;\n        rise_constraint(template_8)',
                                         'timing_type : hold_rising;\n        when : "scan_en";\n'
                                         '        rise_constraint(template_8)'))
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS est_in_valid hold_rising from clk when scan_en fall_constraint: missing from {OLD}" in result.stdout


def test_missing_chain_pin_fails(tmp_path):
    new = variant(tmp_path / "new.lib", remove=[('bus("est_in_data")', 'pin("est_in_data[1]")')])
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS est_in_data[1]: chain pin missing from {new}" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL lib_compare"


def test_renamed_chain_pin_fails(tmp_path):
    new = variant(tmp_path / "new.lib", ('pin("pred_out_valid")', 'pin("pred_out_ready")'))
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS pred_out_valid: chain pin missing from {new}" in result.stdout
    assert f"SS pred_out_ready: chain pin missing from {OLD}" in result.stdout


def test_missing_file_fails(tmp_path):
    result = check(("SS", OLD, OLD), ("FF", OLD, tmp_path / "none.lib"))
    assert result.returncode == 1, result.stdout
    assert f"FF: can't run: {tmp_path / 'none.lib'}: missing" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL lib_compare"


def test_other_time_unit_fails(tmp_path):
    new = variant(tmp_path / "new.lib", ('time_unit : "1ps"', 'time_unit : "1ns"'))
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS: time unit 1ps in {OLD}, 1ns in {new}" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL lib_compare"


def test_missing_time_unit_fails(tmp_path):
    new = variant(tmp_path / "new.lib", ('  time_unit : "1ps";\n', ""))
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: {new}: no time_unit that can be read" in result.stdout


def test_other_index_points_are_interpolated():
    # Rows and columns of the two tables stand at other slews and loads, so they can't be compared by position
    result = check(("SS", OLD, REINDEXED), ("FF", REINDEXED, OLD))
    assert result.returncode == 0, result.stdout
    for corner in ("SS", "FF"):
        largest = re.search(rf"{corner}: largest chain-port difference ([\d.]+) ps", result.stdout)
        assert 0.1 < float(largest.group(1)) < 1.0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS lib_compare"


def test_capacitance_is_reported_and_limited_by_max_ff(tmp_path):
    new = variant(tmp_path / "new.lib", ("capacitance : 2.5012;", "capacitance : 2.6012;"))
    result = check(("SS", OLD, new))
    assert result.returncode == 0, result.stdout
    assert "SS: largest chain pin capacitance difference 0.1000 fF at est_in_valid capacitance" in result.stdout
    result = check(("SS", OLD, new), options=["--max-ff", "0.05"])
    assert result.returncode == 1, result.stdout
    assert "SS est_in_valid: capacitance differs by 0.1000 fF, over 0.05 fF" in result.stdout


def test_no_chain_pin_cannot_run():
    result = check(("SS", OLD, OLD), options=["--ports", "spare_*"])
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: {OLD}: no pin matches spare_*" in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL lib_compare"


def test_unparsed_file_cannot_run(tmp_path):
    new = variant(tmp_path / "new.lib", ("rise_constraint(template_12)", "rise_constraint(template_99)"))
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: {new}: rise_constraint(template_99): template not defined" in result.stdout
    new = variant(tmp_path / "no_cell.lib", ('cell ("adp")', 'model ("adp")'))
    result = check(("SS", OLD, new))
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: {new}: 0 cells, expected one" in result.stdout
    truncated = tmp_path / "truncated.lib"
    truncated.write_text(OLD.read_text()[:-4])
    result = check(("SS", OLD, truncated))
    assert result.returncode == 1, result.stdout
    assert "unclosed group" in result.stdout
