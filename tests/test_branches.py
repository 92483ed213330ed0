"""flow/r141/branches.py on a three-net DEF drawn by hand."""

import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "r141"
TECH = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef"

N1_DEAD = ["M2 ( 3000 1000 ) ( 5000 * )", "M1 ( 5000 1000 ) VIA12"]


def branches(*arguments):
    command = [sys.executable, str(ROOT / "flow" / "r141" / "branches.py"), *map(str, arguments)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=30)
    return result.returncode, result.stdout + result.stderr


def plan(folder, edits):
    return branches("plan", CASES / "start.def", "--edits", CASES / edits, "--tech", TECH,
                    "-o", folder / "plan.json", "--tcl", folder / "scratch.tcl")


def check(final, plan_file, record):
    return branches("check", CASES / "start.def", final, "--plan", plan_file, "--tech", TECH, "--record", record)


def statement(text, net):
    begin = text.index(f"    - {net} ")
    return text[begin:text.index(";\n", begin) + 1]


def edited(source, target, old, new):
    text = source.read_text()
    assert text.count(old) == 1, old
    target.write_text(text.replace(old, new))
    return target


@pytest.fixture(scope="module")
def moved(tmp_path_factory):
    """s2/A moved from n1 to n2: the plan, and the merge with the routed branch."""
    folder = tmp_path_factory.mktemp("moved")
    code, output = plan(folder, "move.edits")
    assert code == 0, output
    code, output = branches("merge", CASES / "start.def", "--edited", CASES / "edited.def",
                            "--routed", CASES / "routed.def", "--plan", folder / "plan.json", "--tech", TECH,
                            "-o", folder / "merged.def", "--record", folder / "merge.json")
    assert code == 0, output
    return folder


# Plan

def test_plan_finds_the_dead_branch_of_a_moved_pin(moved):
    scratch = json.loads((moved / "plan.json").read_text())
    assert scratch["dead"] == {"n1": N1_DEAD}
    assert scratch["routes"] == {"n2": {"net": "branch_0", "pins": [["s2", "A"]],
                                        "joins": "M2 ( 1000 2000 ) ( 4000 * )", "distance": 1982}}
    assert scratch["patches"] == {}
    assert scratch["trims"] == {}


def test_plan_fails_where_the_cut_would_part_the_net(tmp_path):
    code, output = plan(tmp_path, "parting.edits")
    assert code == 2
    assert "n3: taking out the dead branch would part the net" in output
    assert not (tmp_path / "plan.json").exists()


def test_nets_lists_the_change(moved):
    code, output = branches("nets", moved / "plan.json")
    assert code == 0, output
    assert output.strip() == "n1 n2"


# Merge

def test_merge_puts_in_the_branch_and_takes_out_the_dead_one(moved):
    merged = (moved / "merged.def").read_text()
    start = (CASES / "start.def").read_text()
    assert statement(merged, "n3") == statement(start, "n3")
    for text in N1_DEAD:
        assert text in statement(start, "n1") and text not in statement(merged, "n1")
    assert "NEW M3 ( 3500 2000 ) ( 3500 1000 )" in statement(merged, "n2")
    # The router's wire over the port is the kept wiring itself.
    assert "M2 ( 3000 2000 ) ( 4000 * )" not in merged

    code, output = check(moved / "merged.def", moved / "plan.json", moved / "merge.json")
    assert code == 0, output
    assert "check: 2 nets in the change, 3 released nets compared, 0 faults" in output


# Check

def test_check_passes_the_released_layout_with_no_change(tmp_path):
    (tmp_path / "plan.json").write_text(json.dumps({"routes": {}, "dead": {}}))
    (tmp_path / "merge.json").write_text("{}")
    code, output = check(CASES / "start.def", tmp_path / "plan.json", tmp_path / "merge.json")
    assert code == 0, output
    assert "check: 0 nets in the change, 3 released nets compared, 0 faults" in output


def test_check_fails_on_a_moved_segment_outside_the_change(moved, tmp_path):
    final = edited(moved / "merged.def", tmp_path / "final.def",
                   "NEW M2 ( 3000 3500 ) ( 5000 * )", "NEW M2 ( 3000 3536 ) ( 5000 * )")
    code, output = check(final, moved / "plan.json", moved / "merge.json")
    assert code == 1, output
    assert "check: n3: outside the change, differs from release 1.3 (1 shapes gone, 1 new)" in output


def test_check_fails_on_a_released_shape_gone_outside_the_dead_branch(moved, tmp_path):
    final = edited(moved / "merged.def", tmp_path / "final.def", "\n      NEW M2 ( 1000 1000 ) ( 3000 * )", "")
    code, output = check(final, moved / "plan.json", moved / "merge.json")
    assert code == 1, output
    assert "check: n1: released shape gone outside its dead branch: M2 ( 1000 1000 ) ( 3000 * )" in output


def test_check_fails_on_a_new_m5_segment(moved, tmp_path):
    final = edited(moved / "merged.def", tmp_path / "final.def", "NEW M1 ( 5000 1000 ) VIA12 ;",
                   "NEW M1 ( 5000 1000 ) VIA12\n      NEW M5 ( 4000 1000 ) ( 4000 2000 ) ;")
    code, output = check(final, moved / "plan.json", moved / "merge.json")
    assert code == 1, output
    assert "check: n2: new shape off M2-M3-M4: M5 ( 4000 1000 ) ( 4000 2000 )" in output


def test_check_passes_a_new_m3_segment(moved, tmp_path):
    final = edited(moved / "merged.def", tmp_path / "final.def", "NEW M1 ( 3000 1000 ) VIA12 ;",
                   "NEW M1 ( 3000 1000 ) VIA12\n      NEW M2 ( 3000 1000 ) VIA23\n      NEW M3 ( 3000 1000 ) ( 3000 1500 ) ;")
    code, output = check(final, moved / "plan.json", moved / "merge.json")
    assert code == 0, output


def test_check_exits_2_on_a_missing_file(moved, tmp_path):
    code, output = check(tmp_path / "missing.def", moved / "plan.json", moved / "merge.json")
    assert code == 2
    assert "branches: error: FileNotFoundError" in output


# Trial

def test_trial_net_drawn_whole_fails_check(moved, tmp_path):
    code, output = branches("trial", moved / "merged.def", "--from", CASES / "redrawn.def", "--net", "n2",
                            "--tech", TECH, "-o", tmp_path / "redrawn.def")
    assert code == 0, output
    assert "8 shapes" in output

    code, output = check(tmp_path / "redrawn.def", moved / "plan.json", moved / "merge.json")
    assert code == 1, output
    faults = [line for line in output.splitlines() if line.startswith("check: n")]
    assert faults == ["check: n2: released shape gone outside its dead branch: M2 ( 1000 2000 ) ( 4000 * )"]


def test_check_fails_on_a_change_outside_the_nets(moved, tmp_path):
    final = edited(moved / "merged.def", tmp_path / "final.def", "DIEAREA ( 0 0 ) ( 6000 4000 ) ;",
                   "DIEAREA ( 0 0 ) ( 6000 4036 ) ;")
    code, output = check(final, moved / "plan.json", moved / "merge.json")
    assert code == 1, output
    assert "check: the DEF outside its signal nets differs from release 1.3's on 1 lines" in output


def test_check_fails_on_a_net_left_in_two_pieces(moved, tmp_path):
    final = edited(moved / "merged.def", tmp_path / "final.def", "\n      NEW M3 ( 3500 2000 ) ( 3500 1000 )", "")
    code, output = check(final, moved / "plan.json", moved / "merge.json")
    assert code == 1, output
    assert "check: n2: its wiring does not join its pins in one piece" in output


def test_inside_fails_on_a_mask_change_outside_the_window(tmp_path):
    (tmp_path / "plan.json").write_text(json.dumps({"window": [1000, 1000, 5000, 3000]}))
    report = tmp_path / "masks.rpt"
    report.write_text("M2 drawing 20/0: 2 polygons, 0.1 um2 within (1.5,1.5;4.0,2.5), first (1.5,1.5;2,2)\n")
    code, output = branches("inside", report, "--plan", tmp_path / "plan.json")
    assert code == 0, output
    report.write_text("M3 drawing 30/0: 2 polygons, 0.1 um2 within (1.5,1.5;4.0,3.5), first (1.5,1.5;2,2)\n")
    code, output = branches("inside", report, "--plan", tmp_path / "plan.json")
    assert code == 1, output
    assert "inside: M3 drawing 30/0 changed at (1.5,1.5;4.0,3.5), outside the change's window" in output
    report.write_text("nothing here\n")
    code, output = branches("inside", report, "--plan", tmp_path / "plan.json")
    assert code == 2, output


# Non-default rules and escaped names, as in a lane's layout

RULES = """NONDEFAULTRULES 1 ;
    - WIDE_SPACE
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH %s SPACING 36
    ;
END NONDEFAULTRULES
NETS 3 ;"""


def ruled_start(folder, m2_width):
    """start.def with n1 under a non-default rule, one element after TAPER."""
    start = edited(CASES / "start.def", folder / "ruled.def", "NETS 3 ;", RULES % m2_width)
    return edited(start, start, "    - n1 ( drv1 Y ) ( s1 A ) ( s2 A ) + USE SIGNAL\n      + ROUTED M1 ( 1000 1000 ) VIA12\n"
                  "      NEW M2 ( 1000 1000 ) ( 3000 * )",
                  "    - n1 ( drv1 Y ) ( s1 A ) ( s2 A ) + USE SIGNAL + NONDEFAULTRULE WIDE_SPACE\n"
                  "      + ROUTED M1 ( 1000 1000 ) VIA12\n      NEW M2 TAPER ( 1000 1000 ) ( 3000 * )")


def test_plan_reads_a_rule_that_widens_spacing_alone(moved, tmp_path):
    start = ruled_start(tmp_path, 18)
    code, output = branches("plan", start, "--edits", CASES / "move.edits", "--tech", TECH,
                            "-o", tmp_path / "plan.json", "--tcl", tmp_path / "scratch.tcl")
    assert code == 0, output
    assert json.loads((tmp_path / "plan.json").read_text())["dead"] == json.loads((moved / "plan.json").read_text())["dead"]


def test_plan_fails_on_a_rule_with_its_own_widths(tmp_path):
    start = ruled_start(tmp_path, 36)
    code, output = branches("plan", start, "--edits", CASES / "move.edits", "--tech", TECH,
                            "-o", tmp_path / "plan.json", "--tcl", tmp_path / "scratch.tcl")
    assert code != 0
    assert "non-default rule WIDE_SPACE with its own widths is not read" in output


def test_plan_matches_an_escaped_instance_name_with_a_plain_one(moved, tmp_path):
    """The edit list names s2 plainly, the database's pin list escaped."""
    start = edited(CASES / "start.def", tmp_path / "start.def", "( s2 A )", "( s\\[2\\] A )")
    edits = (CASES / "move.edits").read_text().replace("n1 s2 A", "n1 s[2] A").replace("n2 s2 A", "n2 s[2] A")
    edits = edits.replace("pin n2 s[2] A", "pin n2 s\\[2\\] A")
    (tmp_path / "move.edits").write_text(edits)
    assert "pin n2 s\\[2\\] A" in edits and "join n2 s[2] A" in edits
    code, output = branches("plan", start, "--edits", tmp_path / "move.edits", "--tech", TECH,
                            "-o", tmp_path / "plan.json", "--tcl", tmp_path / "scratch.tcl")
    assert code == 0, output
    assert json.loads((tmp_path / "plan.json").read_text())["dead"] == json.loads((moved / "plan.json").read_text())["dead"]
