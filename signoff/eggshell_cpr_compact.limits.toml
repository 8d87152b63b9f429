# Eggshell-CPR limits from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# Gray pointer buses between a lane clock and core_clk
max_delay_ns = 0.8

# The functional clocks keep running in scan shift.
[[timing.clock]]
name = "core_clk"
modes = ["func", "shift"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.027]

# 366.7 MHz at +200 ppm
[[timing.clock]]
name = "lane*_rclk"
modes = ["func", "shift"]
period_ns = 2.7264
uncertainty_ns = [0.010, 0.080]

# The specification gives scan shift a hold uncertainty only.
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.0]

# Lane inputs are source-synchronous, so they count from the forwarded clock at the pin.
[[timing.port]]
name = "lane*_rx_*"
modes = ["func"]
input_ns = [0.15, 1.2]
against = "pin"

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[power]
macro_mw.fakeram_32x46 = 1.5
macro_mw.fakeregfile_64x64 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# four symbols per valid core cycle, from the sustained workload
[[goal]]
figure = "bench_symbols_per_valid_cycle"
min = 4.0

# Compact outline: at most 85% of the 18,924 um2 die of releases 1.0 to 1.5, still about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 16085

# The block's share of the 3% static drop; the chip's grid down to the block's M9 straps keeps 1.0%
[[goal]]
figure = "ir_drop_pct"
max = 2.0
