# Gadolinite-RSC, chip level, speed grade 120 MHz: the specification's limits
# with clk_core at 120 MHz in func and bist; the die, ports and modes are the
# base grade's

kind = "block"
kit  = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the workload's power; static drop is linear in current

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "bist"]
period_ns      = 8.333             # 120 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 40.0              # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk_readout"]
modes          = ["func", "bist"]
period_ns      = 16.666            # forwarded at half the core clock
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk_video", "clk_video_out"]
modes          = ["func", "bist"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk_spi"]
modes          = ["func", "bist"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["*"]
uncertainty_ns = [0.05, 0.3]

# Video port, against vid_clk_i and the returned vid_clk_o

[[timing.port]]
name     = ["vid_data_i", "vid_valid_i", "vid_hdr_i"]
modes    = ["func", "bist"]
input_ns = [2.0, 13.0]

[[timing.port]]
name      = ["vid_pause_o"]
modes     = ["func", "bist"]
output_ns = [0.0, 13.0]

# Readout port, against the forwarded rd_clk_o

[[timing.port]]
name      = ["rd_data_o", "rd_valid_o", "rd_sof_o", "rd_stale_o"]
modes     = ["func", "bist"]
output_ns = [0.0, 9.0]

[[timing.port]]
name     = ["rd_ready_i"]
modes    = ["func", "bist"]
input_ns = [0.0, 8.5]

# SPI, against spi_sclk_i

[[timing.port]]
name     = ["spi_mosi_i", "spi_cs_n_i"]
modes    = ["func", "bist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name      = ["spi_miso_o"]
modes     = ["func", "bist"]
output_ns = [0.0, 40.0]

# Board

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000.0                  # 10 pF

# Throughput: every video word accepted at the full port rate, with readout running

[[goal]]
figure = "bench_accepted_pct"
min    = 100.0

# Outline, fixed at RTL freeze: a square die of 3,280 um, whose core of
# 2,598 um holds the cells and macros at 53% utilization

[[goal]]
figure = "die_area_um2"
max    = 10758400.0
