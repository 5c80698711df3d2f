include = "signoff/vpf_bank.limits.toml"
design = "designs/vpf_bank.json"

# the flow's build folder
[vars]
build = "build"

[files]
synth = "$build/vpf_bank/results/asap7/vpf_bank/base/1_2_yosys.v"
odb = "$build/vpf_bank/results/asap7/vpf_bank/base/6_final.odb"
gds = "$build/vpf_bank/results/asap7/vpf_bank/base/6_final.gds"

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

# The top's M7 straps, 10.8 um apart for each rail, land on the bank's M6 straps, so each crossing is a feed point.
[power]
sources.VDD = [
    ["M6", 5.4, 1.977], ["M6", 16.2, 1.977], ["M6", 27.0, 1.977], ["M6", 37.8, 1.977], ["M6", 48.6, 1.977], ["M6", 59.4, 1.977],
    ["M6", 70.2, 1.977], ["M6", 81.0, 1.977], ["M6", 91.8, 1.977], ["M6", 102.6, 1.977], ["M6", 113.4, 1.977], ["M6", 124.2, 1.977],
    ["M6", 135.0, 1.977], ["M6", 5.4, 7.377], ["M6", 16.2, 7.377], ["M6", 27.0, 7.377], ["M6", 37.8, 7.377], ["M6", 48.6, 7.377],
    ["M6", 59.4, 7.377], ["M6", 70.2, 7.377], ["M6", 81.0, 7.377], ["M6", 91.8, 7.377], ["M6", 102.6, 7.377], ["M6", 113.4, 7.377],
    ["M6", 124.2, 7.377], ["M6", 135.0, 7.377], ["M6", 5.4, 12.777], ["M6", 16.2, 12.777], ["M6", 27.0, 12.777], ["M6", 37.8, 12.777],
    ["M6", 48.6, 12.777], ["M6", 59.4, 12.777], ["M6", 70.2, 12.777], ["M6", 81.0, 12.777], ["M6", 91.8, 12.777], ["M6", 102.6, 12.777],
    ["M6", 113.4, 12.777], ["M6", 124.2, 12.777], ["M6", 135.0, 12.777], ["M6", 5.4, 18.177], ["M6", 16.2, 18.177], ["M6", 27.0, 18.177],
    ["M6", 37.8, 18.177], ["M6", 48.6, 18.177], ["M6", 59.4, 18.177], ["M6", 70.2, 18.177], ["M6", 81.0, 18.177], ["M6", 91.8, 18.177],
    ["M6", 102.6, 18.177], ["M6", 113.4, 18.177], ["M6", 124.2, 18.177], ["M6", 135.0, 18.177], ["M6", 5.4, 23.577], ["M6", 16.2, 23.577],
    ["M6", 27.0, 23.577], ["M6", 37.8, 23.577], ["M6", 48.6, 23.577], ["M6", 59.4, 23.577], ["M6", 70.2, 23.577], ["M6", 81.0, 23.577],
    ["M6", 91.8, 23.577], ["M6", 102.6, 23.577], ["M6", 113.4, 23.577], ["M6", 124.2, 23.577], ["M6", 135.0, 23.577], ["M6", 5.4, 28.977],
    ["M6", 16.2, 28.977], ["M6", 27.0, 28.977], ["M6", 37.8, 28.977], ["M6", 48.6, 28.977], ["M6", 59.4, 28.977], ["M6", 70.2, 28.977],
    ["M6", 81.0, 28.977], ["M6", 91.8, 28.977], ["M6", 102.6, 28.977], ["M6", 113.4, 28.977], ["M6", 124.2, 28.977], ["M6", 135.0, 28.977],
    ["M6", 5.4, 34.377], ["M6", 16.2, 34.377], ["M6", 27.0, 34.377], ["M6", 37.8, 34.377], ["M6", 48.6, 34.377], ["M6", 59.4, 34.377],
    ["M6", 70.2, 34.377], ["M6", 81.0, 34.377], ["M6", 91.8, 34.377], ["M6", 102.6, 34.377], ["M6", 113.4, 34.377], ["M6", 124.2, 34.377],
    ["M6", 135.0, 34.377], ["M6", 5.4, 39.777], ["M6", 16.2, 39.777], ["M6", 27.0, 39.777], ["M6", 37.8, 39.777], ["M6", 48.6, 39.777],
    ["M6", 59.4, 39.777], ["M6", 70.2, 39.777], ["M6", 81.0, 39.777], ["M6", 91.8, 39.777], ["M6", 102.6, 39.777], ["M6", 113.4, 39.777],
    ["M6", 124.2, 39.777], ["M6", 135.0, 39.777], ["M6", 5.4, 45.177], ["M6", 16.2, 45.177], ["M6", 27.0, 45.177], ["M6", 37.8, 45.177],
    ["M6", 48.6, 45.177], ["M6", 59.4, 45.177], ["M6", 70.2, 45.177], ["M6", 81.0, 45.177], ["M6", 91.8, 45.177], ["M6", 102.6, 45.177],
    ["M6", 113.4, 45.177], ["M6", 124.2, 45.177], ["M6", 135.0, 45.177], ["M6", 5.4, 50.577], ["M6", 16.2, 50.577], ["M6", 27.0, 50.577],
    ["M6", 37.8, 50.577], ["M6", 48.6, 50.577], ["M6", 59.4, 50.577], ["M6", 70.2, 50.577], ["M6", 81.0, 50.577], ["M6", 91.8, 50.577],
    ["M6", 102.6, 50.577], ["M6", 113.4, 50.577], ["M6", 124.2, 50.577], ["M6", 135.0, 50.577], ["M6", 5.4, 55.977], ["M6", 16.2, 55.977],
    ["M6", 27.0, 55.977], ["M6", 37.8, 55.977], ["M6", 48.6, 55.977], ["M6", 59.4, 55.977], ["M6", 70.2, 55.977], ["M6", 81.0, 55.977],
    ["M6", 91.8, 55.977], ["M6", 102.6, 55.977], ["M6", 113.4, 55.977], ["M6", 124.2, 55.977], ["M6", 135.0, 55.977], ["M6", 5.4, 61.377],
    ["M6", 16.2, 61.377], ["M6", 27.0, 61.377], ["M6", 37.8, 61.377], ["M6", 48.6, 61.377], ["M6", 59.4, 61.377], ["M6", 70.2, 61.377],
    ["M6", 81.0, 61.377], ["M6", 91.8, 61.377], ["M6", 102.6, 61.377], ["M6", 113.4, 61.377], ["M6", 124.2, 61.377], ["M6", 135.0, 61.377],
    ["M6", 5.4, 66.777], ["M6", 16.2, 66.777], ["M6", 27.0, 66.777], ["M6", 37.8, 66.777], ["M6", 48.6, 66.777], ["M6", 59.4, 66.777],
    ["M6", 70.2, 66.777], ["M6", 81.0, 66.777], ["M6", 91.8, 66.777], ["M6", 102.6, 66.777], ["M6", 113.4, 66.777], ["M6", 124.2, 66.777],
    ["M6", 135.0, 66.777], ["M6", 5.4, 72.177], ["M6", 16.2, 72.177], ["M6", 27.0, 72.177], ["M6", 37.8, 72.177], ["M6", 48.6, 72.177],
    ["M6", 59.4, 72.177], ["M6", 70.2, 72.177], ["M6", 81.0, 72.177], ["M6", 91.8, 72.177], ["M6", 102.6, 72.177], ["M6", 113.4, 72.177],
    ["M6", 124.2, 72.177], ["M6", 135.0, 72.177], ["M6", 5.4, 77.577], ["M6", 16.2, 77.577], ["M6", 27.0, 77.577], ["M6", 37.8, 77.577],
    ["M6", 48.6, 77.577], ["M6", 59.4, 77.577], ["M6", 70.2, 77.577], ["M6", 81.0, 77.577], ["M6", 91.8, 77.577], ["M6", 102.6, 77.577],
    ["M6", 113.4, 77.577], ["M6", 124.2, 77.577], ["M6", 135.0, 77.577], ["M6", 5.4, 82.977], ["M6", 16.2, 82.977], ["M6", 27.0, 82.977],
    ["M6", 37.8, 82.977], ["M6", 48.6, 82.977], ["M6", 59.4, 82.977], ["M6", 70.2, 82.977], ["M6", 81.0, 82.977], ["M6", 91.8, 82.977],
    ["M6", 102.6, 82.977], ["M6", 113.4, 82.977], ["M6", 124.2, 82.977], ["M6", 135.0, 82.977], ["M6", 5.4, 88.377], ["M6", 16.2, 88.377],
    ["M6", 27.0, 88.377], ["M6", 37.8, 88.377], ["M6", 48.6, 88.377], ["M6", 59.4, 88.377], ["M6", 70.2, 88.377], ["M6", 81.0, 88.377],
    ["M6", 91.8, 88.377], ["M6", 102.6, 88.377], ["M6", 113.4, 88.377], ["M6", 124.2, 88.377], ["M6", 135.0, 88.377], ["M6", 5.4, 93.777],
    ["M6", 16.2, 93.777], ["M6", 27.0, 93.777], ["M6", 37.8, 93.777], ["M6", 48.6, 93.777], ["M6", 59.4, 93.777], ["M6", 70.2, 93.777],
    ["M6", 81.0, 93.777], ["M6", 91.8, 93.777], ["M6", 102.6, 93.777], ["M6", 113.4, 93.777], ["M6", 124.2, 93.777], ["M6", 135.0, 93.777],
    ["M6", 5.4, 99.177], ["M6", 16.2, 99.177], ["M6", 27.0, 99.177], ["M6", 37.8, 99.177], ["M6", 48.6, 99.177], ["M6", 59.4, 99.177],
    ["M6", 70.2, 99.177], ["M6", 81.0, 99.177], ["M6", 91.8, 99.177], ["M6", 102.6, 99.177], ["M6", 113.4, 99.177], ["M6", 124.2, 99.177],
    ["M6", 135.0, 99.177], ["M6", 5.4, 104.577], ["M6", 16.2, 104.577], ["M6", 27.0, 104.577], ["M6", 37.8, 104.577], ["M6", 48.6, 104.577],
    ["M6", 59.4, 104.577], ["M6", 70.2, 104.577], ["M6", 81.0, 104.577], ["M6", 91.8, 104.577], ["M6", 102.6, 104.577], ["M6", 113.4, 104.577],
    ["M6", 124.2, 104.577], ["M6", 135.0, 104.577], ["M6", 5.4, 109.977], ["M6", 16.2, 109.977], ["M6", 27.0, 109.977], ["M6", 37.8, 109.977],
    ["M6", 48.6, 109.977], ["M6", 59.4, 109.977], ["M6", 70.2, 109.977], ["M6", 81.0, 109.977], ["M6", 91.8, 109.977], ["M6", 102.6, 109.977],
    ["M6", 113.4, 109.977], ["M6", 124.2, 109.977], ["M6", 135.0, 109.977], ["M6", 5.4, 115.377], ["M6", 16.2, 115.377], ["M6", 27.0, 115.377],
    ["M6", 37.8, 115.377], ["M6", 48.6, 115.377], ["M6", 59.4, 115.377], ["M6", 70.2, 115.377], ["M6", 81.0, 115.377], ["M6", 91.8, 115.377],
    ["M6", 102.6, 115.377], ["M6", 113.4, 115.377], ["M6", 124.2, 115.377], ["M6", 135.0, 115.377], ["M6", 5.4, 120.777], ["M6", 16.2, 120.777],
    ["M6", 27.0, 120.777], ["M6", 37.8, 120.777], ["M6", 48.6, 120.777], ["M6", 59.4, 120.777], ["M6", 70.2, 120.777], ["M6", 81.0, 120.777],
    ["M6", 91.8, 120.777], ["M6", 102.6, 120.777], ["M6", 113.4, 120.777], ["M6", 124.2, 120.777], ["M6", 135.0, 120.777], ["M6", 5.4, 126.177],
    ["M6", 16.2, 126.177], ["M6", 27.0, 126.177], ["M6", 37.8, 126.177], ["M6", 48.6, 126.177], ["M6", 59.4, 126.177], ["M6", 70.2, 126.177],
    ["M6", 81.0, 126.177], ["M6", 91.8, 126.177], ["M6", 102.6, 126.177], ["M6", 113.4, 126.177], ["M6", 124.2, 126.177], ["M6", 135.0, 126.177],
    ["M6", 5.4, 131.577], ["M6", 16.2, 131.577], ["M6", 27.0, 131.577], ["M6", 37.8, 131.577], ["M6", 48.6, 131.577], ["M6", 59.4, 131.577],
    ["M6", 70.2, 131.577], ["M6", 81.0, 131.577], ["M6", 91.8, 131.577], ["M6", 102.6, 131.577], ["M6", 113.4, 131.577], ["M6", 124.2, 131.577],
    ["M6", 135.0, 131.577], ["M6", 5.4, 136.977], ["M6", 16.2, 136.977], ["M6", 27.0, 136.977], ["M6", 37.8, 136.977], ["M6", 48.6, 136.977],
    ["M6", 59.4, 136.977], ["M6", 70.2, 136.977], ["M6", 81.0, 136.977], ["M6", 91.8, 136.977], ["M6", 102.6, 136.977], ["M6", 113.4, 136.977],
    ["M6", 124.2, 136.977], ["M6", 135.0, 136.977], ["M6", 5.4, 142.377], ["M6", 16.2, 142.377], ["M6", 27.0, 142.377], ["M6", 37.8, 142.377],
    ["M6", 48.6, 142.377], ["M6", 59.4, 142.377], ["M6", 70.2, 142.377], ["M6", 81.0, 142.377], ["M6", 91.8, 142.377], ["M6", 102.6, 142.377],
    ["M6", 113.4, 142.377], ["M6", 124.2, 142.377], ["M6", 135.0, 142.377], ["M6", 5.4, 147.777], ["M6", 16.2, 147.777], ["M6", 27.0, 147.777],
    ["M6", 37.8, 147.777], ["M6", 48.6, 147.777], ["M6", 59.4, 147.777], ["M6", 70.2, 147.777], ["M6", 81.0, 147.777], ["M6", 91.8, 147.777],
    ["M6", 102.6, 147.777], ["M6", 113.4, 147.777], ["M6", 124.2, 147.777], ["M6", 135.0, 147.777], ["M6", 5.4, 153.177], ["M6", 16.2, 153.177],
    ["M6", 27.0, 153.177], ["M6", 37.8, 153.177], ["M6", 48.6, 153.177], ["M6", 59.4, 153.177], ["M6", 70.2, 153.177], ["M6", 81.0, 153.177],
    ["M6", 91.8, 153.177], ["M6", 102.6, 153.177], ["M6", 113.4, 153.177], ["M6", 124.2, 153.177], ["M6", 135.0, 153.177], ["M6", 5.4, 158.577],
    ["M6", 16.2, 158.577], ["M6", 27.0, 158.577], ["M6", 37.8, 158.577], ["M6", 48.6, 158.577], ["M6", 59.4, 158.577], ["M6", 70.2, 158.577],
    ["M6", 81.0, 158.577], ["M6", 91.8, 158.577], ["M6", 102.6, 158.577], ["M6", 113.4, 158.577], ["M6", 124.2, 158.577], ["M6", 135.0, 158.577],
]
sources.VSS = [
    ["M6", 6.2, 1.593], ["M6", 17.0, 1.593], ["M6", 27.8, 1.593], ["M6", 38.6, 1.593], ["M6", 49.4, 1.593], ["M6", 60.2, 1.593],
    ["M6", 71.0, 1.593], ["M6", 81.8, 1.593], ["M6", 92.6, 1.593], ["M6", 103.4, 1.593], ["M6", 114.2, 1.593], ["M6", 125.0, 1.593],
    ["M6", 135.8, 1.593], ["M6", 6.2, 6.993], ["M6", 17.0, 6.993], ["M6", 27.8, 6.993], ["M6", 38.6, 6.993], ["M6", 49.4, 6.993],
    ["M6", 60.2, 6.993], ["M6", 71.0, 6.993], ["M6", 81.8, 6.993], ["M6", 92.6, 6.993], ["M6", 103.4, 6.993], ["M6", 114.2, 6.993],
    ["M6", 125.0, 6.993], ["M6", 135.8, 6.993], ["M6", 6.2, 12.393], ["M6", 17.0, 12.393], ["M6", 27.8, 12.393], ["M6", 38.6, 12.393],
    ["M6", 49.4, 12.393], ["M6", 60.2, 12.393], ["M6", 71.0, 12.393], ["M6", 81.8, 12.393], ["M6", 92.6, 12.393], ["M6", 103.4, 12.393],
    ["M6", 114.2, 12.393], ["M6", 125.0, 12.393], ["M6", 135.8, 12.393], ["M6", 6.2, 17.793], ["M6", 17.0, 17.793], ["M6", 27.8, 17.793],
    ["M6", 38.6, 17.793], ["M6", 49.4, 17.793], ["M6", 60.2, 17.793], ["M6", 71.0, 17.793], ["M6", 81.8, 17.793], ["M6", 92.6, 17.793],
    ["M6", 103.4, 17.793], ["M6", 114.2, 17.793], ["M6", 125.0, 17.793], ["M6", 135.8, 17.793], ["M6", 6.2, 23.193], ["M6", 17.0, 23.193],
    ["M6", 27.8, 23.193], ["M6", 38.6, 23.193], ["M6", 49.4, 23.193], ["M6", 60.2, 23.193], ["M6", 71.0, 23.193], ["M6", 81.8, 23.193],
    ["M6", 92.6, 23.193], ["M6", 103.4, 23.193], ["M6", 114.2, 23.193], ["M6", 125.0, 23.193], ["M6", 135.8, 23.193], ["M6", 6.2, 28.593],
    ["M6", 17.0, 28.593], ["M6", 27.8, 28.593], ["M6", 38.6, 28.593], ["M6", 49.4, 28.593], ["M6", 60.2, 28.593], ["M6", 71.0, 28.593],
    ["M6", 81.8, 28.593], ["M6", 92.6, 28.593], ["M6", 103.4, 28.593], ["M6", 114.2, 28.593], ["M6", 125.0, 28.593], ["M6", 135.8, 28.593],
    ["M6", 6.2, 33.993], ["M6", 17.0, 33.993], ["M6", 27.8, 33.993], ["M6", 38.6, 33.993], ["M6", 49.4, 33.993], ["M6", 60.2, 33.993],
    ["M6", 71.0, 33.993], ["M6", 81.8, 33.993], ["M6", 92.6, 33.993], ["M6", 103.4, 33.993], ["M6", 114.2, 33.993], ["M6", 125.0, 33.993],
    ["M6", 135.8, 33.993], ["M6", 6.2, 39.393], ["M6", 17.0, 39.393], ["M6", 27.8, 39.393], ["M6", 38.6, 39.393], ["M6", 49.4, 39.393],
    ["M6", 60.2, 39.393], ["M6", 71.0, 39.393], ["M6", 81.8, 39.393], ["M6", 92.6, 39.393], ["M6", 103.4, 39.393], ["M6", 114.2, 39.393],
    ["M6", 125.0, 39.393], ["M6", 135.8, 39.393], ["M6", 6.2, 44.793], ["M6", 17.0, 44.793], ["M6", 27.8, 44.793], ["M6", 38.6, 44.793],
    ["M6", 49.4, 44.793], ["M6", 60.2, 44.793], ["M6", 71.0, 44.793], ["M6", 81.8, 44.793], ["M6", 92.6, 44.793], ["M6", 103.4, 44.793],
    ["M6", 114.2, 44.793], ["M6", 125.0, 44.793], ["M6", 135.8, 44.793], ["M6", 6.2, 50.193], ["M6", 17.0, 50.193], ["M6", 27.8, 50.193],
    ["M6", 38.6, 50.193], ["M6", 49.4, 50.193], ["M6", 60.2, 50.193], ["M6", 71.0, 50.193], ["M6", 81.8, 50.193], ["M6", 92.6, 50.193],
    ["M6", 103.4, 50.193], ["M6", 114.2, 50.193], ["M6", 125.0, 50.193], ["M6", 135.8, 50.193], ["M6", 6.2, 55.593], ["M6", 17.0, 55.593],
    ["M6", 27.8, 55.593], ["M6", 38.6, 55.593], ["M6", 49.4, 55.593], ["M6", 60.2, 55.593], ["M6", 71.0, 55.593], ["M6", 81.8, 55.593],
    ["M6", 92.6, 55.593], ["M6", 103.4, 55.593], ["M6", 114.2, 55.593], ["M6", 125.0, 55.593], ["M6", 135.8, 55.593], ["M6", 6.2, 60.993],
    ["M6", 17.0, 60.993], ["M6", 27.8, 60.993], ["M6", 38.6, 60.993], ["M6", 49.4, 60.993], ["M6", 60.2, 60.993], ["M6", 71.0, 60.993],
    ["M6", 81.8, 60.993], ["M6", 92.6, 60.993], ["M6", 103.4, 60.993], ["M6", 114.2, 60.993], ["M6", 125.0, 60.993], ["M6", 135.8, 60.993],
    ["M6", 6.2, 66.393], ["M6", 17.0, 66.393], ["M6", 27.8, 66.393], ["M6", 38.6, 66.393], ["M6", 49.4, 66.393], ["M6", 60.2, 66.393],
    ["M6", 71.0, 66.393], ["M6", 81.8, 66.393], ["M6", 92.6, 66.393], ["M6", 103.4, 66.393], ["M6", 114.2, 66.393], ["M6", 125.0, 66.393],
    ["M6", 135.8, 66.393], ["M6", 6.2, 71.793], ["M6", 17.0, 71.793], ["M6", 27.8, 71.793], ["M6", 38.6, 71.793], ["M6", 49.4, 71.793],
    ["M6", 60.2, 71.793], ["M6", 71.0, 71.793], ["M6", 81.8, 71.793], ["M6", 92.6, 71.793], ["M6", 103.4, 71.793], ["M6", 114.2, 71.793],
    ["M6", 125.0, 71.793], ["M6", 135.8, 71.793], ["M6", 6.2, 77.193], ["M6", 17.0, 77.193], ["M6", 27.8, 77.193], ["M6", 38.6, 77.193],
    ["M6", 49.4, 77.193], ["M6", 60.2, 77.193], ["M6", 71.0, 77.193], ["M6", 81.8, 77.193], ["M6", 92.6, 77.193], ["M6", 103.4, 77.193],
    ["M6", 114.2, 77.193], ["M6", 125.0, 77.193], ["M6", 135.8, 77.193], ["M6", 6.2, 82.593], ["M6", 17.0, 82.593], ["M6", 27.8, 82.593],
    ["M6", 38.6, 82.593], ["M6", 49.4, 82.593], ["M6", 60.2, 82.593], ["M6", 71.0, 82.593], ["M6", 81.8, 82.593], ["M6", 92.6, 82.593],
    ["M6", 103.4, 82.593], ["M6", 114.2, 82.593], ["M6", 125.0, 82.593], ["M6", 135.8, 82.593], ["M6", 6.2, 87.993], ["M6", 17.0, 87.993],
    ["M6", 27.8, 87.993], ["M6", 38.6, 87.993], ["M6", 49.4, 87.993], ["M6", 60.2, 87.993], ["M6", 71.0, 87.993], ["M6", 81.8, 87.993],
    ["M6", 92.6, 87.993], ["M6", 103.4, 87.993], ["M6", 114.2, 87.993], ["M6", 125.0, 87.993], ["M6", 135.8, 87.993], ["M6", 6.2, 93.393],
    ["M6", 17.0, 93.393], ["M6", 27.8, 93.393], ["M6", 38.6, 93.393], ["M6", 49.4, 93.393], ["M6", 60.2, 93.393], ["M6", 71.0, 93.393],
    ["M6", 81.8, 93.393], ["M6", 92.6, 93.393], ["M6", 103.4, 93.393], ["M6", 114.2, 93.393], ["M6", 125.0, 93.393], ["M6", 135.8, 93.393],
    ["M6", 6.2, 98.793], ["M6", 17.0, 98.793], ["M6", 27.8, 98.793], ["M6", 38.6, 98.793], ["M6", 49.4, 98.793], ["M6", 60.2, 98.793],
    ["M6", 71.0, 98.793], ["M6", 81.8, 98.793], ["M6", 92.6, 98.793], ["M6", 103.4, 98.793], ["M6", 114.2, 98.793], ["M6", 125.0, 98.793],
    ["M6", 135.8, 98.793], ["M6", 6.2, 104.193], ["M6", 17.0, 104.193], ["M6", 27.8, 104.193], ["M6", 38.6, 104.193], ["M6", 49.4, 104.193],
    ["M6", 60.2, 104.193], ["M6", 71.0, 104.193], ["M6", 81.8, 104.193], ["M6", 92.6, 104.193], ["M6", 103.4, 104.193], ["M6", 114.2, 104.193],
    ["M6", 125.0, 104.193], ["M6", 135.8, 104.193], ["M6", 6.2, 109.593], ["M6", 17.0, 109.593], ["M6", 27.8, 109.593], ["M6", 38.6, 109.593],
    ["M6", 49.4, 109.593], ["M6", 60.2, 109.593], ["M6", 71.0, 109.593], ["M6", 81.8, 109.593], ["M6", 92.6, 109.593], ["M6", 103.4, 109.593],
    ["M6", 114.2, 109.593], ["M6", 125.0, 109.593], ["M6", 135.8, 109.593], ["M6", 6.2, 114.993], ["M6", 17.0, 114.993], ["M6", 27.8, 114.993],
    ["M6", 38.6, 114.993], ["M6", 49.4, 114.993], ["M6", 60.2, 114.993], ["M6", 71.0, 114.993], ["M6", 81.8, 114.993], ["M6", 92.6, 114.993],
    ["M6", 103.4, 114.993], ["M6", 114.2, 114.993], ["M6", 125.0, 114.993], ["M6", 135.8, 114.993], ["M6", 6.2, 120.393], ["M6", 17.0, 120.393],
    ["M6", 27.8, 120.393], ["M6", 38.6, 120.393], ["M6", 49.4, 120.393], ["M6", 60.2, 120.393], ["M6", 71.0, 120.393], ["M6", 81.8, 120.393],
    ["M6", 92.6, 120.393], ["M6", 103.4, 120.393], ["M6", 114.2, 120.393], ["M6", 125.0, 120.393], ["M6", 135.8, 120.393], ["M6", 6.2, 125.793],
    ["M6", 17.0, 125.793], ["M6", 27.8, 125.793], ["M6", 38.6, 125.793], ["M6", 49.4, 125.793], ["M6", 60.2, 125.793], ["M6", 71.0, 125.793],
    ["M6", 81.8, 125.793], ["M6", 92.6, 125.793], ["M6", 103.4, 125.793], ["M6", 114.2, 125.793], ["M6", 125.0, 125.793], ["M6", 135.8, 125.793],
    ["M6", 6.2, 131.193], ["M6", 17.0, 131.193], ["M6", 27.8, 131.193], ["M6", 38.6, 131.193], ["M6", 49.4, 131.193], ["M6", 60.2, 131.193],
    ["M6", 71.0, 131.193], ["M6", 81.8, 131.193], ["M6", 92.6, 131.193], ["M6", 103.4, 131.193], ["M6", 114.2, 131.193], ["M6", 125.0, 131.193],
    ["M6", 135.8, 131.193], ["M6", 6.2, 136.593], ["M6", 17.0, 136.593], ["M6", 27.8, 136.593], ["M6", 38.6, 136.593], ["M6", 49.4, 136.593],
    ["M6", 60.2, 136.593], ["M6", 71.0, 136.593], ["M6", 81.8, 136.593], ["M6", 92.6, 136.593], ["M6", 103.4, 136.593], ["M6", 114.2, 136.593],
    ["M6", 125.0, 136.593], ["M6", 135.8, 136.593], ["M6", 6.2, 141.993], ["M6", 17.0, 141.993], ["M6", 27.8, 141.993], ["M6", 38.6, 141.993],
    ["M6", 49.4, 141.993], ["M6", 60.2, 141.993], ["M6", 71.0, 141.993], ["M6", 81.8, 141.993], ["M6", 92.6, 141.993], ["M6", 103.4, 141.993],
    ["M6", 114.2, 141.993], ["M6", 125.0, 141.993], ["M6", 135.8, 141.993], ["M6", 6.2, 147.393], ["M6", 17.0, 147.393], ["M6", 27.8, 147.393],
    ["M6", 38.6, 147.393], ["M6", 49.4, 147.393], ["M6", 60.2, 147.393], ["M6", 71.0, 147.393], ["M6", 81.8, 147.393], ["M6", 92.6, 147.393],
    ["M6", 103.4, 147.393], ["M6", 114.2, 147.393], ["M6", 125.0, 147.393], ["M6", 135.8, 147.393], ["M6", 6.2, 152.793], ["M6", 17.0, 152.793],
    ["M6", 27.8, 152.793], ["M6", 38.6, 152.793], ["M6", 49.4, 152.793], ["M6", 60.2, 152.793], ["M6", 71.0, 152.793], ["M6", 81.8, 152.793],
    ["M6", 92.6, 152.793], ["M6", 103.4, 152.793], ["M6", 114.2, 152.793], ["M6", 125.0, 152.793], ["M6", 135.8, 152.793], ["M6", 6.2, 158.193],
    ["M6", 17.0, 158.193], ["M6", 27.8, 158.193], ["M6", 38.6, 158.193], ["M6", 49.4, 158.193], ["M6", 60.2, 158.193], ["M6", 71.0, 158.193],
    ["M6", 81.8, 158.193], ["M6", 92.6, 158.193], ["M6", 103.4, 158.193], ["M6", 114.2, 158.193], ["M6", 125.0, 158.193], ["M6", 135.8, 158.193],
]

# bits 47:43 of a channel request are 0, and the request tag stays below 40 (ENTRIES), so its two top bits are 0
[[allow]]
what = "constant_output"
names = ["ch_req_data[43]", "ch_req_data[44]", "ch_req_data[45]", "ch_req_data[46]", "ch_req_data[47]", "ch_req_data[54]", "ch_req_data[55]"]
reason = "the channel request format fixes bits 47:43 at 0, and request tags run from 0 to 39, so bits 55:54 of the tag field are 0"

# No [[crossing]]: the bank has the one clock, and its rst_n comes from the spine's reset pipeline on clk and is
# timed as an input.

# Scan is stitched after synthesis, and functional mode holds the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into four chains after a first placement"
