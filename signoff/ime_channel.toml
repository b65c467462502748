include = "signoff/ime_channel.limits.toml"
design = "designs/ime_channel.json"

[files]
synth = "build/ime_channel/synth/ime_channel.v"
def = "build/ime_channel/flow/results/asap7/ime_channel/base/6_final.def"
gds = "build/ime_channel/flow/results/asap7/ime_channel/base/6_final.gds"

# port budgets, derived from the top's in the partition's constraints
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["host_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["sched_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["bc_*", "evt_*", "rst_n", "chan_id", "key_pending", "flush_done", "bist_quiesced", "bist_fail"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[mode]]
name = "func"
sdc = ["constraints/ime_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime_channel/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ime_channel/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ime_channel/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/ime_fault_pkg.sv", "models/fakeram_256x128.sv"]

# the flow's run-time copy of the view, with the supply rails set back from the pin edge
[[macro]]
name = "fakeregfile_128x64"
lef = "build/ime_channel/views/fakeregfile_128x64.lef"
model = ["models/ime_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/ime_fault_pkg.sv", "models/fakeram7_64x28.sv"]

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]"]
reason = "every request moves a whole line, so the address bits below the line number are never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"
