# Sign-off of the slice partition
include = "signoff/alpm_slice.limits.toml"
design = "designs/alpm_slice.json"

[files]
synth = "build/alpm_slice/synth/netlist.v"
def = "build/alpm_slice/final.def"
gds = "build/alpm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alpm_slice_func.sdc"]
vars = { ALPM_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/alpm_slice_shift.sdc"]
vars = { ALPM_GRADE = "1125" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Only the top has this one; the slice's testbench builds the whole block.
[[macro]]
name = "fakeram_32x46"

# Slice ports
# Setup budgets from the specification's port budgets. Hold budgets, the
# first figures, from the specification's slice port budgets: the earliest
# arrival that the top gives each group at the fast corner in flat timing,
# less 15 ps, counted from the mean clock arrival at the slice's registers.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [-0.020, 0.500]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [-0.005, 0.500]

[[timing.port]]
name = ["bc_line_data*"]
modes = ["func"]
input_ns = [0.045, 0.350]

[[timing.port]]
name = ["bc_pivot_data*"]
modes = ["func"]
input_ns = [0.050, 0.350]

[[timing.port]]
name = ["bc_line_addr*", "bc_line_mem*", "bc_line_we", "bc_pivot_index*", "bc_pivot_we"]
modes = ["func"]
input_ns = [0.065, 0.350]

[[timing.port]]
name = ["hz_tag*"]
modes = ["func"]
input_ns = [0.075, 0.350]

[[timing.port]]
name = ["hz_conflict"]
modes = ["func"]
output_ns = [0.040, 0.550]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.070, 0.400]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.035, 0.2667]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.040, 0.2667]

# Shift mode: every port gets 30% of the shift period; the hold budgets are
# those of the functional mode, with scan_en's own.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.075, 3.000]
output_ns = [0.040, 3.000]

[[timing.port]]
name = ["req_*"]
modes = ["shift"]
input_ns = [-0.020, 3.000]

[[timing.port]]
name = ["rsp_*"]
modes = ["shift"]
output_ns = [-0.005, 3.000]

[[timing.port]]
name = ["bc_line_data*"]
modes = ["shift"]
input_ns = [0.045, 3.000]

[[timing.port]]
name = ["bc_pivot_data*"]
modes = ["shift"]
input_ns = [0.050, 3.000]

[[timing.port]]
name = ["bc_line_addr*", "bc_line_mem*", "bc_line_we", "bc_pivot_index*", "bc_pivot_we"]
modes = ["shift"]
input_ns = [0.065, 3.000]

[[timing.port]]
name = ["hz_tag*"]
modes = ["shift"]
input_ns = [0.075, 3.000]

[[timing.port]]
name = ["hz_conflict"]
modes = ["shift"]
output_ns = [0.040, 3.000]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.070, 3.000]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.035, 3.000]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.055, 3.000]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.040, 3.000]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties scan_out low"
