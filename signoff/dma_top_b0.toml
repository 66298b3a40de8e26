include = ["signoff/dma_top.limits.toml", "signoff/dma_top.bumps.toml"]
design = "designs/dma_top_b0.json"

[files]
synth = "build/synth/dma_top_b0/netlist.v"
def = "build/route/dma_top_b0/dma_top.def"
gds = "build/route/dma_top_b0/dma_top.gds"

# Metal-only respin of the A0 layout: spare connections and M2 and above
# change, nothing else. M1 is held by the GDS XOR (make gds-xor) rather than
# here: every spare input is reached through a new V1 via, whose M1 pad lies
# inside the cell's pin, and a layers entry counts each such via as an M1
# change.
[frozen]
start = "build/route/dma_top/dma_top.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]

# B0's own runs of the top's bench, beside the A0 runs that its design
# description names
[[extra_bench]]
top = "dma_tb"
files = ["build/b0/src/tb/dma_model_pkg.sv", "build/b0/src/tb/dma_bench_pkg.sv", "build/b0/src/tb/dma_tb.sv"]
plusargs = ["+test=b0_priority", "+test=b0_starvation", "+test=b0_hint"]

[[mode]]
name = "func"
sdc = ["constraints/dma_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dma_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The hardened partitions by their routed hand-off views
[[macro]]
name = "dma_engine"
lef = "build/handoff/dma_engine/dma_engine.lef"
gds = "build/route/dma_engine/dma_engine.gds"
lib = { slow = "build/handoff/dma_engine/dma_engine_slow.lib", fast = "build/handoff/dma_engine/dma_engine_fast.lib", typical = "build/handoff/dma_engine/dma_engine_typ.lib" }

[[macro]]
name = "dma_frontend"
lef = "build/handoff/dma_frontend/dma_frontend.lef"
gds = "build/route/dma_frontend/dma_frontend.gds"
lib = { slow = "build/handoff/dma_frontend/dma_frontend_slow.lib", fast = "build/handoff/dma_frontend/dma_frontend_fast.lib", typical = "build/handoff/dma_frontend/dma_frontend_typ.lib" }

# The SRAMs by the kit's LEF, and by a copy of its Liberty without the
# placeholder power tables (make build/views), so that each draws the
# statement of work's figure from [power] alone
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/fakeram7_64x256.sv"]
lib = { typical = "build/views/fakeram7_64x256.lib" }

[[allow]]
what = "constant_output"
names = [
  "mesh_rdreq_addr[0]", "mesh_rdreq_addr[1]", "mesh_rdreq_addr[2]", "mesh_rdreq_addr[3]", "mesh_rdreq_addr[4]", "mesh_rdreq_addr[5]",
  "mesh_wrreq_addr[0]", "mesh_wrreq_addr[1]", "mesh_wrreq_addr[2]", "mesh_wrreq_addr[3]", "mesh_wrreq_addr[4]", "mesh_wrreq_addr[5]",
]
reason = "the mesh ports carry 64-byte line addresses, so address bits 5:0 are always 0"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "the writable fields of the register map (CONTROL bit 0 and WQ_ENABLE bits 7 to 0) lie in the low byte, so write data above bit 7 is ignored"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_reset_sync.stage1"]
reason = "the main reset is asynchronous at its pin and enters its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["regrst_n"]
to = ["u_register_bridge.u_reset_sync.stage1"]
reason = "the register-port reset is asynchronous at its pin and enters its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_level", "u_register_block.acknowledge_level"]
reason = "the register bridge's request and acknowledge levels, each taken through a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.request_address", "u_register_bridge.request_data", "u_register_bridge.request_write"]
to = ["u_register_block.cfg_enable", "u_register_block.cfg_wq_enable", "u_register_block.read_hold", "spare_51_sdfhx1_0"]
reason = "the access is held in regclk flops from before the request level rises until the acknowledge has come back, and the clk side uses it only after the synchronized request level has changed; B0's CONTROL bit 1 is spare_51_sdfhx1_0, the spare flop that the respin connects nearest the register block, loaded by the same strobe"

[[crossing]]
scheme = "qualified"
from = ["u_register_block.read_hold"]
to = ["u_register_bridge.reg_rdata"]
reason = "the read data is held in clk flops before the acknowledge level changes, and the regclk side takes it only after the synchronized acknowledge"

# Bit for bit the partitions' constant-output lists, so a change to either list
# must be made here too. The live bits of these buses are left to the check.
[[crossing]]
scheme = "static"
from = [
  "u_engine*.evt_fault_addr[0]", "u_engine*.evt_fault_addr[1]", "u_engine*.evt_fault_addr[2]", "u_engine*.evt_fault_addr[3]",
  "u_engine*.evt_fault_addr[4]", "u_engine*.evt_fault_addr[5]", "u_engine*.evt_result[1]", "u_engine*.evt_result[2]",
  "u_engine*.evt_result[3]", "u_engine*.evt_result[4]", "u_engine*.evt_result[5]", "u_engine*.evt_result[6]",
  "u_engine*.evt_result[7]", "u_engine*.evt_status[0]", "u_engine*.evt_status[2]", "u_engine*.evt_status[3]",
  "u_engine*.evt_status[4]", "u_engine*.evt_status[5]", "u_engine*.evt_status[6]", "u_engine*.evt_status[7]",
  "u_frontend.fe_evt_bytes[9]", "u_frontend.fe_evt_bytes[10]", "u_frontend.fe_evt_bytes[11]", "u_frontend.fe_evt_bytes[12]",
  "u_frontend.fe_evt_bytes[13]", "u_frontend.fe_evt_bytes[14]", "u_frontend.fe_evt_bytes[15]", "u_frontend.fe_evt_bytes[16]",
  "u_frontend.fe_evt_bytes[17]", "u_frontend.fe_evt_bytes[18]", "u_frontend.fe_evt_bytes[19]", "u_frontend.fe_evt_bytes[20]",
  "u_frontend.fe_evt_bytes[21]", "u_frontend.fe_evt_bytes[22]", "u_frontend.fe_evt_bytes[23]", "u_frontend.fe_evt_bytes[24]",
  "u_frontend.fe_evt_bytes[25]", "u_frontend.fe_evt_bytes[26]", "u_frontend.fe_evt_bytes[27]", "u_frontend.fe_evt_bytes[28]",
  "u_frontend.fe_evt_bytes[29]", "u_frontend.fe_evt_bytes[30]", "u_frontend.fe_evt_bytes[31]", "u_frontend.fe_evt_crc[0]",
  "u_frontend.fe_evt_crc[1]", "u_frontend.fe_evt_crc[2]", "u_frontend.fe_evt_crc[3]", "u_frontend.fe_evt_crc[4]",
  "u_frontend.fe_evt_crc[5]", "u_frontend.fe_evt_crc[6]", "u_frontend.fe_evt_crc[7]", "u_frontend.fe_evt_crc[8]",
  "u_frontend.fe_evt_crc[9]", "u_frontend.fe_evt_crc[10]", "u_frontend.fe_evt_crc[11]", "u_frontend.fe_evt_crc[12]",
  "u_frontend.fe_evt_crc[13]", "u_frontend.fe_evt_crc[14]", "u_frontend.fe_evt_crc[15]", "u_frontend.fe_evt_crc[16]",
  "u_frontend.fe_evt_crc[17]", "u_frontend.fe_evt_crc[18]", "u_frontend.fe_evt_crc[19]", "u_frontend.fe_evt_crc[20]",
  "u_frontend.fe_evt_crc[21]", "u_frontend.fe_evt_crc[22]", "u_frontend.fe_evt_crc[23]", "u_frontend.fe_evt_crc[24]",
  "u_frontend.fe_evt_crc[25]", "u_frontend.fe_evt_crc[26]", "u_frontend.fe_evt_crc[27]", "u_frontend.fe_evt_crc[28]",
  "u_frontend.fe_evt_crc[29]", "u_frontend.fe_evt_crc[30]", "u_frontend.fe_evt_crc[31]", "u_frontend.fe_evt_fault_addr[0]",
  "u_frontend.fe_evt_fault_addr[1]", "u_frontend.fe_evt_fault_addr[2]", "u_frontend.fe_evt_fault_addr[3]", "u_frontend.fe_evt_fault_addr[4]",
  "u_frontend.fe_evt_fault_addr[5]", "u_frontend.fe_evt_record", "u_frontend.fe_evt_result[0]", "u_frontend.fe_evt_result[1]",
  "u_frontend.fe_evt_result[2]", "u_frontend.fe_evt_result[3]", "u_frontend.fe_evt_result[4]", "u_frontend.fe_evt_result[5]",
  "u_frontend.fe_evt_result[6]", "u_frontend.fe_evt_result[7]",
]
reason = "the partitions' constant output bits (listed as constant outputs in their own configurations), which their timing views leave without arcs"

# Boundary budgets of this level, beside the locked ones
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
