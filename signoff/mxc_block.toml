# modes, macros, scan, port drivers and crossings of the block, which the main configuration and that of an
# engineering change both include
kind = "block"

[[mode]]
name = "func"
sdc = ["constraints/mxc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxc_shift.sdc"]

# kit macros, simulated by the project's own models: the kit ships an empty stub or a model that ORs writes. The
# stash bank's entry stands in each level's configuration, since its abstract differs between the levels.
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# the scan ports, and every port in shift; a neighbour's BUFx4 drives each input and its port register loads each
# output with about 3 fF
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into sixteen chains after global placement"

# the specification ignores bits 1 and 0 of the byte address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word accesses; the interface specification ignores bits 1 and 0 of apb_paddr"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.acknowledge", "u_apb_regs.core_ready"]
reason = "four-phase request and acknowledge between the APB and core sides, and the core's out-of-reset status, each a level held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_index", "u_apb_regs.hold_write", "u_apb_regs.hold_wdata"]
reason = "register index, direction and write data are loaded before the request rises and held until the acknowledge returns; the core uses them only once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata"]
reason = "read data is loaded before the acknowledge rises and held until the request falls; the APB side takes it only once its synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by the core reset synchronizer for assertion and release"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset pin, sampled by the APB reset synchronizer for assertion and release"
