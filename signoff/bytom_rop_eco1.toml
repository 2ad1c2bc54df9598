include = ["signoff/bytom_rop_eco1.limits.toml", "flow/bytom_rop/bump_sources.toml"]
design = "build/eco1/design.json"
patience = 4

# The partition as the top reads it; CI points these at the placed partition's views.
[vars]
bank_views = "build/rop_bank/views"
bank_gds = "build/rop_bank/results/asap7/rop_bank/base/6_final.gds"

# The patched RTL synthesized by the base's synthesis commands, against which equivalence judges
# the ECO's netlist.
[files]
synth = "build/eco1/synth/bytom_rop.v"
def = "build/bytom_rop/results/asap7/bytom_rop/eco1/6_final.def"
gds = "build/bytom_rop/results/asap7/bytom_rop/eco1/6_final.gds"

# ECO 1 is made in metal on the signed-off base, so every cell keeps its master and place, fill
# included. The spares' pins lie on M1 and are reached through VIA12, which the check counts on
# M1, and the router may move neighbouring signal wires anywhere on M2 to M7. M8 and M9 carry
# only the supply grid, which the change must leave as it is.
[frozen]
start = "build/bytom_rop/results/asap7/bytom_rop/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]
reason = "a metal-only change on the signed-off base top: spare cells are joined by signal wires on M1 to M7"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/bytom_rop/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bytom_rop/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "rop_bank"
lef = "$bank_views/rop_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/rop_bank_slow.lib", typical = "$bank_views/rop_bank_typical.lib", fast = "$bank_views/rop_bank_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the external reset is asynchronous to clk and is sampled as data by a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement, and each partition's scan inputs are rewired from the top's scan ports to the last top flop of their chain, which the partition ignores while scan_en is 0. After the clock tree the top flops of each chain segment are ordered by clock tap, then by leaf clock with the latest leaf first, then by position"

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S TABLE
# The scan ports feed only scan flops, so in func mode they carry a token budget of 10 ps that
# keeps their paths timed while scan_en is left free in the flow.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.010]
output_ns = [0.0, 0.010]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "frag_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tex_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "tex_out_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[allow]]
what = "unread_input"
names = ["frag_data[76]", "frag_data[77]", "frag_data[78]", "frag_data[79]", "frag_data[80]", "frag_data[81]", "frag_data[82]", "frag_data[83]", "frag_data[84]", "frag_data[85]", "frag_data[86]", "frag_data[87]", "frag_data[88]", "frag_data[89]", "frag_data[90]", "frag_data[91]", "frag_data[92]", "frag_data[93]"]
reason = "bits 93 to 76 of a packet are reserved for every kind and ignored, as the interface note states"
