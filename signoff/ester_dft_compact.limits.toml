# Ester-DFT compact derivative sign-off limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3.0

# M8 and M9 carry the chip's power grid
[routing]
top_layer = "M7"

# SRAM power at full access, which the macro model does not carry
[power]
macro_mw.fakeram_256x64 = 4.0

# Bound on each clock-domain crossing, one core period
[timing]
max_delay_ns = 0.9042

# Core clock, 1.10592 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.027]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock, 100 MHz
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Equalizer input, west edge
[[timing.port]]
name = ["s_axis_tdata", "s_axis_tuser", "s_axis_tlast", "s_axis_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = ["s_axis_tready"]
modes = ["func"]
output_ns = [0.0, 0.590]

# Demapper output, east edge
[[timing.port]]
name = ["m_axis_tdata", "m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.400]

# APB, north edge
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Reset and scan, south edge, half of their clock's period
[[timing.port]]
name = ["rst_n", "presetn", "scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Clock drivers
[[timing.port]]
name = ["clk", "pclk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# Drivers and loads at the other ports
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput, a 3,240-point transform in 6,000 cycles at four lanes, scaling with the lane count
[[goal]]
figure = "transform_3240_cycles_at_4_lanes"
value = "bench_cycles_3240 * bench_lanes / 4.0"
max = 6000

# Real-time budget: six carriers of 273 resource blocks at 30 kHz share one
# instance, so each carrier-symbol gets a sixth of the 39,497 core cycles of
# a symbol.
[[goal]]
figure = "bench_symbol_cycles"
max = 6583

# Bank latency, measured by the testbench over every bank and access:
# read from the address register to the kernel input register, write from
# the kernel output register to the clock edge at which the SRAM takes the
# word, and the same for all sixteen banks.
[[goal]]
figure = "bench_read_latency"
max = 4

[[goal]]
figure = "bench_read_latency_spread"
max = 0

[[goal]]
figure = "bench_write_latency"
max = 3

[[goal]]
figure = "bench_write_latency_spread"
max = 0

# Compact outline: die 256.230 x 176.040 um, from 60% utilization of the
# cell and macro area at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 45107
