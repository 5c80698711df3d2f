include = "signoff/vpf_bank.limits.toml"
design = "designs/vpf_bank.json"

[files]
synth = "build/vpf_bank/results/asap7/vpf_bank/base/1_2_yosys.v"
odb = "build/vpf_bank/results/asap7/vpf_bank/base/6_final.odb"
gds = "build/vpf_bank/results/asap7/vpf_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/vpf_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vpf_bank.sdc"]

# channel ports abut the channel controller (318 ps of 909); the inner edge leaves 60% of the period to the spine
[[timing.port]]
name = "*"
input_pct = [0.0, 34.98]
output_pct = [0.0, 34.98]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "dmd_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "slot_*"
input_pct = [0.0, 60.0]

[[timing.port]]
name = "pf_*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "ret_*"
output_pct = [0.0, 60.0]

[[timing.port]]
name = "evt_*"
output_pct = [0.0, 60.0]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
