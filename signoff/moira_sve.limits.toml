# Moira-SVE limits, from the specification's targets

kind  = "block"
kit   = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer        = "M7"            # signal routing M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power]
corner = "SS"                      # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram_256x128  = 4.0
macro_mw.fakeram_256x64   = 2.0

# Core clock

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# Configuration clock

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.150]

# Interface budgets, both directions of each interface

[[timing.port]]
name      = "feat_*"
modes     = ["func"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = "wgt_*"
modes     = ["func"]
input_ns  = [0.0, 0.489]
output_ns = [0.0, 0.489]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Throughput: 570 live calls at 100 frames/s each

[[goal]]
figure = "live_calls"
value  = "1125000000 / (100 * bench_cycles_per_frame)"
min    = 570

# Outline at RTL freeze: 1.6:1 core at 53% starting utilization of the
# frozen netlist (cells 10,663.3 um2 plus macros 13,278.7 um2), core
# 269.136 x 168.210 um, die 276.048 x 172.530 um

[[goal]]
figure = "die_area_um2"
max    = 47627
