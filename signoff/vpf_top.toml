include = "signoff/vpf_top.limits.toml"
design = "designs/vpf_top.json"
# the timing audit of the whole top takes over an hour on one thread
patience = 3

# the flow's build folder, which holds both levels
[vars]
build = "build"

[files]
synth = "$build/vpf_top/results/asap7/vpf_top/base/1_2_yosys.v"
odb = "$build/vpf_top/results/asap7/vpf_top/base/6_final.odb"
gds = "$build/vpf_top/results/asap7/vpf_top/base/6_final.gds"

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
lef = "$build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank.lef"
gds = "$build/vpf_bank/results/asap7/vpf_bank/base/6_final.gds"
lib = { slow = "$build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank_slow.lib", typical = "$build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank_typical.lib", fast = "$build/vpf_bank/results/asap7/vpf_bank/base/vpf_bank_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# outputs and inputs that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["ch*_req_data[43]", "ch*_req_data[44]", "ch*_req_data[45]", "ch*_req_data[46]", "ch*_req_data[47]", "ch*_req_data[54]", "ch*_req_data[55]"]
reason = "the channel request format fixes bits 47:43 at 0, and request tags run from 0 to 39, so bits 55:54 of the tag field are 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot"]
reason = "APB accesses are word aligned, so paddr[1:0] are not decoded. An access starts when psel is first seen in its setup phase and ends when pready rises in its access phase, so penable is not needed, and the interface ignores pprot."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
    "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
    "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
    "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pwdata[8]", "apb_pwdata[9]",
    "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "every writable register field lies in byte 0 of its word, so write data bits 31:8 and their strobes have nothing to write, and those bits read as 0"

[[allow]]
what = "unread_input"
names = ["desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]",
    "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]",
    "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]",
    "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]",
    "desc_data[127]"]
reason = "descriptor bits 127:103 are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["ld0_req_data[0]", "ld0_req_data[1]", "ld0_req_data[2]", "ld0_req_data[3]", "ld0_req_data[4]",
    "ld0_req_data[5]", "ld0_req_data[61]", "ld0_req_data[62]", "ld0_req_data[63]", "ld1_req_data[0]",
    "ld1_req_data[1]", "ld1_req_data[2]", "ld1_req_data[3]", "ld1_req_data[4]", "ld1_req_data[5]",
    "ld1_req_data[61]", "ld1_req_data[62]", "ld1_req_data[63]"]
reason = "load request bits 5:0 (the byte within a 64-byte sector) and 63:61 are ignored by the interface"

# Scan is stitched after synthesis, and functional mode holds the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into the spine's 16 chains after a first placement; the banks' scan outputs are joined to their ports there"

# crossings, searched in func mode alone, since shift mode only shifts the chains
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_sync_clk.stage1"]
modes = ["func"]
reason = "asynchronous reset input, taken only by the two flops of vpf_reset_sync on clk and then pipelined as the clk domain's synchronous reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_sync_pclk.stage1"]
modes = ["func"]
reason = "asynchronous reset input, taken by the two flops of vpf_reset_sync on pclk and then registered as the APB interface's synchronous reset. It also reaches the output apb_pready through one AND gate with no flop between (apb_pready = pready_q && presetn), which holds ready at 0 while presetn is low."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
to = ["u_registers.u_sync_request.stage1"]
reason = "APB access request, a level held until its acknowledge is seen, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge"]
to = ["u_apb.u_sync_acknowledge.stage1"]
reason = "acknowledge of the four-phase handshake, a level that follows the synchronized request, synchronized into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.clk_stage_n"]
to = ["u_apb.u_sync_clk_reset.stage1"]
reason = "reset state of the clk domain, a level read as STATUS bit 0 and used to refuse clk-domain accesses, synchronized into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_word", "u_apb.access_write", "u_apb.access_wdata", "u_apb.access_wstrb"]
to = ["u_registers.cfg_*", "u_registers.access_rdata"]
reason = "word address, write data and strobe are loaded with the request and held until its acknowledge is seen. They settle within one clk period, before the synchronized request lets the clk side use them."

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_rdata", "u_registers.access_error"]
to = ["u_apb.apb_prdata", "u_apb.apb_pslverr"]
reason = "read data and error are loaded with the acknowledge and held until the next access. They settle within one clk period, before the synchronized acknowledge lets the APB side take them."

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "with scan_en held low these chain inputs reach only scan pins inside the banks that the enable deselects. The SDC drops their setup check outside shift mode because the bank's timing model has no arc that depends on the enable."

# Bumps stand on a 50 um array for each rail, VDD on crossings of its M8 and M9 straps from (28.48, 28.48) um and
# VSS on the crossings of its own straps 27.6 um off in both directions, the nearest to 25 um. Each bump's pad
# covers 16 um of its M9 strap, which takes the current at five points 4 um apart.
[power]
sources.VDD = [
    ["M9", 28.48, 20.48], ["M9", 28.48, 24.48], ["M9", 28.48, 28.48], ["M9", 28.48, 32.48], ["M9", 28.48, 36.48], ["M9", 78.48, 20.48],
    ["M9", 78.48, 24.48], ["M9", 78.48, 28.48], ["M9", 78.48, 32.48], ["M9", 78.48, 36.48], ["M9", 128.48, 20.48], ["M9", 128.48, 24.48],
    ["M9", 128.48, 28.48], ["M9", 128.48, 32.48], ["M9", 128.48, 36.48], ["M9", 178.48, 20.48], ["M9", 178.48, 24.48], ["M9", 178.48, 28.48],
    ["M9", 178.48, 32.48], ["M9", 178.48, 36.48], ["M9", 228.48, 20.48], ["M9", 228.48, 24.48], ["M9", 228.48, 28.48], ["M9", 228.48, 32.48],
    ["M9", 228.48, 36.48], ["M9", 278.48, 20.48], ["M9", 278.48, 24.48], ["M9", 278.48, 28.48], ["M9", 278.48, 32.48], ["M9", 278.48, 36.48],
    ["M9", 328.48, 20.48], ["M9", 328.48, 24.48], ["M9", 328.48, 28.48], ["M9", 328.48, 32.48], ["M9", 328.48, 36.48], ["M9", 378.48, 20.48],
    ["M9", 378.48, 24.48], ["M9", 378.48, 28.48], ["M9", 378.48, 32.48], ["M9", 378.48, 36.48], ["M9", 28.48, 70.48], ["M9", 28.48, 74.48],
    ["M9", 28.48, 78.48], ["M9", 28.48, 82.48], ["M9", 28.48, 86.48], ["M9", 78.48, 70.48], ["M9", 78.48, 74.48], ["M9", 78.48, 78.48],
    ["M9", 78.48, 82.48], ["M9", 78.48, 86.48], ["M9", 128.48, 70.48], ["M9", 128.48, 74.48], ["M9", 128.48, 78.48], ["M9", 128.48, 82.48],
    ["M9", 128.48, 86.48], ["M9", 178.48, 70.48], ["M9", 178.48, 74.48], ["M9", 178.48, 78.48], ["M9", 178.48, 82.48], ["M9", 178.48, 86.48],
    ["M9", 228.48, 70.48], ["M9", 228.48, 74.48], ["M9", 228.48, 78.48], ["M9", 228.48, 82.48], ["M9", 228.48, 86.48], ["M9", 278.48, 70.48],
    ["M9", 278.48, 74.48], ["M9", 278.48, 78.48], ["M9", 278.48, 82.48], ["M9", 278.48, 86.48], ["M9", 328.48, 70.48], ["M9", 328.48, 74.48],
    ["M9", 328.48, 78.48], ["M9", 328.48, 82.48], ["M9", 328.48, 86.48], ["M9", 378.48, 70.48], ["M9", 378.48, 74.48], ["M9", 378.48, 78.48],
    ["M9", 378.48, 82.48], ["M9", 378.48, 86.48], ["M9", 28.48, 120.48], ["M9", 28.48, 124.48], ["M9", 28.48, 128.48], ["M9", 28.48, 132.48],
    ["M9", 28.48, 136.48], ["M9", 78.48, 120.48], ["M9", 78.48, 124.48], ["M9", 78.48, 128.48], ["M9", 78.48, 132.48], ["M9", 78.48, 136.48],
    ["M9", 128.48, 120.48], ["M9", 128.48, 124.48], ["M9", 128.48, 128.48], ["M9", 128.48, 132.48], ["M9", 128.48, 136.48], ["M9", 178.48, 120.48],
    ["M9", 178.48, 124.48], ["M9", 178.48, 128.48], ["M9", 178.48, 132.48], ["M9", 178.48, 136.48], ["M9", 228.48, 120.48], ["M9", 228.48, 124.48],
    ["M9", 228.48, 128.48], ["M9", 228.48, 132.48], ["M9", 228.48, 136.48], ["M9", 278.48, 120.48], ["M9", 278.48, 124.48], ["M9", 278.48, 128.48],
    ["M9", 278.48, 132.48], ["M9", 278.48, 136.48], ["M9", 328.48, 120.48], ["M9", 328.48, 124.48], ["M9", 328.48, 128.48], ["M9", 328.48, 132.48],
    ["M9", 328.48, 136.48], ["M9", 378.48, 120.48], ["M9", 378.48, 124.48], ["M9", 378.48, 128.48], ["M9", 378.48, 132.48], ["M9", 378.48, 136.48],
    ["M9", 28.48, 170.48], ["M9", 28.48, 174.48], ["M9", 28.48, 178.48], ["M9", 28.48, 182.48], ["M9", 28.48, 186.48], ["M9", 78.48, 170.48],
    ["M9", 78.48, 174.48], ["M9", 78.48, 178.48], ["M9", 78.48, 182.48], ["M9", 78.48, 186.48], ["M9", 128.48, 170.48], ["M9", 128.48, 174.48],
    ["M9", 128.48, 178.48], ["M9", 128.48, 182.48], ["M9", 128.48, 186.48], ["M9", 178.48, 170.48], ["M9", 178.48, 174.48], ["M9", 178.48, 178.48],
    ["M9", 178.48, 182.48], ["M9", 178.48, 186.48], ["M9", 228.48, 170.48], ["M9", 228.48, 174.48], ["M9", 228.48, 178.48], ["M9", 228.48, 182.48],
    ["M9", 228.48, 186.48], ["M9", 278.48, 170.48], ["M9", 278.48, 174.48], ["M9", 278.48, 178.48], ["M9", 278.48, 182.48], ["M9", 278.48, 186.48],
    ["M9", 328.48, 170.48], ["M9", 328.48, 174.48], ["M9", 328.48, 178.48], ["M9", 328.48, 182.48], ["M9", 328.48, 186.48], ["M9", 378.48, 170.48],
    ["M9", 378.48, 174.48], ["M9", 378.48, 178.48], ["M9", 378.48, 182.48], ["M9", 378.48, 186.48], ["M9", 28.48, 220.48], ["M9", 28.48, 224.48],
    ["M9", 28.48, 228.48], ["M9", 28.48, 232.48], ["M9", 28.48, 236.48], ["M9", 78.48, 220.48], ["M9", 78.48, 224.48], ["M9", 78.48, 228.48],
    ["M9", 78.48, 232.48], ["M9", 78.48, 236.48], ["M9", 128.48, 220.48], ["M9", 128.48, 224.48], ["M9", 128.48, 228.48], ["M9", 128.48, 232.48],
    ["M9", 128.48, 236.48], ["M9", 178.48, 220.48], ["M9", 178.48, 224.48], ["M9", 178.48, 228.48], ["M9", 178.48, 232.48], ["M9", 178.48, 236.48],
    ["M9", 228.48, 220.48], ["M9", 228.48, 224.48], ["M9", 228.48, 228.48], ["M9", 228.48, 232.48], ["M9", 228.48, 236.48], ["M9", 278.48, 220.48],
    ["M9", 278.48, 224.48], ["M9", 278.48, 228.48], ["M9", 278.48, 232.48], ["M9", 278.48, 236.48], ["M9", 328.48, 220.48], ["M9", 328.48, 224.48],
    ["M9", 328.48, 228.48], ["M9", 328.48, 232.48], ["M9", 328.48, 236.48], ["M9", 378.48, 220.48], ["M9", 378.48, 224.48], ["M9", 378.48, 228.48],
    ["M9", 378.48, 232.48], ["M9", 378.48, 236.48], ["M9", 28.48, 270.48], ["M9", 28.48, 274.48], ["M9", 28.48, 278.48], ["M9", 28.48, 282.48],
    ["M9", 28.48, 286.48], ["M9", 78.48, 270.48], ["M9", 78.48, 274.48], ["M9", 78.48, 278.48], ["M9", 78.48, 282.48], ["M9", 78.48, 286.48],
    ["M9", 128.48, 270.48], ["M9", 128.48, 274.48], ["M9", 128.48, 278.48], ["M9", 128.48, 282.48], ["M9", 128.48, 286.48], ["M9", 178.48, 270.48],
    ["M9", 178.48, 274.48], ["M9", 178.48, 278.48], ["M9", 178.48, 282.48], ["M9", 178.48, 286.48], ["M9", 228.48, 270.48], ["M9", 228.48, 274.48],
    ["M9", 228.48, 278.48], ["M9", 228.48, 282.48], ["M9", 228.48, 286.48], ["M9", 278.48, 270.48], ["M9", 278.48, 274.48], ["M9", 278.48, 278.48],
    ["M9", 278.48, 282.48], ["M9", 278.48, 286.48], ["M9", 328.48, 270.48], ["M9", 328.48, 274.48], ["M9", 328.48, 278.48], ["M9", 328.48, 282.48],
    ["M9", 328.48, 286.48], ["M9", 378.48, 270.48], ["M9", 378.48, 274.48], ["M9", 378.48, 278.48], ["M9", 378.48, 282.48], ["M9", 378.48, 286.48],
    ["M9", 28.48, 320.48], ["M9", 28.48, 324.48], ["M9", 28.48, 328.48], ["M9", 28.48, 332.48], ["M9", 28.48, 336.48], ["M9", 78.48, 320.48],
    ["M9", 78.48, 324.48], ["M9", 78.48, 328.48], ["M9", 78.48, 332.48], ["M9", 78.48, 336.48], ["M9", 128.48, 320.48], ["M9", 128.48, 324.48],
    ["M9", 128.48, 328.48], ["M9", 128.48, 332.48], ["M9", 128.48, 336.48], ["M9", 178.48, 320.48], ["M9", 178.48, 324.48], ["M9", 178.48, 328.48],
    ["M9", 178.48, 332.48], ["M9", 178.48, 336.48], ["M9", 228.48, 320.48], ["M9", 228.48, 324.48], ["M9", 228.48, 328.48], ["M9", 228.48, 332.48],
    ["M9", 228.48, 336.48], ["M9", 278.48, 320.48], ["M9", 278.48, 324.48], ["M9", 278.48, 328.48], ["M9", 278.48, 332.48], ["M9", 278.48, 336.48],
    ["M9", 328.48, 320.48], ["M9", 328.48, 324.48], ["M9", 328.48, 328.48], ["M9", 328.48, 332.48], ["M9", 328.48, 336.48], ["M9", 378.48, 320.48],
    ["M9", 378.48, 324.48], ["M9", 378.48, 328.48], ["M9", 378.48, 332.48], ["M9", 378.48, 336.48], ["M9", 28.48, 370.48], ["M9", 28.48, 374.48],
    ["M9", 28.48, 378.48], ["M9", 28.48, 382.48], ["M9", 28.48, 386.48], ["M9", 78.48, 370.48], ["M9", 78.48, 374.48], ["M9", 78.48, 378.48],
    ["M9", 78.48, 382.48], ["M9", 78.48, 386.48], ["M9", 128.48, 370.48], ["M9", 128.48, 374.48], ["M9", 128.48, 378.48], ["M9", 128.48, 382.48],
    ["M9", 128.48, 386.48], ["M9", 178.48, 370.48], ["M9", 178.48, 374.48], ["M9", 178.48, 378.48], ["M9", 178.48, 382.48], ["M9", 178.48, 386.48],
    ["M9", 228.48, 370.48], ["M9", 228.48, 374.48], ["M9", 228.48, 378.48], ["M9", 228.48, 382.48], ["M9", 228.48, 386.48], ["M9", 278.48, 370.48],
    ["M9", 278.48, 374.48], ["M9", 278.48, 378.48], ["M9", 278.48, 382.48], ["M9", 278.48, 386.48], ["M9", 328.48, 370.48], ["M9", 328.48, 374.48],
    ["M9", 328.48, 378.48], ["M9", 328.48, 382.48], ["M9", 328.48, 386.48], ["M9", 378.48, 370.48], ["M9", 378.48, 374.48], ["M9", 378.48, 378.48],
    ["M9", 378.48, 382.48], ["M9", 378.48, 386.48], ["M9", 28.48, 420.48], ["M9", 28.48, 424.48], ["M9", 28.48, 428.48], ["M9", 28.48, 432.48],
    ["M9", 28.48, 436.48], ["M9", 78.48, 420.48], ["M9", 78.48, 424.48], ["M9", 78.48, 428.48], ["M9", 78.48, 432.48], ["M9", 78.48, 436.48],
    ["M9", 128.48, 420.48], ["M9", 128.48, 424.48], ["M9", 128.48, 428.48], ["M9", 128.48, 432.48], ["M9", 128.48, 436.48], ["M9", 178.48, 420.48],
    ["M9", 178.48, 424.48], ["M9", 178.48, 428.48], ["M9", 178.48, 432.48], ["M9", 178.48, 436.48], ["M9", 228.48, 420.48], ["M9", 228.48, 424.48],
    ["M9", 228.48, 428.48], ["M9", 228.48, 432.48], ["M9", 228.48, 436.48], ["M9", 278.48, 420.48], ["M9", 278.48, 424.48], ["M9", 278.48, 428.48],
    ["M9", 278.48, 432.48], ["M9", 278.48, 436.48], ["M9", 328.48, 420.48], ["M9", 328.48, 424.48], ["M9", 328.48, 428.48], ["M9", 328.48, 432.48],
    ["M9", 328.48, 436.48], ["M9", 378.48, 420.48], ["M9", 378.48, 424.48], ["M9", 378.48, 428.48], ["M9", 378.48, 432.48], ["M9", 378.48, 436.48],
    ["M9", 28.48, 470.48], ["M9", 28.48, 474.48], ["M9", 28.48, 478.48], ["M9", 28.48, 482.48], ["M9", 28.48, 486.48], ["M9", 78.48, 470.48],
    ["M9", 78.48, 474.48], ["M9", 78.48, 478.48], ["M9", 78.48, 482.48], ["M9", 78.48, 486.48], ["M9", 128.48, 470.48], ["M9", 128.48, 474.48],
    ["M9", 128.48, 478.48], ["M9", 128.48, 482.48], ["M9", 128.48, 486.48], ["M9", 178.48, 470.48], ["M9", 178.48, 474.48], ["M9", 178.48, 478.48],
    ["M9", 178.48, 482.48], ["M9", 178.48, 486.48], ["M9", 228.48, 470.48], ["M9", 228.48, 474.48], ["M9", 228.48, 478.48], ["M9", 228.48, 482.48],
    ["M9", 228.48, 486.48], ["M9", 278.48, 470.48], ["M9", 278.48, 474.48], ["M9", 278.48, 478.48], ["M9", 278.48, 482.48], ["M9", 278.48, 486.48],
    ["M9", 328.48, 470.48], ["M9", 328.48, 474.48], ["M9", 328.48, 478.48], ["M9", 328.48, 482.48], ["M9", 328.48, 486.48], ["M9", 378.48, 470.48],
    ["M9", 378.48, 474.48], ["M9", 378.48, 478.48], ["M9", 378.48, 482.48], ["M9", 378.48, 486.48], ["M9", 28.48, 520.48], ["M9", 28.48, 524.48],
    ["M9", 28.48, 528.48], ["M9", 28.48, 532.48], ["M9", 28.48, 536.48], ["M9", 78.48, 520.48], ["M9", 78.48, 524.48], ["M9", 78.48, 528.48],
    ["M9", 78.48, 532.48], ["M9", 78.48, 536.48], ["M9", 128.48, 520.48], ["M9", 128.48, 524.48], ["M9", 128.48, 528.48], ["M9", 128.48, 532.48],
    ["M9", 128.48, 536.48], ["M9", 178.48, 520.48], ["M9", 178.48, 524.48], ["M9", 178.48, 528.48], ["M9", 178.48, 532.48], ["M9", 178.48, 536.48],
    ["M9", 228.48, 520.48], ["M9", 228.48, 524.48], ["M9", 228.48, 528.48], ["M9", 228.48, 532.48], ["M9", 228.48, 536.48], ["M9", 278.48, 520.48],
    ["M9", 278.48, 524.48], ["M9", 278.48, 528.48], ["M9", 278.48, 532.48], ["M9", 278.48, 536.48], ["M9", 328.48, 520.48], ["M9", 328.48, 524.48],
    ["M9", 328.48, 528.48], ["M9", 328.48, 532.48], ["M9", 328.48, 536.48], ["M9", 378.48, 520.48], ["M9", 378.48, 524.48], ["M9", 378.48, 528.48],
    ["M9", 378.48, 532.48], ["M9", 378.48, 536.48], ["M9", 28.48, 570.48], ["M9", 28.48, 574.48], ["M9", 28.48, 578.48], ["M9", 28.48, 582.48],
    ["M9", 28.48, 586.48], ["M9", 78.48, 570.48], ["M9", 78.48, 574.48], ["M9", 78.48, 578.48], ["M9", 78.48, 582.48], ["M9", 78.48, 586.48],
    ["M9", 128.48, 570.48], ["M9", 128.48, 574.48], ["M9", 128.48, 578.48], ["M9", 128.48, 582.48], ["M9", 128.48, 586.48], ["M9", 178.48, 570.48],
    ["M9", 178.48, 574.48], ["M9", 178.48, 578.48], ["M9", 178.48, 582.48], ["M9", 178.48, 586.48], ["M9", 228.48, 570.48], ["M9", 228.48, 574.48],
    ["M9", 228.48, 578.48], ["M9", 228.48, 582.48], ["M9", 228.48, 586.48], ["M9", 278.48, 570.48], ["M9", 278.48, 574.48], ["M9", 278.48, 578.48],
    ["M9", 278.48, 582.48], ["M9", 278.48, 586.48], ["M9", 328.48, 570.48], ["M9", 328.48, 574.48], ["M9", 328.48, 578.48], ["M9", 328.48, 582.48],
    ["M9", 328.48, 586.48], ["M9", 378.48, 570.48], ["M9", 378.48, 574.48], ["M9", 378.48, 578.48], ["M9", 378.48, 582.48], ["M9", 378.48, 586.48],
    ["M9", 28.48, 620.48], ["M9", 28.48, 624.48], ["M9", 28.48, 628.48], ["M9", 28.48, 632.48], ["M9", 28.48, 636.48], ["M9", 78.48, 620.48],
    ["M9", 78.48, 624.48], ["M9", 78.48, 628.48], ["M9", 78.48, 632.48], ["M9", 78.48, 636.48], ["M9", 128.48, 620.48], ["M9", 128.48, 624.48],
    ["M9", 128.48, 628.48], ["M9", 128.48, 632.48], ["M9", 128.48, 636.48], ["M9", 178.48, 620.48], ["M9", 178.48, 624.48], ["M9", 178.48, 628.48],
    ["M9", 178.48, 632.48], ["M9", 178.48, 636.48], ["M9", 228.48, 620.48], ["M9", 228.48, 624.48], ["M9", 228.48, 628.48], ["M9", 228.48, 632.48],
    ["M9", 228.48, 636.48], ["M9", 278.48, 620.48], ["M9", 278.48, 624.48], ["M9", 278.48, 628.48], ["M9", 278.48, 632.48], ["M9", 278.48, 636.48],
    ["M9", 328.48, 620.48], ["M9", 328.48, 624.48], ["M9", 328.48, 628.48], ["M9", 328.48, 632.48], ["M9", 328.48, 636.48], ["M9", 378.48, 620.48],
    ["M9", 378.48, 624.48], ["M9", 378.48, 628.48], ["M9", 378.48, 632.48], ["M9", 378.48, 636.48], ["M9", 28.48, 670.48], ["M9", 28.48, 674.48],
    ["M9", 28.48, 678.48], ["M9", 28.48, 682.48], ["M9", 78.48, 670.48], ["M9", 78.48, 674.48], ["M9", 78.48, 678.48], ["M9", 78.48, 682.48],
    ["M9", 128.48, 670.48], ["M9", 128.48, 674.48], ["M9", 128.48, 678.48], ["M9", 128.48, 682.48], ["M9", 178.48, 670.48], ["M9", 178.48, 674.48],
    ["M9", 178.48, 678.48], ["M9", 178.48, 682.48], ["M9", 228.48, 670.48], ["M9", 228.48, 674.48], ["M9", 228.48, 678.48], ["M9", 228.48, 682.48],
    ["M9", 278.48, 670.48], ["M9", 278.48, 674.48], ["M9", 278.48, 678.48], ["M9", 278.48, 682.48], ["M9", 328.48, 670.48], ["M9", 328.48, 674.48],
    ["M9", 328.48, 678.48], ["M9", 328.48, 682.48], ["M9", 378.48, 670.48], ["M9", 378.48, 674.48], ["M9", 378.48, 678.48], ["M9", 378.48, 682.48],
]
sources.VSS = [
    ["M9", 56.08, 48.08], ["M9", 56.08, 52.08], ["M9", 56.08, 56.08], ["M9", 56.08, 60.08], ["M9", 56.08, 64.08], ["M9", 106.08, 48.08],
    ["M9", 106.08, 52.08], ["M9", 106.08, 56.08], ["M9", 106.08, 60.08], ["M9", 106.08, 64.08], ["M9", 156.08, 48.08], ["M9", 156.08, 52.08],
    ["M9", 156.08, 56.08], ["M9", 156.08, 60.08], ["M9", 156.08, 64.08], ["M9", 206.08, 48.08], ["M9", 206.08, 52.08], ["M9", 206.08, 56.08],
    ["M9", 206.08, 60.08], ["M9", 206.08, 64.08], ["M9", 256.08, 48.08], ["M9", 256.08, 52.08], ["M9", 256.08, 56.08], ["M9", 256.08, 60.08],
    ["M9", 256.08, 64.08], ["M9", 306.08, 48.08], ["M9", 306.08, 52.08], ["M9", 306.08, 56.08], ["M9", 306.08, 60.08], ["M9", 306.08, 64.08],
    ["M9", 356.08, 48.08], ["M9", 356.08, 52.08], ["M9", 356.08, 56.08], ["M9", 356.08, 60.08], ["M9", 356.08, 64.08], ["M9", 56.08, 98.08],
    ["M9", 56.08, 102.08], ["M9", 56.08, 106.08], ["M9", 56.08, 110.08], ["M9", 56.08, 114.08], ["M9", 106.08, 98.08], ["M9", 106.08, 102.08],
    ["M9", 106.08, 106.08], ["M9", 106.08, 110.08], ["M9", 106.08, 114.08], ["M9", 156.08, 98.08], ["M9", 156.08, 102.08], ["M9", 156.08, 106.08],
    ["M9", 156.08, 110.08], ["M9", 156.08, 114.08], ["M9", 206.08, 98.08], ["M9", 206.08, 102.08], ["M9", 206.08, 106.08], ["M9", 206.08, 110.08],
    ["M9", 206.08, 114.08], ["M9", 256.08, 98.08], ["M9", 256.08, 102.08], ["M9", 256.08, 106.08], ["M9", 256.08, 110.08], ["M9", 256.08, 114.08],
    ["M9", 306.08, 98.08], ["M9", 306.08, 102.08], ["M9", 306.08, 106.08], ["M9", 306.08, 110.08], ["M9", 306.08, 114.08], ["M9", 356.08, 98.08],
    ["M9", 356.08, 102.08], ["M9", 356.08, 106.08], ["M9", 356.08, 110.08], ["M9", 356.08, 114.08], ["M9", 56.08, 148.08], ["M9", 56.08, 152.08],
    ["M9", 56.08, 156.08], ["M9", 56.08, 160.08], ["M9", 56.08, 164.08], ["M9", 106.08, 148.08], ["M9", 106.08, 152.08], ["M9", 106.08, 156.08],
    ["M9", 106.08, 160.08], ["M9", 106.08, 164.08], ["M9", 156.08, 148.08], ["M9", 156.08, 152.08], ["M9", 156.08, 156.08], ["M9", 156.08, 160.08],
    ["M9", 156.08, 164.08], ["M9", 206.08, 148.08], ["M9", 206.08, 152.08], ["M9", 206.08, 156.08], ["M9", 206.08, 160.08], ["M9", 206.08, 164.08],
    ["M9", 256.08, 148.08], ["M9", 256.08, 152.08], ["M9", 256.08, 156.08], ["M9", 256.08, 160.08], ["M9", 256.08, 164.08], ["M9", 306.08, 148.08],
    ["M9", 306.08, 152.08], ["M9", 306.08, 156.08], ["M9", 306.08, 160.08], ["M9", 306.08, 164.08], ["M9", 356.08, 148.08], ["M9", 356.08, 152.08],
    ["M9", 356.08, 156.08], ["M9", 356.08, 160.08], ["M9", 356.08, 164.08], ["M9", 56.08, 198.08], ["M9", 56.08, 202.08], ["M9", 56.08, 206.08],
    ["M9", 56.08, 210.08], ["M9", 56.08, 214.08], ["M9", 106.08, 198.08], ["M9", 106.08, 202.08], ["M9", 106.08, 206.08], ["M9", 106.08, 210.08],
    ["M9", 106.08, 214.08], ["M9", 156.08, 198.08], ["M9", 156.08, 202.08], ["M9", 156.08, 206.08], ["M9", 156.08, 210.08], ["M9", 156.08, 214.08],
    ["M9", 206.08, 198.08], ["M9", 206.08, 202.08], ["M9", 206.08, 206.08], ["M9", 206.08, 210.08], ["M9", 206.08, 214.08], ["M9", 256.08, 198.08],
    ["M9", 256.08, 202.08], ["M9", 256.08, 206.08], ["M9", 256.08, 210.08], ["M9", 256.08, 214.08], ["M9", 306.08, 198.08], ["M9", 306.08, 202.08],
    ["M9", 306.08, 206.08], ["M9", 306.08, 210.08], ["M9", 306.08, 214.08], ["M9", 356.08, 198.08], ["M9", 356.08, 202.08], ["M9", 356.08, 206.08],
    ["M9", 356.08, 210.08], ["M9", 356.08, 214.08], ["M9", 56.08, 248.08], ["M9", 56.08, 252.08], ["M9", 56.08, 256.08], ["M9", 56.08, 260.08],
    ["M9", 56.08, 264.08], ["M9", 106.08, 248.08], ["M9", 106.08, 252.08], ["M9", 106.08, 256.08], ["M9", 106.08, 260.08], ["M9", 106.08, 264.08],
    ["M9", 156.08, 248.08], ["M9", 156.08, 252.08], ["M9", 156.08, 256.08], ["M9", 156.08, 260.08], ["M9", 156.08, 264.08], ["M9", 206.08, 248.08],
    ["M9", 206.08, 252.08], ["M9", 206.08, 256.08], ["M9", 206.08, 260.08], ["M9", 206.08, 264.08], ["M9", 256.08, 248.08], ["M9", 256.08, 252.08],
    ["M9", 256.08, 256.08], ["M9", 256.08, 260.08], ["M9", 256.08, 264.08], ["M9", 306.08, 248.08], ["M9", 306.08, 252.08], ["M9", 306.08, 256.08],
    ["M9", 306.08, 260.08], ["M9", 306.08, 264.08], ["M9", 356.08, 248.08], ["M9", 356.08, 252.08], ["M9", 356.08, 256.08], ["M9", 356.08, 260.08],
    ["M9", 356.08, 264.08], ["M9", 56.08, 298.08], ["M9", 56.08, 302.08], ["M9", 56.08, 306.08], ["M9", 56.08, 310.08], ["M9", 56.08, 314.08],
    ["M9", 106.08, 298.08], ["M9", 106.08, 302.08], ["M9", 106.08, 306.08], ["M9", 106.08, 310.08], ["M9", 106.08, 314.08], ["M9", 156.08, 298.08],
    ["M9", 156.08, 302.08], ["M9", 156.08, 306.08], ["M9", 156.08, 310.08], ["M9", 156.08, 314.08], ["M9", 206.08, 298.08], ["M9", 206.08, 302.08],
    ["M9", 206.08, 306.08], ["M9", 206.08, 310.08], ["M9", 206.08, 314.08], ["M9", 256.08, 298.08], ["M9", 256.08, 302.08], ["M9", 256.08, 306.08],
    ["M9", 256.08, 310.08], ["M9", 256.08, 314.08], ["M9", 306.08, 298.08], ["M9", 306.08, 302.08], ["M9", 306.08, 306.08], ["M9", 306.08, 310.08],
    ["M9", 306.08, 314.08], ["M9", 356.08, 298.08], ["M9", 356.08, 302.08], ["M9", 356.08, 306.08], ["M9", 356.08, 310.08], ["M9", 356.08, 314.08],
    ["M9", 56.08, 348.08], ["M9", 56.08, 352.08], ["M9", 56.08, 356.08], ["M9", 56.08, 360.08], ["M9", 56.08, 364.08], ["M9", 106.08, 348.08],
    ["M9", 106.08, 352.08], ["M9", 106.08, 356.08], ["M9", 106.08, 360.08], ["M9", 106.08, 364.08], ["M9", 156.08, 348.08], ["M9", 156.08, 352.08],
    ["M9", 156.08, 356.08], ["M9", 156.08, 360.08], ["M9", 156.08, 364.08], ["M9", 206.08, 348.08], ["M9", 206.08, 352.08], ["M9", 206.08, 356.08],
    ["M9", 206.08, 360.08], ["M9", 206.08, 364.08], ["M9", 256.08, 348.08], ["M9", 256.08, 352.08], ["M9", 256.08, 356.08], ["M9", 256.08, 360.08],
    ["M9", 256.08, 364.08], ["M9", 306.08, 348.08], ["M9", 306.08, 352.08], ["M9", 306.08, 356.08], ["M9", 306.08, 360.08], ["M9", 306.08, 364.08],
    ["M9", 356.08, 348.08], ["M9", 356.08, 352.08], ["M9", 356.08, 356.08], ["M9", 356.08, 360.08], ["M9", 356.08, 364.08], ["M9", 56.08, 398.08],
    ["M9", 56.08, 402.08], ["M9", 56.08, 406.08], ["M9", 56.08, 410.08], ["M9", 56.08, 414.08], ["M9", 106.08, 398.08], ["M9", 106.08, 402.08],
    ["M9", 106.08, 406.08], ["M9", 106.08, 410.08], ["M9", 106.08, 414.08], ["M9", 156.08, 398.08], ["M9", 156.08, 402.08], ["M9", 156.08, 406.08],
    ["M9", 156.08, 410.08], ["M9", 156.08, 414.08], ["M9", 206.08, 398.08], ["M9", 206.08, 402.08], ["M9", 206.08, 406.08], ["M9", 206.08, 410.08],
    ["M9", 206.08, 414.08], ["M9", 256.08, 398.08], ["M9", 256.08, 402.08], ["M9", 256.08, 406.08], ["M9", 256.08, 410.08], ["M9", 256.08, 414.08],
    ["M9", 306.08, 398.08], ["M9", 306.08, 402.08], ["M9", 306.08, 406.08], ["M9", 306.08, 410.08], ["M9", 306.08, 414.08], ["M9", 356.08, 398.08],
    ["M9", 356.08, 402.08], ["M9", 356.08, 406.08], ["M9", 356.08, 410.08], ["M9", 356.08, 414.08], ["M9", 56.08, 448.08], ["M9", 56.08, 452.08],
    ["M9", 56.08, 456.08], ["M9", 56.08, 460.08], ["M9", 56.08, 464.08], ["M9", 106.08, 448.08], ["M9", 106.08, 452.08], ["M9", 106.08, 456.08],
    ["M9", 106.08, 460.08], ["M9", 106.08, 464.08], ["M9", 156.08, 448.08], ["M9", 156.08, 452.08], ["M9", 156.08, 456.08], ["M9", 156.08, 460.08],
    ["M9", 156.08, 464.08], ["M9", 206.08, 448.08], ["M9", 206.08, 452.08], ["M9", 206.08, 456.08], ["M9", 206.08, 460.08], ["M9", 206.08, 464.08],
    ["M9", 256.08, 448.08], ["M9", 256.08, 452.08], ["M9", 256.08, 456.08], ["M9", 256.08, 460.08], ["M9", 256.08, 464.08], ["M9", 306.08, 448.08],
    ["M9", 306.08, 452.08], ["M9", 306.08, 456.08], ["M9", 306.08, 460.08], ["M9", 306.08, 464.08], ["M9", 356.08, 448.08], ["M9", 356.08, 452.08],
    ["M9", 356.08, 456.08], ["M9", 356.08, 460.08], ["M9", 356.08, 464.08], ["M9", 56.08, 498.08], ["M9", 56.08, 502.08], ["M9", 56.08, 506.08],
    ["M9", 56.08, 510.08], ["M9", 56.08, 514.08], ["M9", 106.08, 498.08], ["M9", 106.08, 502.08], ["M9", 106.08, 506.08], ["M9", 106.08, 510.08],
    ["M9", 106.08, 514.08], ["M9", 156.08, 498.08], ["M9", 156.08, 502.08], ["M9", 156.08, 506.08], ["M9", 156.08, 510.08], ["M9", 156.08, 514.08],
    ["M9", 206.08, 498.08], ["M9", 206.08, 502.08], ["M9", 206.08, 506.08], ["M9", 206.08, 510.08], ["M9", 206.08, 514.08], ["M9", 256.08, 498.08],
    ["M9", 256.08, 502.08], ["M9", 256.08, 506.08], ["M9", 256.08, 510.08], ["M9", 256.08, 514.08], ["M9", 306.08, 498.08], ["M9", 306.08, 502.08],
    ["M9", 306.08, 506.08], ["M9", 306.08, 510.08], ["M9", 306.08, 514.08], ["M9", 356.08, 498.08], ["M9", 356.08, 502.08], ["M9", 356.08, 506.08],
    ["M9", 356.08, 510.08], ["M9", 356.08, 514.08], ["M9", 56.08, 548.08], ["M9", 56.08, 552.08], ["M9", 56.08, 556.08], ["M9", 56.08, 560.08],
    ["M9", 56.08, 564.08], ["M9", 106.08, 548.08], ["M9", 106.08, 552.08], ["M9", 106.08, 556.08], ["M9", 106.08, 560.08], ["M9", 106.08, 564.08],
    ["M9", 156.08, 548.08], ["M9", 156.08, 552.08], ["M9", 156.08, 556.08], ["M9", 156.08, 560.08], ["M9", 156.08, 564.08], ["M9", 206.08, 548.08],
    ["M9", 206.08, 552.08], ["M9", 206.08, 556.08], ["M9", 206.08, 560.08], ["M9", 206.08, 564.08], ["M9", 256.08, 548.08], ["M9", 256.08, 552.08],
    ["M9", 256.08, 556.08], ["M9", 256.08, 560.08], ["M9", 256.08, 564.08], ["M9", 306.08, 548.08], ["M9", 306.08, 552.08], ["M9", 306.08, 556.08],
    ["M9", 306.08, 560.08], ["M9", 306.08, 564.08], ["M9", 356.08, 548.08], ["M9", 356.08, 552.08], ["M9", 356.08, 556.08], ["M9", 356.08, 560.08],
    ["M9", 356.08, 564.08], ["M9", 56.08, 598.08], ["M9", 56.08, 602.08], ["M9", 56.08, 606.08], ["M9", 56.08, 610.08], ["M9", 56.08, 614.08],
    ["M9", 106.08, 598.08], ["M9", 106.08, 602.08], ["M9", 106.08, 606.08], ["M9", 106.08, 610.08], ["M9", 106.08, 614.08], ["M9", 156.08, 598.08],
    ["M9", 156.08, 602.08], ["M9", 156.08, 606.08], ["M9", 156.08, 610.08], ["M9", 156.08, 614.08], ["M9", 206.08, 598.08], ["M9", 206.08, 602.08],
    ["M9", 206.08, 606.08], ["M9", 206.08, 610.08], ["M9", 206.08, 614.08], ["M9", 256.08, 598.08], ["M9", 256.08, 602.08], ["M9", 256.08, 606.08],
    ["M9", 256.08, 610.08], ["M9", 256.08, 614.08], ["M9", 306.08, 598.08], ["M9", 306.08, 602.08], ["M9", 306.08, 606.08], ["M9", 306.08, 610.08],
    ["M9", 306.08, 614.08], ["M9", 356.08, 598.08], ["M9", 356.08, 602.08], ["M9", 356.08, 606.08], ["M9", 356.08, 610.08], ["M9", 356.08, 614.08],
    ["M9", 56.08, 648.08], ["M9", 56.08, 652.08], ["M9", 56.08, 656.08], ["M9", 56.08, 660.08], ["M9", 56.08, 664.08], ["M9", 106.08, 648.08],
    ["M9", 106.08, 652.08], ["M9", 106.08, 656.08], ["M9", 106.08, 660.08], ["M9", 106.08, 664.08], ["M9", 156.08, 648.08], ["M9", 156.08, 652.08],
    ["M9", 156.08, 656.08], ["M9", 156.08, 660.08], ["M9", 156.08, 664.08], ["M9", 206.08, 648.08], ["M9", 206.08, 652.08], ["M9", 206.08, 656.08],
    ["M9", 206.08, 660.08], ["M9", 206.08, 664.08], ["M9", 256.08, 648.08], ["M9", 256.08, 652.08], ["M9", 256.08, 656.08], ["M9", 256.08, 660.08],
    ["M9", 256.08, 664.08], ["M9", 306.08, 648.08], ["M9", 306.08, 652.08], ["M9", 306.08, 656.08], ["M9", 306.08, 660.08], ["M9", 306.08, 664.08],
    ["M9", 356.08, 648.08], ["M9", 356.08, 652.08], ["M9", 356.08, 656.08], ["M9", 356.08, 660.08], ["M9", 356.08, 664.08],
]
