# Scilla-VSU tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                      # ceiling: twice the 30,000-cell estimate

[limits]
ir_drop_pct = 0.6                  # tile share of 2.4% at peak (3% at 1.25 times peak)

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680                  # 1.47 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 5.0                    # 200 MHz shift clock of the tile's pair
uncertainty_ns = [0.008, 0.020]
