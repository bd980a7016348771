"""lef_same.py passes a copy of the released abstract and fails every change a top would notice."""
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "checks" / "lef_same.py"
RELEASED = ROOT / "views" / "adp.lef"
DENSE = ROOT / "views" / "dense" / "adp.lef"
PIN = "est_in_data[3]"
M7_OBSTRUCTION = "    LAYER M7 ;\n      RECT  0 0 158.976 238.41 ;\n"


def run(released, new):
    result = subprocess.run([sys.executable, CHECK, released, new], cwd=ROOT, capture_output=True, text=True,
                            timeout=120)
    assert result.stdout.strip(), result.stderr
    return result


def released():
    return RELEASED.read_text()


def pin_block(text, name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    assert match, name
    return match.group(0)


def edit(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


def edit_pin(text, name, old, new):
    block = pin_block(text, name)
    return edit(text, block, edit(block, old, new))


def variant(tmp_path, text, name="new.lef"):
    path = tmp_path / name
    path.write_text(text)
    return path


def assert_fails(result, *messages):
    assert result.returncode == 1, result.stdout
    for message in messages:
        assert message in result.stdout, result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL lef_same"


# Equal abstracts
def test_copy_with_another_header_passes(tmp_path):
    lines = released().splitlines(keepends=True)
    assert lines[0].startswith("#")
    new = variant(tmp_path, "# generated-by: make fast-views, faster speed grade\n" + "".join(lines[1:]))
    result = run(RELEASED, new)
    assert result.returncode == 0, result.stdout
    assert ("equal: outline 158.976 x 238.410 um, CLASS BLOCK, 441 pins with 469 shapes, "
            "1 M7 obstruction rectangle, 15 obstructed layers") in result.stdout
    assert result.stdout.splitlines()[-1] == "PASS lef_same"


def test_copy_in_finer_database_units_passes(tmp_path):
    text = edit(released(), "DATABASE MICRONS 1000 ;", "DATABASE MICRONS 2000 ;")
    result = run(RELEASED, variant(tmp_path, text))
    assert result.returncode == 0, result.stdout


# Pins
def test_chain_pin_one_track_up_fails(tmp_path):
    text = edit_pin(released(), PIN, "RECT  0 104.016 0.48 104.04 ;", "RECT  0 104.064 0.48 104.088 ;")
    result = run(RELEASED, variant(tmp_path, text))
    assert_fails(result, f"pin {PIN}: M4 shape moved from (0.000 104.016 0.480 104.040) to "
                         "(0.000 104.064 0.480 104.088)", "1 finding against the released abstract")


def test_chain_pin_one_database_unit_off_fails(tmp_path):
    text = edit_pin(released(), PIN, "RECT  0 104.016 0.48 104.04 ;", "RECT  0 104.016 0.481 104.04 ;")
    assert_fails(run(RELEASED, variant(tmp_path, text)), f"pin {PIN}: M4 shape moved")


def test_half_unit_in_finer_units_fails(tmp_path):
    text = edit(released(), "DATABASE MICRONS 1000 ;", "DATABASE MICRONS 2000 ;")
    text = edit_pin(text, PIN, "RECT  0 104.016 0.48 104.04 ;", "RECT  0 104.0155 0.48 104.04 ;")
    assert_fails(run(RELEASED, variant(tmp_path, text)),
                 f"pin {PIN}: M4 shape moved from (0.0000 104.0160 0.4800 104.0400) to "
                 "(0.0000 104.0155 0.4800 104.0400)")


def test_chain_pin_on_another_layer_fails(tmp_path):
    text = edit_pin(released(), PIN, "LAYER M4 ;", "LAYER M6 ;")
    assert_fails(run(RELEASED, variant(tmp_path, text)),
                 f"pin {PIN}: M4 shape (0.000 104.016 0.480 104.040) moved to M6 (0.000 104.016 0.480 104.040)")


def test_pin_with_a_second_shape_fails(tmp_path):
    text = edit_pin(released(), PIN, "    END\n", "      LAYER M5 ;\n        RECT  0 104.016 0.024 104.04 ;\n    END\n")
    assert_fails(run(RELEASED, variant(tmp_path, text)),
                 f"pin {PIN}: M5 shape (0.000 104.016 0.024 104.040) added in the new LEF")


def test_missing_pin_fails(tmp_path):
    text = edit(released(), pin_block(released(), PIN), "")
    assert_fails(run(RELEASED, variant(tmp_path, text)), f"pin {PIN}: missing in the new LEF")


def test_added_pin_fails(tmp_path):
    block = pin_block(released(), "scan_in[7]")
    text = edit(released(), block, block + block.replace("scan_in[7]", "scan_in[8]").replace("LAYER M5", "LAYER M3"))
    assert_fails(run(RELEASED, variant(tmp_path, text)), "pin scan_in[8]: added in the new LEF")


def test_renamed_pin_fails_both_ways(tmp_path):
    text = edit(released(), pin_block(released(), PIN), pin_block(released(), PIN).replace(PIN, "est_in_data_3"))
    assert_fails(run(RELEASED, variant(tmp_path, text)), f"pin {PIN}: missing in the new LEF",
                 "pin est_in_data_3: added in the new LEF")


@pytest.mark.parametrize("old, new, message", [
    ("DIRECTION INPUT ;", "DIRECTION INOUT ;", "DIRECTION INPUT released, INOUT new"),
    ("USE SIGNAL ;", "USE CLOCK ;", "USE SIGNAL released, CLOCK new"),
])
def test_pin_direction_or_use_fails(tmp_path, old, new, message):
    text = edit_pin(released(), PIN, old, new)
    assert_fails(run(RELEASED, variant(tmp_path, text)), f"pin {PIN}: {message}")


# Outline and macro
def test_changed_size_fails(tmp_path):
    text = edit(released(), "SIZE 158.976 BY 238.41 ;", "SIZE 158.976 BY 238.626 ;")
    assert_fails(run(RELEASED, variant(tmp_path, text)), "SIZE 158.976 x 238.410 um released, 158.976 x 238.626 um new")


@pytest.mark.parametrize("old, new, message", [
    ("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  ORIGIN 0 0.216 ;\n", "ORIGIN 0.000 x 0.000 um released, "
                                                                    "0.000 x 0.216 um new"),
    ("  CLASS BLOCK ;\n", "  CLASS CORE ;\n", "CLASS BLOCK released, CORE new"),
    ("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n", "SYMMETRY none released, X Y new"),
    ("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SITE asap7sc7p5t ;\n", "SITE none released, asap7sc7p5t new"),
])
def test_changed_macro_statement_fails(tmp_path, old, new, message):
    assert_fails(run(RELEASED, variant(tmp_path, edit(released(), old, new))), message)


def test_symmetry_in_another_order_passes(tmp_path):
    first = variant(tmp_path, edit(released(), "  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SYMMETRY X Y ;\n"), "first.lef")
    second = variant(tmp_path, edit(released(), "  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SYMMETRY Y X ;\n"))
    assert run(first, second).returncode == 0


def test_dense_abstract_fails_on_its_outline():
    result = run(RELEASED, DENSE)
    assert_fails(result, "SIZE 158.976 x 238.410 um released, 138.240 x 207.360 um new",
                 "obstruction: M7 shape moved from (0.000 0.000 158.976 238.410) to (0.000 0.000 138.240 207.360)")


# Obstruction
def test_m7_obstruction_with_a_gap_fails(tmp_path):
    split = "    LAYER M7 ;\n      RECT  0 0 1.36 238.41 ;\n      RECT  1.376 0 158.976 238.41 ;\n"
    text = edit(released(), M7_OBSTRUCTION, split)
    assert_fails(run(RELEASED, variant(tmp_path, text)),
                 "obstruction: M7 shape (0.000 0.000 158.976 238.410) missing in the new LEF",
                 "obstruction: M7 shape (0.000 0.000 1.360 238.410) added in the new LEF",
                 "obstruction: M7 shape (1.376 0.000 158.976 238.410) added in the new LEF")


def test_shorter_m7_obstruction_fails(tmp_path):
    text = edit(released(), M7_OBSTRUCTION, M7_OBSTRUCTION.replace("238.41", "238.194"))
    assert_fails(run(RELEASED, variant(tmp_path, text)),
                 "obstruction: M7 shape moved from (0.000 0.000 158.976 238.410) to (0.000 0.000 158.976 238.194)")


def test_missing_m7_obstruction_fails(tmp_path):
    text = edit(released(), M7_OBSTRUCTION, "")
    assert_fails(run(RELEASED, variant(tmp_path, text)), "obstruction: no M7 shape in the new LEF")


def test_missing_obstructed_layer_fails(tmp_path):
    text = edit(released(), "    LAYER M8 ;\n     RECT  0 0 158.976 238.41 ;\n", "")
    assert_fails(run(RELEASED, variant(tmp_path, text)), "obstruction: no M8 shape in the new LEF")


# Files the check can't read
@pytest.mark.parametrize("which", ["released", "new"])
def test_missing_file_fails(tmp_path, which):
    missing = tmp_path / "missing.lef"
    result = run(missing, RELEASED) if which == "released" else run(RELEASED, missing)
    assert_fails(result, f"can't read: {missing}: missing")


@pytest.mark.parametrize("old, new, message", [
    ("MACRO adp\n", "MACRO adp_fast\n", "no macro adp with a size"),
    ("END adp\nEND LIBRARY\n", "", "macro adp has no END adp"),
    ("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    TAPER ;\n", "unread statement 'TAPER'"),
    ("RECT  0 104.016 0.48 104.04 ;", "RECT  0 104.016 0.48 104.04 0.5 ;", "unread geometry"),
    ("RECT  0 104.016 0.48 104.04 ;", "POLYGON  0 104.016 0.48 104.016 0.48 104.04 ;", "unread geometry"),
    ("RECT  0 104.016 0.48 104.04 ;", "RECT  0 104.0165 0.48 104.04 ;", "off the database grid"),
    ("RECT  0 104.016 0.48 104.04 ;", "RECT  0 104.O16 0.48 104.04 ;", "is no number"),
    (f"  END {PIN}\n", "  END est_in_data[4]\n", f"closes PIN {PIN}"),
    ("    PORT\n      LAYER M4 ;\n        RECT  0 104.016 0.48 104.04 ;\n    END\n", "",
     f"pin {PIN} without a shape"),
])
def test_unreadable_abstract_fails(tmp_path, old, new, message):
    text = released()
    if old.startswith(("MACRO", "END adp")):
        text = edit(text, old, new)
    else:
        text = edit_pin(text, PIN, old, new)
    for released_path, new_path in ((RELEASED, variant(tmp_path, text)), (variant(tmp_path, text), RELEASED)):
        assert_fails(run(released_path, new_path), "can't read:", message)
