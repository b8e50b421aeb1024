# ----------------------------------------------------------------
# ymir_hzb_d1.toml  Sign-off configuration of ymir_hzb (D1)
# ----------------------------------------------------------------
# The macro, inserted, crossing and allow sections must stay equal to
# those of ymir_hzb_d0.toml: D1 is a metal-only change of D0's layout.
include = ["signoff/ymir_hzb_d0.limits.toml", "signoff/ymir_hzb_d0.feeds.toml"]
name    = "ymir_hzb_d1"
design  = "$design"

[vars]
design = "design_d1.json"
run    = "build/ymir_hzb_d1"
run_d0 = "build/ymir_hzb_d0"

[files]
synth = "$run/synth/ymir_hzb.v"
def   = "$run/final/ymir_hzb.def"
gds   = "$run/final/ymir_hzb.gds"

# Frozen against D0's final layout: only V1 and the layers above change

# The check reads a via as a shape on each of its layers, so every V1
# via that D1 adds or takes off a cell pin counts against M1, although
# the via's M1 enclosure lies inside the pin. The nets that D1 connects
# anew are therefore excepted by name; make d1-masks compares M1 and
# every layer below it as merged geometry and refuses any change there.
[frozen]
start  = "$run_d0/final/ymir_hzb.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1"]
except = [
    "_000009_", "_040568_", "_040573_", "_040591_", "_050173_", "_050174_", "net11558", "net14345",
    "d1_*", "spare_*_tie_net", "spare_*_core_flop_*_qn",
]
reason = "D1 is a metal-only stepping: every cell, tap and fill of D0 and every M1 shape stay, and only V1 and the layers above change; the nets that D1 connects anew gain and lose V1 vias on cell pins, whose M1 enclosures lie inside the pins' M1 shapes (make d1-masks: M1 unchanged)"

# The change list's 31 routed nets and the one net that it takes off

[[goal]]
figure = "nets_rerouted"
max    = 32

# Modes, with B0's constraints

[[mode]]
name = "func"
sdc  = ["constraints/b0/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/b0/shift.sdc"]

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

# Generated views held equal to a fresh build: the feed points of the
# chip grid over D0's outline and the pin orders for its neighbours

[[rebuilt]]
committed = "signoff/ymir_hzb_d0.feeds.toml"
built     = "$run/final/feeds.toml"

[[rebuilt]]
committed = "doc/pins/d0/*.csv"
built     = "build/handoff/d1/pins/*.csv"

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

# Mutants: D1 changes the register block alone, so the draw is held
# there and in the few modules that the check can't keep out (the top,
# and hzb_sync and hzb_sram)

[[mutants.keep]]
module = "hzb_reset_sync"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_walker"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_meta_cache"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_fetch"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_plane_eval"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_reducer"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_merge"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_wcomb"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_axi"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_ring"
reason = "unchanged from B1's RTL, whose mutants stand"

[[mutants.keep]]
module = "hzb_cmd"
reason = "unchanged from B1's RTL, whose mutants stand"
