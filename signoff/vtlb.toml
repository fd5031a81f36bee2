# Tablan-VTLB top level
include = "signoff/vtlb.limits.toml"
design = "design.json"

# The layout checks read the eight partitions' GDS with the top, about
# eleven times the partition's cells, so every time-out is stretched.
patience = 4

[vars]
bank_views = "build/vtlb_bank"

[files]
synth = "build/vtlb/1_synth.v"
odb = "build/vtlb/6_final.odb"
gds = "build/vtlb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtlb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtlb.shift.sdc"]

# Scan ports in functional mode: half a cycle in, a quarter out
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.25]

# Every port in scan shift: a fifth of the shift cycle each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Hardened bank partition, eight instances
[[macro]]
name = "vtlb_bank"
lef = "$bank_views/vtlb_bank.lef"
gds = "$bank_views/6_final.gds"
lib = { slow = "$bank_views/vtlb_bank_slow.lib", typical = "$bank_views/vtlb_bank_typical.lib", fast = "$bank_views/vtlb_bank_fast.lib" }

# Tag and data store of each bank
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_en gates ahead of the partitions' scan inputs are inserted after synthesis"

# Constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]"]
reason = "a walk reads one 8-byte PTE, so bits 2:0 of its byte address are zero (interface: Walk port)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB registers are 32-bit words; address bits 1:0 are ignored (interface: APB port)"

[[allow]]
what = "unread_input"
names = ["l2_rsp_data[8]", "l2_rsp_data[9]", "l2_rsp_data[37]", "l2_rsp_data[38]", "l2_rsp_data[39]", "l2_rsp_data[40]", "l2_rsp_data[41]", "l2_rsp_data[42]", "l2_rsp_data[43]", "l2_rsp_data[44]", "l2_rsp_data[45]", "l2_rsp_data[46]", "l2_rsp_data[47]", "l2_rsp_data[48]", "l2_rsp_data[49]", "l2_rsp_data[50]", "l2_rsp_data[51]", "l2_rsp_data[52]", "l2_rsp_data[53]", "l2_rsp_data[54]", "l2_rsp_data[55]", "l2_rsp_data[56]", "l2_rsp_data[57]", "l2_rsp_data[58]", "l2_rsp_data[59]", "l2_rsp_data[60]", "l2_rsp_data[61]", "l2_rsp_data[62]", "l2_rsp_data[63]"]
reason = "PTE bits 63:37 and 9:8 are ignored: the PPN is bits 36:10 (interface: walks)"

# Clock-domain crossings between clk and pclk, and the two reset inputs
# First, since an entry takes each crossing that it matches before the
# entries after it: in T25 the chain's last register is hold_wdata[12],
# which the qualified entry below would otherwise take
[[crossing]]
scheme = "other"
from = ["u_apb_regs.*"]
to = ["scan_out"]
reason = "a pclk register of the APB unit ends one scan chain ahead of scan_out (stitching picks which: apb_prdata in T14, paddr_q[8] in T20, hold_wdata[12] in T25); scan_out is read only in the shift mode, where clk and pclk are the one shift clock, and carries nothing in the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge"]
reason = "the APB unit's four-phase handshake: request (pclk) and acknowledge (clk) each pass a two-flop synchronizer (vtlb_sync) into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_write", "u_apb_regs.hold_addr", "u_apb_regs.hold_wdata"]
reason = "the transfer is held on pclk from request rising until acknowledge falls; clk logic reads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata", "u_apb_regs.core_error"]
reason = "read data and error are held on clk from acknowledge rising until request falls, unless rst_n clears them together with acknowledge; pclk loads them into apb_prdata and apb_pslverr only when the synchronized acknowledge is high and the pclk reset synchronizer of rst_n (u_core_pclk_reset_sync) is released. That synchronizer asserts as soon as rst_n falls, at least one clk cycle before the clear, and releases only after the synchronized acknowledge has shown the clear, since rst_n lasts at least 128 clk cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the clk reset synchronizer u_core_reset_sync, and through the pclk reset synchronizer u_core_pclk_reset_sync, which holds the APB side's completion while the clk side is in reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "presetn asserts asynchronously and is released through the pclk reset synchronizer u_apb_reset_sync"

# Lockup latches ahead of each partition chain
[[allow]]
what = "latch"
names = ["u_bank*_scan_lockup_*", "scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while their clock is low, ahead of each partition's scan input and where a chain passes from one clock branch to another"

# Bump sites, the static drop's feed points. These lines are generated by
# flow/top/pdn.tcl (build/vtlb/bumps.toml), and the power grid stage stops
# if they differ from it.
[power]
sources.VDD = [["M9", 25.000, 17.297], ["M9", 25.000, 19.297], ["M9", 25.000, 21.297], ["M9", 25.000, 23.297], ["M9", 25.000, 25.297], ["M9", 25.000, 27.297], ["M9", 25.000, 29.297], ["M9", 25.000, 31.297], ["M9", 25.000, 33.297], ["M9", 31.000, 17.297], ["M9", 31.000, 19.297], ["M9", 31.000, 21.297], ["M9", 31.000, 23.297], ["M9", 31.000, 25.297], ["M9", 31.000, 27.297], ["M9", 31.000, 29.297], ["M9", 31.000, 31.297], ["M9", 31.000, 33.297], ["M9", 139.000, 17.297], ["M9", 139.000, 19.297], ["M9", 139.000, 21.297], ["M9", 139.000, 23.297], ["M9", 139.000, 25.297], ["M9", 139.000, 27.297], ["M9", 139.000, 29.297], ["M9", 139.000, 31.297], ["M9", 139.000, 33.297], ["M9", 145.000, 17.297], ["M9", 145.000, 19.297], ["M9", 145.000, 21.297], ["M9", 145.000, 23.297], ["M9", 145.000, 25.297], ["M9", 145.000, 27.297], ["M9", 145.000, 29.297], ["M9", 145.000, 31.297], ["M9", 145.000, 33.297], ["M9", 253.000, 17.297], ["M9", 253.000, 19.297], ["M9", 253.000, 21.297], ["M9", 253.000, 23.297], ["M9", 253.000, 25.297], ["M9", 253.000, 27.297], ["M9", 253.000, 29.297], ["M9", 253.000, 31.297], ["M9", 253.000, 33.297], ["M9", 259.000, 17.297], ["M9", 259.000, 19.297], ["M9", 259.000, 21.297], ["M9", 259.000, 23.297], ["M9", 259.000, 25.297], ["M9", 259.000, 27.297], ["M9", 259.000, 29.297], ["M9", 259.000, 31.297], ["M9", 259.000, 33.297], ["M9", 79.000, 67.892], ["M9", 79.000, 69.892], ["M9", 79.000, 71.892], ["M9", 79.000, 73.892], ["M9", 79.000, 75.892], ["M9", 79.000, 77.892], ["M9", 79.000, 79.892], ["M9", 79.000, 81.892], ["M9", 79.000, 83.892], ["M9", 85.000, 67.892], ["M9", 85.000, 69.892], ["M9", 85.000, 71.892], ["M9", 85.000, 73.892], ["M9", 85.000, 75.892], ["M9", 85.000, 77.892], ["M9", 85.000, 79.892], ["M9", 85.000, 81.892], ["M9", 85.000, 83.892], ["M9", 91.000, 67.892], ["M9", 91.000, 69.892], ["M9", 91.000, 71.892], ["M9", 91.000, 73.892], ["M9", 91.000, 75.892], ["M9", 91.000, 77.892], ["M9", 91.000, 79.892], ["M9", 91.000, 81.892], ["M9", 91.000, 83.892], ["M9", 193.000, 67.892], ["M9", 193.000, 69.892], ["M9", 193.000, 71.892], ["M9", 193.000, 73.892], ["M9", 193.000, 75.892], ["M9", 193.000, 77.892], ["M9", 193.000, 79.892], ["M9", 193.000, 81.892], ["M9", 193.000, 83.892], ["M9", 199.000, 67.892], ["M9", 199.000, 69.892], ["M9", 199.000, 71.892], ["M9", 199.000, 73.892], ["M9", 199.000, 75.892], ["M9", 199.000, 77.892], ["M9", 199.000, 79.892], ["M9", 199.000, 81.892], ["M9", 199.000, 83.892], ["M9", 205.000, 67.892], ["M9", 205.000, 69.892], ["M9", 205.000, 71.892], ["M9", 205.000, 73.892], ["M9", 205.000, 75.892], ["M9", 205.000, 77.892], ["M9", 205.000, 79.892], ["M9", 205.000, 81.892], ["M9", 205.000, 83.892], ["M9", 25.000, 118.486], ["M9", 25.000, 120.486], ["M9", 25.000, 122.486], ["M9", 25.000, 124.486], ["M9", 25.000, 126.486], ["M9", 25.000, 128.486], ["M9", 25.000, 130.486], ["M9", 25.000, 132.486], ["M9", 25.000, 134.486], ["M9", 31.000, 118.486], ["M9", 31.000, 120.486], ["M9", 31.000, 122.486], ["M9", 31.000, 124.486], ["M9", 31.000, 126.486], ["M9", 31.000, 128.486], ["M9", 31.000, 130.486], ["M9", 31.000, 132.486], ["M9", 31.000, 134.486], ["M9", 139.000, 118.486], ["M9", 139.000, 120.486], ["M9", 139.000, 122.486], ["M9", 139.000, 124.486], ["M9", 139.000, 126.486], ["M9", 139.000, 128.486], ["M9", 139.000, 130.486], ["M9", 139.000, 132.486], ["M9", 139.000, 134.486], ["M9", 145.000, 118.486], ["M9", 145.000, 120.486], ["M9", 145.000, 122.486], ["M9", 145.000, 124.486], ["M9", 145.000, 126.486], ["M9", 145.000, 128.486], ["M9", 145.000, 130.486], ["M9", 145.000, 132.486], ["M9", 145.000, 134.486], ["M9", 253.000, 118.486], ["M9", 253.000, 120.486], ["M9", 253.000, 122.486], ["M9", 253.000, 124.486], ["M9", 253.000, 126.486], ["M9", 253.000, 128.486], ["M9", 253.000, 130.486], ["M9", 253.000, 132.486], ["M9", 253.000, 134.486], ["M9", 259.000, 118.486], ["M9", 259.000, 120.486], ["M9", 259.000, 122.486], ["M9", 259.000, 124.486], ["M9", 259.000, 126.486], ["M9", 259.000, 128.486], ["M9", 259.000, 130.486], ["M9", 259.000, 132.486], ["M9", 259.000, 134.486], ["M9", 79.000, 169.080], ["M9", 79.000, 171.080], ["M9", 79.000, 173.080], ["M9", 79.000, 175.080], ["M9", 79.000, 177.080], ["M9", 79.000, 179.080], ["M9", 79.000, 181.080], ["M9", 79.000, 183.080], ["M9", 79.000, 185.080], ["M9", 85.000, 169.080], ["M9", 85.000, 171.080], ["M9", 85.000, 173.080], ["M9", 85.000, 175.080], ["M9", 85.000, 177.080], ["M9", 85.000, 179.080], ["M9", 85.000, 181.080], ["M9", 85.000, 183.080], ["M9", 85.000, 185.080], ["M9", 91.000, 169.080], ["M9", 91.000, 171.080], ["M9", 91.000, 173.080], ["M9", 91.000, 175.080], ["M9", 91.000, 177.080], ["M9", 91.000, 179.080], ["M9", 91.000, 181.080], ["M9", 91.000, 183.080], ["M9", 91.000, 185.080], ["M9", 193.000, 169.080], ["M9", 193.000, 171.080], ["M9", 193.000, 173.080], ["M9", 193.000, 175.080], ["M9", 193.000, 177.080], ["M9", 193.000, 179.080], ["M9", 193.000, 181.080], ["M9", 193.000, 183.080], ["M9", 193.000, 185.080], ["M9", 199.000, 169.080], ["M9", 199.000, 171.080], ["M9", 199.000, 173.080], ["M9", 199.000, 175.080], ["M9", 199.000, 177.080], ["M9", 199.000, 179.080], ["M9", 199.000, 181.080], ["M9", 199.000, 183.080], ["M9", 199.000, 185.080], ["M9", 205.000, 169.080], ["M9", 205.000, 171.080], ["M9", 205.000, 173.080], ["M9", 205.000, 175.080], ["M9", 205.000, 177.080], ["M9", 205.000, 179.080], ["M9", 205.000, 181.080], ["M9", 205.000, 183.080], ["M9", 205.000, 185.080], ["M9", 25.000, 219.675], ["M9", 25.000, 221.675], ["M9", 25.000, 223.675], ["M9", 25.000, 225.675], ["M9", 25.000, 227.675], ["M9", 25.000, 229.675], ["M9", 25.000, 231.675], ["M9", 25.000, 233.675], ["M9", 25.000, 235.675], ["M9", 31.000, 219.675], ["M9", 31.000, 221.675], ["M9", 31.000, 223.675], ["M9", 31.000, 225.675], ["M9", 31.000, 227.675], ["M9", 31.000, 229.675], ["M9", 31.000, 231.675], ["M9", 31.000, 233.675], ["M9", 31.000, 235.675], ["M9", 139.000, 219.675], ["M9", 139.000, 221.675], ["M9", 139.000, 223.675], ["M9", 139.000, 225.675], ["M9", 139.000, 227.675], ["M9", 139.000, 229.675], ["M9", 139.000, 231.675], ["M9", 139.000, 233.675], ["M9", 139.000, 235.675], ["M9", 145.000, 219.675], ["M9", 145.000, 221.675], ["M9", 145.000, 223.675], ["M9", 145.000, 225.675], ["M9", 145.000, 227.675], ["M9", 145.000, 229.675], ["M9", 145.000, 231.675], ["M9", 145.000, 233.675], ["M9", 145.000, 235.675], ["M9", 253.000, 219.675], ["M9", 253.000, 221.675], ["M9", 253.000, 223.675], ["M9", 253.000, 225.675], ["M9", 253.000, 227.675], ["M9", 253.000, 229.675], ["M9", 253.000, 231.675], ["M9", 253.000, 233.675], ["M9", 253.000, 235.675], ["M9", 259.000, 219.675], ["M9", 259.000, 221.675], ["M9", 259.000, 223.675], ["M9", 259.000, 225.675], ["M9", 259.000, 227.675], ["M9", 259.000, 229.675], ["M9", 259.000, 231.675], ["M9", 259.000, 233.675], ["M9", 259.000, 235.675], ["M9", 79.000, 270.269], ["M9", 79.000, 272.269], ["M9", 79.000, 274.269], ["M9", 79.000, 276.269], ["M9", 79.000, 278.269], ["M9", 79.000, 280.269], ["M9", 79.000, 282.269], ["M9", 79.000, 284.269], ["M9", 79.000, 286.269], ["M9", 85.000, 270.269], ["M9", 85.000, 272.269], ["M9", 85.000, 274.269], ["M9", 85.000, 276.269], ["M9", 85.000, 278.269], ["M9", 85.000, 280.269], ["M9", 85.000, 282.269], ["M9", 85.000, 284.269], ["M9", 85.000, 286.269], ["M9", 91.000, 270.269], ["M9", 91.000, 272.269], ["M9", 91.000, 274.269], ["M9", 91.000, 276.269], ["M9", 91.000, 278.269], ["M9", 91.000, 280.269], ["M9", 91.000, 282.269], ["M9", 91.000, 284.269], ["M9", 91.000, 286.269], ["M9", 193.000, 270.269], ["M9", 193.000, 272.269], ["M9", 193.000, 274.269], ["M9", 193.000, 276.269], ["M9", 193.000, 278.269], ["M9", 193.000, 280.269], ["M9", 193.000, 282.269], ["M9", 193.000, 284.269], ["M9", 193.000, 286.269], ["M9", 199.000, 270.269], ["M9", 199.000, 272.269], ["M9", 199.000, 274.269], ["M9", 199.000, 276.269], ["M9", 199.000, 278.269], ["M9", 199.000, 280.269], ["M9", 199.000, 282.269], ["M9", 199.000, 284.269], ["M9", 199.000, 286.269], ["M9", 205.000, 270.269], ["M9", 205.000, 272.269], ["M9", 205.000, 274.269], ["M9", 205.000, 276.269], ["M9", 205.000, 278.269], ["M9", 205.000, 280.269], ["M9", 205.000, 282.269], ["M9", 205.000, 284.269], ["M9", 205.000, 286.269], ["M9", 25.000, 320.864], ["M9", 25.000, 322.864], ["M9", 25.000, 324.864], ["M9", 25.000, 326.864], ["M9", 25.000, 328.864], ["M9", 25.000, 330.864], ["M9", 25.000, 332.864], ["M9", 25.000, 334.864], ["M9", 25.000, 336.864], ["M9", 31.000, 320.864], ["M9", 31.000, 322.864], ["M9", 31.000, 324.864], ["M9", 31.000, 326.864], ["M9", 31.000, 328.864], ["M9", 31.000, 330.864], ["M9", 31.000, 332.864], ["M9", 31.000, 334.864], ["M9", 31.000, 336.864], ["M9", 139.000, 320.864], ["M9", 139.000, 322.864], ["M9", 139.000, 324.864], ["M9", 139.000, 326.864], ["M9", 139.000, 328.864], ["M9", 139.000, 330.864], ["M9", 139.000, 332.864], ["M9", 139.000, 334.864], ["M9", 139.000, 336.864], ["M9", 145.000, 320.864], ["M9", 145.000, 322.864], ["M9", 145.000, 324.864], ["M9", 145.000, 326.864], ["M9", 145.000, 328.864], ["M9", 145.000, 330.864], ["M9", 145.000, 332.864], ["M9", 145.000, 334.864], ["M9", 145.000, 336.864], ["M9", 253.000, 320.864], ["M9", 253.000, 322.864], ["M9", 253.000, 324.864], ["M9", 253.000, 326.864], ["M9", 253.000, 328.864], ["M9", 253.000, 330.864], ["M9", 253.000, 332.864], ["M9", 253.000, 334.864], ["M9", 253.000, 336.864], ["M9", 259.000, 320.864], ["M9", 259.000, 322.864], ["M9", 259.000, 324.864], ["M9", 259.000, 326.864], ["M9", 259.000, 328.864], ["M9", 259.000, 330.864], ["M9", 259.000, 332.864], ["M9", 259.000, 334.864], ["M9", 259.000, 336.864], ["M9", 79.000, 371.458], ["M9", 79.000, 373.458], ["M9", 79.000, 375.458], ["M9", 79.000, 377.458], ["M9", 79.000, 379.458], ["M9", 79.000, 381.458], ["M9", 79.000, 383.458], ["M9", 79.000, 385.458], ["M9", 79.000, 387.458], ["M9", 85.000, 371.458], ["M9", 85.000, 373.458], ["M9", 85.000, 375.458], ["M9", 85.000, 377.458], ["M9", 85.000, 379.458], ["M9", 85.000, 381.458], ["M9", 85.000, 383.458], ["M9", 85.000, 385.458], ["M9", 85.000, 387.458], ["M9", 91.000, 371.458], ["M9", 91.000, 373.458], ["M9", 91.000, 375.458], ["M9", 91.000, 377.458], ["M9", 91.000, 379.458], ["M9", 91.000, 381.458], ["M9", 91.000, 383.458], ["M9", 91.000, 385.458], ["M9", 91.000, 387.458], ["M9", 193.000, 371.458], ["M9", 193.000, 373.458], ["M9", 193.000, 375.458], ["M9", 193.000, 377.458], ["M9", 193.000, 379.458], ["M9", 193.000, 381.458], ["M9", 193.000, 383.458], ["M9", 193.000, 385.458], ["M9", 193.000, 387.458], ["M9", 199.000, 371.458], ["M9", 199.000, 373.458], ["M9", 199.000, 375.458], ["M9", 199.000, 377.458], ["M9", 199.000, 379.458], ["M9", 199.000, 381.458], ["M9", 199.000, 383.458], ["M9", 199.000, 385.458], ["M9", 199.000, 387.458], ["M9", 205.000, 371.458], ["M9", 205.000, 373.458], ["M9", 205.000, 375.458], ["M9", 205.000, 377.458], ["M9", 205.000, 379.458], ["M9", 205.000, 381.458], ["M9", 205.000, 383.458], ["M9", 205.000, 385.458], ["M9", 205.000, 387.458], ["M9", 25.000, 422.052], ["M9", 25.000, 424.052], ["M9", 25.000, 426.052], ["M9", 25.000, 428.052], ["M9", 25.000, 430.052], ["M9", 25.000, 432.052], ["M9", 25.000, 434.052], ["M9", 25.000, 436.052], ["M9", 25.000, 438.052], ["M9", 31.000, 422.052], ["M9", 31.000, 424.052], ["M9", 31.000, 426.052], ["M9", 31.000, 428.052], ["M9", 31.000, 430.052], ["M9", 31.000, 432.052], ["M9", 31.000, 434.052], ["M9", 31.000, 436.052], ["M9", 31.000, 438.052], ["M9", 139.000, 422.052], ["M9", 139.000, 424.052], ["M9", 139.000, 426.052], ["M9", 139.000, 428.052], ["M9", 139.000, 430.052], ["M9", 139.000, 432.052], ["M9", 139.000, 434.052], ["M9", 139.000, 436.052], ["M9", 139.000, 438.052], ["M9", 145.000, 422.052], ["M9", 145.000, 424.052], ["M9", 145.000, 426.052], ["M9", 145.000, 428.052], ["M9", 145.000, 430.052], ["M9", 145.000, 432.052], ["M9", 145.000, 434.052], ["M9", 145.000, 436.052], ["M9", 145.000, 438.052], ["M9", 253.000, 422.052], ["M9", 253.000, 424.052], ["M9", 253.000, 426.052], ["M9", 253.000, 428.052], ["M9", 253.000, 430.052], ["M9", 253.000, 432.052], ["M9", 253.000, 434.052], ["M9", 253.000, 436.052], ["M9", 253.000, 438.052], ["M9", 259.000, 422.052], ["M9", 259.000, 424.052], ["M9", 259.000, 426.052], ["M9", 259.000, 428.052], ["M9", 259.000, 430.052], ["M9", 259.000, 432.052], ["M9", 259.000, 434.052], ["M9", 259.000, 436.052], ["M9", 259.000, 438.052], ["M9", 79.000, 472.647], ["M9", 79.000, 474.647], ["M9", 79.000, 476.647], ["M9", 79.000, 478.647], ["M9", 79.000, 480.647], ["M9", 79.000, 482.647], ["M9", 79.000, 484.647], ["M9", 79.000, 486.647], ["M9", 79.000, 488.647], ["M9", 85.000, 472.647], ["M9", 85.000, 474.647], ["M9", 85.000, 476.647], ["M9", 85.000, 478.647], ["M9", 85.000, 480.647], ["M9", 85.000, 482.647], ["M9", 85.000, 484.647], ["M9", 85.000, 486.647], ["M9", 85.000, 488.647], ["M9", 91.000, 472.647], ["M9", 91.000, 474.647], ["M9", 91.000, 476.647], ["M9", 91.000, 478.647], ["M9", 91.000, 480.647], ["M9", 91.000, 482.647], ["M9", 91.000, 484.647], ["M9", 91.000, 486.647], ["M9", 91.000, 488.647], ["M9", 193.000, 472.647], ["M9", 193.000, 474.647], ["M9", 193.000, 476.647], ["M9", 193.000, 478.647], ["M9", 193.000, 480.647], ["M9", 193.000, 482.647], ["M9", 193.000, 484.647], ["M9", 193.000, 486.647], ["M9", 193.000, 488.647], ["M9", 199.000, 472.647], ["M9", 199.000, 474.647], ["M9", 199.000, 476.647], ["M9", 199.000, 478.647], ["M9", 199.000, 480.647], ["M9", 199.000, 482.647], ["M9", 199.000, 484.647], ["M9", 199.000, 486.647], ["M9", 199.000, 488.647], ["M9", 205.000, 472.647], ["M9", 205.000, 474.647], ["M9", 205.000, 476.647], ["M9", 205.000, 478.647], ["M9", 205.000, 480.647], ["M9", 205.000, 482.647], ["M9", 205.000, 484.647], ["M9", 205.000, 486.647], ["M9", 205.000, 488.647]]
sources.VSS = [["M9", 82.000, 17.297], ["M9", 82.000, 19.297], ["M9", 82.000, 21.297], ["M9", 82.000, 23.297], ["M9", 82.000, 25.297], ["M9", 82.000, 27.297], ["M9", 82.000, 29.297], ["M9", 82.000, 31.297], ["M9", 82.000, 33.297], ["M9", 88.000, 17.297], ["M9", 88.000, 19.297], ["M9", 88.000, 21.297], ["M9", 88.000, 23.297], ["M9", 88.000, 25.297], ["M9", 88.000, 27.297], ["M9", 88.000, 29.297], ["M9", 88.000, 31.297], ["M9", 88.000, 33.297], ["M9", 196.000, 17.297], ["M9", 196.000, 19.297], ["M9", 196.000, 21.297], ["M9", 196.000, 23.297], ["M9", 196.000, 25.297], ["M9", 196.000, 27.297], ["M9", 196.000, 29.297], ["M9", 196.000, 31.297], ["M9", 196.000, 33.297], ["M9", 202.000, 17.297], ["M9", 202.000, 19.297], ["M9", 202.000, 21.297], ["M9", 202.000, 23.297], ["M9", 202.000, 25.297], ["M9", 202.000, 27.297], ["M9", 202.000, 29.297], ["M9", 202.000, 31.297], ["M9", 202.000, 33.297], ["M9", 22.000, 67.892], ["M9", 22.000, 69.892], ["M9", 22.000, 71.892], ["M9", 22.000, 73.892], ["M9", 22.000, 75.892], ["M9", 22.000, 77.892], ["M9", 22.000, 79.892], ["M9", 22.000, 81.892], ["M9", 22.000, 83.892], ["M9", 28.000, 67.892], ["M9", 28.000, 69.892], ["M9", 28.000, 71.892], ["M9", 28.000, 73.892], ["M9", 28.000, 75.892], ["M9", 28.000, 77.892], ["M9", 28.000, 79.892], ["M9", 28.000, 81.892], ["M9", 28.000, 83.892], ["M9", 34.000, 67.892], ["M9", 34.000, 69.892], ["M9", 34.000, 71.892], ["M9", 34.000, 73.892], ["M9", 34.000, 75.892], ["M9", 34.000, 77.892], ["M9", 34.000, 79.892], ["M9", 34.000, 81.892], ["M9", 34.000, 83.892], ["M9", 136.000, 67.892], ["M9", 136.000, 69.892], ["M9", 136.000, 71.892], ["M9", 136.000, 73.892], ["M9", 136.000, 75.892], ["M9", 136.000, 77.892], ["M9", 136.000, 79.892], ["M9", 136.000, 81.892], ["M9", 136.000, 83.892], ["M9", 142.000, 67.892], ["M9", 142.000, 69.892], ["M9", 142.000, 71.892], ["M9", 142.000, 73.892], ["M9", 142.000, 75.892], ["M9", 142.000, 77.892], ["M9", 142.000, 79.892], ["M9", 142.000, 81.892], ["M9", 142.000, 83.892], ["M9", 148.000, 67.892], ["M9", 148.000, 69.892], ["M9", 148.000, 71.892], ["M9", 148.000, 73.892], ["M9", 148.000, 75.892], ["M9", 148.000, 77.892], ["M9", 148.000, 79.892], ["M9", 148.000, 81.892], ["M9", 148.000, 83.892], ["M9", 250.000, 67.892], ["M9", 250.000, 69.892], ["M9", 250.000, 71.892], ["M9", 250.000, 73.892], ["M9", 250.000, 75.892], ["M9", 250.000, 77.892], ["M9", 250.000, 79.892], ["M9", 250.000, 81.892], ["M9", 250.000, 83.892], ["M9", 256.000, 67.892], ["M9", 256.000, 69.892], ["M9", 256.000, 71.892], ["M9", 256.000, 73.892], ["M9", 256.000, 75.892], ["M9", 256.000, 77.892], ["M9", 256.000, 79.892], ["M9", 256.000, 81.892], ["M9", 256.000, 83.892], ["M9", 262.000, 67.892], ["M9", 262.000, 69.892], ["M9", 262.000, 71.892], ["M9", 262.000, 73.892], ["M9", 262.000, 75.892], ["M9", 262.000, 77.892], ["M9", 262.000, 79.892], ["M9", 262.000, 81.892], ["M9", 262.000, 83.892], ["M9", 82.000, 118.486], ["M9", 82.000, 120.486], ["M9", 82.000, 122.486], ["M9", 82.000, 124.486], ["M9", 82.000, 126.486], ["M9", 82.000, 128.486], ["M9", 82.000, 130.486], ["M9", 82.000, 132.486], ["M9", 82.000, 134.486], ["M9", 88.000, 118.486], ["M9", 88.000, 120.486], ["M9", 88.000, 122.486], ["M9", 88.000, 124.486], ["M9", 88.000, 126.486], ["M9", 88.000, 128.486], ["M9", 88.000, 130.486], ["M9", 88.000, 132.486], ["M9", 88.000, 134.486], ["M9", 196.000, 118.486], ["M9", 196.000, 120.486], ["M9", 196.000, 122.486], ["M9", 196.000, 124.486], ["M9", 196.000, 126.486], ["M9", 196.000, 128.486], ["M9", 196.000, 130.486], ["M9", 196.000, 132.486], ["M9", 196.000, 134.486], ["M9", 202.000, 118.486], ["M9", 202.000, 120.486], ["M9", 202.000, 122.486], ["M9", 202.000, 124.486], ["M9", 202.000, 126.486], ["M9", 202.000, 128.486], ["M9", 202.000, 130.486], ["M9", 202.000, 132.486], ["M9", 202.000, 134.486], ["M9", 22.000, 169.080], ["M9", 22.000, 171.080], ["M9", 22.000, 173.080], ["M9", 22.000, 175.080], ["M9", 22.000, 177.080], ["M9", 22.000, 179.080], ["M9", 22.000, 181.080], ["M9", 22.000, 183.080], ["M9", 22.000, 185.080], ["M9", 28.000, 169.080], ["M9", 28.000, 171.080], ["M9", 28.000, 173.080], ["M9", 28.000, 175.080], ["M9", 28.000, 177.080], ["M9", 28.000, 179.080], ["M9", 28.000, 181.080], ["M9", 28.000, 183.080], ["M9", 28.000, 185.080], ["M9", 34.000, 169.080], ["M9", 34.000, 171.080], ["M9", 34.000, 173.080], ["M9", 34.000, 175.080], ["M9", 34.000, 177.080], ["M9", 34.000, 179.080], ["M9", 34.000, 181.080], ["M9", 34.000, 183.080], ["M9", 34.000, 185.080], ["M9", 136.000, 169.080], ["M9", 136.000, 171.080], ["M9", 136.000, 173.080], ["M9", 136.000, 175.080], ["M9", 136.000, 177.080], ["M9", 136.000, 179.080], ["M9", 136.000, 181.080], ["M9", 136.000, 183.080], ["M9", 136.000, 185.080], ["M9", 142.000, 169.080], ["M9", 142.000, 171.080], ["M9", 142.000, 173.080], ["M9", 142.000, 175.080], ["M9", 142.000, 177.080], ["M9", 142.000, 179.080], ["M9", 142.000, 181.080], ["M9", 142.000, 183.080], ["M9", 142.000, 185.080], ["M9", 148.000, 169.080], ["M9", 148.000, 171.080], ["M9", 148.000, 173.080], ["M9", 148.000, 175.080], ["M9", 148.000, 177.080], ["M9", 148.000, 179.080], ["M9", 148.000, 181.080], ["M9", 148.000, 183.080], ["M9", 148.000, 185.080], ["M9", 250.000, 169.080], ["M9", 250.000, 171.080], ["M9", 250.000, 173.080], ["M9", 250.000, 175.080], ["M9", 250.000, 177.080], ["M9", 250.000, 179.080], ["M9", 250.000, 181.080], ["M9", 250.000, 183.080], ["M9", 250.000, 185.080], ["M9", 256.000, 169.080], ["M9", 256.000, 171.080], ["M9", 256.000, 173.080], ["M9", 256.000, 175.080], ["M9", 256.000, 177.080], ["M9", 256.000, 179.080], ["M9", 256.000, 181.080], ["M9", 256.000, 183.080], ["M9", 256.000, 185.080], ["M9", 262.000, 169.080], ["M9", 262.000, 171.080], ["M9", 262.000, 173.080], ["M9", 262.000, 175.080], ["M9", 262.000, 177.080], ["M9", 262.000, 179.080], ["M9", 262.000, 181.080], ["M9", 262.000, 183.080], ["M9", 262.000, 185.080], ["M9", 82.000, 219.675], ["M9", 82.000, 221.675], ["M9", 82.000, 223.675], ["M9", 82.000, 225.675], ["M9", 82.000, 227.675], ["M9", 82.000, 229.675], ["M9", 82.000, 231.675], ["M9", 82.000, 233.675], ["M9", 82.000, 235.675], ["M9", 88.000, 219.675], ["M9", 88.000, 221.675], ["M9", 88.000, 223.675], ["M9", 88.000, 225.675], ["M9", 88.000, 227.675], ["M9", 88.000, 229.675], ["M9", 88.000, 231.675], ["M9", 88.000, 233.675], ["M9", 88.000, 235.675], ["M9", 196.000, 219.675], ["M9", 196.000, 221.675], ["M9", 196.000, 223.675], ["M9", 196.000, 225.675], ["M9", 196.000, 227.675], ["M9", 196.000, 229.675], ["M9", 196.000, 231.675], ["M9", 196.000, 233.675], ["M9", 196.000, 235.675], ["M9", 202.000, 219.675], ["M9", 202.000, 221.675], ["M9", 202.000, 223.675], ["M9", 202.000, 225.675], ["M9", 202.000, 227.675], ["M9", 202.000, 229.675], ["M9", 202.000, 231.675], ["M9", 202.000, 233.675], ["M9", 202.000, 235.675], ["M9", 22.000, 270.269], ["M9", 22.000, 272.269], ["M9", 22.000, 274.269], ["M9", 22.000, 276.269], ["M9", 22.000, 278.269], ["M9", 22.000, 280.269], ["M9", 22.000, 282.269], ["M9", 22.000, 284.269], ["M9", 22.000, 286.269], ["M9", 28.000, 270.269], ["M9", 28.000, 272.269], ["M9", 28.000, 274.269], ["M9", 28.000, 276.269], ["M9", 28.000, 278.269], ["M9", 28.000, 280.269], ["M9", 28.000, 282.269], ["M9", 28.000, 284.269], ["M9", 28.000, 286.269], ["M9", 34.000, 270.269], ["M9", 34.000, 272.269], ["M9", 34.000, 274.269], ["M9", 34.000, 276.269], ["M9", 34.000, 278.269], ["M9", 34.000, 280.269], ["M9", 34.000, 282.269], ["M9", 34.000, 284.269], ["M9", 34.000, 286.269], ["M9", 136.000, 270.269], ["M9", 136.000, 272.269], ["M9", 136.000, 274.269], ["M9", 136.000, 276.269], ["M9", 136.000, 278.269], ["M9", 136.000, 280.269], ["M9", 136.000, 282.269], ["M9", 136.000, 284.269], ["M9", 136.000, 286.269], ["M9", 142.000, 270.269], ["M9", 142.000, 272.269], ["M9", 142.000, 274.269], ["M9", 142.000, 276.269], ["M9", 142.000, 278.269], ["M9", 142.000, 280.269], ["M9", 142.000, 282.269], ["M9", 142.000, 284.269], ["M9", 142.000, 286.269], ["M9", 148.000, 270.269], ["M9", 148.000, 272.269], ["M9", 148.000, 274.269], ["M9", 148.000, 276.269], ["M9", 148.000, 278.269], ["M9", 148.000, 280.269], ["M9", 148.000, 282.269], ["M9", 148.000, 284.269], ["M9", 148.000, 286.269], ["M9", 250.000, 270.269], ["M9", 250.000, 272.269], ["M9", 250.000, 274.269], ["M9", 250.000, 276.269], ["M9", 250.000, 278.269], ["M9", 250.000, 280.269], ["M9", 250.000, 282.269], ["M9", 250.000, 284.269], ["M9", 250.000, 286.269], ["M9", 256.000, 270.269], ["M9", 256.000, 272.269], ["M9", 256.000, 274.269], ["M9", 256.000, 276.269], ["M9", 256.000, 278.269], ["M9", 256.000, 280.269], ["M9", 256.000, 282.269], ["M9", 256.000, 284.269], ["M9", 256.000, 286.269], ["M9", 262.000, 270.269], ["M9", 262.000, 272.269], ["M9", 262.000, 274.269], ["M9", 262.000, 276.269], ["M9", 262.000, 278.269], ["M9", 262.000, 280.269], ["M9", 262.000, 282.269], ["M9", 262.000, 284.269], ["M9", 262.000, 286.269], ["M9", 82.000, 320.864], ["M9", 82.000, 322.864], ["M9", 82.000, 324.864], ["M9", 82.000, 326.864], ["M9", 82.000, 328.864], ["M9", 82.000, 330.864], ["M9", 82.000, 332.864], ["M9", 82.000, 334.864], ["M9", 82.000, 336.864], ["M9", 88.000, 320.864], ["M9", 88.000, 322.864], ["M9", 88.000, 324.864], ["M9", 88.000, 326.864], ["M9", 88.000, 328.864], ["M9", 88.000, 330.864], ["M9", 88.000, 332.864], ["M9", 88.000, 334.864], ["M9", 88.000, 336.864], ["M9", 196.000, 320.864], ["M9", 196.000, 322.864], ["M9", 196.000, 324.864], ["M9", 196.000, 326.864], ["M9", 196.000, 328.864], ["M9", 196.000, 330.864], ["M9", 196.000, 332.864], ["M9", 196.000, 334.864], ["M9", 196.000, 336.864], ["M9", 202.000, 320.864], ["M9", 202.000, 322.864], ["M9", 202.000, 324.864], ["M9", 202.000, 326.864], ["M9", 202.000, 328.864], ["M9", 202.000, 330.864], ["M9", 202.000, 332.864], ["M9", 202.000, 334.864], ["M9", 202.000, 336.864], ["M9", 22.000, 371.458], ["M9", 22.000, 373.458], ["M9", 22.000, 375.458], ["M9", 22.000, 377.458], ["M9", 22.000, 379.458], ["M9", 22.000, 381.458], ["M9", 22.000, 383.458], ["M9", 22.000, 385.458], ["M9", 22.000, 387.458], ["M9", 28.000, 371.458], ["M9", 28.000, 373.458], ["M9", 28.000, 375.458], ["M9", 28.000, 377.458], ["M9", 28.000, 379.458], ["M9", 28.000, 381.458], ["M9", 28.000, 383.458], ["M9", 28.000, 385.458], ["M9", 28.000, 387.458], ["M9", 34.000, 371.458], ["M9", 34.000, 373.458], ["M9", 34.000, 375.458], ["M9", 34.000, 377.458], ["M9", 34.000, 379.458], ["M9", 34.000, 381.458], ["M9", 34.000, 383.458], ["M9", 34.000, 385.458], ["M9", 34.000, 387.458], ["M9", 136.000, 371.458], ["M9", 136.000, 373.458], ["M9", 136.000, 375.458], ["M9", 136.000, 377.458], ["M9", 136.000, 379.458], ["M9", 136.000, 381.458], ["M9", 136.000, 383.458], ["M9", 136.000, 385.458], ["M9", 136.000, 387.458], ["M9", 142.000, 371.458], ["M9", 142.000, 373.458], ["M9", 142.000, 375.458], ["M9", 142.000, 377.458], ["M9", 142.000, 379.458], ["M9", 142.000, 381.458], ["M9", 142.000, 383.458], ["M9", 142.000, 385.458], ["M9", 142.000, 387.458], ["M9", 148.000, 371.458], ["M9", 148.000, 373.458], ["M9", 148.000, 375.458], ["M9", 148.000, 377.458], ["M9", 148.000, 379.458], ["M9", 148.000, 381.458], ["M9", 148.000, 383.458], ["M9", 148.000, 385.458], ["M9", 148.000, 387.458], ["M9", 250.000, 371.458], ["M9", 250.000, 373.458], ["M9", 250.000, 375.458], ["M9", 250.000, 377.458], ["M9", 250.000, 379.458], ["M9", 250.000, 381.458], ["M9", 250.000, 383.458], ["M9", 250.000, 385.458], ["M9", 250.000, 387.458], ["M9", 256.000, 371.458], ["M9", 256.000, 373.458], ["M9", 256.000, 375.458], ["M9", 256.000, 377.458], ["M9", 256.000, 379.458], ["M9", 256.000, 381.458], ["M9", 256.000, 383.458], ["M9", 256.000, 385.458], ["M9", 256.000, 387.458], ["M9", 262.000, 371.458], ["M9", 262.000, 373.458], ["M9", 262.000, 375.458], ["M9", 262.000, 377.458], ["M9", 262.000, 379.458], ["M9", 262.000, 381.458], ["M9", 262.000, 383.458], ["M9", 262.000, 385.458], ["M9", 262.000, 387.458], ["M9", 82.000, 422.052], ["M9", 82.000, 424.052], ["M9", 82.000, 426.052], ["M9", 82.000, 428.052], ["M9", 82.000, 430.052], ["M9", 82.000, 432.052], ["M9", 82.000, 434.052], ["M9", 82.000, 436.052], ["M9", 82.000, 438.052], ["M9", 88.000, 422.052], ["M9", 88.000, 424.052], ["M9", 88.000, 426.052], ["M9", 88.000, 428.052], ["M9", 88.000, 430.052], ["M9", 88.000, 432.052], ["M9", 88.000, 434.052], ["M9", 88.000, 436.052], ["M9", 88.000, 438.052], ["M9", 196.000, 422.052], ["M9", 196.000, 424.052], ["M9", 196.000, 426.052], ["M9", 196.000, 428.052], ["M9", 196.000, 430.052], ["M9", 196.000, 432.052], ["M9", 196.000, 434.052], ["M9", 196.000, 436.052], ["M9", 196.000, 438.052], ["M9", 202.000, 422.052], ["M9", 202.000, 424.052], ["M9", 202.000, 426.052], ["M9", 202.000, 428.052], ["M9", 202.000, 430.052], ["M9", 202.000, 432.052], ["M9", 202.000, 434.052], ["M9", 202.000, 436.052], ["M9", 202.000, 438.052], ["M9", 22.000, 472.647], ["M9", 22.000, 474.647], ["M9", 22.000, 476.647], ["M9", 22.000, 478.647], ["M9", 22.000, 480.647], ["M9", 22.000, 482.647], ["M9", 22.000, 484.647], ["M9", 22.000, 486.647], ["M9", 22.000, 488.647], ["M9", 28.000, 472.647], ["M9", 28.000, 474.647], ["M9", 28.000, 476.647], ["M9", 28.000, 478.647], ["M9", 28.000, 480.647], ["M9", 28.000, 482.647], ["M9", 28.000, 484.647], ["M9", 28.000, 486.647], ["M9", 28.000, 488.647], ["M9", 34.000, 472.647], ["M9", 34.000, 474.647], ["M9", 34.000, 476.647], ["M9", 34.000, 478.647], ["M9", 34.000, 480.647], ["M9", 34.000, 482.647], ["M9", 34.000, 484.647], ["M9", 34.000, 486.647], ["M9", 34.000, 488.647], ["M9", 136.000, 472.647], ["M9", 136.000, 474.647], ["M9", 136.000, 476.647], ["M9", 136.000, 478.647], ["M9", 136.000, 480.647], ["M9", 136.000, 482.647], ["M9", 136.000, 484.647], ["M9", 136.000, 486.647], ["M9", 136.000, 488.647], ["M9", 142.000, 472.647], ["M9", 142.000, 474.647], ["M9", 142.000, 476.647], ["M9", 142.000, 478.647], ["M9", 142.000, 480.647], ["M9", 142.000, 482.647], ["M9", 142.000, 484.647], ["M9", 142.000, 486.647], ["M9", 142.000, 488.647], ["M9", 148.000, 472.647], ["M9", 148.000, 474.647], ["M9", 148.000, 476.647], ["M9", 148.000, 478.647], ["M9", 148.000, 480.647], ["M9", 148.000, 482.647], ["M9", 148.000, 484.647], ["M9", 148.000, 486.647], ["M9", 148.000, 488.647], ["M9", 250.000, 472.647], ["M9", 250.000, 474.647], ["M9", 250.000, 476.647], ["M9", 250.000, 478.647], ["M9", 250.000, 480.647], ["M9", 250.000, 482.647], ["M9", 250.000, 484.647], ["M9", 250.000, 486.647], ["M9", 250.000, 488.647], ["M9", 256.000, 472.647], ["M9", 256.000, 474.647], ["M9", 256.000, 476.647], ["M9", 256.000, 478.647], ["M9", 256.000, 480.647], ["M9", 256.000, 482.647], ["M9", 256.000, 484.647], ["M9", 256.000, 486.647], ["M9", 256.000, 488.647], ["M9", 262.000, 472.647], ["M9", 262.000, 474.647], ["M9", 262.000, 476.647], ["M9", 262.000, 478.647], ["M9", 262.000, 480.647], ["M9", 262.000, 482.647], ["M9", 262.000, 484.647], ["M9", 262.000, 486.647], ["M9", 262.000, 488.647]]
