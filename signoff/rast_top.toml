include = ["signoff/rast_top.limits.toml", "signoff/rast_top.power.toml"]
design = "designs/rast_top.json"
# The top is read flat with eight tiles; its tools get three times their usual time.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/rast_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_top.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the lane tile, hardened once and placed eight times
[[macro]]
name = "rast_lane"
lef = "build/lane/rast_lane.lef"
gds = "build/lane/rast_lane.gds"
lib = { slow = "build/lane/rast_lane_slow.lib", fast = "build/lane/rast_lane_fast.lib", typical = "build/lane/rast_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and are stitched into five chains after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "core reset pin, asynchronous to clk, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "ring reset pin, asynchronous to ring_clk, into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_req", "u_ring.snapshot_req"]
reason = "commit and snapshot requests, levels of four-phase handshakes from ring_clk into clk; the stages have no reset, so that each acknowledge can follow its request down during a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_ack", "u_ring.snapshot_ack"]
gated_by = ["u_ring_reset.stage2", "u_ring_reset.history_n", "u_ring_reset.stretch"]
reason = "commit and snapshot acknowledges, level signals of a four-phase handshake from clk back into ring_clk; the stages clear on the synchronized ring reset, stretched to four clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.status_contract_error", "u_ring.status_mask_error"]
gated_by = ["u_ring_reset.stage2", "u_ring_reset.history_n", "u_ring_reset.stretch"]
reason = "sticky status levels read on the ring; each bit has its own synchronizer, cleared by the synchronized ring reset, and their relative order is free"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_x_min", "u_ring.shadow_x_max", "u_ring.shadow_y_min", "u_ring.shadow_y_max", "u_ring.shadow_lane_enable"]
reason = "the core loads the shadows only on the synchronized commit request; ring writes to them are refused from the request until the ring side sees the acknowledge fall, and a ring reset clears them one ring clock after it drops the request, when the core has stopped loading because clk runs at least four times as fast as ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_data"]
reason = "the snapshot register is held while the acknowledge is high, and the ring side captures it only on the synchronized acknowledge"

[files]
synth = "build/top/results/asap7/rast_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/rast_top/base/6_final.odb"
gds = "build/top/results/asap7/rast_top/base/6_final.gds"
