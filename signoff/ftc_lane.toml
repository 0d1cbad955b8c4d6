include = "signoff/ftc_lane.limits.toml"
design = "designs/ftc_lane.json"

# The database that is judged; CI gives the placed one. A build under
# another root is judged with -D root=build/NAME/lane.
[vars]
stage = "6_final"
root = "build/lane"

[files]
synth = "$root/results/asap7/ftc_lane/base/1_2_yosys.v"
odb = "$root/results/asap7/ftc_lane/base/$stage.odb"
gds = "$root/results/asap7/ftc_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ftc_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ftc_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/ftc_lane_bist.sdc"]

# Partition budgets: every port is registered inside, and the top takes 70% of the cycle.
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The sequencer's RAMs are simulated in the top's bench, where the lane is tested.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The lane compares window bytes 0 to 42 only, so bytes 43 to 47 of the
# broadcast window arrive unread.
[[allow]]
what = "unread_input"
names = [
  "win_data[344]", "win_data[345]", "win_data[346]", "win_data[347]", "win_data[348]",
  "win_data[349]", "win_data[350]", "win_data[351]", "win_data[352]", "win_data[353]",
  "win_data[354]", "win_data[355]", "win_data[356]", "win_data[357]", "win_data[358]",
  "win_data[359]", "win_data[360]", "win_data[361]", "win_data[362]", "win_data[363]",
  "win_data[364]", "win_data[365]", "win_data[366]", "win_data[367]", "win_data[368]",
  "win_data[369]", "win_data[370]", "win_data[371]", "win_data[372]", "win_data[373]",
  "win_data[374]", "win_data[375]", "win_data[376]", "win_data[377]", "win_data[378]",
  "win_data[379]", "win_data[380]", "win_data[381]", "win_data[382]", "win_data[383]"
]
reason = "ANCHOR_SPAN = 32 compares window bytes 0 to 42, and the top broadcasts all 48 bytes to the lanes and the sequencer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by the flow after synthesis"

[power]
mode = "func"
