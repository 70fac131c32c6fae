# Release 2.1 sign-off configuration: the 96-cycle grade with clock gates on idle register banks
# The design is the 2.1 source, the checkout with the 1.1, 2.0 and 2.1 patches applied, which make builds in
# build/slot96_lp/tree. Its design file leads every path into that copy. The layout is a full implementation
# of its own in build/slot96_lp/pnr, on the 2.0 outline and pins.
include = "signoff/oce_endpoint_slot96_lp.limits.toml"
name = "oce_endpoint_slot96_lp"
design = "build/slot96_lp/design.json"

[files]
synth = "build/slot96_lp/synth/oce_endpoint.v"
def = "build/slot96_lp/pnr/6_final.def"
gds = "build/slot96_lp/pnr/6_final.gds"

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
model = ["build/slot96_lp/tree/tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/slot96_lp/tree/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/slot96_lp/tree/tb/macros/fakeram7_64x256.v"]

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

# Drop-in for 2.0
# The ports, pins, pin order and outline are those of the released 2.0 layout, which make builds from the
# 2.0 sources in build/slot96/pnr.
[frozen]
start = "build/slot96/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Planted faults

# Review row P1 and the plan's first 2.1 fault: a gate whose enable misses one load condition
[[fault]]
patch = "tests/faults/lp_enable_misses_tag.patch"
build = "make lp-tree"
fails = "bench"

# Review row P3: a gate that stays shut while reset is asserted, on the transmit keystream buffers, caught by
# the reset-clear check on the final netlist
[[fault]]
patch = "tests/faults/lp_keystream_gate_shut_in_reset.patch"
needs = ["build/slot96_lp/pnr/6_final.v"]
build = "make lp-final"
command = "make lp-reset-clear"
says = "bits differ from the unload after a plain reset"

# A gate whose test input is tied off, caught by the scan flush
[[fault]]
patch = "tests/faults/lp_gate_test_input_tied.patch"
needs = ["build/slot96_lp/pnr/6_final.v"]
build = "make lp-final"
command = "make lp-scan-flush"
says = "scan-flush: FAIL on"

# Review row P5: a pin moved by one track, caught by frozen and by the floorplan check against the 2.0 table
# The moved pin stands in the placed DEF already, so for frozen the build puts that DEF in the final one's
# place. A full route of the moved pin was tried once and overflowed global routing by one track.
[[fault]]
name = "lp_pin_moved_frozen"
patch = "tests/faults/lp_pin_moved.patch"
needs = ["build/slot96/pnr/6_final.def"]
build = "make lp-place && cp build/slot96_lp/pnr/3_place.def build/slot96_lp/pnr/6_final.def"
fails = "frozen"

[[fault]]
name = "lp_pin_moved_floorplan"
patch = "tests/faults/lp_pin_moved.patch"
build = "make lp-place"
command = "make lp-check-floorplan"
says = "location is"
