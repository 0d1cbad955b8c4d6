include = "signoff/ftc_seq.limits.toml"
design = "designs/ftc_seq.json"

# The database that is judged; CI gives the placed one. A build under
# another root is judged with -D root=build/NAME/seq.
[vars]
stage = "6_final"
root = "build/seq"

[files]
synth = "$root/results/asap7/ftc_seq/base/1_2_yosys.v"
odb = "$root/results/asap7/ftc_seq/base/$stage.odb"
gds = "$root/results/asap7/ftc_seq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ftc_seq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ftc_seq_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/ftc_seq_bist.sdc"]

# Partition budgets: every port is registered inside, and the top takes 70% of the cycle.
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The lanes' RAMs are simulated in the top's bench, where the sequencer is tested.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched by the flow after synthesis"

[power]
mode = "func"

# The fetch request's length field is the window length, 48, for every fetch.
[[allow]]
what = "constant_output"
names = ["fetch_req[14]", "fetch_req[15]", "fetch_req[16]", "fetch_req[17]", "fetch_req[18]", "fetch_req[19]"]
reason = "fetch_req[19:14] is the length field, which is 48 for every fetch (Interface document, section Fetch requests)"

# Windows and merged hits are matched to their probe by their fixed distance
# from issue, and the tags they carry are compared only by assertions.
[[allow]]
what = "unread_input"
names = [
  "win_valid", "win_tag[0]", "win_tag[1]", "win_tag[2]", "win_tag[3]",
  "mhit_valid", "mhit_tag[0]", "mhit_tag[1]", "mhit_tag[2]", "mhit_tag[3]",
  "cfg_addr[7]"
]
reason = "win_valid, win_tag, mhit_valid and mhit_tag are checked against the probe three and nine edges old by assertions only, and the sequencer's tables (16 field selections, 128 rules) decode cfg_addr[6:0]"
