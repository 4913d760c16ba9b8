include = "signoff/minette_dup.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/eco.def"
gds = "$flow/eco.gds"

# functional mode first: it is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit macros with a corrected behavioural model: the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# spill word bits that every format leaves at 0
[[allow]]
what = "constant_output"
names = ["spill_data[184]", "spill_data[185]", "spill_data[186]", "spill_data[187]",
         "spill_data[188]", "spill_data[189]", "spill_data[190]", "spill_data[191]"]
reason = "bits 191:184 of every spill word are 0 in each of the five formats of the interface, so the spill unit stores only bits 183:0 and drives these as 0"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the block reset is asynchronous at the port and synchronized on both edges by two flops"

[power]
workload = "test=workload"

# scan ports, timed in shift mode against the tester's budget
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan data arcs stay timed in func mode whatever scan_en holds
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# functional ports keep their func budgets in shift mode
[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "mark_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "spill_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[timing]
max_delay_ns = 0.3
