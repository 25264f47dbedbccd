# Cradock-HXU link partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                          # twice the estimate of 21,000 cells

[limits]
ir_drop_pct = 0.5                      # 3% per rail shared: top 2.5%, each partition 0.5%

[routing]
top_layer = "M5"
top_supply_layer = "M5"                # M6 and up belong to the top

[power]
macro_mw.fakeregfile_64x64 = 1.2       # estimate at full rate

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

[[goal]]
figure = "die_area_um2"                # outline at 54% starting utilization, set at RTL freeze
max = 14650
