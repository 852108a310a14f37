# kitale-are lane partition: limits of the specification
kind = "block"
kit  = "asap7"
cells = 48000                        # twice the lane's estimate of 24000 cells

[limits]
ir_drop_pct = 0.6                    # the partition's share of 3% per rail; the top takes 2.4%

[routing]
top_layer        = "M5"              # partitions route on M1 to M5
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 1.5 }   # 1R1W macro at full rate

# Clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176               # core at 850 MHz
uncertainty_ns = [0.010, 0.035]

# Outline
[[goal]]
figure = "die_area_um2"            # 132.462 x 89.1 um, the lane's outline at 54% utilization, frozen with the RTL
max    = 11802.4
