# ============================================================================
# chip.toml
# Sign-off settings shared by both speed grades
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's corners, with the pad cells' Liberty of the same conditions

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Shift runs every pin against clk_i: the tester drives inputs 5 to 10 ns
# after its rising edge and strobes outputs 5 ns before the next.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 5.0]

# Outside shift the scan pins are held to one core cycle, with nothing added
# on the board.
[[timing.port]]
name      = ["scan_in_i", "scan_out_o"]
modes     = ["func", "bist"]
input_ns  = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.macro_pin]]
name   = ["u_pad_*_o.u_cell/pad", "g_*_o*.u_pad.u_cell/pad"]
reason = "output pads drive the 10 pF board load, above their Liberty limit of about 2 pF and inside their tables"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en_i = 0 }
ports  = ["scan_in_i*", "scan_out_o*"]
stage  = "layout"
reason = "scan flops and chains are inserted in the physical flow; the RTL ties the scan outputs low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The SPI domain takes rst_n_i unsynchronized. Listed ahead of the chip
# reset entry so that it takes these flops.
[[crossing]]
scheme = "other"
from   = ["rst_n_i"]
to     = ["u_spi.*", "req_toggle", "req_write", "req_commit", "req_address", "req_data", "soft_core_reset", "soft_video_reset", "spi_miso"]
modes  = ["func", "bist"]
reason = "spi_sclk_i runs only inside a frame, and no frame is sent while rst_n_i is low or rising, so the release meets no clock edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n_i"]
modes  = ["func", "bist"]
reason = "chip reset: asserted asynchronously, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["soft_core_reset", "soft_video_reset"]
reason = "RESET_CTRL bits, levels synchronized for assertion and release in the core and video domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_reset.u_core_reset_sync.sync_out", "u_clock_reset.u_video_reset_sync.sync_out"]
reason = "reset state of each domain, synchronized into the other to reset the far end of the ingress FIFO"

[[crossing]]
scheme = "synchroniser"
from   = ["req_toggle", "rsp_toggle"]
reason = "request and reply toggles between the SPI and core domains"

[[crossing]]
scheme = "qualified"
from   = ["req_write", "req_commit", "req_address", "req_data"]
reason = "request bundle, held from one request toggle to the next and captured in the core when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["rsp_data", "rsp_in_reset", "rsp_write_dropped"]
reason = "reply bundle, held until the next request and loaded into the SPI shift register only when the synchronized reply toggle matches"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.u_fifo.u_write_pointer_sync.async_in", "u_ingress.u_fifo.read_gray"]
reason = "ingress FIFO pointers, Gray-coded, each synchronized into the other end's domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress.u_fifo.storage"]
reason = "ingress FIFO words, read in the core only at a slot that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from   = ["input_enable", "hold", "u_ingress.overflow_toggle"]
reason = "pause controls from the registers into the video domain, and the overflow toggle back to the core"

[[crossing]]
scheme = "reset"
from   = ["u_ingress.overflow_running", "u_ingress.u_fifo.read_alive"]
reason = "running flags of the ingress FIFO ends and of the overflow toggle, synchronized into the other domain, so that each side sees a reset of the other before its pointer or toggle is cleared"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
# Power is judged over the workload run's traffic, from the first video line
# at full rate to the end of the readout that streams behind it: the
# specification holds drop and current density at 1.25 times the power of
# the sustained full-rate workload, not of a run that also holds reset,
# register set-up and idle time.
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"
