"""model_ratios.py reports the router's models against sign-off's and fails on models it can't compare."""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "model_ratios.py"
OLD = ROOT / "tests" / "cases" / "lib_compare_old.lib"
DRIVER = ROOT / "tests" / "cases" / "lib_compare_driver.lib"
HOLD_RISE = 'values("112.78,112.08,'
EARLY_RISE = "cell_rise(template_14) {"
LATE_FALL = "cell_fall(template_6) {"
PREADY_EARLY = 'timing_type : rising_edge;\n        sdf_cond : "1\'b1";\n        cell_rise(template_4)'
PREADY_LATE = "timing_type : rising_edge;\n        cell_rise(template_6)"


def run(tmp_path, *pairs, options=()):
    out = tmp_path / "ratios.rst"
    words = [sys.executable, SCRIPT, "--driver", "DRV_CASE", "--driver-lib", "SS", DRIVER, "--load-ff", "10",
             "--out", out, *options]
    for pair in pairs:
        words += ["--pair", *pair]
    result = subprocess.run([str(word) for word in words], cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.stdout.strip(), result.stderr
    return result, out


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise ValueError("unclosed group")


def scaled(text, header, factor):
    """The text with the values of the table after header multiplied by factor."""
    start = text.index("values(", text.index(header))
    end = text.index(");", start)
    block = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) * factor:.4f}", text[start:end])
    return text[:start] + block + text[end:]


def variant(path, *changes, remove=(), scale=(), text=None):
    """The old case with each old text (found once) replaced, the groups whose headers follow the given
    texts removed, and the tables after the given headers scaled."""
    text = text if text is not None else OLD.read_text()
    for old, new in changes:
        assert text.count(old) == 1, old
        text = text.replace(old, new)
    for before, header in remove:
        start = text.index(header, text.index(before))
        text = text[:start] + text[group_end(text, start):]
    for header, factor in scale:
        assert text.count(header) == 1, header
        text = scaled(text, header, factor)
    path.write_text(text)
    return path


def table(text, lead):
    """Rows of the first table after the line that begins with lead, by their first cell."""
    lines = text.splitlines()
    start = next(index for index, line in enumerate(lines) if line.startswith(lead))
    border = next(index for index in range(start, len(lines)) if lines[index].startswith("="))
    spans = [match.span() for match in re.finditer(r"=+", lines[border])]
    rows = {}
    for line in lines[border + 3:]:
        if line.startswith("="):
            break
        cells = [line[begin:end + 2].strip() if index < len(spans) - 1 else line[begin:].strip()
                 for index, (begin, end) in enumerate(spans)]
        rows[cells[0]] = cells
    return rows


def test_identical_pair_gives_ratios_of_one(tmp_path):
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), ("shift", "SS", OLD, OLD))
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    for mode in ("func", "shift"):
        rows = table(text, f"{mode} mode at SS")
        assert sorted(rows) == sorted(f"{group} {kind}" for group in ("chain", "APB") for kind in
                                      ("input setup", "input hold", "output early", "output late"))
        for name, row in rows.items():
            assert row[2:4] == ["+0.00 to +0.00", "+0.00 to +0.00"], row
            assert row[4] == ("" if "input" in name else "1.000"), row
            assert row[6] == ("+0.00" if "input" in name else ""), row
        assert rows["chain input setup"][1] == "6" and rows["APB output early"][1] == "2"
        assert rows["chain output late"][5] == "0 of 32"
    assert "No arc in either model: scan input setup, scan input hold, scan output early, scan output late, " \
           "reset input setup, reset input hold." in text
    assert "Not compared: 8 transition tables and 4 arcs of the clock pins." in text
    # DRV_CASE gives 12.5 ps plus 1 ps a fF: 13.7 ps into apb_pwrite, 18.6 ps into clk
    assert "The driver's slew is 13.7 to 18.6 ps and each output loads 10 fF." in text
    derived = table(text, "Derived for the top")
    for mode in ("all", "func", "shift"):
        assert derived[mode][1:] == ["1.000", "0.95", "1.000", "1.05", "+0.00", "0", "+0.00", "0"], derived[mode]
    assert table(result.stdout, "Derived for the top") == derived
    assert result.stdout.splitlines()[-1] == f"report: {out}"


def test_scaled_tables_give_ratios_and_derates(tmp_path):
    # Sign-off's early pred_out_valid rise 4% faster and late apb_pready fall 2% slower, in shift alone
    signoff = variant(tmp_path / "signoff.lib", scale=[(EARLY_RISE, 0.96), (LATE_FALL, 1.02)])
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), ("shift", "SS", OLD, signoff))
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    rows = table(text, "shift mode at SS")
    # 4% of 232.32 to 509.78 ps over the table, and of 271.82 ps at 18.6 ps and 10 fF
    assert rows["chain output early"][2:7] == ["+0.00 to +10.87", "+0.00 to +20.39", "0.960", "0 of 32", ""]
    assert rows["chain output late"][4] == "1.000"
    assert rows["APB output late"][3:5] == ["-11.41 to +0.00", "1.020"]
    assert rows["APB output early"][4] == "1.000"
    assert rows["chain output early"][7] == "pred_out_valid" and rows["APB output late"][7] == "apb_pready"
    derived = table(text, "Derived for the top")
    # floor(0.95 * 0.96) and ceil(1.05 * 1.02) to 0.01
    assert derived["all"][1:5] == ["0.960", "0.91", "1.020", "1.08"]
    assert derived["shift"][1:5] == ["0.960", "0.91", "1.020", "1.08"]
    assert derived["func"][1:5] == ["1.000", "0.95", "1.000", "1.05"]
    assert "Over all modes the early ratio is set at shift SS pred_out_valid, the late ratio at shift SS " \
           "apb_pready," in text


def test_derates_never_go_looser_than_the_tops(tmp_path):
    # Sign-off's early delays 2% slower and the router's late ones 3% slower, everywhere
    signoff = variant(tmp_path / "signoff.lib", scale=[(f"{kind}(template_{number})", 1.02)
                                                       for kind in ("cell_rise", "cell_fall") for number in (4, 14)])
    router = variant(tmp_path / "router.lib", scale=[(f"{kind}(template_{number})", 1.03)
                                                     for kind in ("cell_rise", "cell_fall") for number in (6, 16)])
    result, out = run(tmp_path, ("func", "SS", router, signoff))
    assert result.returncode == 0, result.stdout
    assert table(out.read_text(), "Derived for the top")["all"][1:5] == ["1.020", "0.95", "0.971", "1.05"]
    # The top's derate of 0.9 and 1.1 taken as given
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), options=["--early-derate", "0.9", "--late-derate", "1.1"])
    assert table(out.read_text(), "Derived for the top")["all"][1:5] == ["1.000", "0.90", "1.000", "1.10"]


def test_lowered_hold_check_gives_hold_margin(tmp_path):
    # The router's check 2.3 ps lower at 0 ps slews, where the driver does not reach; apb_pwrite's 2 ps higher
    router = variant(tmp_path / "router.lib", (HOLD_RISE, 'values("110.48,112.08,'),
                     ('"20.9,20.2,18.1,9.7,-1.48"', '"22.9,22.2,20.1,11.7,0.52"'))
    result, out = run(tmp_path, ("func", "SS", router, OLD))
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    rows = table(text, "func mode at SS")
    assert rows["chain input hold"][2:] == ["+0.00 to +0.00", "-2.30 to +0.00", "", "", "+2.30", "est_in_valid"]
    assert rows["APB input hold"][2:4] == ["+0.00 to +1.43", "+0.00 to +2.00"]
    assert rows["APB input hold"][6] == "+0.00"
    assert rows["chain input setup"][6] == "+0.00"
    derived = table(text, "Derived for the top")
    assert derived["all"][5:] == ["+0.00", "0", "+2.30", "3"]
    assert "the hold margin at func SS est_in_valid." in text


def test_lowered_setup_check_gives_setup_margin(tmp_path):
    signoff = variant(tmp_path / "signoff.lib", ('values("-55.13,', 'values("-53.13,'))
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert table(text, "func mode at SS")["chain input setup"][6:] == ["+2.00", "est_in_data[0]"]
    assert table(text, "Derived for the top")["all"][5:] == ["+2.00", "2", "+0.00", "0"]


def cannot_run(result, out, *lines):
    assert result.returncode == 1, result.stdout
    for line in lines:
        assert f"can't run: {line}" in result.stdout.splitlines(), result.stdout
    assert not out.exists()


def test_missing_file_cannot_run(tmp_path):
    (tmp_path / "ratios.rst").write_text("an old report\n")
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), ("shift", "SS", OLD, tmp_path / "none.lib"))
    cannot_run(result, out, f"shift SS: {tmp_path / 'none.lib'}: missing")
    result, out = run(tmp_path, ("func", "FF", OLD, OLD), options=["--driver-lib", "FF", tmp_path / "none.lib"])
    cannot_run(result, out, f"FF: {tmp_path / 'none.lib'}: missing")


def test_missing_arc_cannot_run(tmp_path):
    signoff = variant(tmp_path / "signoff.lib", remove=[('pin("est_in_valid")', "timing()")])
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    cannot_run(result, out, f"func SS est_in_valid hold_rising from clk rise_constraint: missing from {signoff}",
               f"func SS est_in_valid hold_rising from clk fall_constraint: missing from {signoff}")
    result, out = run(tmp_path, ("func", "SS", signoff, OLD))
    cannot_run(result, out, f"func SS est_in_valid hold_rising from clk rise_constraint: missing from {signoff}")


def test_unparsed_file_cannot_run(tmp_path):
    signoff = variant(tmp_path / "signoff.lib", ("rise_constraint(template_12)", "rise_constraint(template_99)"))
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    cannot_run(result, out, f"func SS: {signoff}: rise_constraint(template_99): template not defined")
    truncated = tmp_path / "truncated.lib"
    truncated.write_text(OLD.read_text()[:-4])
    result, out = run(tmp_path, ("func", "SS", truncated, OLD))
    cannot_run(result, out)
    assert "unclosed group" in result.stdout


def test_pins_that_differ_cannot_run(tmp_path):
    signoff = variant(tmp_path / "signoff.lib", ('pin("pred_out_valid")', 'pin("pred_out_ready")'))
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    cannot_run(result, out, f"func SS: pins pred_out_valid missing from {signoff}",
               f"func SS: pins pred_out_ready missing from {OLD}")


def test_class_missing_cannot_run(tmp_path):
    signoff = variant(tmp_path / "signoff.lib", remove=[('pin("apb_pwrite")', "timing()")])
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    cannot_run(result, out, f"func SS: no APB input hold arc in {signoff}")
    result, out = run(tmp_path, ("func", "SS", signoff, signoff))
    cannot_run(result, out, f"func SS: no APB input hold arc in {signoff} or {signoff}")


def test_arc_in_no_class_cannot_run(tmp_path):
    spare = variant(tmp_path / "spare.lib", ('pin("est_in_valid")', 'pin("spare_in")'))
    result, out = run(tmp_path, ("func", "SS", spare, spare))
    cannot_run(result, out, f"func SS: {spare}: spare_in hold_rising from clk rise_constraint: pin spare_in is in "
                            f"no class")
    falling = variant(tmp_path / "falling.lib", ("timing_type : setup_rising;\n        rise_constraint(template_3)",
                                                  "timing_type : setup_falling;\n        rise_constraint(template_3)"))
    result, out = run(tmp_path, ("func", "SS", OLD, falling))
    cannot_run(result, out, f"func SS: {falling}: apb_pwrite setup_falling from apb_pclk rise_constraint: no class "
                            f"for this arc")


def test_early_and_late_that_cannot_be_told_apart_cannot_run(tmp_path):
    unmarked = variant(tmp_path / "unmarked.lib", (PREADY_EARLY, PREADY_EARLY.replace('sdf_cond : "1\'b1";\n', "")))
    result, out = run(tmp_path, ("func", "SS", OLD, unmarked))
    cannot_run(result, out, f"func SS: {unmarked}: apb_pready rising_edge from apb_pclk cell_rise: 0 groups with "
                            f"sdf_cond 1'b1 and 2 without, can't tell early from late")
    swapped = variant(tmp_path / "swapped.lib", (PREADY_EARLY, PREADY_EARLY.replace('sdf_cond : "1\'b1";\n', "")),
                      (PREADY_LATE, PREADY_LATE.replace("\n", '\n        sdf_cond : "1\'b1";\n', 1)))
    result, out = run(tmp_path, ("func", "SS", swapped, OLD))
    cannot_run(result, out)
    assert f"can't run: func SS: {swapped}: apb_pready rising_edge from apb_pclk sdf_cond 1'b1 cell_rise: early " \
           f"group above the late one" in result.stdout


def test_other_units_or_variables_cannot_run(tmp_path):
    signoff = variant(tmp_path / "signoff.lib", ('time_unit : "1ps"', 'time_unit : "1ns"'))
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    cannot_run(result, out, f"func SS: units 1ps 1fF in {OLD}, 1ns 1fF in {signoff}")
    related = "variable_1 : related_pin_transition;"
    signoff = variant(tmp_path / "signoff.lib",
                      ("template_14) {\n    variable_1 : input_net_transition;", f"template_14) {{\n    {related}"),
                      ("template_16) {\n    variable_1 : input_net_transition;", f"template_16) {{\n    {related}"))
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    cannot_run(result, out, f"func SS pred_out_valid rising_edge from clk sdf_cond 1'b1 cell_rise: table over "
                            f"input_net_transition, total_output_net_capacitance in {OLD}, over "
                            f"related_pin_transition, total_output_net_capacitance in {signoff}")
    signoff = variant(tmp_path / "signoff.lib",
                      ("template_14) {\n    variable_1 : input_net_transition;", f"template_14) {{\n    {related}"))
    result, out = run(tmp_path, ("func", "SS", OLD, signoff))
    cannot_run(result, out, f"func SS: {signoff}: pred_out_valid rising_edge from clk sdf_cond 1'b1 cell_rise: "
                            f"early and late tables over other variables")


def test_no_point_for_a_ratio_cannot_run(tmp_path):
    # Every chain delay under 0.6 ps
    small = variant(tmp_path / "small.lib", scale=[(f"{kind}(template_{number})", 0.001)
                                                   for kind in ("cell_rise", "cell_fall") for number in (14, 16)])
    result, out = run(tmp_path, ("func", "SS", small, small))
    cannot_run(result, out, "func SS: chain output early: no router table point of 1 ps or more",
               "func SS: chain output late: no router table point of 1 ps or more")


def test_corner_without_driver_cannot_run(tmp_path):
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), ("func", "TT", OLD, OLD))
    cannot_run(result, out, "TT: no --driver-lib for the corner")
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), options=["--driver-lib", "SS", OLD])
    cannot_run(result, out, "bad arguments")
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), options=["--driver-lib", "TT"])
    cannot_run(result, out, "bad arguments")
    result, out = run(tmp_path, ("func", "SS", OLD, OLD), ("func", "SS", OLD, OLD))
    cannot_run(result, out, "bad arguments")
