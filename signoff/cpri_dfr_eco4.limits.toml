# CPRI IQ deframer with delay compensation, base revision after ECO 4 (functional change on the spare cells, metal only)
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 31,500 cells; the ceiling is twice that
cells = 63000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid up to TopMetal1; TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Gray pointers, handshakes and raw resets stay within one period
[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lnk_clk"
modes = ["func"]
period_ns = 8.138

[[timing.clock]]
name = "loc_clk"
modes = ["func"]
period_ns = 8.138

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# Drivers and loads at every port, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

# West: link data from the SerDes
[[timing.port]]
name = ["lnk_data*", "lnk_kflag*"]
modes = ["func"]
input_ns = [0.0, 2.9]

# North: uplink framer
[[timing.port]]
name = "ulk_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.7]

# East: samples to the up-converter
[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 4.1]

# South: 10 ms frame strobe
[[timing.port]]
name = "frm_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# Scan ports, timed at 40% of their clock in either mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Functional ports during scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Two complex samples per local cycle
[[goal]]
figure = "bench_samples_per_kcycle"
min = 2000

# Buffer read to sample output
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 10

[[goal]]
figure = "read_latency_spread"
value = "bench_max_read_latency_cycles - bench_min_read_latency_cycles"
max = 0

# Outline at RTL freeze: 2410.5 x 1607 um, 3:2, derived from the final
# revision's synthesized netlist at 54% utilization; both revisions share it
[[goal]]
figure = "die_area_um2"
max = 3873700

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.499
max = 1.501

# The ECO's own targets (cells added, cells moved, frozen layers) stand in
# the ECO's configuration; the placed-cell goal of release 1.1 stays with
# the base level
