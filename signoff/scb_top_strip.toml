include = "signoff/scb_top.limits.toml"
design = "design.json"

[files]
synth = "build/scb_top/synth/scb_top.v"
def = "build/scb_top_strip/results/asap7/scb_top/strip/6_final.def"
gds = "build/scb_top_strip/results/asap7/scb_top/strip/6_final.gds"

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
reason = "the top's scan chains 16 and 17 are stitched after the first placement, and scan_out 16 and 17 are tied low in the RTL until then"

# feed points
# Each bump is a 16 um pad over one M9 strap, fed at five points along the
# strap under it. VDD bumps stand at x = 50 + 100k um and VSS bumps at
# x = 100 + 100k um, both at y = 50 and 150 um.
[power]
sources.VDD = [
  ["M9", 50.0, 42.0], ["M9", 50.0, 46.0], ["M9", 50.0, 50.0], ["M9", 50.0, 54.0], ["M9", 50.0, 58.0],
  ["M9", 50.0, 142.0], ["M9", 50.0, 146.0], ["M9", 50.0, 150.0], ["M9", 50.0, 154.0], ["M9", 50.0, 158.0],
  ["M9", 150.0, 42.0], ["M9", 150.0, 46.0], ["M9", 150.0, 50.0], ["M9", 150.0, 54.0], ["M9", 150.0, 58.0],
  ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0],
  ["M9", 250.0, 42.0], ["M9", 250.0, 46.0], ["M9", 250.0, 50.0], ["M9", 250.0, 54.0], ["M9", 250.0, 58.0],
  ["M9", 250.0, 142.0], ["M9", 250.0, 146.0], ["M9", 250.0, 150.0], ["M9", 250.0, 154.0], ["M9", 250.0, 158.0],
  ["M9", 350.0, 42.0], ["M9", 350.0, 46.0], ["M9", 350.0, 50.0], ["M9", 350.0, 54.0], ["M9", 350.0, 58.0],
  ["M9", 350.0, 142.0], ["M9", 350.0, 146.0], ["M9", 350.0, 150.0], ["M9", 350.0, 154.0], ["M9", 350.0, 158.0],
  ["M9", 450.0, 42.0], ["M9", 450.0, 46.0], ["M9", 450.0, 50.0], ["M9", 450.0, 54.0], ["M9", 450.0, 58.0],
  ["M9", 450.0, 142.0], ["M9", 450.0, 146.0], ["M9", 450.0, 150.0], ["M9", 450.0, 154.0], ["M9", 450.0, 158.0],
  ["M9", 550.0, 42.0], ["M9", 550.0, 46.0], ["M9", 550.0, 50.0], ["M9", 550.0, 54.0], ["M9", 550.0, 58.0],
  ["M9", 550.0, 142.0], ["M9", 550.0, 146.0], ["M9", 550.0, 150.0], ["M9", 550.0, 154.0], ["M9", 550.0, 158.0],
  ["M9", 650.0, 42.0], ["M9", 650.0, 46.0], ["M9", 650.0, 50.0], ["M9", 650.0, 54.0], ["M9", 650.0, 58.0],
  ["M9", 650.0, 142.0], ["M9", 650.0, 146.0], ["M9", 650.0, 150.0], ["M9", 650.0, 154.0], ["M9", 650.0, 158.0],
  ["M9", 750.0, 42.0], ["M9", 750.0, 46.0], ["M9", 750.0, 50.0], ["M9", 750.0, 54.0], ["M9", 750.0, 58.0],
  ["M9", 750.0, 142.0], ["M9", 750.0, 146.0], ["M9", 750.0, 150.0], ["M9", 750.0, 154.0], ["M9", 750.0, 158.0],
  ["M9", 850.0, 42.0], ["M9", 850.0, 46.0], ["M9", 850.0, 50.0], ["M9", 850.0, 54.0], ["M9", 850.0, 58.0],
  ["M9", 850.0, 142.0], ["M9", 850.0, 146.0], ["M9", 850.0, 150.0], ["M9", 850.0, 154.0], ["M9", 850.0, 158.0],
  ["M9", 950.0, 42.0], ["M9", 950.0, 46.0], ["M9", 950.0, 50.0], ["M9", 950.0, 54.0], ["M9", 950.0, 58.0],
  ["M9", 950.0, 142.0], ["M9", 950.0, 146.0], ["M9", 950.0, 150.0], ["M9", 950.0, 154.0], ["M9", 950.0, 158.0],
  ["M9", 1050.0, 42.0], ["M9", 1050.0, 46.0], ["M9", 1050.0, 50.0], ["M9", 1050.0, 54.0], ["M9", 1050.0, 58.0],
  ["M9", 1050.0, 142.0], ["M9", 1050.0, 146.0], ["M9", 1050.0, 150.0], ["M9", 1050.0, 154.0], ["M9", 1050.0, 158.0],
  ["M9", 1150.0, 42.0], ["M9", 1150.0, 46.0], ["M9", 1150.0, 50.0], ["M9", 1150.0, 54.0], ["M9", 1150.0, 58.0],
  ["M9", 1150.0, 142.0], ["M9", 1150.0, 146.0], ["M9", 1150.0, 150.0], ["M9", 1150.0, 154.0], ["M9", 1150.0, 158.0]
]
sources.VSS = [
  ["M9", 100.0, 42.0], ["M9", 100.0, 46.0], ["M9", 100.0, 50.0], ["M9", 100.0, 54.0], ["M9", 100.0, 58.0],
  ["M9", 100.0, 142.0], ["M9", 100.0, 146.0], ["M9", 100.0, 150.0], ["M9", 100.0, 154.0], ["M9", 100.0, 158.0],
  ["M9", 200.0, 42.0], ["M9", 200.0, 46.0], ["M9", 200.0, 50.0], ["M9", 200.0, 54.0], ["M9", 200.0, 58.0],
  ["M9", 200.0, 142.0], ["M9", 200.0, 146.0], ["M9", 200.0, 150.0], ["M9", 200.0, 154.0], ["M9", 200.0, 158.0],
  ["M9", 300.0, 42.0], ["M9", 300.0, 46.0], ["M9", 300.0, 50.0], ["M9", 300.0, 54.0], ["M9", 300.0, 58.0],
  ["M9", 300.0, 142.0], ["M9", 300.0, 146.0], ["M9", 300.0, 150.0], ["M9", 300.0, 154.0], ["M9", 300.0, 158.0],
  ["M9", 400.0, 42.0], ["M9", 400.0, 46.0], ["M9", 400.0, 50.0], ["M9", 400.0, 54.0], ["M9", 400.0, 58.0],
  ["M9", 400.0, 142.0], ["M9", 400.0, 146.0], ["M9", 400.0, 150.0], ["M9", 400.0, 154.0], ["M9", 400.0, 158.0],
  ["M9", 500.0, 42.0], ["M9", 500.0, 46.0], ["M9", 500.0, 50.0], ["M9", 500.0, 54.0], ["M9", 500.0, 58.0],
  ["M9", 500.0, 142.0], ["M9", 500.0, 146.0], ["M9", 500.0, 150.0], ["M9", 500.0, 154.0], ["M9", 500.0, 158.0],
  ["M9", 600.0, 42.0], ["M9", 600.0, 46.0], ["M9", 600.0, 50.0], ["M9", 600.0, 54.0], ["M9", 600.0, 58.0],
  ["M9", 600.0, 142.0], ["M9", 600.0, 146.0], ["M9", 600.0, 150.0], ["M9", 600.0, 154.0], ["M9", 600.0, 158.0],
  ["M9", 700.0, 42.0], ["M9", 700.0, 46.0], ["M9", 700.0, 50.0], ["M9", 700.0, 54.0], ["M9", 700.0, 58.0],
  ["M9", 700.0, 142.0], ["M9", 700.0, 146.0], ["M9", 700.0, 150.0], ["M9", 700.0, 154.0], ["M9", 700.0, 158.0],
  ["M9", 800.0, 42.0], ["M9", 800.0, 46.0], ["M9", 800.0, 50.0], ["M9", 800.0, 54.0], ["M9", 800.0, 58.0],
  ["M9", 800.0, 142.0], ["M9", 800.0, 146.0], ["M9", 800.0, 150.0], ["M9", 800.0, 154.0], ["M9", 800.0, 158.0],
  ["M9", 900.0, 42.0], ["M9", 900.0, 46.0], ["M9", 900.0, 50.0], ["M9", 900.0, 54.0], ["M9", 900.0, 58.0],
  ["M9", 900.0, 142.0], ["M9", 900.0, 146.0], ["M9", 900.0, 150.0], ["M9", 900.0, 154.0], ["M9", 900.0, 158.0],
  ["M9", 1000.0, 42.0], ["M9", 1000.0, 46.0], ["M9", 1000.0, 50.0], ["M9", 1000.0, 54.0], ["M9", 1000.0, 58.0],
  ["M9", 1000.0, 142.0], ["M9", 1000.0, 146.0], ["M9", 1000.0, 150.0], ["M9", 1000.0, 154.0], ["M9", 1000.0, 158.0],
  ["M9", 1100.0, 42.0], ["M9", 1100.0, 46.0], ["M9", 1100.0, 50.0], ["M9", 1100.0, 54.0], ["M9", 1100.0, 58.0],
  ["M9", 1100.0, 142.0], ["M9", 1100.0, 146.0], ["M9", 1100.0, 150.0], ["M9", 1100.0, 154.0], ["M9", 1100.0, 158.0],
  ["M9", 1200.0, 42.0], ["M9", 1200.0, 46.0], ["M9", 1200.0, 50.0], ["M9", 1200.0, 54.0], ["M9", 1200.0, 58.0],
  ["M9", 1200.0, 142.0], ["M9", 1200.0, 146.0], ["M9", 1200.0, 150.0], ["M9", 1200.0, 154.0], ["M9", 1200.0, 158.0]
]
