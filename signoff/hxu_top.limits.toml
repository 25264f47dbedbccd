# Cradock-HXU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                          # twice the estimate of 10,000 cells

[limits]
ir_drop_pct = 2.5                      # 3% per rail shared: top 2.5%, each partition 0.5%

[routing]
top_layer = "M7"                       # signals on M1-M7; M8-M9 carry power

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["lnk_*"]                       # PHY adjacent
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
against = "mean"

[[timing.port]]
name = ["fab_*", "core_rst_n"]         # router across the die
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
against = "mean"

[[timing.port]]
name = ["scan_*"]                      # tester at 100 MHz
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_exchange_cycles"       # 448 half-spinors on clean links
max = 300

[[goal]]
figure = "bench_send_latency"          # bank-read issue to flit register
max = 7

[[goal]]
figure = "bench_receive_latency"       # last beat to halo write, no contention
max = 6

[[goal]]
figure = "die_area_um2"                # partition outlines, 12 um channels, about 3.5:1; set at RTL freeze
max = 137800
