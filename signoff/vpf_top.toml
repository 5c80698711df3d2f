include = "signoff/vpf_top.limits.toml"
design = "designs/vpf_top.json"

[files]
synth = "build/vpf_top/results/asap7/vpf_top/base/1_2_yosys.v"
odb = "build/vpf_top/results/asap7/vpf_top/base/6_final.odb"
gds = "build/vpf_top/results/asap7/vpf_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/vpf_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/vpf_top.sdc"]

# ports outside the locked groups (scan, reset, clocks) keep half the period outside
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "vpf_bank"
lef = "build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank.lef"
gds = "build/vpf_bank/results/asap7/vpf_bank/base/6_final.gds"
lib = { slow = "build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank_slow.lib", typical = "build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank_typical.lib", fast = "build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
