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
from = ["rst_n", "reg_rst_n", "tap_trst_n", "scan_lockup_*", "u_csr_if.*", "u_regs.*", "u_spine.*", "u_mbist.*", "u_scan_clear.*", "u_tap.start_toggle", "u_tap.clear_toggle"]
reason = "in shift every scanned flop, synchronizer stages included, loads the flop before it in its chain, and a chain changes clock only through a lockup latch. scan_shift_en is set from clear_done before the first shift and holds. Both resets reach the flops through the synchronizers' bypass and change only with the clocks stopped. The TAP does not shift, so its reset and toggles reach the chains only as scan data in the memory test's toggle synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*", "u_csr_if.*", "u_regs.*", "u_spine.*", "u_mbist.*"]
to = ["scan_lockup_*", "scan_out*", "gen_channel*.u_channel.scan_in*"]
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
to = ["u_spine.gen_station*.u_station.lane_out_valid"]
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
reason = "memory test status into tck, the map read only once done is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_scan_clear.reg_cleared*"]
reason = "scan entry waits for the register side's clear"

[power]
workload = "test=workload"
# each bump feeds the M9 straps of its net under the 16 um pad, on the 50 um grid of the floorplan;
# generated by scripts/bump_sources.py from the routed top
sources.VDD = [["M9", 27.716, 25.0], ["M9", 21.716, 25.0], ["M9", 81.716, 75.0], ["M9", 75.716, 75.0], ["M9", 69.716, 75.0], ["M9", 129.716, 25.0], ["M9", 123.716, 25.0], ["M9", 177.716, 75.0], ["M9", 171.716, 75.0], ["M9", 231.716, 25.0], ["M9", 225.716, 25.0], ["M9", 219.716, 25.0], ["M9", 279.716, 75.0], ["M9", 273.716, 75.0], ["M9", 327.716, 25.0], ["M9", 321.716, 25.0], ["M9", 381.716, 75.0], ["M9", 375.716, 75.0], ["M9", 369.716, 75.0], ["M9", 429.716, 25.0], ["M9", 423.716, 25.0], ["M9", 477.716, 75.0], ["M9", 471.716, 75.0], ["M9", 531.716, 25.0], ["M9", 525.716, 25.0], ["M9", 519.716, 25.0], ["M9", 579.716, 75.0], ["M9", 573.716, 75.0], ["M9", 627.716, 25.0], ["M9", 621.716, 25.0], ["M9", 681.716, 75.0], ["M9", 675.716, 75.0], ["M9", 669.716, 75.0], ["M9", 729.716, 25.0], ["M9", 723.716, 25.0], ["M9", 777.716, 75.0], ["M9", 771.716, 75.0], ["M9", 831.716, 25.0], ["M9", 825.716, 25.0], ["M9", 819.716, 25.0], ["M9", 879.716, 75.0], ["M9", 873.716, 75.0], ["M9", 927.716, 25.0], ["M9", 921.716, 25.0], ["M9", 981.716, 75.0], ["M9", 975.716, 75.0], ["M9", 969.716, 75.0], ["M9", 1029.716, 25.0], ["M9", 1023.716, 25.0], ["M9", 1077.716, 75.0], ["M9", 1071.716, 75.0], ["M9", 1131.716, 25.0], ["M9", 1125.716, 25.0], ["M9", 1119.716, 25.0], ["M9", 1179.716, 75.0], ["M9", 1173.716, 75.0], ["M9", 1227.716, 25.0], ["M9", 1221.716, 25.0], ["M9", 1281.716, 75.0], ["M9", 1275.716, 75.0], ["M9", 1269.716, 75.0], ["M9", 1329.716, 25.0], ["M9", 1323.716, 25.0], ["M9", 1377.716, 75.0], ["M9", 1371.716, 75.0], ["M9", 1431.716, 25.0], ["M9", 1425.716, 25.0], ["M9", 1419.716, 25.0]]
sources.VSS = [["M9", 30.716, 75.0], ["M9", 24.716, 75.0], ["M9", 18.716, 75.0], ["M9", 78.716, 25.0], ["M9", 72.716, 25.0], ["M9", 126.716, 75.0], ["M9", 120.716, 75.0], ["M9", 180.716, 25.0], ["M9", 174.716, 25.0], ["M9", 168.716, 25.0], ["M9", 228.716, 75.0], ["M9", 222.716, 75.0], ["M9", 276.716, 25.0], ["M9", 270.716, 25.0], ["M9", 330.716, 75.0], ["M9", 324.716, 75.0], ["M9", 318.716, 75.0], ["M9", 378.716, 25.0], ["M9", 372.716, 25.0], ["M9", 426.716, 75.0], ["M9", 420.716, 75.0], ["M9", 480.716, 25.0], ["M9", 474.716, 25.0], ["M9", 468.716, 25.0], ["M9", 528.716, 75.0], ["M9", 522.716, 75.0], ["M9", 576.716, 25.0], ["M9", 570.716, 25.0], ["M9", 630.716, 75.0], ["M9", 624.716, 75.0], ["M9", 618.716, 75.0], ["M9", 678.716, 25.0], ["M9", 672.716, 25.0], ["M9", 726.716, 75.0], ["M9", 720.716, 75.0], ["M9", 780.716, 25.0], ["M9", 774.716, 25.0], ["M9", 768.716, 25.0], ["M9", 828.716, 75.0], ["M9", 822.716, 75.0], ["M9", 876.716, 25.0], ["M9", 870.716, 25.0], ["M9", 930.716, 75.0], ["M9", 924.716, 75.0], ["M9", 918.716, 75.0], ["M9", 978.716, 25.0], ["M9", 972.716, 25.0], ["M9", 1026.716, 75.0], ["M9", 1020.716, 75.0], ["M9", 1080.716, 25.0], ["M9", 1074.716, 25.0], ["M9", 1068.716, 25.0], ["M9", 1128.716, 75.0], ["M9", 1122.716, 75.0], ["M9", 1176.716, 25.0], ["M9", 1170.716, 25.0], ["M9", 1230.716, 75.0], ["M9", 1224.716, 75.0], ["M9", 1218.716, 75.0], ["M9", 1278.716, 25.0], ["M9", 1272.716, 25.0], ["M9", 1326.716, 75.0], ["M9", 1320.716, 75.0], ["M9", 1380.716, 25.0], ["M9", 1374.716, 25.0], ["M9", 1368.716, 25.0], ["M9", 1428.716, 75.0], ["M9", 1422.716, 75.0]]
