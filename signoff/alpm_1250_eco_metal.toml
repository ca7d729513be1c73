# Sign-off of the write-error fix on the late-change revision top (1.25 GHz grade): spare
# gates rewired in metal on the routed alpm_1250_eco layout, every base layer frozen
include = "signoff/alpm_1250.limits.toml"
design = "designs/alpm_1250_eco_metal.json"

# The patched top is synthesized with the slices as hardened blocks for the
# equivalence, and the layout is the start's final database with the fix
# made by the scripted metal-fix stage (flow/top/metal_fix.tcl).
[files]
synth = "build/alpm_1250_eco_metal/hier/netlist.v"
def = "build/alpm_1250_eco_metal/final.def"
gds = "build/alpm_1250_eco_metal/final.gds"

# The new CTRL bit crosses to the core like ENABLE, and its bound is read
# after each mode's own constraints.
[[mode]]
name = "func"
sdc = ["constraints/alpm_func.sdc", "constraints/alpm_eco_crossings.sdc"]
vars = { ALPM_GRADE = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/alpm_shift.sdc", "constraints/alpm_eco_crossings.sdc"]
vars = { ALPM_GRADE = "1250" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "alpm_slice"
lef = "build/alpm_slice_1250/abstract/alpm_slice.lef"
gds = "build/alpm_slice_1250/final.gds"
lib = { slow = "build/alpm_slice_1250/abstract/alpm_slice.lib", fast = "build/alpm_slice_1250/abstract/alpm_slice_fast.lib", typical = "build/alpm_slice_1250/abstract/alpm_slice_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken through its own two-flop synchronizer"

# In shift mode scan_en is free, so the same reset inputs are timed there too.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
to = ["u_reset.u_core_reset_sync.u_sync.stage1", "u_reset.u_apb_reset_sync.u_sync.stage1"]
modes = ["shift"]
reason = "the test controller holds both resets inactive while it shifts; an assertion still enters only its own two-flop synchronizer, as in functional mode"

# APB handshake and control levels between the two clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ctrl_enable", "u_apb.ctrl_idle_commit", "u_core_regs.acknowledge", "u_reset.core_reset_n"]
reason = "request, enable and idle-commit levels into the core, the acknowledge level and the core's reset state back to APB, each through an alpm_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_word", "u_apb.request_write", "u_apb.request_wdata"]
reason = "loaded with the request and held until the acknowledge returns, so the core samples them only after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data", "u_core_regs.response_error"]
reason = "loaded before the acknowledge rises and held until the request falls, so the APB side samples them only after its synchronized acknowledge has risen"

# Ports that the register map leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 10 (DBG_ADDR uses bits 10:0, ERRORS 4:0, CTRL bits 1:0), so the request carries write data bits 10:0 only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties the top's scan outputs low"

# The fix rewires spare gates only: every base layer (cells, places, fill)
# stays as in the start layout, as do the ports, pins, outline and clock tree,
# and so do M6 and M7, where the grid and the clock trunk run, with the vias
# that reach them. The start is the revision's DEF, since its database is
# written by the router in a later schema than the sign-off tools read.
[frozen]
start = "build/alpm_1250_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7"]
reason = "a metal-only fix: spare gates are rewired on M1 to M5, and no cell is added, moved or resized"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0

# Each slice draws 26.25 mW on the workload by its own sign-off run at 800 ps,
# and all four pipes run alike. A top run counts the slices at zero in its power
# and IR drop unless the figure is stated here.
[power]
macro_mw = { alpm_slice = 26.25 }
to_ns = "workload_end_ns"
