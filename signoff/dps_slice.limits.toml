# Aktobe-DPS slice: the specification's limits for the flat block.
# Both outlines (base and reduced) are judged against these.

kind = "block"
kit = "asap7"
cells = 100000                 # planned 50,000 placed cells; twice that as the ceiling

[limits]
ir_drop_pct = 3                # static drop per rail, at SS

[routing]
top_layer = "M7"               # signal routing M1 to M7

[power]
corner = "SS"                  # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram7_2048x39 = 1.5    # each SRAM taken at 1.5 mW when active
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# CLOCKS

[[timing.clock]]               # core clock, 900 MHz
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]               # fabric clock for AHB-Lite, 400 MHz, asynchronous to the core
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

[[timing.clock]]               # scan shift, 100 MHz on the core clock port
name = ["clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]               # scan shift, 100 MHz on the fabric clock port
name = ["hclk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.075, 0.075]

# PORTS

[[timing.port]]                # north edge: MAC queueing block (descriptors in, credits out)
name = ["desc_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]                # south edge: codeword builder (segment commands out, their ready in)
name = ["seg_*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]                # east edge: PHY framer (capacity requests in, NCP maps out)
name = ["cap_*", "ncp_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.60]

[[timing.port]]                # west edge: AHB-Lite on the fabric clock
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]                # west edge: test pins while in functional mode
name = ["scan_*", "test_mode"]
modes = ["func"]
optional = true
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]                # every port in scan shift, at the tester's 10 ns
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]                # neighbours' drivers and loads, every port and mode
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# GOALS

[[goal]]                       # one enqueue per cycle, sustained
figure = "bench_enqueue_rate"
min = 1.0

[[goal]]                       # one segment decision per cycle, sustained
figure = "bench_decision_rate"
min = 1.0

[[goal]]                       # first segment command within 11 cycles on an idle channel
figure = "bench_max_first_segment_latency"
max = 11

[[goal]]                       # outline fixed at RTL freeze: 44% of the frozen netlist's cell area, die 354.294 x 131.760 um; any shape, the reduced outline inside it
figure = "die_area_um2"
max = 46682
