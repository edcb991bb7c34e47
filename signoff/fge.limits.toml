# Foresail-FGE: the specification's limits for the block fge.
# Times in ns, loads in fF. Modes: func (functional) and shift (scan shift).

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 standard cells.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged with 2 mW in every SRAM macro.
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_128x64 = 2.0, fakeram_256x128 = 2.0 }

# Main clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# Scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Sample stream from the adjacent ISP tile, which balances its tree to this block
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Denoised stream to the encoder front end across a channel, balanced to this block
[[timing.port]]
name = ["dn_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Records stream to the fabric bridge, which does not balance its tree to this block
[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports while shifting
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Every other port and mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Sustained run: one sample per clock over at least one whole 256 x 64 luma plane
[[goal]]
figure = "bench_sustained_samples"
min = 16384

[[goal]]
figure = "bench_sustained_stalls"
max = 0

# Outline, fixed at the RTL freeze: core 224.316 x 172.53 um (1.3:1, 54% starting
# utilization of the placed scan netlist at LANES = 4), with a 1.08 um margin to the die
[[goal]]
figure = "die_area_um2"
max = 39600

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.29
max = 1.31
