# Sign-off settings shared by every level of cma_top, at either core clock

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The kit's own LEFs, whose via rules the layout uses
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Scan data pins, timed inside the core period in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["cap*", "res_*"]
modes = ["shift"]
output_ns = [0.0, 3.6]
load_ff = 25

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_load", "ring_out"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped and stitched after the floorplan"

# Configuration crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.req_q"]
reason = "transfer request into the core through u_cfg_sync.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.ack_q", "u_cfg_sync.refresh_q"]
reason = "acknowledge and post-reset refresh request into the ring through u_cfg_sync.u_ack_sync and u_cfg_sync.u_refresh_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_cfg_q", "u_cfg_sync.held_clear_q"]
reason = "held configuration words, written only while request and acknowledge are low and captured on the core's synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot_q"]
reason = "held status snapshot, written as the acknowledge rises and captured on the ring's synchronized acknowledge"

# Resets
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode hands both resets to the tester past the synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through u_core_rst and u_ring_rst"

# Peak power over whole block periods with all three stages busy
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
# Five taps per rail on the north edge, as flow/2_power_grid.tcl places them
sources.VDD = [["TopMetal1", 240.08, 1566.70], ["TopMetal1", 640.08, 1566.70], ["TopMetal1", 1140.08, 1566.70],
               ["TopMetal1", 1540.08, 1566.70], ["TopMetal1", 1940.08, 1566.70]]
sources.VSS = [["TopMetal1", 290.08, 1566.70], ["TopMetal1", 690.08, 1566.70], ["TopMetal1", 1090.08, 1566.70],
               ["TopMetal1", 1490.08, 1566.70], ["TopMetal1", 1890.08, 1566.70]]

# The kit's extra rules run on one core for over an hour at this size, and a
# release of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
