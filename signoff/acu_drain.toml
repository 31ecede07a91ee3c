include = "signoff/acu.limits.toml"
design = "designs/acu_drain.json"

[files]
synth = "build/acu_drain/1_synth.v"
odb = "build/acu_change/6_final.odb"
gds = "build/acu_change/6_final.gds"

# A net that gains or loses a pin loses all of its wiring, so the layers kept
# are those that neither the removed nor the new wiring of any changed net
# touches. The change's stage report lists both for every changed net.
[frozen]
start = "build/acu/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]

[[mode]]
name = "func"
sdc = ["constraints/acu_func.sdc", "constraints/acu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acu_shift.sdc", "constraints/acu.sdc"]

# shift keeps the functional budgets, and scan data gets 5% of its clock's period
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "mem*_req_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mem*_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

[[macro]]
name = "acu_slice"
lef = "build/acu_slice/acu_slice.lef"
gds = "build/acu_slice/6_final.gds"
lib = { slow = "build/acu_slice/acu_slice_SS.lib", typical = "build/acu_slice/acu_slice_TT.lib", fast = "build/acu_slice/acu_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[allow]]
what = "unread_input"
names = ["req_data[153]", "req_data[154]", "req_data[155]", "req_data[156]", "req_data[157]", "req_data[158]", "req_data[159]"]
reason = "reserved request bits, which the interface specifies as ignored"

[[allow]]
what = "unread_input"
names = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "write data above bit 7, which no register takes: CONTROL, TIMEOUT and DRAIN are the only writable fields, in bits 7:0"

[[allow]]
what = "constant_output"
names = ["mem0_req_data[121]", "mem0_req_data[122]", "mem0_req_data[123]", "mem0_req_data[124]", "mem0_req_data[125]", "mem0_req_data[126]", "mem0_req_data[127]", "mem1_req_data[121]", "mem1_req_data[122]", "mem1_req_data[123]", "mem1_req_data[124]", "mem1_req_data[125]", "mem1_req_data[126]", "mem1_req_data[127]", "mem2_req_data[121]", "mem2_req_data[122]", "mem2_req_data[123]", "mem2_req_data[124]", "mem2_req_data[125]", "mem2_req_data[126]", "mem2_req_data[127]", "mem3_req_data[121]", "mem3_req_data[122]", "mem3_req_data[123]", "mem3_req_data[124]", "mem3_req_data[125]", "mem3_req_data[126]", "mem3_req_data[127]", "mem4_req_data[121]", "mem4_req_data[122]", "mem4_req_data[123]", "mem4_req_data[124]", "mem4_req_data[125]", "mem4_req_data[126]", "mem4_req_data[127]", "mem5_req_data[121]", "mem5_req_data[122]", "mem5_req_data[123]", "mem5_req_data[124]", "mem5_req_data[125]", "mem5_req_data[126]", "mem5_req_data[127]", "mem6_req_data[121]", "mem6_req_data[122]", "mem6_req_data[123]", "mem6_req_data[124]", "mem6_req_data[125]", "mem6_req_data[126]", "mem6_req_data[127]", "mem7_req_data[121]", "mem7_req_data[122]", "mem7_req_data[123]", "mem7_req_data[124]", "mem7_req_data[125]", "mem7_req_data[126]", "mem7_req_data[127]"]
reason = "reserved bits of each memory update, driven low by the slices as the interface specifies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops in the floorplan and are stitched by location after global placement"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mem_rst_n"]
to = ["u_slice*.core_rst_n", "u_slice*.mem_rst_n"]
reason = "raw resets passed straight to the slices, which synchronize them in each clock inside; the slice's own crossings check holds that"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "raw reset pins, synchronized by two flops in each clock of the top that uses them"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_port.cross_request*", "u_csr_registers.cross_acknowledge*"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_csr_port.cross_write*", "u_csr_port.cross_address*", "u_csr_port.cross_wdata*", "u_csr_registers.cross_rdata*"]
reason = "access and read data held stable from before the level that announces them until after its answer"

# the fourth random seed, which the design's twelve runs leave out, and the
# tests that follow another there, each alone from reset at another seed
[[extra_bench]]
top = "acu_tb"
files = ["build/acu_drain/src/tb/acu_tb_pkg.sv", "build/acu_drain/src/tb/acu_tb_fabric.sv", "build/acu_drain/src/tb/acu_tb.sv"]
plusargs = ["+test=random +seed=4", "+test=ages +seed=2", "+test=ways +seed=2", "+test=busy +seed=2",
            "+test=timeout_slots +seed=2"]

# the change's own targets: no cell touched, and 10 ps of setup at SS and of
# hold at FF in both modes, port paths included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
