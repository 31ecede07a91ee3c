include = "signoff/acu_slice.limits.toml"
design = "designs/acu_slice.json"

[files]
synth = "build/acu_slice/1_synth.v"
odb = "build/acu_slice_change/6_final.odb"
gds = "build/acu_slice_change/6_final.gds"

# The trial change (eco/acu_slice_trial.change) is routed on M2 and M3, and the
# wiring that it removes lay on M1 to M3, so every layer from V3 up must stay
# as the release left it.
[frozen]
start = "build/acu_slice/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6"]

[[mode]]
name = "func"
sdc = ["constraints/acu_slice_func.sdc", "constraints/acu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acu_slice_shift.sdc", "constraints/acu_slice.sdc"]

# port budgets, split from the top's as written in the constraints; the memory
# channel's count from the mem_clk pin, as the top times them through the view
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

# shift keeps the functional budgets, and scan data gets 5% of its clock's period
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
against = "pin"

[[timing.port]]
name = "mem_rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
against = "pin"

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]

[[timing.port]]
name = "mem_req_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
against = "pin"

[[timing.port]]
name = "mem_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
against = "pin"

# The top's M7 straps, 10.8 um apart, land on every M6 strap of the slice,
# so the slice is fed at those crossings.
[power.sources]
VDD = [
  ["M6", 5.400, 136.437], ["M6", 16.200, 136.437], ["M6", 27.000, 136.437], ["M6", 37.800, 136.437], ["M6", 48.600, 136.437], ["M6", 59.400, 136.437],
  ["M6", 70.200, 136.437], ["M6", 81.000, 136.437], ["M6", 91.800, 136.437], ["M6", 102.600, 136.437], ["M6", 113.400, 136.437], ["M6", 5.400, 131.037],
  ["M6", 16.200, 131.037], ["M6", 27.000, 131.037], ["M6", 37.800, 131.037], ["M6", 48.600, 131.037], ["M6", 59.400, 131.037], ["M6", 70.200, 131.037],
  ["M6", 81.000, 131.037], ["M6", 91.800, 131.037], ["M6", 102.600, 131.037], ["M6", 113.400, 131.037], ["M6", 5.400, 125.637], ["M6", 16.200, 125.637],
  ["M6", 27.000, 125.637], ["M6", 37.800, 125.637], ["M6", 48.600, 125.637], ["M6", 59.400, 125.637], ["M6", 70.200, 125.637], ["M6", 81.000, 125.637],
  ["M6", 91.800, 125.637], ["M6", 102.600, 125.637], ["M6", 113.400, 125.637], ["M6", 5.400, 120.237], ["M6", 16.200, 120.237], ["M6", 27.000, 120.237],
  ["M6", 37.800, 120.237], ["M6", 48.600, 120.237], ["M6", 59.400, 120.237], ["M6", 70.200, 120.237], ["M6", 81.000, 120.237], ["M6", 91.800, 120.237],
  ["M6", 102.600, 120.237], ["M6", 113.400, 120.237], ["M6", 5.400, 114.837], ["M6", 16.200, 114.837], ["M6", 27.000, 114.837], ["M6", 37.800, 114.837],
  ["M6", 48.600, 114.837], ["M6", 59.400, 114.837], ["M6", 70.200, 114.837], ["M6", 81.000, 114.837], ["M6", 91.800, 114.837], ["M6", 102.600, 114.837],
  ["M6", 113.400, 114.837], ["M6", 5.400, 109.437], ["M6", 16.200, 109.437], ["M6", 27.000, 109.437], ["M6", 37.800, 109.437], ["M6", 48.600, 109.437],
  ["M6", 59.400, 109.437], ["M6", 70.200, 109.437], ["M6", 81.000, 109.437], ["M6", 91.800, 109.437], ["M6", 102.600, 109.437], ["M6", 113.400, 109.437],
  ["M6", 5.400, 104.037], ["M6", 16.200, 104.037], ["M6", 27.000, 104.037], ["M6", 37.800, 104.037], ["M6", 48.600, 104.037], ["M6", 59.400, 104.037],
  ["M6", 70.200, 104.037], ["M6", 81.000, 104.037], ["M6", 91.800, 104.037], ["M6", 102.600, 104.037], ["M6", 113.400, 104.037], ["M6", 5.400, 98.637],
  ["M6", 16.200, 98.637], ["M6", 27.000, 98.637], ["M6", 37.800, 98.637], ["M6", 48.600, 98.637], ["M6", 59.400, 98.637], ["M6", 70.200, 98.637],
  ["M6", 81.000, 98.637], ["M6", 91.800, 98.637], ["M6", 102.600, 98.637], ["M6", 113.400, 98.637], ["M6", 5.400, 93.237], ["M6", 16.200, 93.237],
  ["M6", 27.000, 93.237], ["M6", 37.800, 93.237], ["M6", 48.600, 93.237], ["M6", 59.400, 93.237], ["M6", 70.200, 93.237], ["M6", 81.000, 93.237],
  ["M6", 91.800, 93.237], ["M6", 102.600, 93.237], ["M6", 113.400, 93.237], ["M6", 5.400, 87.837], ["M6", 16.200, 87.837], ["M6", 27.000, 87.837],
  ["M6", 37.800, 87.837], ["M6", 48.600, 87.837], ["M6", 59.400, 87.837], ["M6", 70.200, 87.837], ["M6", 81.000, 87.837], ["M6", 91.800, 87.837],
  ["M6", 102.600, 87.837], ["M6", 113.400, 87.837], ["M6", 5.400, 82.437], ["M6", 16.200, 82.437], ["M6", 27.000, 82.437], ["M6", 37.800, 82.437],
  ["M6", 48.600, 82.437], ["M6", 59.400, 82.437], ["M6", 70.200, 82.437], ["M6", 81.000, 82.437], ["M6", 91.800, 82.437], ["M6", 102.600, 82.437],
  ["M6", 113.400, 82.437], ["M6", 5.400, 77.037], ["M6", 16.200, 77.037], ["M6", 27.000, 77.037], ["M6", 37.800, 77.037], ["M6", 48.600, 77.037],
  ["M6", 59.400, 77.037], ["M6", 70.200, 77.037], ["M6", 81.000, 77.037], ["M6", 91.800, 77.037], ["M6", 102.600, 77.037], ["M6", 113.400, 77.037],
  ["M6", 5.400, 71.637], ["M6", 16.200, 71.637], ["M6", 27.000, 71.637], ["M6", 37.800, 71.637], ["M6", 48.600, 71.637], ["M6", 59.400, 71.637],
  ["M6", 70.200, 71.637], ["M6", 81.000, 71.637], ["M6", 91.800, 71.637], ["M6", 102.600, 71.637], ["M6", 113.400, 71.637], ["M6", 5.400, 66.237],
  ["M6", 16.200, 66.237], ["M6", 27.000, 66.237], ["M6", 37.800, 66.237], ["M6", 48.600, 66.237], ["M6", 59.400, 66.237], ["M6", 70.200, 66.237],
  ["M6", 81.000, 66.237], ["M6", 91.800, 66.237], ["M6", 102.600, 66.237], ["M6", 113.400, 66.237], ["M6", 5.400, 60.837], ["M6", 16.200, 60.837],
  ["M6", 27.000, 60.837], ["M6", 37.800, 60.837], ["M6", 48.600, 60.837], ["M6", 59.400, 60.837], ["M6", 70.200, 60.837], ["M6", 81.000, 60.837],
  ["M6", 91.800, 60.837], ["M6", 102.600, 60.837], ["M6", 113.400, 60.837], ["M6", 5.400, 55.437], ["M6", 16.200, 55.437], ["M6", 27.000, 55.437],
  ["M6", 37.800, 55.437], ["M6", 48.600, 55.437], ["M6", 59.400, 55.437], ["M6", 70.200, 55.437], ["M6", 81.000, 55.437], ["M6", 91.800, 55.437],
  ["M6", 102.600, 55.437], ["M6", 113.400, 55.437], ["M6", 5.400, 50.037], ["M6", 16.200, 50.037], ["M6", 27.000, 50.037], ["M6", 37.800, 50.037],
  ["M6", 48.600, 50.037], ["M6", 59.400, 50.037], ["M6", 70.200, 50.037], ["M6", 81.000, 50.037], ["M6", 91.800, 50.037], ["M6", 102.600, 50.037],
  ["M6", 113.400, 50.037], ["M6", 5.400, 44.637], ["M6", 16.200, 44.637], ["M6", 27.000, 44.637], ["M6", 37.800, 44.637], ["M6", 48.600, 44.637],
  ["M6", 59.400, 44.637], ["M6", 70.200, 44.637], ["M6", 81.000, 44.637], ["M6", 91.800, 44.637], ["M6", 102.600, 44.637], ["M6", 113.400, 44.637],
  ["M6", 5.400, 39.237], ["M6", 16.200, 39.237], ["M6", 27.000, 39.237], ["M6", 37.800, 39.237], ["M6", 48.600, 39.237], ["M6", 59.400, 39.237],
  ["M6", 70.200, 39.237], ["M6", 81.000, 39.237], ["M6", 91.800, 39.237], ["M6", 102.600, 39.237], ["M6", 113.400, 39.237], ["M6", 5.400, 33.837],
  ["M6", 16.200, 33.837], ["M6", 27.000, 33.837], ["M6", 37.800, 33.837], ["M6", 48.600, 33.837], ["M6", 59.400, 33.837], ["M6", 70.200, 33.837],
  ["M6", 81.000, 33.837], ["M6", 91.800, 33.837], ["M6", 102.600, 33.837], ["M6", 113.400, 33.837], ["M6", 5.400, 28.437], ["M6", 16.200, 28.437],
  ["M6", 27.000, 28.437], ["M6", 37.800, 28.437], ["M6", 48.600, 28.437], ["M6", 59.400, 28.437], ["M6", 70.200, 28.437], ["M6", 81.000, 28.437],
  ["M6", 91.800, 28.437], ["M6", 102.600, 28.437], ["M6", 113.400, 28.437], ["M6", 5.400, 23.037], ["M6", 16.200, 23.037], ["M6", 27.000, 23.037],
  ["M6", 37.800, 23.037], ["M6", 48.600, 23.037], ["M6", 59.400, 23.037], ["M6", 70.200, 23.037], ["M6", 81.000, 23.037], ["M6", 91.800, 23.037],
  ["M6", 102.600, 23.037], ["M6", 113.400, 23.037], ["M6", 5.400, 17.637], ["M6", 16.200, 17.637], ["M6", 27.000, 17.637], ["M6", 37.800, 17.637],
  ["M6", 48.600, 17.637], ["M6", 59.400, 17.637], ["M6", 70.200, 17.637], ["M6", 81.000, 17.637], ["M6", 91.800, 17.637], ["M6", 102.600, 17.637],
  ["M6", 113.400, 17.637], ["M6", 5.400, 12.237], ["M6", 16.200, 12.237], ["M6", 27.000, 12.237], ["M6", 37.800, 12.237], ["M6", 48.600, 12.237],
  ["M6", 59.400, 12.237], ["M6", 70.200, 12.237], ["M6", 81.000, 12.237], ["M6", 91.800, 12.237], ["M6", 102.600, 12.237], ["M6", 113.400, 12.237],
  ["M6", 5.400, 6.837], ["M6", 16.200, 6.837], ["M6", 27.000, 6.837], ["M6", 37.800, 6.837], ["M6", 48.600, 6.837], ["M6", 59.400, 6.837],
  ["M6", 70.200, 6.837], ["M6", 81.000, 6.837], ["M6", 91.800, 6.837], ["M6", 102.600, 6.837], ["M6", 113.400, 6.837], ["M6", 5.400, 1.437],
  ["M6", 16.200, 1.437], ["M6", 27.000, 1.437], ["M6", 37.800, 1.437], ["M6", 48.600, 1.437], ["M6", 59.400, 1.437], ["M6", 70.200, 1.437],
  ["M6", 81.000, 1.437], ["M6", 91.800, 1.437], ["M6", 102.600, 1.437], ["M6", 113.400, 1.437],
]
VSS = [
  ["M6", 5.400, 136.053], ["M6", 16.200, 136.053], ["M6", 27.000, 136.053], ["M6", 37.800, 136.053], ["M6", 48.600, 136.053], ["M6", 59.400, 136.053],
  ["M6", 70.200, 136.053], ["M6", 81.000, 136.053], ["M6", 91.800, 136.053], ["M6", 102.600, 136.053], ["M6", 113.400, 136.053], ["M6", 5.400, 130.653],
  ["M6", 16.200, 130.653], ["M6", 27.000, 130.653], ["M6", 37.800, 130.653], ["M6", 48.600, 130.653], ["M6", 59.400, 130.653], ["M6", 70.200, 130.653],
  ["M6", 81.000, 130.653], ["M6", 91.800, 130.653], ["M6", 102.600, 130.653], ["M6", 113.400, 130.653], ["M6", 5.400, 125.253], ["M6", 16.200, 125.253],
  ["M6", 27.000, 125.253], ["M6", 37.800, 125.253], ["M6", 48.600, 125.253], ["M6", 59.400, 125.253], ["M6", 70.200, 125.253], ["M6", 81.000, 125.253],
  ["M6", 91.800, 125.253], ["M6", 102.600, 125.253], ["M6", 113.400, 125.253], ["M6", 5.400, 119.853], ["M6", 16.200, 119.853], ["M6", 27.000, 119.853],
  ["M6", 37.800, 119.853], ["M6", 48.600, 119.853], ["M6", 59.400, 119.853], ["M6", 70.200, 119.853], ["M6", 81.000, 119.853], ["M6", 91.800, 119.853],
  ["M6", 102.600, 119.853], ["M6", 113.400, 119.853], ["M6", 5.400, 114.453], ["M6", 16.200, 114.453], ["M6", 27.000, 114.453], ["M6", 37.800, 114.453],
  ["M6", 48.600, 114.453], ["M6", 59.400, 114.453], ["M6", 70.200, 114.453], ["M6", 81.000, 114.453], ["M6", 91.800, 114.453], ["M6", 102.600, 114.453],
  ["M6", 113.400, 114.453], ["M6", 5.400, 109.053], ["M6", 16.200, 109.053], ["M6", 27.000, 109.053], ["M6", 37.800, 109.053], ["M6", 48.600, 109.053],
  ["M6", 59.400, 109.053], ["M6", 70.200, 109.053], ["M6", 81.000, 109.053], ["M6", 91.800, 109.053], ["M6", 102.600, 109.053], ["M6", 113.400, 109.053],
  ["M6", 5.400, 103.653], ["M6", 16.200, 103.653], ["M6", 27.000, 103.653], ["M6", 37.800, 103.653], ["M6", 48.600, 103.653], ["M6", 59.400, 103.653],
  ["M6", 70.200, 103.653], ["M6", 81.000, 103.653], ["M6", 91.800, 103.653], ["M6", 102.600, 103.653], ["M6", 113.400, 103.653], ["M6", 5.400, 98.253],
  ["M6", 16.200, 98.253], ["M6", 27.000, 98.253], ["M6", 37.800, 98.253], ["M6", 48.600, 98.253], ["M6", 59.400, 98.253], ["M6", 70.200, 98.253],
  ["M6", 81.000, 98.253], ["M6", 91.800, 98.253], ["M6", 102.600, 98.253], ["M6", 113.400, 98.253], ["M6", 5.400, 92.853], ["M6", 16.200, 92.853],
  ["M6", 27.000, 92.853], ["M6", 37.800, 92.853], ["M6", 48.600, 92.853], ["M6", 59.400, 92.853], ["M6", 70.200, 92.853], ["M6", 81.000, 92.853],
  ["M6", 91.800, 92.853], ["M6", 102.600, 92.853], ["M6", 113.400, 92.853], ["M6", 5.400, 87.453], ["M6", 16.200, 87.453], ["M6", 27.000, 87.453],
  ["M6", 37.800, 87.453], ["M6", 48.600, 87.453], ["M6", 59.400, 87.453], ["M6", 70.200, 87.453], ["M6", 81.000, 87.453], ["M6", 91.800, 87.453],
  ["M6", 102.600, 87.453], ["M6", 113.400, 87.453], ["M6", 5.400, 82.053], ["M6", 16.200, 82.053], ["M6", 27.000, 82.053], ["M6", 37.800, 82.053],
  ["M6", 48.600, 82.053], ["M6", 59.400, 82.053], ["M6", 70.200, 82.053], ["M6", 81.000, 82.053], ["M6", 91.800, 82.053], ["M6", 102.600, 82.053],
  ["M6", 113.400, 82.053], ["M6", 5.400, 76.653], ["M6", 16.200, 76.653], ["M6", 27.000, 76.653], ["M6", 37.800, 76.653], ["M6", 48.600, 76.653],
  ["M6", 59.400, 76.653], ["M6", 70.200, 76.653], ["M6", 81.000, 76.653], ["M6", 91.800, 76.653], ["M6", 102.600, 76.653], ["M6", 113.400, 76.653],
  ["M6", 5.400, 71.253], ["M6", 16.200, 71.253], ["M6", 27.000, 71.253], ["M6", 37.800, 71.253], ["M6", 48.600, 71.253], ["M6", 59.400, 71.253],
  ["M6", 70.200, 71.253], ["M6", 81.000, 71.253], ["M6", 91.800, 71.253], ["M6", 102.600, 71.253], ["M6", 113.400, 71.253], ["M6", 5.400, 65.853],
  ["M6", 16.200, 65.853], ["M6", 27.000, 65.853], ["M6", 37.800, 65.853], ["M6", 48.600, 65.853], ["M6", 59.400, 65.853], ["M6", 70.200, 65.853],
  ["M6", 81.000, 65.853], ["M6", 91.800, 65.853], ["M6", 102.600, 65.853], ["M6", 113.400, 65.853], ["M6", 5.400, 60.453], ["M6", 16.200, 60.453],
  ["M6", 27.000, 60.453], ["M6", 37.800, 60.453], ["M6", 48.600, 60.453], ["M6", 59.400, 60.453], ["M6", 70.200, 60.453], ["M6", 81.000, 60.453],
  ["M6", 91.800, 60.453], ["M6", 102.600, 60.453], ["M6", 113.400, 60.453], ["M6", 5.400, 55.053], ["M6", 16.200, 55.053], ["M6", 27.000, 55.053],
  ["M6", 37.800, 55.053], ["M6", 48.600, 55.053], ["M6", 59.400, 55.053], ["M6", 70.200, 55.053], ["M6", 81.000, 55.053], ["M6", 91.800, 55.053],
  ["M6", 102.600, 55.053], ["M6", 113.400, 55.053], ["M6", 5.400, 49.653], ["M6", 16.200, 49.653], ["M6", 27.000, 49.653], ["M6", 37.800, 49.653],
  ["M6", 48.600, 49.653], ["M6", 59.400, 49.653], ["M6", 70.200, 49.653], ["M6", 81.000, 49.653], ["M6", 91.800, 49.653], ["M6", 102.600, 49.653],
  ["M6", 113.400, 49.653], ["M6", 5.400, 44.253], ["M6", 16.200, 44.253], ["M6", 27.000, 44.253], ["M6", 37.800, 44.253], ["M6", 48.600, 44.253],
  ["M6", 59.400, 44.253], ["M6", 70.200, 44.253], ["M6", 81.000, 44.253], ["M6", 91.800, 44.253], ["M6", 102.600, 44.253], ["M6", 113.400, 44.253],
  ["M6", 5.400, 38.853], ["M6", 16.200, 38.853], ["M6", 27.000, 38.853], ["M6", 37.800, 38.853], ["M6", 48.600, 38.853], ["M6", 59.400, 38.853],
  ["M6", 70.200, 38.853], ["M6", 81.000, 38.853], ["M6", 91.800, 38.853], ["M6", 102.600, 38.853], ["M6", 113.400, 38.853], ["M6", 5.400, 33.453],
  ["M6", 16.200, 33.453], ["M6", 27.000, 33.453], ["M6", 37.800, 33.453], ["M6", 48.600, 33.453], ["M6", 59.400, 33.453], ["M6", 70.200, 33.453],
  ["M6", 81.000, 33.453], ["M6", 91.800, 33.453], ["M6", 102.600, 33.453], ["M6", 113.400, 33.453], ["M6", 5.400, 28.053], ["M6", 16.200, 28.053],
  ["M6", 27.000, 28.053], ["M6", 37.800, 28.053], ["M6", 48.600, 28.053], ["M6", 59.400, 28.053], ["M6", 70.200, 28.053], ["M6", 81.000, 28.053],
  ["M6", 91.800, 28.053], ["M6", 102.600, 28.053], ["M6", 113.400, 28.053], ["M6", 5.400, 22.653], ["M6", 16.200, 22.653], ["M6", 27.000, 22.653],
  ["M6", 37.800, 22.653], ["M6", 48.600, 22.653], ["M6", 59.400, 22.653], ["M6", 70.200, 22.653], ["M6", 81.000, 22.653], ["M6", 91.800, 22.653],
  ["M6", 102.600, 22.653], ["M6", 113.400, 22.653], ["M6", 5.400, 17.253], ["M6", 16.200, 17.253], ["M6", 27.000, 17.253], ["M6", 37.800, 17.253],
  ["M6", 48.600, 17.253], ["M6", 59.400, 17.253], ["M6", 70.200, 17.253], ["M6", 81.000, 17.253], ["M6", 91.800, 17.253], ["M6", 102.600, 17.253],
  ["M6", 113.400, 17.253], ["M6", 5.400, 11.853], ["M6", 16.200, 11.853], ["M6", 27.000, 11.853], ["M6", 37.800, 11.853], ["M6", 48.600, 11.853],
  ["M6", 59.400, 11.853], ["M6", 70.200, 11.853], ["M6", 81.000, 11.853], ["M6", 91.800, 11.853], ["M6", 102.600, 11.853], ["M6", 113.400, 11.853],
  ["M6", 5.400, 6.453], ["M6", 16.200, 6.453], ["M6", 27.000, 6.453], ["M6", 37.800, 6.453], ["M6", 48.600, 6.453], ["M6", 59.400, 6.453],
  ["M6", 70.200, 6.453], ["M6", 81.000, 6.453], ["M6", 91.800, 6.453], ["M6", 102.600, 6.453], ["M6", 113.400, 6.453], ["M6", 5.400, 1.053],
  ["M6", 16.200, 1.053], ["M6", 27.000, 1.053], ["M6", 37.800, 1.053], ["M6", 48.600, 1.053], ["M6", 59.400, 1.053], ["M6", 70.200, 1.053],
  ["M6", 81.000, 1.053], ["M6", 91.800, 1.053], ["M6", 102.600, 1.053], ["M6", 113.400, 1.053],
]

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
what = "constant_output"
names = ["mem_req_data[121]", "mem_req_data[122]", "mem_req_data[123]", "mem_req_data[124]", "mem_req_data[125]",
         "mem_req_data[126]", "mem_req_data[127]"]
reason = "reserved bits of the memory update, driven low as the interface specifies"

[[allow]]
what = "unread_input"
names = ["in_data[64]", "in_data[65]", "in_data[66]", "in_data[67]", "in_data[68]", "in_data[69]", "in_data[70]", "in_data[71]"]
reason = "the low byte of the word address, which the slice rebuilds from its set, its index and the tag when it builds an update"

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
from = ["u_mem.u_*_fifo.*_gray*", "u_mem.u_*_fifo.*_binary[3]*"]
gated_by = ["u_mem.u_*_fifo.u_*_handshake_sync.q*", "u_mem.u_*_fifo.*_request*"]
reason = "Gray pointers of the update and response FIFOs, whose synchronizers clear with the FIFO's clear handshake; synthesis keeps one register for the top bits of each binary and Gray count, under either name"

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

# the tests that follow another in the design's runs, each alone from reset
# at another seed
[[extra_bench]]
top = "acu_tb"
files = ["rtl/acu.v", "rtl/acu_counters.v", "rtl/acu_csr_port.v", "rtl/acu_csr_registers.v", "rtl/acu_distribution.v",
         "rtl/acu_ingress.v", "rtl/acu_request_queues.v", "rtl/acu_response_collector.v", "rtl/acu_response_fifo.v",
         "rtl/acu_response_skid.v", "rtl/acu_round_robin.v", "tb/acu_tb_pkg.sv", "tb/acu_tb_fabric.sv", "tb/acu_tb.sv"]
plusargs = ["+test=ages +seed=2", "+test=ways +seed=2", "+test=busy +seed=2", "+test=timeout_slots +seed=2"]
