design = "design.json"
patience = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "lde_slice"
lef = "$slice_abstract/lde_slice.lef"
gds = "$slice_abstract/lde_slice.gds"
lib = { slow = "$slice_abstract/lde_slice_slow.lib", fast = "$slice_abstract/lde_slice_fast.lib", typical = "$slice_abstract/lde_slice_typical.lib" }

[[crossing]]
scheme = "other"
from = ["time_gray", "u_ahb_slave.bridge_req*", "u_reg_file.bridge_ack*", "u_reg_file.bridge_busy*", "u_reg_file.core_ready*"]
modes = ["shift"]
reason = "in shift the second stage of every synchroniser loads its scan input, so the first stage feeds nothing until capture"

[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
reason = "the time base is Gray-coded and asynchronous; each bit has its own two-flop synchroniser, and the code steps at most once every four core cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset port enters a two-flop reset synchroniser in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode bypasses both reset synchronisers, and the tester holds the resets inactive through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req*", "u_reg_file.bridge_ack*", "u_reg_file.bridge_busy*", "u_reg_file.core_ready*"]
reason = "request, acknowledge, core-busy and core-ready levels of the register bridge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_index*", "u_ahb_slave.bridge_write*", "u_ahb_slave.bridge_wdata*", "u_reg_file.bridge_rdata*"]
reason = "address, write flag and data are held while the request is up, and read data while the acknowledge is up; the other side takes them only after its synchronised level"

[power]
# flip-chip bumps, each rail on a grid of 43.2 um by 50 um, the VSS grid shifted by 16.2 um and 25 um; a bump lands on its
# M9 strap over 16 um, given as three feed points
sources.VDD = [
  ["M9", 7.4, 17.0], ["M9", 7.4, 25.0], ["M9", 7.4, 33.0], ["M9", 7.4, 67.0], ["M9", 7.4, 75.0], ["M9", 7.4, 83.0],
  ["M9", 7.4, 117.0], ["M9", 7.4, 125.0], ["M9", 7.4, 133.0], ["M9", 7.4, 167.0], ["M9", 7.4, 175.0], ["M9", 7.4, 183.0],
  ["M9", 7.4, 217.0], ["M9", 7.4, 225.0], ["M9", 7.4, 233.0], ["M9", 7.4, 267.0], ["M9", 7.4, 275.0], ["M9", 7.4, 283.0],
  ["M9", 7.4, 317.0], ["M9", 7.4, 325.0], ["M9", 7.4, 333.0], ["M9", 7.4, 367.0], ["M9", 7.4, 375.0], ["M9", 7.4, 383.0],
  ["M9", 50.6, 17.0], ["M9", 50.6, 25.0], ["M9", 50.6, 33.0], ["M9", 50.6, 67.0], ["M9", 50.6, 75.0], ["M9", 50.6, 83.0],
  ["M9", 50.6, 117.0], ["M9", 50.6, 125.0], ["M9", 50.6, 133.0], ["M9", 50.6, 167.0], ["M9", 50.6, 175.0], ["M9", 50.6, 183.0],
  ["M9", 50.6, 217.0], ["M9", 50.6, 225.0], ["M9", 50.6, 233.0], ["M9", 50.6, 267.0], ["M9", 50.6, 275.0], ["M9", 50.6, 283.0],
  ["M9", 50.6, 317.0], ["M9", 50.6, 325.0], ["M9", 50.6, 333.0], ["M9", 50.6, 367.0], ["M9", 50.6, 375.0], ["M9", 50.6, 383.0],
  ["M9", 93.8, 17.0], ["M9", 93.8, 25.0], ["M9", 93.8, 33.0], ["M9", 93.8, 67.0], ["M9", 93.8, 75.0], ["M9", 93.8, 83.0],
  ["M9", 93.8, 117.0], ["M9", 93.8, 125.0], ["M9", 93.8, 133.0], ["M9", 93.8, 167.0], ["M9", 93.8, 175.0], ["M9", 93.8, 183.0],
  ["M9", 93.8, 217.0], ["M9", 93.8, 225.0], ["M9", 93.8, 233.0], ["M9", 93.8, 267.0], ["M9", 93.8, 275.0], ["M9", 93.8, 283.0],
  ["M9", 93.8, 317.0], ["M9", 93.8, 325.0], ["M9", 93.8, 333.0], ["M9", 93.8, 367.0], ["M9", 93.8, 375.0], ["M9", 93.8, 383.0],
  ["M9", 137.0, 17.0], ["M9", 137.0, 25.0], ["M9", 137.0, 33.0], ["M9", 137.0, 67.0], ["M9", 137.0, 75.0], ["M9", 137.0, 83.0],
  ["M9", 137.0, 117.0], ["M9", 137.0, 125.0], ["M9", 137.0, 133.0], ["M9", 137.0, 167.0], ["M9", 137.0, 175.0], ["M9", 137.0, 183.0],
  ["M9", 137.0, 217.0], ["M9", 137.0, 225.0], ["M9", 137.0, 233.0], ["M9", 137.0, 267.0], ["M9", 137.0, 275.0], ["M9", 137.0, 283.0],
  ["M9", 137.0, 317.0], ["M9", 137.0, 325.0], ["M9", 137.0, 333.0], ["M9", 137.0, 367.0], ["M9", 137.0, 375.0], ["M9", 137.0, 383.0],
  ["M9", 180.2, 17.0], ["M9", 180.2, 25.0], ["M9", 180.2, 33.0], ["M9", 180.2, 67.0], ["M9", 180.2, 75.0], ["M9", 180.2, 83.0],
  ["M9", 180.2, 117.0], ["M9", 180.2, 125.0], ["M9", 180.2, 133.0], ["M9", 180.2, 167.0], ["M9", 180.2, 175.0], ["M9", 180.2, 183.0],
  ["M9", 180.2, 217.0], ["M9", 180.2, 225.0], ["M9", 180.2, 233.0], ["M9", 180.2, 267.0], ["M9", 180.2, 275.0], ["M9", 180.2, 283.0],
  ["M9", 180.2, 317.0], ["M9", 180.2, 325.0], ["M9", 180.2, 333.0], ["M9", 180.2, 367.0], ["M9", 180.2, 375.0], ["M9", 180.2, 383.0],
  ["M9", 223.4, 17.0], ["M9", 223.4, 25.0], ["M9", 223.4, 33.0], ["M9", 223.4, 67.0], ["M9", 223.4, 75.0], ["M9", 223.4, 83.0],
  ["M9", 223.4, 117.0], ["M9", 223.4, 125.0], ["M9", 223.4, 133.0], ["M9", 223.4, 167.0], ["M9", 223.4, 175.0], ["M9", 223.4, 183.0],
  ["M9", 223.4, 217.0], ["M9", 223.4, 225.0], ["M9", 223.4, 233.0], ["M9", 223.4, 267.0], ["M9", 223.4, 275.0], ["M9", 223.4, 283.0],
  ["M9", 223.4, 317.0], ["M9", 223.4, 325.0], ["M9", 223.4, 333.0], ["M9", 223.4, 367.0], ["M9", 223.4, 375.0], ["M9", 223.4, 383.0],
  ["M9", 266.6, 17.0], ["M9", 266.6, 25.0], ["M9", 266.6, 33.0], ["M9", 266.6, 67.0], ["M9", 266.6, 75.0], ["M9", 266.6, 83.0],
  ["M9", 266.6, 117.0], ["M9", 266.6, 125.0], ["M9", 266.6, 133.0], ["M9", 266.6, 167.0], ["M9", 266.6, 175.0], ["M9", 266.6, 183.0],
  ["M9", 266.6, 217.0], ["M9", 266.6, 225.0], ["M9", 266.6, 233.0], ["M9", 266.6, 267.0], ["M9", 266.6, 275.0], ["M9", 266.6, 283.0],
  ["M9", 266.6, 317.0], ["M9", 266.6, 325.0], ["M9", 266.6, 333.0], ["M9", 266.6, 367.0], ["M9", 266.6, 375.0], ["M9", 266.6, 383.0],
  ["M9", 309.8, 17.0], ["M9", 309.8, 25.0], ["M9", 309.8, 33.0], ["M9", 309.8, 67.0], ["M9", 309.8, 75.0], ["M9", 309.8, 83.0],
  ["M9", 309.8, 117.0], ["M9", 309.8, 125.0], ["M9", 309.8, 133.0], ["M9", 309.8, 167.0], ["M9", 309.8, 175.0], ["M9", 309.8, 183.0],
  ["M9", 309.8, 217.0], ["M9", 309.8, 225.0], ["M9", 309.8, 233.0], ["M9", 309.8, 267.0], ["M9", 309.8, 275.0], ["M9", 309.8, 283.0],
  ["M9", 309.8, 317.0], ["M9", 309.8, 325.0], ["M9", 309.8, 333.0], ["M9", 309.8, 367.0], ["M9", 309.8, 375.0], ["M9", 309.8, 383.0],
]
sources.VSS = [
  ["M9", 23.6, 42.0], ["M9", 23.6, 50.0], ["M9", 23.6, 58.0], ["M9", 23.6, 92.0], ["M9", 23.6, 100.0], ["M9", 23.6, 108.0],
  ["M9", 23.6, 142.0], ["M9", 23.6, 150.0], ["M9", 23.6, 158.0], ["M9", 23.6, 192.0], ["M9", 23.6, 200.0], ["M9", 23.6, 208.0],
  ["M9", 23.6, 242.0], ["M9", 23.6, 250.0], ["M9", 23.6, 258.0], ["M9", 23.6, 292.0], ["M9", 23.6, 300.0], ["M9", 23.6, 308.0],
  ["M9", 23.6, 342.0], ["M9", 23.6, 350.0], ["M9", 23.6, 358.0], ["M9", 23.6, 392.0], ["M9", 23.6, 400.0], ["M9", 23.6, 408.0],
  ["M9", 66.8, 42.0], ["M9", 66.8, 50.0], ["M9", 66.8, 58.0], ["M9", 66.8, 92.0], ["M9", 66.8, 100.0], ["M9", 66.8, 108.0],
  ["M9", 66.8, 142.0], ["M9", 66.8, 150.0], ["M9", 66.8, 158.0], ["M9", 66.8, 192.0], ["M9", 66.8, 200.0], ["M9", 66.8, 208.0],
  ["M9", 66.8, 242.0], ["M9", 66.8, 250.0], ["M9", 66.8, 258.0], ["M9", 66.8, 292.0], ["M9", 66.8, 300.0], ["M9", 66.8, 308.0],
  ["M9", 66.8, 342.0], ["M9", 66.8, 350.0], ["M9", 66.8, 358.0], ["M9", 66.8, 392.0], ["M9", 66.8, 400.0], ["M9", 66.8, 408.0],
  ["M9", 110.0, 42.0], ["M9", 110.0, 50.0], ["M9", 110.0, 58.0], ["M9", 110.0, 92.0], ["M9", 110.0, 100.0], ["M9", 110.0, 108.0],
  ["M9", 110.0, 142.0], ["M9", 110.0, 150.0], ["M9", 110.0, 158.0], ["M9", 110.0, 192.0], ["M9", 110.0, 200.0], ["M9", 110.0, 208.0],
  ["M9", 110.0, 242.0], ["M9", 110.0, 250.0], ["M9", 110.0, 258.0], ["M9", 110.0, 292.0], ["M9", 110.0, 300.0], ["M9", 110.0, 308.0],
  ["M9", 110.0, 342.0], ["M9", 110.0, 350.0], ["M9", 110.0, 358.0], ["M9", 110.0, 392.0], ["M9", 110.0, 400.0], ["M9", 110.0, 408.0],
  ["M9", 153.2, 42.0], ["M9", 153.2, 50.0], ["M9", 153.2, 58.0], ["M9", 153.2, 92.0], ["M9", 153.2, 100.0], ["M9", 153.2, 108.0],
  ["M9", 153.2, 142.0], ["M9", 153.2, 150.0], ["M9", 153.2, 158.0], ["M9", 153.2, 192.0], ["M9", 153.2, 200.0], ["M9", 153.2, 208.0],
  ["M9", 153.2, 242.0], ["M9", 153.2, 250.0], ["M9", 153.2, 258.0], ["M9", 153.2, 292.0], ["M9", 153.2, 300.0], ["M9", 153.2, 308.0],
  ["M9", 153.2, 342.0], ["M9", 153.2, 350.0], ["M9", 153.2, 358.0], ["M9", 153.2, 392.0], ["M9", 153.2, 400.0], ["M9", 153.2, 408.0],
  ["M9", 196.4, 42.0], ["M9", 196.4, 50.0], ["M9", 196.4, 58.0], ["M9", 196.4, 92.0], ["M9", 196.4, 100.0], ["M9", 196.4, 108.0],
  ["M9", 196.4, 142.0], ["M9", 196.4, 150.0], ["M9", 196.4, 158.0], ["M9", 196.4, 192.0], ["M9", 196.4, 200.0], ["M9", 196.4, 208.0],
  ["M9", 196.4, 242.0], ["M9", 196.4, 250.0], ["M9", 196.4, 258.0], ["M9", 196.4, 292.0], ["M9", 196.4, 300.0], ["M9", 196.4, 308.0],
  ["M9", 196.4, 342.0], ["M9", 196.4, 350.0], ["M9", 196.4, 358.0], ["M9", 196.4, 392.0], ["M9", 196.4, 400.0], ["M9", 196.4, 408.0],
  ["M9", 239.6, 42.0], ["M9", 239.6, 50.0], ["M9", 239.6, 58.0], ["M9", 239.6, 92.0], ["M9", 239.6, 100.0], ["M9", 239.6, 108.0],
  ["M9", 239.6, 142.0], ["M9", 239.6, 150.0], ["M9", 239.6, 158.0], ["M9", 239.6, 192.0], ["M9", 239.6, 200.0], ["M9", 239.6, 208.0],
  ["M9", 239.6, 242.0], ["M9", 239.6, 250.0], ["M9", 239.6, 258.0], ["M9", 239.6, 292.0], ["M9", 239.6, 300.0], ["M9", 239.6, 308.0],
  ["M9", 239.6, 342.0], ["M9", 239.6, 350.0], ["M9", 239.6, 358.0], ["M9", 239.6, 392.0], ["M9", 239.6, 400.0], ["M9", 239.6, 408.0],
  ["M9", 282.8, 42.0], ["M9", 282.8, 50.0], ["M9", 282.8, 58.0], ["M9", 282.8, 92.0], ["M9", 282.8, 100.0], ["M9", 282.8, 108.0],
  ["M9", 282.8, 142.0], ["M9", 282.8, 150.0], ["M9", 282.8, 158.0], ["M9", 282.8, 192.0], ["M9", 282.8, 200.0], ["M9", 282.8, 208.0],
  ["M9", 282.8, 242.0], ["M9", 282.8, 250.0], ["M9", 282.8, 258.0], ["M9", 282.8, 292.0], ["M9", 282.8, 300.0], ["M9", 282.8, 308.0],
  ["M9", 282.8, 342.0], ["M9", 282.8, 350.0], ["M9", 282.8, 358.0], ["M9", 282.8, 392.0], ["M9", 282.8, 400.0], ["M9", 282.8, 408.0],
  ["M9", 326.0, 42.0], ["M9", 326.0, 50.0], ["M9", 326.0, 58.0], ["M9", 326.0, 92.0], ["M9", 326.0, 100.0], ["M9", 326.0, 108.0],
  ["M9", 326.0, 142.0], ["M9", 326.0, 150.0], ["M9", 326.0, 158.0], ["M9", 326.0, 192.0], ["M9", 326.0, 200.0], ["M9", 326.0, 208.0],
  ["M9", 326.0, 242.0], ["M9", 326.0, 250.0], ["M9", 326.0, 258.0], ["M9", 326.0, 292.0], ["M9", 326.0, 300.0], ["M9", 326.0, 308.0],
  ["M9", 326.0, 342.0], ["M9", 326.0, 350.0], ["M9", 326.0, 358.0], ["M9", 326.0, 392.0], ["M9", 326.0, 400.0], ["M9", 326.0, 408.0],
]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "an AHB-Lite slave tells transfers from idle cycles by htrans[1] alone, and no writable register is wider than 15 bits"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the six top chains are stitched by location after global placement"

# branches that no input reaches, each with its reason

[[coverage.exclude]]
module = "lde_ahb_slave"
text = ["default: begin"]
reason = "the state register takes only the five encoded states, since every next-state assignment names one of them, so the three spare codes of the 3-bit encoding never occur"

[[coverage.exclude]]
module = "lde_reg_file"
text = ["if (req_sync) begin"]
reason = "the request level is a hclk register, so it stays high for at least one hclk period of 2.5 ns, which spans two or more clk edges at 1.176 ns; the synchronised request therefore never falls in the single SERVE cycle, and the else arm only guards a faster fabric clock"

[[coverage.exclude]]
module = "lde_ctx_ctrl"
text = ["(&r_word.retry) ? r_word.retry"]
reason = "a retry count of 31 is at the limit for every 5-bit RETRY_LIMIT, so that scan closes instead of queueing the base PSN; a rebased scan ignores the limit, but the ack result that moved its base reaches the context first and clears the count, so the saturating arm never acts"

[[coverage.exclude]]
module = "lde_slice"
text = ["first_data = bank_res_valid[0]"]
reason = "bank 0 never gives a result while a slice's result merge holds one, so with the merge not empty the first result written is always bank 1's; the merge job of the slice's proofs (formal/slice/slice.sby, k-induction from reset) proves this under the slice's input contract, which the top's op issue keeps (formal/top/top.sby)"
