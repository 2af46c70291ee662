# Mealworm-WAE trial metal-only change, never released
include = ["signoff/wae.limits.toml", "signoff/power_sources.toml"]
design = "eco/trial/design.json"

# The metal-only stage writes the changed layout under build/trial. The change's netlist is the
# release's with the changed registers' cones of the trial's synthesis spliced in (make trial-splice),
# which keeps the release's structure and names where nothing changed
[files]
synth = "build/trial/splice/wae.v"
def = "build/trial/fill/wae.def"
gds = "build/trial/final/wae.gds"

# The outline and straps are release 2.1's, so the feed points are the release's
# (make trial-power-sources compares them and commits the trial's copy)
[[rebuilt]]
committed = "eco/trial/power_sources.toml"
built = "build/trial/final/power_sources.toml"

# A metal-only change keeps every base layer of release 2.1, whose spare cells it connects,
# and the chip's view of the block (ports, pins, their order and the outline)
[frozen]
start = "build/fill/wae.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only change keeps the base layers and the chip's view of the block"

# The change's constraints name its new registers' spare flops beside their RTL names
[[mode]]
name = "func"
sdc = ["build/trial/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/trial/constraints/shift.sdc"]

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

# CULL's staging copy is bit 15 of staging register 0x1D, held by the spare flop spare_r001_flop_1
# (eco/trial/names.tsv), so it is one of these
[[crossing]]
scheme = "qualified"
from = ["u_ring.stage*", "spare_r001_flop_1"]
reason = "staging registers, held still while commit_req is high; the core copies them into the live set only while it sees the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_word"]
reason = "status word, held still while status_req is high; the ring node copies it only on the synchronised request"
