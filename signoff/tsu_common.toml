patience = 3

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# reset pin into its two-flop synchronizer, in both modes since mode shift leaves scan_en free
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "asynchronous reset pin, synchronized by two flip-flops before any other use"

# reserved packet bits
[[allow]]
what = "unread_input"
names = ["prim_data[36]", "prim_data[37]", "prim_data[38]", "prim_data[39]", "prim_data[40]", "prim_data[41]", "prim_data[42]", "prim_data[43]", "prim_data[44]", "prim_data[45]", "prim_data[46]", "prim_data[47]", "prim_data[56]", "prim_data[57]", "prim_data[58]", "prim_data[59]", "prim_data[60]", "prim_data[61]", "prim_data[62]"]
reason = "bits 47:36 and 62:56 are reserved in both packet types, and the interface ignores them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by location after global placement"
