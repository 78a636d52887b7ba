include = "signoff/pershore_fpc.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched in the layout flow, and functional mode holds scan_en and test_mode at 0"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the block finds block ends by counting values, so the input stream's TLAST is not used"
