"""The project's own check scripts, each run on an input that must fail it."""

import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks"


def run(tmp_path, *command):
    environment = dict(os.environ, CHECK_LOGS=str(tmp_path))
    result = subprocess.run([str(ROOT / command[0]), *map(str, command[1:])], cwd=ROOT, env=environment,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_clock_slew_fails_on_a_heavy_leaf_net(tmp_path):
    layout = CASES / "layout"
    code, output = run(tmp_path, "scripts/clock_slew.sh", "--def", layout / "tiny.def", "--spef", layout / "tiny.spef",
                       "--sdc", f"func={layout / 'tiny.sdc'}", "--corners", "FF")
    assert code == 1
    assert "FAIL: 5 clock pins over 75.0 ps at FF in func" in output


def clock_leaves(tmp_path, sdc=None, spef=None):
    layout = CASES / "layout"
    return run(tmp_path, "scripts/clock_leaves.sh", "--def", layout / "tiny.def",
               "--spef", spef or layout / "tiny.spef", "--sdc", sdc or layout / "tiny.sdc",
               "--csv", tmp_path / "tiny.leaves.csv")


def test_clock_leaves_lists_the_leaf_at_both_corners(tmp_path):
    code, output = clock_leaves(tmp_path)
    assert code == 0, output
    assert "wrote 1 clock nets at SS and FF" in output
    rows = (tmp_path / "tiny.leaves.csv").read_text().splitlines()
    assert rows[1] == ("clk_leaf,clk,u_leaf/Y,BUFx4_ASAP7_75t_SL,buffer,5.049,1.755,4,1,0,0,,"
                       "135.3,67.8,167.9,84.9,167.9,75.0")


def test_clock_leaves_fails_without_a_clock_slew_limit(tmp_path):
    sdc = tmp_path / "tiny.sdc"
    text = (CASES / "layout" / "tiny.sdc").read_text()
    assert "source constraints/grade.tcl" in text
    sdc.write_text(text.replace("source constraints/grade.tcl", "set_max_transition 150 [current_design]"))
    code, output = clock_leaves(tmp_path, sdc=sdc)
    assert code == 1
    assert "FAIL: the constraints give clk no clock-path slew limit" in output
    assert "FAIL: clock leaves at SS" in output


def test_clock_leaves_fails_without_its_parasitics(tmp_path):
    code, output = clock_leaves(tmp_path, spef=tmp_path / "missing.spef")
    assert code == 1
    assert f"cannot read {tmp_path / 'missing.spef'}" in output
    assert "FAIL: clock leaves at SS" in output


def test_clock_tree_flat_fails_on_a_slow_lane_clock(tmp_path):
    flat = CASES / "flat"
    code, output = run(tmp_path, "scripts/flat_checks.sh", "--top-netlist", flat / "top.v",
                       "--lane-netlist", flat / "lane.v", "--top-spef", flat / "top.spef",
                       "--lane-spef", flat / "lane.spef", "--sdc", flat / "top.sdc", "--top", "tiny_top",
                       "--lane", "tiny_lane", "--corners", "SS", "--scripts", "clock_tree_flat")
    assert code == 1
    assert "FAIL: insertion over 595.0 ps at SS" in output
    assert "FAIL: skew over 100.0 ps at SS" in output


def test_flat_timing_fails_on_a_slow_lane_path(tmp_path):
    flat = CASES / "flat"
    code, output = run(tmp_path, "scripts/flat_checks.sh", "--top-netlist", flat / "top.v",
                       "--lane-netlist", flat / "lane.v", "--top-spef", flat / "top.spef",
                       "--lane-spef", flat / "lane.spef", "--sdc", flat / "top.sdc", "--top", "tiny_top",
                       "--lane", "tiny_lane", "--corners", "SS", "--scripts", "flat_timing")
    assert code == 1
    assert "FAIL: setup misses at SS" in output


def test_boundary_timing_fails_on_a_view_without_derates(tmp_path):
    flat = CASES / "flat"
    code, output = run(tmp_path, "scripts/boundary_timing.sh", "--top-netlist", flat / "top.v",
                       "--lane-netlist", flat / "lane.v", "--top-spef", flat / "top.spef",
                       "--lane-spef", flat / "lane.spef", "--sdc", flat / "top.sdc",
                       "--lib", CASES / "boundary" / "tiny_lane.%c.lib", "--top", "tiny_top",
                       "--lane", "tiny_lane", "--corners", "SS")
    assert code == 1
    assert "u_lane0/d                    in  setup SS       2286.5   2230.2  -56.3 over" in output
    assert "FAIL: lane pins read more than 3 ps above flat timing with the views at SS" in output


def test_trunk_report_fails_on_a_trunk_on_m4(tmp_path):
    code, output = run(tmp_path, "scripts/trunk_report.py", "--level", "lane", CASES / "layout" / "tiny.def")
    assert code == 1
    assert "FAIL: 2.4 um of clock wire above the leaf buffers is off M5 and M6" in output


def test_slvt_share_fails_on_five_slvt_cells_of_seven(tmp_path):
    code, output = run(tmp_path, "scripts/slvt_share.py", CASES / "layout" / "tiny.def")
    assert code == 1
    assert "FAIL: SLVT cells are 71.4% of the cells" in output


def test_ir_early_fails_on_rails_fed_at_one_end(tmp_path):
    layout = CASES / "layout"
    code, output = run(tmp_path, "scripts/ir_early.sh", "--level", "lane", "--def", layout / "tiny.def",
                       "--sdc", layout / "tiny.sdc", "--power", "DFFHQNx1_ASAP7_75t_SL=0.02")
    assert code == 1
    assert "FAIL: VDD drops more than the lane share of 0.8%" in output


def test_ir_early_fails_without_its_activity_file(tmp_path):
    layout = CASES / "layout"
    code, output = run(tmp_path, "scripts/ir_early.sh", "--level", "lane", "--def", layout / "tiny.def",
                       "--sdc", layout / "tiny.sdc", "--activity", tmp_path / "missing.saif", "--scope", "tb/dut")
    assert code == 1
    assert f"FAIL: cannot read the activity {tmp_path / 'missing.saif'}" in output


def test_ir_early_fails_on_an_activity_that_misses_registers(tmp_path):
    layout = CASES / "layout"
    code, output = run(tmp_path, "scripts/ir_early.sh", "--level", "lane", "--def", layout / "tiny.def",
                       "--sdc", layout / "tiny.sdc", "--activity", layout / "tiny_renamed.saif", "--scope", "tb/dut")
    assert code == 1
    assert "annotated 1 of 4 register outputs (25.0%)" in output
    assert "FAIL: the activity annotates less than 98.0% of a group" in output


def test_ir_early_fails_on_an_unreadable_activity_line(tmp_path):
    layout = CASES / "layout"
    code, output = run(tmp_path, "scripts/ir_early.sh", "--level", "lane", "--def", layout / "tiny.def",
                       "--sdc", layout / "tiny.sdc", "--activity", layout / "tiny_garbled.saif", "--scope", "tb/dut")
    assert code == 1
    assert f"FAIL: cannot read line 15 of {layout / 'tiny_garbled.saif'}" in output


def test_ir_early_takes_every_net_of_a_netlist_activity(tmp_path):
    layout = CASES / "layout"
    code, output = run(tmp_path, "scripts/ir_early.sh", "--level", "lane", "--def", layout / "tiny.def",
                       "--sdc", layout / "tiny.sdc", "--power", "DFFHQNx1_ASAP7_75t_SL=0.02",
                       "--netlist-activity", layout / "tiny_netlist.saif", "--scope", "tb/dut")
    assert code == 1
    assert "annotated 8 of 8 signal nets (100.0%), 8 of 8 driver pins taken by the timer" in output
    assert "FAIL: VDD drops more than the lane share of 0.8%" in output


def test_ir_early_fails_on_a_netlist_activity_that_misses_nets(tmp_path):
    layout = CASES / "layout"
    code, output = run(tmp_path, "scripts/ir_early.sh", "--level", "lane", "--def", layout / "tiny.def",
                       "--sdc", layout / "tiny.sdc", "--netlist-activity", layout / "tiny_netlist_renamed.saif",
                       "--scope", "tb/dut")
    assert code == 1
    assert "annotated 6 of 8 signal nets (75.0%)" in output
    assert "FAIL: the netlist's activity annotates less than 99.0% of the nets" in output


def test_saif_outputs_fails_on_an_output_that_toggles_apart(tmp_path):
    activity = CASES / "activity"
    code, output = run(tmp_path, "scripts/saif_outputs.py", activity / "lane_outputs_rtl.saif",
                       activity / "lane_outputs_netlist.saif", "--scope", "tb/dut/u_lane",
                       "--netlist", activity / "lane_outputs.v")
    assert code == 1
    assert "2 of 3 outputs of tb/dut/u_lane toggle as in the reference" in output
    assert "FAIL: 1 of 3 outputs differ from the reference" in output


def test_workload_activity_fails_when_the_job_outlasts_the_run(tmp_path):
    code, output = run(tmp_path, "scripts/workload_activity.sh", "--saif", tmp_path / "late.saif",
                       "--design", CASES / "activity" / "late_bounds.json")
    assert code == 1
    assert "FAIL: no activity of the workload" in output


def test_scan_shift_passes_lanes_below_a_top(tmp_path):
    scan = CASES / "scan"
    code, output = run(tmp_path, "scripts/scan_shift.sh", "--top", "dqc_top", "--netlist", scan / "top_ok.v",
                       "--block", f"dqc_lane={scan / 'lane_ok.v'}")
    assert code == 0, output
    assert "note: 1 scan flops of dqc_top are on no chain with their clock pins tied off, " \
           "first spare_00_sdf0 (tied to spare_00_tie_low)" in output
    assert "PASS: 5 chains of dqc_top shift" in output


def test_scan_shift_fails_on_a_used_spare_off_the_chains(tmp_path):
    scan = CASES / "scan"
    code, output = run(tmp_path, "scripts/scan_shift.sh", "--top", "dqc_top", "--netlist",
                       scan / "top_spare_off_chain.v", "--block", f"dqc_lane={scan / 'lane_ok.v'}")
    assert code == 1
    assert "FAIL: 1 scan flops of dqc_top have a clock and are on no chain: spare_00_sdf0 (clock from port pclk)" \
        in output
    assert "FAIL: scan trace of dqc_top" in output


def test_scan_shift_passes_a_used_spare_in_its_chain(tmp_path):
    scan = CASES / "scan"
    netlist = tmp_path / "top_spare_in_chain.v"
    text = (scan / "top_spare_off_chain.v").read_text()
    for old, new in ((".SI(spare_00_low)", ".SI(q1)"), ("assign scan_out[4] = q1;", "assign scan_out[4] = spare_q;")):
        assert old in text
        text = text.replace(old, new)
    netlist.write_text(text)
    code, output = run(tmp_path, "scripts/scan_shift.sh", "--top", "dqc_top", "--netlist", netlist,
                       "--block", f"dqc_lane={scan / 'lane_ok.v'}")
    assert code == 0, output
    assert "dqc_top chain 4: 3 flops to scan_out[4], inverting" in output
    assert "on no chain" not in output
    assert "PASS: 5 chains of dqc_top shift" in output


def test_scan_shift_fails_behind_a_gate_without_test_enable(tmp_path):
    code, output = run(tmp_path, "scripts/scan_shift.sh", "--top", "dqc_lane", "--netlist",
                       CASES / "scan" / "lane_gate_off.v")
    assert code == 1
    assert "chain 0: 3 flops, parity 0, 64 bits checked, 64 wrong" in output
    assert "FAIL: scan shift of dqc_lane" in output


def test_xcheck_fails_on_an_interrupt_without_reset(tmp_path):
    code, output = run(tmp_path, "scripts/xcheck.sh", "--files", CASES / "xcheck" / "dqc_top_irq_unreset.sv")
    assert code == 1
    assert "apb_irq is unknown 0 clk cycles after the resets" in output


def test_views_readback_fails_on_an_obstruction_in_the_keepout(tmp_path):
    code, output = run(tmp_path, "scripts/views_readback.sh", "--lef", CASES / "views" / "dqc_top_keepout.lef",
                       "--steps", "layout")
    assert code == 1
    assert "FAIL: shapes in the keep-out on M5 (1 in all)" in output


def test_views_readback_passes_the_abstract_without_it(tmp_path):
    lef = tmp_path / "dqc_top.lef"
    text = (CASES / "views" / "dqc_top_keepout.lef").read_text()
    lef.write_text(text.replace("     RECT  288 178 294 184 ;\n", ""))
    code, output = run(tmp_path, "scripts/views_readback.sh", "--lef", lef, "--steps", "layout")
    assert code == 0, output
    assert "PASS: abstract" in output


def test_views_readback_fails_on_a_view_that_promises_hold_slack(tmp_path):
    views = CASES / "views"
    code, output = run(tmp_path, "scripts/views_readback.py", "compare", "--routed", views / "routed.%c",
                       "--view", views / "view.%c", "--corners", "SS", "--optimism", "3", "--pessimism", "10")
    assert code == 1
    assert "FAIL: result out hold at SS: view 165.4 ps, routed top 159.2 ps" in output
    assert "load in setup at SS" not in output


def test_lef_compare_passes_an_abstract_against_itself(tmp_path):
    lef = tmp_path / "dqc_top.lef"
    text = (CASES / "views" / "dqc_top_keepout.lef").read_text()
    lef.write_text(text.replace("     RECT  288 178 294 184 ;\n", ""))
    code, output = run(tmp_path, "scripts/lef_compare.py", lef, lef)
    assert code == 0, output
    assert "PASS: outline, pins, keep-out and pads equal" in output


def test_lef_compare_fails_on_an_obstructed_keepout(tmp_path):
    keepout = CASES / "views" / "dqc_top_keepout.lef"
    code, output = run(tmp_path, "scripts/lef_compare.py", keepout, keepout)
    assert code == 1
    assert "abstract obstructs the keep-out" in output


def test_lef_compare_fails_on_a_moved_pin(tmp_path):
    text = (CASES / "views" / "dqc_top_keepout.lef").read_text().replace("     RECT  288 178 294 184 ;\n", "")
    old = tmp_path / "old.lef"
    old.write_text(text)
    lines = text.splitlines(keepends=True)
    first_pin = next(i for i, line in enumerate(lines) if line.strip().startswith("PIN "))
    shape = next(i for i in range(first_pin, len(lines)) if lines[i].strip().startswith("RECT"))
    words = lines[shape].split()
    words[1] = str(float(words[1]) + 1.0)
    lines[shape] = "        " + " ".join(words) + "\n"
    new = tmp_path / "new.lef"
    new.write_text("".join(lines))
    code, output = run(tmp_path, "scripts/lef_compare.py", old, new)
    assert code == 1
    assert "changed" in output


def gds_record(kind, body=b""):
    return (len(body) + 4).to_bytes(2, "big") + kind.to_bytes(2, "big") + body


def tiny_gds(year, name=b"TOP\0"):
    stamp = b"".join(value.to_bytes(2, "big") for value in (year, 1, 2, 3, 4, 5) * 2)
    return (gds_record(0x0002, (600).to_bytes(2, "big")) + gds_record(0x0102, stamp)
            + gds_record(0x0206, b"LIB\0") + gds_record(0x0502, stamp) + gds_record(0x0606, name)
            + gds_record(0x0700) + gds_record(0x0400))


def test_gds_digest_leaves_out_the_write_times(tmp_path):
    first, second, other = tmp_path / "a.gds", tmp_path / "b.gds", tmp_path / "c.gds"
    first.write_bytes(tiny_gds(2025))
    second.write_bytes(tiny_gds(2026))
    other.write_bytes(tiny_gds(2026, b"TOQ\0"))
    code, output = run(tmp_path, "scripts/gds_digest.py", first, second, other)
    assert code == 0, output
    digests = [line.split()[0] for line in output.splitlines()]
    assert digests[0] == digests[1] != digests[2]


def test_gds_digest_fails_on_a_truncated_stream(tmp_path):
    cut = tmp_path / "cut.gds"
    cut.write_bytes(tiny_gds(2026)[:-3])
    code, output = run(tmp_path, "scripts/gds_digest.py", cut)
    assert code == 1
    assert "truncated" in output


def test_reset_bench_fails_on_release_1_0_rtl(tmp_path):
    code, output = run(tmp_path, "scripts/reset_bench.sh", "--design", ROOT / "designs" / "dqc_top.json")
    assert code == 1
    assert "FAIL: 6 of 6 runs of the reset bench" in output


def spare_inventory(tmp_path, *options, change=None):
    layout = CASES / "spare_top.def"
    if change is not None:
        text = layout.read_text()
        assert change[0] in text
        layout = tmp_path / "spare_top.def"
        layout.write_text(text.replace(*change))
    return run(tmp_path, "scripts/spare_inventory.py", layout, "--lef", CASES / "spare_block.lef", *options)


def test_spare_inventory_passes_two_clusters(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", "--distance", "5", "--max-utilization", "20",
                                   "--revision", "0x02", "--csv", tmp_path / "spares.csv")
    assert code == 0, output
    assert "spares: 17 cells in 2 clusters" in output
    assert "control registers: 10 match" in output
    assert "distance to the nearest cluster: maximum 4.6 um, mean 1.8 um" in output
    assert "utilization 16.04%" in output
    assert "revision cells: 0x02" in output
    rows = (tmp_path / "spares.csv").read_text().splitlines()
    assert len(rows) == 18
    assert "spare_01_delay,delay cell,HB1xp67_ASAP7_75t_R,xp67,RVT,14.526,1.485,01,u_apb" in rows


def test_spare_inventory_fails_on_a_register_too_far(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", "--distance", "4")
    assert code == 1
    assert "FAIL: 1 of 10 control registers lie farther than 4 um from every cluster (worst 4.6 um, " \
           "u_queue.entry[3])" in output


def test_spare_inventory_fails_over_the_utilization_limit(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", "--max-utilization", "15")
    assert code == 1
    assert "FAIL: utilization 16.04% is over 15%" in output


def test_spare_inventory_fails_on_an_slvt_flop(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top",
                                   change=("spare_01_sdf0 SDFHx1_ASAP7_75t_L", "spare_01_sdf0 SDFHx1_ASAP7_75t_SL"))
    assert code == 1
    assert "FAIL: 1 of 3 spare registers are SLVT (spare_01_sdf0)" in output


def test_spare_inventory_fails_on_a_lane_flop_without_scan(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "lane", "--control", "u_apb.*",
                                   change=("spare_00_sdf0 SDFHx1_ASAP7_75t_L", "spare_00_sdf0 DFFHQNx1_ASAP7_75t_L"))
    assert code == 1
    assert "FAIL: 1 of 2 spare flops have no scan input (spare_00_sdf0)" in output


def test_spare_inventory_fails_on_the_wrong_revision(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", "--revision", "0x03")
    assert code == 1
    assert "FAIL: the revision cells give 0x02, not 0x03" in output


def test_spare_inventory_fails_on_a_bit_driven_twice(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", change=(
        "( u_revision.g_bit\\[2\\].u_low L ) ( u_apb.apb_prdata\\[2\\] D )",
        "( u_revision.g_bit\\[2\\].u_low L ) ( u_revision.g_bit\\[2\\].u_high H ) ( u_apb.apb_prdata\\[2\\] D )"))
    assert code == 1
    assert "FAIL: revision bit 2 is driven by 2 of its two cells" in output


def test_spare_inventory_fails_without_spares(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", change=("spare_0", "extra_0"))
    assert code == 1
    assert "FAIL: no spare cells" in output


def test_spare_inventory_fails_without_control_registers(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", "--control", "u_sequencer.*")
    assert code == 1
    assert "FAIL: no register matches the control patterns u_sequencer.*" in output


def test_spare_inventory_fails_on_an_unreadable_component(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", change=("    - u_control.gate", "    u_control.gate"))
    assert code == 1
    assert "COMPONENTS: cannot read 'u_control.gate'" in output


def test_spare_inventory_fails_without_its_layout(tmp_path):
    code, output = run(tmp_path, "scripts/spare_inventory.py", "--level", "lane", tmp_path / "missing.def")
    assert code == 1
    assert "FAIL: [Errno 2] No such file or directory" in output


def edited(tmp_path, name, change):
    path = CASES / name
    if change is None:
        return path
    text = path.read_text()
    assert change[0] in text
    path = tmp_path / name
    path.write_text(text.replace(*change))
    return path


def spare_candidates(tmp_path, leaves=None, chains=None):
    return spare_inventory(tmp_path, "--level", "top", "--leaves", edited(tmp_path, "spare_leaves.csv", leaves),
                           "--chains", edited(tmp_path, "spare_chains.txt", chains))


def test_spare_inventory_lists_leaves_and_chains_by_cluster(tmp_path):
    code, output = spare_candidates(tmp_path)
    assert code == 0, output
    assert "  pclk       2      8     1     0  1 with port registers" in output
    assert "scan chains: 3 in " in output and "2 with flops in the layout (clk 1; pclk 2)" in output
    lines = output.splitlines()
    cluster = lines.index("  cluster 00 at (3.11, 1.32) um, u_apb")
    assert lines[cluster + 1:cluster + 6] == [
        "    clk   leaf   clk_leaf_0                            1.2     2   412.6  236.3   38.2    36.8",
        "    clk   chain  1                                     6.9  hop u_queue.entry[3] -> u_other.count "
        "adds 13.8 um",
        "    pclk  passed pclk_leaf_0                           0.9     4   151.2   86.9   29.4    45.6  "
        "4 port registers",
        "    pclk  leaf   pclk_leaf_1                          10.8     4   152.0   87.3   31.0    44.0",
        "    pclk  chain  2                                     0.9  hop u_apb.apb_prdata[0] -> u_apb.apb_prdata[1] "
        "adds 0.9 um",
    ]


def test_spare_inventory_lists_a_used_spare_flop(tmp_path):
    layout = tmp_path / "spare_used.def"
    text = (CASES / "spare_top.def").read_text()
    joined = "( u_apb.apb_prdata\\[7\\] CLK ) ( spare_01_sdf0 CLK ) + USE CLOCK"
    for old, new in ((" ( spare_01_sdf0 CLK ) + USE SIGNAL", " + USE SIGNAL"),
                     ("( u_apb.apb_prdata\\[7\\] CLK ) + USE CLOCK", joined)):
        assert old in text
        text = text.replace(old, new)
    layout.write_text(text)
    leaves = edited(tmp_path, "spare_leaves.csv", ("14.229,2.835,4,", "14.229,2.835,5,"))
    chains = edited(tmp_path, "spare_chains.txt", ("chain 2: 8 flops, parity 0\n",
                                                   "chain 2: 9 flops, parity 0\n  spare_01_sdf0\n"))
    code, output = run(tmp_path, "scripts/spare_inventory.py", layout, "--lef", CASES / "spare_block.lef",
                       "--level", "top", "--leaves", leaves, "--chains", chains)
    assert code == 0, output
    assert "spare flops in use: 1" in output
    assert "  spare_01_sdf0 on pclk_leaf_1 (pclk, 5 sinks, 44.0 ps in hand), chain 2" in output


def test_spare_inventory_fails_without_a_leaf_in_hand(tmp_path):
    code, output = spare_candidates(tmp_path, leaves=("31.0,17.6,31.0,75.0", "62.0,17.6,62.0,75.0"))
    assert code == 1
    assert "  pclk       2      8     0     0  1 under 15 ps in hand, 1 with port registers" in output
    assert "FAIL: no leaf of pclk can take a new sink" in output


def test_spare_inventory_fails_on_the_leaves_of_another_layout(tmp_path):
    code, output = spare_candidates(tmp_path, leaves=("pclk_leaf_1,", "pclk_leaf_9,"))
    assert code == 1
    assert "spare_leaves.csv line 4: the layout has no net pclk_leaf_9" in output


def test_spare_inventory_fails_on_an_unreadable_leaf(tmp_path):
    code, output = spare_candidates(tmp_path, leaves=(",152.0,", ",152.O,"))
    assert code == 1
    assert "spare_leaves.csv line 4: cannot read it (could not convert string to float: '152.O')" in output


def test_spare_inventory_fails_on_a_chain_over_two_clocks(tmp_path):
    code, output = spare_candidates(tmp_path, chains=("  u_apb.apb_prdata[4]\n", "  u_other.count\n"))
    assert code == 1
    assert "FAIL: chain 2 holds flops of clk and pclk" in output


def test_spare_inventory_fails_on_an_unreadable_chain(tmp_path):
    code, output = spare_candidates(tmp_path, chains=("chain 1: 2 flops", "chain 1: two flops"))
    assert code == 1
    assert "spare_chains.txt line 5: cannot read it" in output


def test_spare_inventory_fails_without_its_leaf_table(tmp_path):
    code, output = spare_inventory(tmp_path, "--level", "top", "--leaves", tmp_path / "missing.csv")
    assert code == 1
    assert "FAIL: [Errno 2] No such file or directory" in output


def test_views_readback_holds_the_first_abstract_to_the_vertical_spine_edges(tmp_path):
    lef = tmp_path / "dqc_top.lef"
    text = (CASES / "views" / "dqc_top_keepout.lef").read_text()
    lef.write_text(text.replace("     RECT  288 178 294 184 ;\n", ""))
    code, output = run(tmp_path, "scripts/views_readback.sh", "--lef", lef, "--steps", "layout",
                       "--floorplan", "vspine")
    assert code == 1
    assert "load pins off the south edge or its layers" in output
    assert "scan pins off the east edge or its layers" in output
    assert "clk is not on M6 within 6 um of y = 221.2 um" in output
