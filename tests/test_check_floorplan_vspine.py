"""The floorplan check's vertical-spine levels, on the cases in tests/cases/vspine."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = Path("tests") / "cases" / "vspine"
LANE_LEFS = ["cells.lef", "memories.lef"]
TOP_LEFS = ["cells.lef", "dqc_lane.lef"]


def check(level, def_file, lefs, flows):
    command = [sys.executable, "scripts/check_floorplan.py", level, str(def_file)]
    for lef in lefs:
        command += ["--lef", str(lef if isinstance(lef, Path) else CASES / lef)]
    for flow in flows:
        command += ["--flow", str(CASES / "flow" / flow)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def lane(def_file="lane.def", flows=("lane",)):
    return check("lane_vspine", CASES / def_file, LANE_LEFS, flows)


def top(def_file="top.def", lefs=TOP_LEFS, flows=("top",)):
    return check("top_vspine", CASES / def_file, lefs, flows)


def misses(output):
    return [line for line in output.splitlines() if " MISS " in line]


def test_good_lane_passes():
    code, output = lane()
    assert code == 0, output
    assert "lane_vspine: die 154.440 x 99.630 um, core 152.280 x 97.470 um, utilization 53.0%" in output
    assert "lane_vspine: 15 signal pins checked on the tracks" in output
    assert "lane_vspine: PASS, 0 misses" in output


def test_good_top_passes():
    code, output = top()
    assert code == 0, output
    assert ("top_vspine: rows at ['4.032', '115.584', '227.136', '338.688'] um, channels "
            "['11.922', '11.922', '11.922'] um, spine 158.490 to 206.490 um") in output
    assert "top_vspine: keep-out 167.490 280.000 197.490 310.000 um" in output
    assert "top_vspine: lane pins checked on the tracks: u_lane0 15, u_lane1 15," in output
    assert "top_vspine: chains 32: 1, 33: 1, 34: 1" in output
    assert "top_vspine: PASS, 0 misses" in output


LANE_FAULTS = {
    "lane_off_track.def": ["1 lane pins off the M4 tracks, such as ['scan_in[2] at y 91.222']"],
    "lane_clear_stretch.def": ["lane pin result_data[1] lies at y 59.98 um, in the clear stretch"],
    "lane_buffer_inside.def": [
        "u_colbuf1.u_macro ends at x 136.720 um, not at the core's east edge (153.360 um)",
        "the column buffers ['u_colbuf0.u_macro', 'u_colbuf1.u_macro'] do not stand one above the other"],
}

PINS = "['clk', 'load_data[0]', 'load_data[1]', 'result_data[0]']"
TOP_FAULTS = {
    "top_off_grid.def": [
        "u_lane2 stands at y 227.146 um from the die edge, off the 0.192 um grid",
        "u_lane6 stands at y 227.146 um from the die edge, off the 0.192 um grid",
        f"u_lane2: 15 of its 15 pins off the top's tracks, such as {PINS}",
        f"u_lane6: 15 of its 15 pins off the top's tracks, such as {PINS}"],
    "top_wide_channel.def": [
        "u_lane3 stands at y 339.266 um from the die edge, off the 0.192 um grid",
        "u_lane7 stands at y 339.266 um from the die edge, off the 0.192 um grid",
        "channels of ['11.922', '11.922', '12.500'] um, not between 11.0 and 12.0",
        f"u_lane3: 15 of its 15 pins off the top's tracks, such as {PINS}",
        f"u_lane7: 15 of its 15 pins off the top's tracks, such as {PINS}"],
    "top_keepout_cell.def": ["1 cells in the keep-out, such as ['u_spare_buf']"],
    "top_keepout_wire.def": ["1 signal shapes on M1 to M7 in the keep-out"],
    "top_east_unmirrored.def": ["u_lane5 is R0, not MY"],
}


@pytest.mark.parametrize("case", sorted(LANE_FAULTS))
def test_lane_fault_fails(case):
    code, output = lane(case)
    assert code == 1, output
    assert misses(output) == [f"lane_vspine: MISS {miss}" for miss in LANE_FAULTS[case]]


@pytest.mark.parametrize("case", sorted(TOP_FAULTS))
def test_top_fault_fails(case):
    code, output = top(case)
    assert code == 1, output
    assert misses(output) == [f"top_vspine: MISS {miss}" for miss in TOP_FAULTS[case]]


def test_truncated_def_cannot_be_checked():
    code, output = top("top_truncated.def")
    assert code == 1
    assert output.strip() == "top_vspine: FAIL, cannot check: the DEF ends before END DESIGN"


def test_unread_tracks_cannot_be_checked(tmp_path):
    text = (ROOT / CASES / "top.def").read_text()
    line = "TRACKS Y 12 DO 9220 STEP 48 LAYER M4 ;"
    assert text.count(line) == 1
    broken = tmp_path / "top.def"
    broken.write_text(text.replace(line, "TRACKS Y 12 DO 9220 LAYER M4 ;"))
    code, output = check("top_vspine", broken, TOP_LEFS, ["top"])
    assert code == 1
    assert "top_vspine: FAIL, cannot check: 1 TRACKS statements cannot be read" in output


def test_east_column_mirrors_lane_pins(tmp_path):
    # An M5 pin at lane x 153.642 um lies on the top's M5 tracks in R0 only, because MY takes it to
    # x 207.288 um.
    text = (ROOT / CASES / "dqc_lane.lef").read_text()
    assert text.count("  PIN VDD\n") == 1
    probe = ("  PIN probe\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
             "        RECT 153.63 99.33 153.654 99.63 ;\n    END\n  END probe\n")
    lef = tmp_path / "dqc_lane.lef"
    lef.write_text(text.replace("  PIN VDD\n", probe + "  PIN VDD\n"))
    code, output = top(lefs=["cells.lef", lef])
    assert code == 1, output
    assert misses(output) == [f"top_vspine: MISS u_lane{index}: 1 of its 16 pins off the top's tracks, "
                              f"such as ['probe']" for index in range(4, 8)]


def test_several_flow_folders_give_the_highest_limit():
    code, output = top(flows=("lane", "top"))
    assert code == 0, output
    code, output = lane(flows=("lane", "top"))
    assert code == 1
    assert misses(output) == ["lane_vspine: MISS the flow routes signals up to M7, not M6"]


def test_missing_flow_folder_fails():
    code, output = lane(flows=("lane", "none"))
    assert code == 1
    assert misses(output) == [f"lane_vspine: MISS no set_routing_layers -signal in {CASES / 'flow' / 'none'}"]


@pytest.mark.parametrize("level, def_file, lefs, flow", [
    ("top", "top.def", TOP_LEFS, "top"),
    ("lane", "lane.def", LANE_LEFS, "lane"),
])
def test_first_floorplan_levels_reject_the_vspine_cases(level, def_file, lefs, flow):
    # The expected text was written by the script before the vertical-spine levels were added.
    code, output = check(level, CASES / def_file, lefs, [flow])
    assert code == 1
    assert "cannot check" not in output
    assert output == (ROOT / CASES / f"first_{level}.txt").read_text()
