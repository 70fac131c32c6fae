# Release 3.1 sign-off configuration: the 64-cycle grade with gated macro clocks
# The design is the 3.1 source, the checkout with the 1.1, 2.0, 2.1, 3.0 and 3.1 patches applied, which make
# builds in build/slot64_lp/tree. Its design file leads every path into that copy. The layout is a full
# implementation of its own in build/slot64_lp/pnr, on the 3.0 outline and pins.
include = "signoff/oce_endpoint_slot64_lp.limits.toml"
name = "oce_endpoint_slot64_lp"
design = "build/slot64_lp/design.json"

[files]
synth = "build/slot64_lp/synth/oce_endpoint.v"
def = "build/slot64_lp/pnr/6_final.def"
gds = "build/slot64_lp/pnr/6_final.gds"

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
model = ["build/slot64_lp/tree/tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/slot64_lp/tree/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/slot64_lp/tree/tb/macros/fakeram7_64x256.v"]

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

# Drop-in for 3.0
# The ports, pins, pin order and outline are those of the released 3.0 layout, which make builds from the
# 3.0 sources in build/slot64/pnr.
[frozen]
start = "build/slot64/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Planted faults

# Review row M3: the read gate of a register file enabled by the write strobe, caught by the SRAM unit
# testbench once the 3.1 test patch ties the gates' test input low
[[fault]]
patch = "tests/faults/s64lp_read_gate_on_write_strobe.patch"
command = "make s64lp-unit-test"
says = "unit: FAIL oce_sram_tb"

# A gate whose enable is its strobe registered one cycle late
[[fault]]
patch = "tests/faults/s64lp_strobe_late_at_gate.patch"
build = "make s64lp-tree"
fails = "bench"

# Review row M1: a macro clock pin hung on the ungated tree beside its gate, caught by the structural check
[[fault]]
patch = "tests/faults/s64lp_macro_pin_on_ungated_tree.patch"
needs = ["build/slot64_lp/pnr/4_cts.odb"]
build = "make s64lp-cts"
command = "make s64lp-macro-clock-check"
says = "macro_clock_check: 4_cts.odb FAIL u_wdb.u_mem/clk reaches clk through no gate"

# A pin moved by one track, caught by frozen and by the floorplan check against the 3.0 table
# The moved pin stands in the placed DEF already, so for frozen the build puts that DEF in the final one's
# place.
[[fault]]
name = "s64lp_pin_moved_frozen"
patch = "tests/faults/s64lp_pin_moved.patch"
needs = ["build/slot64/pnr/6_final.def"]
build = "make s64lp-place && cp build/slot64_lp/pnr/3_place.def build/slot64_lp/pnr/6_final.def"
fails = "frozen"

[[fault]]
name = "s64lp_pin_moved_floorplan"
patch = "tests/faults/s64lp_pin_moved.patch"
build = "make s64lp-place"
command = "make s64lp-check-floorplan"
says = "location is"
