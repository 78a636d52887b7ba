# Pershore-FPC hard macro at 800 MHz, second low-power layout of release 1.1: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                    # ceiling on synthesized cells, as for release 1.0; release 1.1's RTL gave 77,624

[limits]
ir_drop_pct = 2                   # static drop on each rail

[timing]
max_delay_ns = 1.25               # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25                  # 800 MHz
uncertainty_ns = [0.010, 0.0375]  # hold 10 ps, setup 3%

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                   # 200 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.300]

# PORTS
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]             # the DMA engine abuts
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]            # the NoC bridge sits farther
output_ns = [0.0, 0.56]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]             # scan ports, where the functional mode times them
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]             # tester interface, a quarter of the shift period
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# LAYOUT
[routing]
top_layer = "M7"                  # signals on M1 to M7
top_supply_layer = "M9"           # power on M8 and M9

[power]
corner = "SS"
macro_mw.fakeram7_128x64 = 5.0    # plane SRAM at 800 MHz, an estimate
macro_mw.fakeregfile_32x46 = 2.0  # histogram SRAM at 800 MHz, an estimate

# GOALS
[[goal]]
figure = "bench_values_per_kcycle"
min = 1996                        # 2 lanes x 32768 / (32768 + 47) = 1.997 values a cycle, 1.6 Gvalues/s at 800 MHz

[[goal]]
figure = "bench_chunk_stall_cycles"
max = 47                          # under 48 cycles a chunk while a histogram is read and cleared

[[goal]]
figure = "die_area_um2"
max = 27755                       # the outline of release 1.0: die 209.36 x 132.57 um

[[goal]]
figure = "power_mw"
max = 34.0                        # the first low-power layout's 33.77 mW in the same workload run, SRAM estimates included

[[goal]]
figure = "leakage_power_mw"

[[goal]]
figure = "clock_power_mw"

[[goal]]
figure = "sequential_power_mw"

[[goal]]
figure = "combinational_power_mw"

[[goal]]
figure = "macro_power_mw"

[[goal]]
figure = "workload_ns"
