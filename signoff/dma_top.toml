include = ["signoff/dma_top.limits.toml", "signoff/dma_top.bumps.toml"]
design = "designs/dma_top.json"

[files]
synth = "build/synth/dma_top/netlist.v"
def = "build/route/dma_top/dma_top.def"
gds = "build/route/dma_top/dma_top.gds"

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
gds = "build/handoff/dma_engine/dma_engine.gds"
lib = { slow = "build/handoff/dma_engine/dma_engine_slow.lib", fast = "build/handoff/dma_engine/dma_engine_fast.lib" }

[[macro]]
name = "dma_frontend"
lef = "build/handoff/dma_frontend/dma_frontend.lef"
gds = "build/handoff/dma_frontend/dma_frontend.gds"
lib = { slow = "build/handoff/dma_frontend/dma_frontend_slow.lib", fast = "build/handoff/dma_frontend/dma_frontend_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/mem/fakeram7_64x256.sv"]

[[allow]]
what = "constant_output"
names = [
  "mesh_rdreq_addr[0]", "mesh_rdreq_addr[1]", "mesh_rdreq_addr[2]", "mesh_rdreq_addr[3]", "mesh_rdreq_addr[4]", "mesh_rdreq_addr[5]",
  "mesh_wrreq_addr[0]", "mesh_wrreq_addr[1]", "mesh_wrreq_addr[2]", "mesh_wrreq_addr[3]", "mesh_wrreq_addr[4]", "mesh_wrreq_addr[5]",
]
reason = "the mesh ports carry 64-byte line addresses, so address bits 5:0 are always 0"

# Boundary budgets of this level, beside the locked ones
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
