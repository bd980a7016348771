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


# The table of moved APB arcs (--table)
DRIVER = ROOT / "tests" / "cases" / "lib_compare_driver.lib"
# The apb_pwrite hold row at a related slew of 10 ps, 2 ps higher
HOLD_ROW = ('"20.9,20.2,18.1,9.7,-1.48"', '"22.9,22.2,20.1,11.7,0.52"')


def table_check(tmp_path, new, max_ps=0.01, options=(), drivers=(("SS", DRIVER),)):
    table = tmp_path / "arcs.txt"
    words = ["--table", table, "--old-name", "release 1.1", "--driver", "DRV_CASE", "--load-ff", "10", *options]
    for corner, *paths in drivers:
        words += ["--driver-lib", corner, *paths]
    return check(("SS", OLD, new), max_ps=max_ps, options=words), table


def test_table_lists_a_moved_apb_arc(tmp_path):
    new = variant(tmp_path / "new.lib", HOLD_ROW)
    result, table = table_check(tmp_path, new)
    assert result.returncode == 0, result.stdout
    assert "SS: 1 of 16 arcs off the chain ports moved, from +1.43 to +1.43 ps at the driver and load" in result.stdout
    lines = table.read_text().splitlines()
    assert "# Generated by scripts/checks/lib_compare.py --table (make eco-check-libs); make handoff copies it" \
        in lines
    # DRV_CASE gives 12.5 ps plus 1 ps a fF: 18.6 ps into clk, 18.5 ps into apb_pclk, 13.7 ps into apb_pwrite
    assert "# SS: 1 of 16 arcs moved; driver slew 13.7 to 18.6 ps" in lines
    assert lines[-2].split() == ["corner", "pin", "arc", "from", "delays", "table", "release_1.1", "new", "change",
                                 "largest"]
    # At a related slew of 18.5 ps the row at 10 ps weighs (40 - 18.5) / 30
    assert lines[-1].split() == ["SS", "apb_pwrite", "hold_rising", "apb_pclk", "-", "rise_constraint", "20.71",
                                 "22.14", "+1.43", "+2.00"]


def test_table_lists_a_change_off_the_driver_and_load(tmp_path):
    # The first value of apb_pready's table stands at 0.18 fF, which the 10 fF load does not reach
    new = variant(tmp_path / "new.lib", ('values("284.87,', 'values("279.87,'))
    result, table = table_check(tmp_path, new)
    assert result.returncode == 0, result.stdout
    row = table.read_text().splitlines()[-1].split()
    assert row[:6] == ["SS", "apb_pready", "rising_edge", "apb_pclk", "late", "cell_rise"]
    assert row[-2:] == ["+0.00", "-5.00"]


def test_table_tells_early_delays_apart(tmp_path):
    # The group with sdf_cond "1'b1" holds the early delays
    new = variant(tmp_path / "new.lib", ('values("269.87,', 'values("264.87,'))
    result, table = table_check(tmp_path, new)
    assert result.returncode == 0, result.stdout
    row = table.read_text().splitlines()[-1].split()
    assert row[:6] == ["SS", "apb_pready", "rising_edge", "apb_pclk", "early", "cell_rise"]


def test_table_lists_a_clock_pin_arc(tmp_path):
    # Arcs off the chain ports that are not APB arcs are listed too, here clk's minimum period
    text = OLD.read_text()
    start = text.index("timing_type : minimum_period;")
    first = text.index('values("', start) + len('values("')
    last = text.index('"', first)
    old_value = float(text[first:last])
    new = tmp_path / "new.lib"
    new.write_text(text[:first] + f"{old_value - 1.5:g}" + text[last:])
    result, table = table_check(tmp_path, new)
    assert result.returncode == 0, result.stdout
    rows = [line.split() for line in table.read_text().splitlines() if line.startswith("SS ")]
    assert rows and all(row[1:5] == ["clk", "minimum_period", "clk", "-"] for row in rows), rows
    assert rows[0][-2:] == ["-1.50", "-1.50"]


def test_chain_arc_moved_by_the_models_last_digit_passes(tmp_path):
    # The models give 0.01 ps; a step of one digit must not pass or fail by rounding
    new = variant(tmp_path / "new.lib", ('values("-55.13,', 'values("-55.12,'))
    result, table = table_check(tmp_path, new)
    assert result.returncode == 0, result.stdout


def test_table_pin_capacitance_over_max_ff_fails(tmp_path):
    new = variant(tmp_path / "new.lib", ("capacitance : 1.1590;", "capacitance : 1.1610;"))
    result, table = table_check(tmp_path, new, options=["--max-ff", "0.001"])
    assert result.returncode == 1, result.stdout
    assert "SS apb_pwrite: capacitance differs by 0.0020 fF, over 0.001 fF" in result.stdout
    assert not table.exists()


def test_driver_library_at_another_voltage_fails(tmp_path):
    driver = tmp_path / "driver.lib"
    driver.write_text(DRIVER.read_text().replace("nom_voltage : 0.63;", "nom_voltage : 0.77;"))
    result, table = table_check(tmp_path, OLD, drivers=(("SS", driver),))
    assert result.returncode == 1, result.stdout
    assert f"SS: nom_voltage 0.77 in the driver's library {driver}, 0.63 in {OLD}" in result.stdout
    assert not table.exists()
    driver.write_text(DRIVER.read_text().replace("  nom_temperature : 100;\n", ""))
    result, table = table_check(tmp_path, OLD, drivers=(("SS", driver),))
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: no nom_temperature in {driver}" in result.stdout


def test_table_of_unchanged_models_has_no_row(tmp_path):
    result, table = table_check(tmp_path, OLD)
    assert result.returncode == 0, result.stdout
    lines = table.read_text().splitlines()
    assert "# SS: 0 of 16 arcs moved; driver slew 13.7 to 18.6 ps" in lines
    assert lines[-1].split()[0] == "corner"


def test_chain_arc_moved_over_a_hundredth_fails_without_a_table(tmp_path):
    new = variant(tmp_path / "new.lib", HOLD_ROW, ('values("-55.13,', 'values("-55.11,'))
    result, table = table_check(tmp_path, new)
    assert result.returncode == 1, result.stdout
    assert "SS est_in_data[0] setup_rising from clk rise_constraint: differs by 0.02 ps, over 0.01 ps" \
        in result.stdout
    assert not table.exists()
    assert result.stdout.splitlines()[-1] == "FAIL lib_compare"


def test_stale_table_is_removed_on_failure(tmp_path):
    (tmp_path / "arcs.txt").write_text("an old table\n")
    new = variant(tmp_path / "new.lib", ('values("-55.13,', 'values("-54.13,'))
    result, table = table_check(tmp_path, new)
    assert result.returncode == 1, result.stdout
    assert not table.exists()


def test_missing_apb_arc_fails(tmp_path):
    new = variant(tmp_path / "new.lib", remove=[('pin("apb_pwrite")', "timing()")])
    result, table = table_check(tmp_path, new)
    assert result.returncode == 1, result.stdout
    assert f"SS apb_pwrite hold_rising from apb_pclk rise_constraint: missing from {new}" in result.stdout
    assert not table.exists()


def test_missing_apb_arc_is_listed_with_one_side_listed(tmp_path):
    new = variant(tmp_path / "new.lib", remove=[('pin("apb_pwrite")', "timing()")])
    result, table = table_check(tmp_path, new, options=["--one-side-listed"])
    assert result.returncode == 0, result.stdout
    rows = [line.split() for line in table.read_text().splitlines() if line.startswith("SS  ")]
    removed = [row for row in rows if row[1] == "apb_pwrite" and row[8] == "removed"]
    assert len(removed) == 2, rows
    assert all(row[7] == "-" and row[9] == "-" for row in removed)


def test_missing_chain_arc_fails_with_one_side_listed(tmp_path):
    new = variant(tmp_path / "new.lib", remove=[('pin("est_in_valid")', "timing()")])
    result, table = table_check(tmp_path, new, options=["--one-side-listed"])
    assert result.returncode == 1, result.stdout
    assert f"SS est_in_valid hold_rising from clk rise_constraint: missing from {new}" in result.stdout
    assert not table.exists()


def test_table_without_driver_cannot_run(tmp_path):
    result, table = table_check(tmp_path, OLD, drivers=())
    assert result.returncode == 1, result.stdout
    assert "SS: can't run: no --driver-lib for the corner" in result.stdout
    assert not table.exists()
    result, table = table_check(tmp_path, OLD, drivers=(("SS", OLD),))
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: driver DRV_CASE: in 0 of {OLD}, expected one" in result.stdout
    result, table = table_check(tmp_path, OLD, drivers=(("SS", DRIVER, DRIVER),))
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: driver DRV_CASE: in 2 of {DRIVER} {DRIVER}, expected one" in result.stdout
    result, table = table_check(tmp_path, OLD, drivers=(("SS", DRIVER), ("SS", DRIVER)))
    assert result.stdout.splitlines() == ["can't run: bad arguments", "FAIL lib_compare"]


def test_table_without_apb_pin_cannot_run(tmp_path):
    result, table = table_check(tmp_path, OLD, options=["--table-ports", "spare_*"])
    assert result.returncode == 1, result.stdout
    assert f"SS: can't run: no arc of spare_* in both {OLD} and {OLD}" in result.stdout
    assert not table.exists()


def test_table_without_load_is_a_bad_argument(tmp_path):
    result = check(("SS", OLD, OLD), options=["--table", tmp_path / "arcs.txt", "--driver", "DRV_CASE"])
    assert result.returncode == 1, result.stdout
    assert result.stdout.splitlines() == ["can't run: bad arguments", "FAIL lib_compare"]
