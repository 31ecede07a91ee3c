include = "signoff/acu_slice.limits.toml"
design = "designs/acu_slice.json"

[files]
synth = "build/acu_slice/1_synth.v"
odb = "build/acu_slice/6_final.odb"
gds = "build/acu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acu_slice_func.sdc", "constraints/acu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acu_slice_shift.sdc", "constraints/acu_slice.sdc"]

# port budgets, split from the top's as written in the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "slice_index*"
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.7]

# shift keeps the functional budgets, and scan data gets the tighter of its clocks' budgets
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "slice_index*"
modes = ["shift"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "mem_req_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "mem_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "mem_req_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "mem_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops in the floorplan and are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
reason = "raw reset pins, synchronized by two flops in each clock that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem.u_update_fifo.write_gray*", "u_mem.u_update_fifo.read_gray*", "u_mem.u_response_fifo.write_gray*", "u_mem.u_response_fifo.read_gray*"]
reason = "Gray pointers of the update and response FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem.u_*_fifo.*_request*", "u_mem.u_*_fifo.*_ack*"]
reason = "four-phase clear request and acknowledge of each FIFO, so that both sides clear their pointers together"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem.down_request*", "chan_ack*"]
reason = "chan_down and chan_ack, a level handshake between the memory and core sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_mem.response_stored*"]
reason = "stored-response level that opens the core clock gate"

[[crossing]]
scheme = "qualified"
from = ["u_mem.u_update_fifo.storage*", "u_mem.u_response_fifo.storage*"]
reason = "FIFO words, read only after their Gray pointer has passed its synchronizer"
