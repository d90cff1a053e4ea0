kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "ring"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["ring"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["hull_valid", "hull_data", "hull_tag"]
modes = ["func", "ring"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "hull_ready"
modes = ["func", "ring"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["tess_valid", "tess_data"]
modes = ["func", "ring"]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "tess_credit"
modes = ["func", "ring"]
input_ns = [0.0, 0.578]

[[timing.port]]
name = "ring_in"
modes = ["func", "ring"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out"
modes = ["func", "ring"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[goal]]
figure = "bench_patches_per_cycle"
min = 0.995

[[goal]]
figure = "bench_grant_to_beat_cycles"
max = 9

# 3:1 outline around eight slices of that outline, the spine, the channels and the end zones
[[goal]]
figure = "die_area_um2"
max = 248000
