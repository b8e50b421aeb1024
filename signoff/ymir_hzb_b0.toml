# ----------------------------------------------------------------
# ymir_hzb_b0.toml  Sign-off configuration of ymir_hzb (B0)
# ----------------------------------------------------------------
# The macro, inserted, crossing and allow sections must stay equal to
# those of ymir_hzb.toml (A0), and both take the same feed points: B0
# changes no logic and no grid.
include = ["signoff/ymir_hzb_b0.limits.toml", "signoff/ymir_hzb.feeds.toml"]
name    = "ymir_hzb_b0"
design  = "$design"

[vars]
design = "design.json"
run    = "build/ymir_hzb"
run_b0 = "build/ymir_hzb_b0"

# The logic is A0's, so synthesis stays A0's netlist
[files]
synth = "$run/synth/ymir_hzb.v"
def   = "$run_b0/final/ymir_hzb.def"
gds   = "$run_b0/final/ymir_hzb.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/shift.sdc"]

# Frozen against A0's final layout

[frozen]
start  = "$run/final/ymir_hzb.def"
keep   = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "B0 re-signs A0's layout at tighter hold uncertainty and transition limits, and only data-path cells may be sized, added or moved"

# Change share: at most 4% of A0's placed cells. The divisor is the
# placed_cells figure of A0's sign-off run on the layout that B0 starts
# from (run 7: 79,891).

[[goal]]
figure = "b0_change_share"
value  = "(cells_added + cells_resized + cells_moved) / 79891"
max    = 0.04

# Generated files equal to a fresh generation (make b0-generated)

[[rebuilt]]
committed = "constraints/b0/*.sdc"
built     = "build/b0_generated/constraints/*.sdc"

[[rebuilt]]
committed = "signoff/ymir_hzb_b0.limits.toml"
built     = "build/b0_generated/signoff/ymir_hzb_b0.limits.toml"

# B0 keeps A0's grid and pins: the feed points and pin orders of its own
# layout equal the committed ones

[[rebuilt]]
committed = "signoff/ymir_hzb.feeds.toml"
built     = "$run_b0/final/feeds.toml"

[[rebuilt]]
committed = "doc/pins/*.csv"
built     = "build/handoff/b0/pins/*.csv"

# Macros of the kit, with the project's replacing-write models

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Scan, added by the layout flow

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Crossings between the core and ring clocks

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset clears its own two-flop reset synchronizer asynchronously and is released through it, and reaches the other domain only through that side's two-flop synchronizer in the register crossing"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in shift the reset synchronizers hold their state off the chains and the tester keeps both resets released"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.xreq"]
reason = "request of the register crossing, through the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.xack"]
reason = "acknowledge of the register crossing, through the ring side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.xwrite", "u_ring.xaddr", "u_ring.xwdata"]
reason = "request payload, held by the ring side from before the request rises until the acknowledge is seen, and read by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.xerr", "u_csr.xrdata"]
reason = "response payload, loaded by the core before it raises the acknowledge and held until the request falls, and read by the ring only on the synchronized acknowledge"

# Constant outputs and unread inputs of the port list

[[allow]]
what   = "constant_output"
names  = ["axi_arid[1]", "axi_arid[2]", "axi_arid[3]"]
reason = "only IDs 0 (tile data) and 1 (metadata fills) are used on the read channel"

[[allow]]
what   = "constant_output"
names  = ["axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[2]"]
reason = "reads are one beat or a burst of four (ARLEN 0 or 3) of 32 or 64 bytes (ARSIZE 5 or 6)"

[[allow]]
what   = "constant_output"
names  = ["rop_done_status[7]"]
reason = "the status bit is reserved and reads 0"

[[allow]]
what   = "unread_input"
names  = ["axi_rid[1]", "axi_rid[2]", "axi_rid[3]", "axi_rresp[0]", "axi_bresp[0]"]
reason = "read IDs above 1 never return, and only the error bit of each response is needed"

[[allow]]
what   = "unread_input"
names  = ["rop_cmd_desc[126]", "rop_cmd_desc[127]"]
reason = "the descriptor's top two bits are reserved"
