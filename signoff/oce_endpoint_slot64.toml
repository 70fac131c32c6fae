# Release 3.0 sign-off configuration: the 64-cycle grade at three round units
# The design is the 3.0 source, the checkout with the 1.1, 2.0, 2.1 and 3.0 patches applied, which make builds
# in build/slot64/tree. Its design file leads every path into that copy. The layout is a full implementation
# of its own in build/slot64/pnr, on an outline of its own.
include = "signoff/oce_endpoint_slot64.limits.toml"
name = "oce_endpoint_slot64"
design = "build/slot64/design.json"

[files]
synth = "build/slot64/synth/oce_endpoint.v"
def = "build/slot64/pnr/6_final.def"
gds = "build/slot64/pnr/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["build/slot64/tree/tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/slot64/tree/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/slot64/tree/tb/macros/fakeram7_64x256.v"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs released through the reset synchronizers"

# Planted faults
