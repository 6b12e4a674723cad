design = "designs/lde_slice.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# the context memories of the top, which the testbench holds around the slice
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchroniser or test mux; test_mode stays a port so that every slice copy takes the top's test signals alike"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

# every slice port is registered on both sides of the boundary, so the period is split evenly
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# branches that no input within the slice's input contract reaches, each with its reason

[[coverage.exclude]]
module = "lde_slice"
text = ["first_data = bank_res_valid[0]"]
reason = "bank 0 never gives a result while the result merge holds one, so with the merge not empty the first result written is always bank 1's; the merge job of the slice's proofs (formal/slice/slice.sby, k-induction from reset) proves this under the slice's input contract, which both banks' ops keep"
