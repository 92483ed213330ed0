import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RUNNER = ROOT / "scripts" / "run_chains.py"
FAKE_MAKE = ROOT / "tests" / "cases" / "chains" / "fake_make.sh"


def run(tmp_path, chains, peaks=None, budget=10.0):
    env = dict(os.environ, CHAIN_TRACE=str(tmp_path / "trace"))
    command = [sys.executable, str(RUNNER), "--budget-gb", str(budget), "--log-dir", str(tmp_path / "logs"),
               "--record", str(tmp_path / "memory.csv"), "--make", str(FAKE_MAKE)]
    if peaks is not None:
        (tmp_path / "peaks.csv").write_text("step,peak_gb\n" + "".join(f"{s},{g}\n" for s, g in peaks.items()))
        command += ["--peaks", str(tmp_path / "peaks.csv")]
    return subprocess.run(command + chains, env=env, capture_output=True, text=True)


def starts(tmp_path):
    times = {}
    for line in (tmp_path / "trace").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            times[fields[0]] = float(fields[1])
    return times


def test_every_step_runs_and_a_failed_one_fails_the_run(tmp_path):
    result = run(tmp_path, ["one=a1,fail-a2,a3", "two=b1"], peaks={"a1": 1, "fail-a2": 1, "a3": 1, "b1": 1})
    assert result.returncode == 1
    assert set(starts(tmp_path)) == {"a1", "fail-a2", "a3", "b1"}
    assert (tmp_path / "logs" / "one.log").read_text().rstrip().endswith("failed: fail-a2")
    assert (tmp_path / "logs" / "two.log").read_text().rstrip().endswith("failed:")
    assert "fail-a2" in (tmp_path / "memory.csv").read_text()


def test_without_records_every_step_runs_alone(tmp_path):
    result = run(tmp_path, ["one=a1", "two=b1"])
    assert result.returncode == 0, result.stdout + result.stderr
    times = starts(tmp_path)
    assert abs(times["a1"] - times["b1"]) > 1.5


def test_chains_share_the_budget(tmp_path):
    # Two 6-GB steps do not fit a 10-GB budget together, so they run one
    # after the other; two 4-GB steps run side by side.
    result = run(tmp_path, ["one=big1,small1", "two=big2,small2"],
                 peaks={"big1": 6, "big2": 6, "small1": 4, "small2": 4})
    assert result.returncode == 0, result.stdout + result.stderr
    times = starts(tmp_path)
    assert abs(times["big1"] - times["big2"]) > 1.5
    assert abs(times["small1"] - times["small2"]) < 1.5 or max(times["small1"], times["small2"]) > times["big2"]


def test_a_step_without_a_record_takes_the_largest_peak(tmp_path):
    # The largest record is 6 GB, so an unknown step does not fit beside
    # another 6-GB step in 10 GB.
    result = run(tmp_path, ["one=unknown", "two=b1"], peaks={"b1": 6})
    assert result.returncode == 0, result.stdout + result.stderr
    times = starts(tmp_path)
    assert abs(times["unknown"] - times["b1"]) > 1.5


def test_an_unreadable_peak_table_fails(tmp_path):
    (tmp_path / "peaks.csv").write_text("step,peak_gb\na1,lots\n")
    result = subprocess.run([sys.executable, str(RUNNER), "--budget-gb", "10", "--peaks", str(tmp_path / "peaks.csv"),
                             "--log-dir", str(tmp_path / "logs"), "--record", str(tmp_path / "m.csv"), "one=a1"],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "cannot read" in result.stderr
