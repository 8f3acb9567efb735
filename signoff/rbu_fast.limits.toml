kind = "block"
kit = "asap7"

# Planned size is about 78,000 cells; this ceiling is twice that.
cells = 156000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The SRAM views have no characterized power: 4 mW for each macro, an estimate.
[power.macro_mw]
fakeram_256x64 = 4.0
fakeram7_256x32 = 4.0
fakeram7_64x256 = 4.0
fakeregfile_64x64 = 4.0

# CLOCKS, faster grade: clk at 1.6 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["capture_*", "restore_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["image_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["resolve_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift: the tester's side takes half of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "hclk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# THROUGHPUT AND LATENCY, from the sustained workload run
[[goal]]
figure = "bench_capture_per_cycle"
min = 8.0

[[goal]]
figure = "bench_restore_per_cycle"
min = 8.0

[[goal]]
figure = "bench_squash_latency"
max = 4

[[goal]]
figure = "bench_restore_latency"
max = 6

# OUTLINE, fixed at RTL freeze: 272.565 um by 181.710 um, 3:2 at 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 49527.0
max = 49528.5
