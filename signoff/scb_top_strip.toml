include = ["signoff/scb_top_strip.limits.toml", "signoff/scb_top_feed_points.toml"]
design = "design.json"

[files]
synth = "build/scb_top/synth/scb_top.v"
def = "build/scb_top_strip/results/asap7/scb_top/strip/6_final.def"
gds = "build/scb_top_strip/results/asap7/scb_top/strip/6_final.gds"

# The strip revision is the base revision's netlist on a lower outline: it
# may differ from the base layout only in placement, routing, buffers and
# sizes, and keeps every pin's shape. The outline changes by design.
[frozen]
start = "build/scb_top/results/asap7/scb_top/base/6_final.def"
keep = ["logic", "pins"]
reason = "the strip revision changes the outline only: the logic and every pin shape of the base revision's final layout stay"

# The kit's deck runs on a draw of windows, and its M1 to M3 spacing rules
# leave out every gap between an edge of 36 nm or less and a longer one. This
# deck of the project's measures those rules by edge length over the whole GDS.
[decks]
own = ["checks/drc/metal_spacing.drc"]

# The layout is made with the top's copy of the slice abstract, whose
# obstructions are clipped to the slice outline so that its pins can be
# reached.
[[macro]]
name = "scb_slice"
lef = "build/scb_top_strip/slice/scb_slice.lef"
gds = "build/scb_slice_strip/views/scb_slice.gds"
lib = { slow = "build/scb_slice_strip/views/scb_slice_slow.lib", typical = "build/scb_slice_strip/views/scb_slice_typical.lib", fast = "build/scb_slice_strip/views/scb_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/scb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scb_top_shift.sdc"]

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "mgmt_rst_n"]
reason = "both resets are asserted asynchronously at the pins and reach the logic only through scb_sync chains in top_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_mgmt_sync.sync"]
reason = "the synchronized management reset is brought into the clk domain so that the core side drops a pending access"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_ready"]
reason = "core ready, low from a core reset until every slice has swept its SRAMs, read by the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request"]
reason = "request level of the four-phase register handshake, from mgmt_clk to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
reason = "acknowledge level of the four-phase register handshake, from clk to mgmt_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "access held stable while the request is high, captured in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "answer held stable while the acknowledge is high, captured in mgmt_clk only once the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["reg_wdata[11]", "reg_wdata[15]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register takes these write data bits: CONTROL holds bits 2 to 0 and DBG_CMD bits 10 to 0, 14 to 12 and 17 to 16, and the register map ignores the rest on a write"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's registers are stitched into the scan chains in the layout: chain 17 takes the mgmt_clk registers, and the clk registers are shared between chain 16 and segments that follow the slices on chains 0 to 15; scan_out 16 and 17 are tied low in the RTL until then"


# The pin comparison of the two revisions must catch a top pin that moved.
[[fault]]
name = "moved_top_pin"
build = "python3 tests/faults/move_pin.py --def build/scb_top_strip/results/asap7/scb_top/strip/6_final.def --pin ack_ready"
command = "make check-pins-top"
says = "FAIL pin ack_ready moved by (+0.192, +0.000) um"
needs = ["build/scb_top/results/asap7/scb_top/base/6_final.def",
         "build/scb_top_strip/results/asap7/scb_top/strip/6_final.def"]
