# Crewel-DQC lane partition, 1.2 GHz grade: limits from the specification.
# The grade, corners, derates, slew limits and uncertainty are the 1.067 GHz
# grade's; the core clock is 833 ps. The memories' stated power scales with
# the clock (x 937/833). The IR-drop share of the lane is 0.65% of the 2.5%
# per rail, the top's 1.85%.
kind = "block"
kit = "asap7"
cells = 52000

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.65

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.375
fakeram_256x128 = 5.625

# The 1.067 GHz grade's lane, 99.684 x 154.44 um, at most, since the top's
# outline is that grade's; 0.01 um over it is less than one site or row
[[goal]]
figure = "die_area_um2"
max = 15550

[[goal]]
figure = "die_width_um"
max = 99.694

[[goal]]
figure = "die_height_um"
max = 154.45
