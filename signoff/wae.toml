# Mealworm-WAE sign-off
include = ["signoff/wae.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/wae.v"
def = "build/fill/wae.def"
gds = "build/final/wae.gds"

# The feed points follow the outline, fixed at RTL freeze
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/final/power_sources.toml"

# Release 2.2 mends the function behind unchanged ports and keeps release 2.1's abstract, so its ports,
# pin shapes, pin order and outline must be those of release 2.1 (make release-2.1 rebuilds the start)
[frozen]
start = "build/release-2.3/build/fill/wae.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 is a drop-in for release 2.3 at the chip level"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports carry nothing in operation, where the chains' ends are still timed; half a core period
# keeps them short (chain 7, on ring_clk, has the ring ports' 20 ns)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.854]
output_ns = [0.0, 4.854]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released through wae_reset_sync in its own domain, and reaches the other domain only through its two-flop synchroniser (u_ring.core_sync, u_ctrl.ring_sync)"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, so in shift the tester drives the clear pins of each domain directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.status_taken"]
reason = "commit request and status acknowledge, levels held until the core answers, into u_ctrl.ring_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.ack", "u_ctrl.status_pending"]
reason = "commit acknowledge and status request, levels held until the ring node answers, into u_ring.core_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stage*"]
reason = "staging registers, held still while commit_req is high; the core copies them into the live set only while it sees the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_word"]
reason = "status word, held still while status_req is high; the ring node copies it only on the synchronised request"
