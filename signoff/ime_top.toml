include = "signoff/ime_top.limits.toml"
design = "designs/ime_top.json"

# the layout after the hold repair on the routed top; -D layout=base judges the one before it
[vars]
layout = "eco"

[files]
synth = "build/ime_top/synth/ime_top.v"
def = "build/ime_top/flow/results/asap7/ime_top/$layout/6_final.def"
gds = "build/ime_top/flow/results/asap7/ime_top/$layout/6_final.gds"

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
model = ["models/ime_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/ime_fault_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/ime_fault_pkg.sv", "models/fakeram7_64x28.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan chains' lockup latches, one at every change of clock domain and every partition entry, added when the chains are stitched"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and csr_addr[1:0] is not decoded"

[[inserted]]
hold = { scan_en = 0, "gen_channel*.u_channel/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched after placement, and the RTL leaves scan_out to the partitions. The stitching joins each partition's scan_in to a lockup latch where the RTL ties it, and with scan_en low the partitions never read it, so the comparison holds those pins at 0 on both sides"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n", "tap_trst_n", "scan_lockup_*", "u_csr_if.*", "u_mbist.*", "u_scan_clear.*", "u_tap.start_toggle", "u_tap.clear_toggle"]
reason = "in shift every scanned flop, synchronizer stages included, loads the flop before it in its chain, and a chain changes clock only through a lockup latch. scan_shift_en is set from clear_done before the first shift and holds. Both resets reach the flops through the synchronizers' bypass and change only with the clocks stopped. The TAP does not shift, so its reset and toggles reach the chains only as scan data in the memory test's toggle synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*", "u_csr_if.*"]
to = ["scan_out*", "gen_channel*.u_channel.scan_in*"]
reason = "scan paths only. No flop reads a lockup latch or scan_out while scan_en is low, and the partitions ignore scan_in outside shift"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.*"]
reason = "the TAP's own registers clear asynchronously on tap_trst_n, as IEEE 1149.1 allows. TMS is held high while tap_trst_n rises, as the standard recommends, so the controller stays in Test-Logic-Reset and no register loads a new value except the status synchronizer, whose second stage takes the cleared first stage"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["gen_channel*.u_channel.rst_n"]
reason = "each partition releases rst_n through its own two-stage synchronizer, which the partition's sign-off judges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spine.gen_station*.u_station.record_*"]
reason = "the partition's timing model keeps the arc from rst_n through its test-mode reset bypass to evt_valid. test_mode is low outside the test modes, so evt_valid follows the partition's synchronized reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "both resets are asserted at any time and released through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_if.request_level", "u_csr_if.ack_level", "u_csr_if.engaged", "u_core_reset_sync.stages*"]
gated_by = ["u_core_reset_sync.stages*"]
reason = "the register port's request level into clk, and the core's acknowledge, engaged and reset levels into reg_clk. The acknowledge and engaged levels are cleared by the core reset before they cross"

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
reason = "memory test status into tck. Pass and the map change only while done is low, two core cycles before it rises, a start or a clear drops done alone, and the core reset clears pass and the map two core cycles after done, so no capture with done set holds a changing result"

[[crossing]]
scheme = "synchroniser"
from = ["u_scan_clear.reg_cleared*"]
reason = "scan entry waits for the register side's clear"

[power]
workload = "test=workload"
# each bump feeds the M9 straps of its net under the 16 um pad, on the 50 um grid of the floorplan, centred on the die;
# generated by scripts/bump_sources.py from the routed top
sources.VDD = [["M9", 39.716, 37.64], ["M9", 33.716, 37.64], ["M9", 87.716, 87.64], ["M9", 81.716, 87.64], ["M9", 141.716, 37.64], ["M9", 135.716, 37.64], ["M9", 129.716, 37.64], ["M9", 189.716, 87.64], ["M9", 183.716, 87.64], ["M9", 237.716, 37.64], ["M9", 231.716, 37.64], ["M9", 291.716, 87.64], ["M9", 285.716, 87.64], ["M9", 279.716, 87.64], ["M9", 339.716, 37.64], ["M9", 333.716, 37.64], ["M9", 387.716, 87.64], ["M9", 381.716, 87.64], ["M9", 441.716, 37.64], ["M9", 435.716, 37.64], ["M9", 429.716, 37.64], ["M9", 489.716, 87.64], ["M9", 483.716, 87.64], ["M9", 537.716, 37.64], ["M9", 531.716, 37.64], ["M9", 591.716, 87.64], ["M9", 585.716, 87.64], ["M9", 579.716, 87.64], ["M9", 639.716, 37.64], ["M9", 633.716, 37.64], ["M9", 687.716, 87.64], ["M9", 681.716, 87.64], ["M9", 741.716, 37.64], ["M9", 735.716, 37.64], ["M9", 729.716, 37.64], ["M9", 789.716, 87.64], ["M9", 783.716, 87.64], ["M9", 837.716, 37.64], ["M9", 831.716, 37.64], ["M9", 891.716, 87.64], ["M9", 885.716, 87.64], ["M9", 879.716, 87.64], ["M9", 939.716, 37.64], ["M9", 933.716, 37.64], ["M9", 987.716, 87.64], ["M9", 981.716, 87.64], ["M9", 1041.716, 37.64], ["M9", 1035.716, 37.64], ["M9", 1029.716, 37.64], ["M9", 1089.716, 87.64], ["M9", 1083.716, 87.64], ["M9", 1137.716, 37.64], ["M9", 1131.716, 37.64], ["M9", 1191.716, 87.64], ["M9", 1185.716, 87.64], ["M9", 1179.716, 87.64], ["M9", 1239.716, 37.64], ["M9", 1233.716, 37.64], ["M9", 1287.716, 87.64], ["M9", 1281.716, 87.64], ["M9", 1341.716, 37.64], ["M9", 1335.716, 37.64], ["M9", 1329.716, 37.64], ["M9", 1389.716, 87.64], ["M9", 1383.716, 87.64], ["M9", 1437.716, 37.64], ["M9", 1431.716, 37.64]]
sources.VSS = [["M9", 42.716, 87.64], ["M9", 36.716, 87.64], ["M9", 30.716, 87.64], ["M9", 90.716, 37.64], ["M9", 84.716, 37.64], ["M9", 138.716, 87.64], ["M9", 132.716, 87.64], ["M9", 192.716, 37.64], ["M9", 186.716, 37.64], ["M9", 180.716, 37.64], ["M9", 240.716, 87.64], ["M9", 234.716, 87.64], ["M9", 288.716, 37.64], ["M9", 282.716, 37.64], ["M9", 342.716, 87.64], ["M9", 336.716, 87.64], ["M9", 330.716, 87.64], ["M9", 390.716, 37.64], ["M9", 384.716, 37.64], ["M9", 438.716, 87.64], ["M9", 432.716, 87.64], ["M9", 492.716, 37.64], ["M9", 486.716, 37.64], ["M9", 480.716, 37.64], ["M9", 540.716, 87.64], ["M9", 534.716, 87.64], ["M9", 588.716, 37.64], ["M9", 582.716, 37.64], ["M9", 642.716, 87.64], ["M9", 636.716, 87.64], ["M9", 630.716, 87.64], ["M9", 690.716, 37.64], ["M9", 684.716, 37.64], ["M9", 738.716, 87.64], ["M9", 732.716, 87.64], ["M9", 792.716, 37.64], ["M9", 786.716, 37.64], ["M9", 780.716, 37.64], ["M9", 840.716, 87.64], ["M9", 834.716, 87.64], ["M9", 888.716, 37.64], ["M9", 882.716, 37.64], ["M9", 942.716, 87.64], ["M9", 936.716, 87.64], ["M9", 930.716, 87.64], ["M9", 990.716, 37.64], ["M9", 984.716, 37.64], ["M9", 1038.716, 87.64], ["M9", 1032.716, 87.64], ["M9", 1092.716, 37.64], ["M9", 1086.716, 37.64], ["M9", 1080.716, 37.64], ["M9", 1140.716, 87.64], ["M9", 1134.716, 87.64], ["M9", 1188.716, 37.64], ["M9", 1182.716, 37.64], ["M9", 1242.716, 87.64], ["M9", 1236.716, 87.64], ["M9", 1230.716, 87.64], ["M9", 1290.716, 37.64], ["M9", 1284.716, 37.64], ["M9", 1338.716, 87.64], ["M9", 1332.716, 87.64], ["M9", 1392.716, 37.64], ["M9", 1386.716, 37.64], ["M9", 1380.716, 37.64], ["M9", 1440.716, 87.64], ["M9", 1434.716, 87.64]]
