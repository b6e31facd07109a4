# ============================================================================
# epd_decoder.common.toml
# Sign-off settings that every release shares; the modes of each grade are
# in its own file (epd_decoder.modes.toml for 120 MHz)
# ============================================================================

# ----------------------------------------------------------------------------
# Kit memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The scan data pins keep their timing checks in functional mode, so the
# scan ports keep a budget there too, a quarter of their chain's clock
# period as in shift (10 of 40 ns).
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan step replaces every flop by its scan twin and placement stitches eight chains, so the synthesized netlist has neither. Functional mode holds scan_en and test_mode at 0"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["pk_data[48]", "pk_data[49]", "pk_data[5*]"]
reason = "bits 59 to 48 of a stream word belong to no field of any input kind and are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Result FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_result_fifo.*"]
to     = ["u_result_fifo.u_write_pointer_sync.stage1*", "u_result_fifo.u_read_pointer_sync.stage1*"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the reading domain. Synthesis merges a pointer's top bit with the binary count's, so the sources are named by the FIFO instance"

# Test mode bypasses the reset synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_smp_n", "rst_link_n"]
modes  = ["shift"]
reason = "with test_mode at 1 the tester holds each reset directly against clk_scan, and both trees run on clk_scan"

# Each reset as seen by the other domain
[[crossing]]
scheme = "synchroniser"
from   = ["rst_smp_n", "rst_link_n"]
to     = ["u_clocks.u_smp_in_link.stage1", "u_clocks.u_link_in_smp.stage1"]
modes  = ["func"]
reason = "each reset reaches the other domain through a two-flop synchronizer for both edges, used there as a synchronous clear"

# Asynchronous assertion, synchronized release
[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_link_n"]
modes  = ["func"]
reason = "asynchronous active-low resets, released through a two-flop synchronizer in their own domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points are in the included sources file
[power]
workload = "test=workload"
