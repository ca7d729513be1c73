# Sign-off of the top level with the four hardened slices
include = "signoff/alpm.limits.toml"
design = "designs/alpm.json"

# The top is synthesized with the slices as hardened blocks, and its layout
# is made from that netlist.
[files]
synth = "build/alpm/hier/netlist.v"
def = "build/alpm/final.def"
gds = "build/alpm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alpm_func.sdc"]
vars = { ALPM_GRADE = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/alpm_shift.sdc"]
vars = { ALPM_GRADE = "1125" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "alpm_slice"
lef = "build/alpm_slice/abstract/alpm_slice.lef"
gds = "build/alpm_slice/final.gds"
lib = { slow = "build/alpm_slice/abstract/alpm_slice.lib", fast = "build/alpm_slice/abstract/alpm_slice_fast.lib", typical = "build/alpm_slice/abstract/alpm_slice_typical.lib" }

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

# APB handshake between the two clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ctrl_enable", "u_core_regs.acknowledge", "u_reset.core_reset_n"]
reason = "request and enable levels into the core, the acknowledge level and the core's reset state back to APB, each through an alpm_sync two-flop synchronizer"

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
reason = "no register has a writable field above bit 10 (DBG_ADDR uses bits 10:0, ERRORS 4:0, CTRL bit 0), so the request carries write data bits 10:0 only"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL ties the top's scan outputs low"

# Each slice draws 24.50 mW on the workload by its own sign-off run, and all
# four pipes run alike. A top run counted the slices at zero in its power and
# IR drop, so the figure is stated here.
[power]
macro_mw = { alpm_slice = 24.50 }
