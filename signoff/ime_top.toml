include = "signoff/ime_top.limits.toml"
design = "designs/ime_top.json"

[files]
synth = "build/ime_top/synth/ime_top.v"
def = "build/ime_top/flow/results/asap7/ime_top/base/6_final.def"
gds = "build/ime_top/flow/results/asap7/ime_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ime_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ime_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ime_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ime_top/mbist.sdc"]

[[macro]]
name = "ime_channel"
lef = "build/ime_channel/abstract/ime_channel.lef"
gds = "build/ime_channel/flow/results/asap7/ime_channel/base/6_final.gds"
lib = { slow = "build/ime_channel/abstract/ime_channel_slow.lib", typical = "build/ime_channel/abstract/ime_channel_typ.lib", fast = "build/ime_channel/abstract/ime_channel_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after placement, and the RTL leaves scan_out to the partitions"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "both resets are asserted at any time and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_if.request_level*", "u_csr_if.core_ack*", "u_core_reset_sync.stages*"]
reason = "the register port's request and acknowledge levels, and the core reset seen from reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr_if.acc_write*", "u_csr_if.acc_addr*", "u_csr_if.acc_wdata*", "u_csr_if.core_rdata*", "u_csr_if.core_error*"]
gated_by = ["u_csr_if.u_sync_to_core*", "u_csr_if.u_sync_to_reg*"]
reason = "access words are held while their request or acknowledge level crosses"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle*", "u_tap.clear_toggle*", "tap_trst_n"]
reason = "toggles from the TAP and its reset into the memory test"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.pass*", "u_mbist.fail_map*"]
reason = "memory test status into tck, the map read only once done is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_scan_clear.reg_cleared*"]
reason = "scan entry waits for the register side's clear"

[power]
workload = "test=workload"
