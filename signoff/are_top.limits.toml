# kitale-are top level: limits of the specification
kind = "block"
kit  = "asap7"
cells = 22000                        # twice the top's own estimate of 11,000 cells

[limits]
ir_drop_pct = 2.4                    # the top's share of 3% per rail; each partition takes 0.6%

[routing]
top_layer = "M7"                     # top signals up to M7; M8 and M9 carry power

# Clocks
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                # scan shift at 100 MHz, both clocks
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.176               # core at 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 10.0                # APB at 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

# West edge: port crossbar
[[timing.port]]
name     = ["ctb_valid", "ctb_hdr", "ctb_data", "cmsg_ready"]
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = ["ctb_ready", "cmsg_valid", "cmsg_data"]
modes     = ["func"]
output_ns = [0.0, 0.420]

# East edge: uplink
[[timing.port]]
name      = ["res_valid", "res_hdr", "res_data", "ack_ready"]
modes     = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name     = ["ack_valid", "ack_data", "res_ready"]
modes    = ["func"]
input_ns = [0.0, 0.590]

# North edge: APB
[[timing.port]]
name     = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = ["prdata", "pready", "pslverr"]
modes     = ["func"]
output_ns = [0.0, 5.0]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput and fixed latencies, from the top testbench
[[goal]]
figure = "bench_ingress_gbps"        # FIGURE ingress_gbps: sustained contribution rate
min    = 435.0

[[goal]]
figure = "bench_result_latency_cycles"   # FIGURE result_latency_cycles: last beat in to result out
max    = 15

[[goal]]
figure = "bench_credit_latency_cycles"   # FIGURE credit_latency_cycles: parent ack to credit
max    = 6

# Outline
[[goal]]
figure = "die_area_um2"            # 394.794 x 198.18 um, the outline frozen with the RTL from the partitions at 54% utilization
max    = 78240.3
