# Crewel-DQC top level of the vertical-spine floorplan: limits from the
# specification. The grade, corners, derates, slew limits, uncertainty, port
# budgets, IR share and layers are the 1.067 GHz grade's. The outline is the
# second chip's slot, portrait, for lanes in four rows of two on a vertical
# spine.
kind = "block"
kit = "asap7"
cells = 28000

[timing]
max_slew_ns = 0.150
max_delay_ns = 0.937

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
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
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "row_cycles_scaled"
value = "bench_row_cycles * bench_multipliers"
max = 907

# The second chip's slot, 366 x 444 um at most
[[goal]]
figure = "die_width_um"
max = 366.0

[[goal]]
figure = "die_height_um"
max = 444.0
