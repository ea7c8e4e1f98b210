# moc, the mesh shader output compactor: the specification's limits.
# Source: Requirements, 2 (size), 3 (clocks and modes), 6 (targets); Architecture, 1 (names).
kind = "block"
kit = "asap7"
cells = 96000                     # ceiling: twice the planned 48,000 (Requirements, 2)

[limits]
ir_drop_pct = 2                   # static drop per rail (Requirements, 6)

[routing]
top_layer = "M7"                  # signals on M1 to M7 (Requirements, 6)
top_supply_layer = "M9"           # M8 and M9 carry power

[power]
corner = "SS"                     # targets at SS 0.63 V 100 C (Requirements, 6)
macro_mw.fakeram7_64x256 = 1.5    # assumed macro powers (Requirements, 6)
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_32x46 = 0.4

# Core clock 1.1 GHz in functional and at-speed capture modes; scan shift 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]   # hold, setup

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets: the delay outside the block, from the mean clock arrival.
[[timing.port]]
name = "exp_*"                    # export port, both directions: the shader array is distant
modes = ["func", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clip_*"                   # clip-unit outputs and incoming ready: the clip unit is adjacent
modes = ["func", "capture"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"                        # reset and the remaining cluster ports, as far as the export port
modes = ["func", "capture"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"                        # scan shift: half the 10 ns period outside the block
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sustained throughput: cycles per workgroup (64 vertices, 124 triangles, 20% culled),
# printed by the bench's workload run as 'FIGURE wg_cycles N' (Requirements, 1).
[[goal]]
figure = "bench_wg_cycles"
max = 40

# Outline fixed at RTL freeze: 50% starting utilization of the L by the frozen RTL's
# synthesized cells and the 14 macros gives a 308.88 x 154.44 um bounding box (Requirements, 4).
[[goal]]
figure = "die_area_um2"
max = 47704
