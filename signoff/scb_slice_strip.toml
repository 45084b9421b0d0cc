include = "signoff/scb_slice_strip.limits.toml"
design = "designs/scb_slice.json"

[files]
synth = "build/synth/scb_slice/scb_slice.v"
def = "build/scb_slice_strip/results/asap7/scb_slice/strip/6_final.def"
gds = "build/scb_slice_strip/results/asap7/scb_slice/strip/6_final.gds"

# The strip revision is the base revision's netlist on a lower outline: it
# may differ from the base layout only in placement, routing, buffers and
# sizes, and keeps every pin's shape. The outline changes by design.
[frozen]
start = "build/scb_slice/results/asap7/scb_slice/base/6_final.def"
keep = ["logic", "pins"]
reason = "the strip revision changes the outline only: the logic and every pin shape of the base revision's final layout stay"

# The kit's deck runs on a draw of windows, and its M1 to M3 spacing rules
# leave out every gap between an edge of 36 nm or less and a longer one. This
# deck of the project's measures those rules by edge length over the whole GDS.
[decks]
own = ["checks/drc/metal_spacing.drc"]

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/scb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scb_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# port budgets of the slice, from the top's spine timing
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The pin comparison of the two revisions must catch a slice pin that moved.
[[fault]]
name = "moved_slice_pin"
build = "python3 tests/faults/move_pin.py --def build/scb_slice_strip/results/asap7/scb_slice/strip/6_final.def --pin tx_valid"
command = "make check-pins-slice"
says = "FAIL pin tx_valid moved by (+0.192, +0.000) um"
needs = ["build/scb_slice/results/asap7/scb_slice/base/6_final.def",
         "build/scb_slice_strip/results/asap7/scb_slice/strip/6_final.def"]
