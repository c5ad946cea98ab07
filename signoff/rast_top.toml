include = "signoff/rast_top.limits.toml"
design = "designs/rast_top.json"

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
lib = { slow = "build/lane/rast_lane_slow.lib", fast = "build/lane/rast_lane_fast.lib", typical = "build/lane/rast_lane_typ.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and are stitched into five chains after global placement"

[files]
synth = "build/top/results/asap7/rast_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/rast_top/base/6_final.odb"
gds = "build/top/results/asap7/rast_top/base/6_final.gds"
