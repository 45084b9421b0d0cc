include = "signoff/scb_slice.limits.toml"
design = "designs/scb_slice.json"

[files]
synth = "build/synth/scb_slice/scb_slice.v"
def = "build/scb_slice/results/asap7/scb_slice/base/6_final.def"
gds = "build/scb_slice/results/asap7/scb_slice/base/6_final.gds"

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
