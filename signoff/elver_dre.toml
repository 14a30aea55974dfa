# Elver-DRE top level
include = "signoff/elver_dre.limits.toml"
design = "designs/elver_dre.json"

[vars]
lane = "build/vault_lane"

[files]
synth = "build/elver_dre/1_synth.v"
odb = "build/elver_dre/6_final.odb"
gds = "build/elver_dre/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/elver_dre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elver_dre.shift.sdc"]

# Descriptor queue
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["macros/fakeram7_64x256.sv"]

# Register files inside each lane
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/kit/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.sv"]

# Hardened lane, eight instances
[[macro]]
name = "vault_lane"
lef = "$lane/vault_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/vault_lane_SS.lib", typical = "$lane/vault_lane_TT.lib", fast = "$lane/vault_lane_FF.lib" }

# Driver and load of every pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift budgets: half of the scan period outside
[[timing.port]]
name = ["apb_*", "desc_*", "lock_*", "vault*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.040, 5.0]
output_ns = [0.040, 5.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "prst_n"]
modes = ["func"]
reason = "raw core and APB resets, each synchronized by two flops in its own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "prst_n"]
modes = ["shift"]
reason = "raw core and APB resets, synchronized by two flops that the scan clock drives in shift"

[[crossing]]
scheme = "other"
from = ["u_lane*scan_out"]
modes = ["shift"]
reason = "chain ends of the lanes go straight to the top's pins, and each lane's own shift run times its chains"

[[crossing]]
scheme = "other"
from = ["vrst*_n"]
modes = ["func"]
reason = "raw vault resets go straight to the synchronizer inside each lane, which the lane's own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_control*u_apb_bridge*req_toggle", "u_control*u_apb_bridge*link_req", "u_control*u_registers*ack_toggle", "u_control*u_registers*link_echo"]
reason = "request and acknowledge toggles of the APB handshake and the levels of its reset coupling"

[[crossing]]
scheme = "qualified"
from = ["u_control*u_apb_bridge*req_write", "u_control*u_apb_bridge*req_addr", "u_control*u_apb_bridge*req_wdata", "u_control*u_registers*rsp_rdata", "u_control*u_registers*rsp_error"]
reason = "APB request and response held from before their toggle until the answer; each side loads them on the synchronized toggle"

# Scan flops and chain ends come from the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched by placement"
