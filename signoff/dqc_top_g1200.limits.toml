# Crewel-DQC top level, 1.2 GHz grade: limits from the specification.
# The grade, corners, derates, slew limits and uncertainty are the 1.067 GHz
# grade's; the core clock is 833 ps, and the crossings' bound with it. The
# port budgets are the neighbours' delays, which do not scale with the
# period. The IR-drop share of the top is 1.85% of the 2.5% per rail, the
# lane's 0.65%. The outline is the slot of the 1.067 GHz grade's top.
kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_slew_ns = 0.150
max_delay_ns = 0.833

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.85

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "row_cycles_scaled"
value = "bench_row_cycles * bench_multipliers"
max = 907

# The 1.067 GHz grade's slot, 442.53 x 365.04 um; 0.01 um over it is
# less than one site or row
[[goal]]
figure = "die_area_um2"
max = 163200

[[goal]]
figure = "die_width_um"
max = 442.54

[[goal]]
figure = "die_height_um"
max = 365.05
