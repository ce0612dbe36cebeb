# Pickering-PEC sign-off limits of the 1.0 GHz speed grade, from the block implementation specification

kind = "block"
kit = "asap7"

# Ceiling at twice the requirements' estimate of 50,000 cells
cells = 100000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static IR analysis, scaled from 937.5 MHz to 1.0 GHz
[power.macro_mw]
fakeram_256x64 = 2.1333
fakeram_256x128 = 3.2
fakeregfile_64x64 = 1.28

# Clocks in functional mode: 8.0 GBd times four bits, over a 32-bit word
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Symbol ports abutting the PHY
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# AXI4-Stream ports to the host fabric
[[timing.port]]
name = "ref_t*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "evt_t*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# APB
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Sustained rate: one word per cycle on every link
[[goal]]
figure = "bench_link_words_per_kcycle"
min = 1000

# Decoder latency, last input word to first corrected word
[[goal]]
figure = "bench_decoder_latency_cycles"
max = 27

# Outline of release 1.2: 260.442 by 200.340 um
[[goal]]
figure = "die_area_um2"
min = 52170
max = 52180

# Function of release 1.2
[[goal]]
figure = "bench_max_evt_dropped_undercount"
max = 0

[[goal]]
figure = "bench_min_evt_dropped_undercount"
min = 0

[[goal]]
figure = "bench_max_apb_repeated_accesses"
max = 0

[[goal]]
figure = "bench_max_channel_count_mismatches"
max = 0

# The bench reaches the fixed and counted cases
[[goal]]
figure = "bench_min_channel_counts_compared"
min = 18

[[goal]]
figure = "bench_max_channel_uncorrectable_counted"
min = 1

[[goal]]
figure = "bench_max_channel_retransmissions_counted"
min = 1

[[goal]]
figure = "bench_max_evt_double_drop_cycles"
min = 16

[[goal]]
figure = "bench_max_apb_long_setup_accesses"
min = 4
