kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the greater of BIST and traffic power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 8.5                 # one core period on crossings and asynchronous inputs

# CLOCKS
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# PORTS
[[timing.port]]
name = ["key_valid", "key_data", "key_ready", "verdict_valid", "verdict_data", "verdict_ready"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 50.0

# GOALS
[[goal]]
figure = "bench_keys_per_kcycle"   # sustained workload, one key every two cycles
min = 500

[[goal]]
figure = "bench_latency_cycles"    # key accepted to verdict valid, without contention
max = 8

[[goal]]
figure = "macro_area_um2"          # sixteen 512x64 SRAMs
min = 2401000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 3:2 at 56% of the synthesized cells and macros
max = 5517000
