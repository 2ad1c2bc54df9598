include = "signoff/rop_bank.limits.toml"
design = "designs/rop_bank.json"
patience = 2

[files]
synth = "build/rop_bank/synth/rop_bank.v"
def = "build/rop_bank/results/asap7/rop_bank/base/6_final.def"
gds = "build/rop_bank/results/asap7/rop_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rop_bank/func.sdc", "constraints/rop_bank/rop_bank.sdc", "constraints/rop_bank/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rop_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# PORT BUDGETS
# Every partition port is registered on both sides. The top keeps 600 ps of each crossing path
# for the wire across the mouth, and the minimum delays carry the 15 ps by which a top register
# may be clocked from the partition's mean arrival and 15 ps of clock variation below the top's
# trunk (constraints/rop_bank/budgets.sdc and shift.sdc).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.030, 0.600]
output_ns = [-0.030, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.030, 2.0]
output_ns = [-0.030, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# In shift each scan output runs straight to a top scan port, whose own 2 ns budget comes on top
# of the wire across the spine, so the top keeps 3 ns of these paths. A scan input comes from a
# top flop beside the partition.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.030, 3.0]
output_ns = [-0.030, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement. After the clock tree each chain is ordered by leaf clock, latest leaf first, and by position within a leaf"
