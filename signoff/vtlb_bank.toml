include = "signoff/vtlb_bank.limits.toml"
design = "designs/vtlb_bank.json"

[files]
synth = "build/vtlb_bank/1_synth.v"
odb = "build/vtlb_bank/6_final.odb"
gds = "build/vtlb_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vtlb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtlb_bank.shift.sdc"]

# Port budgets of the partition, from the mean clock arrival at the port
# registers: of each 1 ns cycle the spine takes 770 ps of an input and 600 ps
# of an output, the bank the rest
[[timing.port]]
name = "*"
input_ns = [0.0, 0.770]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eight chains after global placement; scan_out is tied low in the RTL"

# Lockup latches where a chain passes between clock branches
[[allow]]
what = "latch"
names = ["*_scan_lockup"]
reason = "lockup latches of the scan chains, transparent while the branch the chain leaves is low"
