include = "signoff/rast_lane.limits.toml"
design = "designs/rast_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/rast_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_lane.shift.sdc"]

# merge loop: flags leave early, pops arrive late
[[timing.port]]
name = ["head_valid*", "head_end*", "head_null*"]
modes = ["func"]
output_ns = [0.0, 0.85]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["head_pop*"]
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# merge data, selected a clock after the flags; 200 ps after the clock, since 100 ps left no room for
# the flop and the port buffer while the top's data select has most of a clock
[[timing.port]]
name = ["head_data*"]
modes = ["func"]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# registered status back to the top
[[timing.port]]
name = ["bus_credit", "cfg_contract_error"]
modes = ["func"]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# test controls, static in functional operation
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# bus, configuration, reset and scan data
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan and are stitched into two chains after global placement"

[files]
synth = "build/lane/results/asap7/rast_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/rast_lane/base/6_final.odb"
gds = "build/lane/results/asap7/rast_lane/base/6_final.gds"

[[allow]]
what = "unread_input"
names = ["bus_data[249]", "bus_data[250]", "bus_data[251]", "bus_data[252]", "bus_data[253]", "bus_data[254]", "bus_data[255]", "bus_data[505]", "bus_data[506]", "bus_data[507]", "bus_data[508]", "bus_data[509]", "bus_data[510]", "bus_data[511]", "test_mode"]
reason = "a quad carries only ID bits 8 to 0, so ID bits 15 to 9 of each record on the bus are never read; test_mode bypasses only the reset synchronizers, which sit at the top"
