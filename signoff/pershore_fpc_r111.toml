include = "signoff/pershore_fpc_lp2.limits.toml"
name = "pershore_fpc_lp2-r111"
design = "$build/r111/design.json"

# VIEWS
# Release 1.1.1 is the second low-power layout's RTL with the mends of the port handshakes at reset
# and of the drop count, synthesized with RVT allowed and laid out anew in the outline of release 1.0.
[vars]
build = "build"

[files]
synth = "$build/r111/synth.v"
def = "$build/r111/10_eco.def"
gds = "$build/r111/pershore_fpc.gds"

# FROZEN SLOT
# Ports, pins, their order and the outline stay those of the 1.0 routed layout, so the chip takes
# release 1.1.1 in release 1.1's slot. Placement, clock tree and routing are new.
[frozen]
start = "$build/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline"]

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

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are word aligned and the specification ignores the byte address bits 1:0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 15, so the upper half of the write data is never read"

# CROSSINGS
# The synchronized handshake and reset view come first, because the qualified data below would
# also match the request register.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req"]
reason = "request of the four-phase register handshake into the core, through u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "acknowledge of the register handshake back into reg_clk, through u_regs.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst_held"]
reason = "the stretched core reset, seen by the register block through u_regs.u_core_reset_view_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_*", "u_regs.core_rdata*"]
reason = "address, write data and read data are held stable from the request until the acknowledge, and are taken only behind the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds both reset pins inactive while the chains shift"

# POWER
# The block is a hard macro whose supply pins are its M9 straps, and the chip ties its grid to
# every one of them along its length. With no feed points given, each supply is fed over its M9
# pins, so the drop judged here is the block's own share, from its pins to its cells.
