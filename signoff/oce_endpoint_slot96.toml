# Release 2.0 sign-off configuration: the 96-cycle grade at two round units
# The design is the 2.0 source, the checkout with the 1.1 patches and the 2.0 patches applied, which make builds
# in build/slot96/tree. Its design file leads every path into that copy. The layout is a full implementation
# of its own in build/slot96/pnr.
include = "signoff/oce_endpoint_slot96.limits.toml"
name = "oce_endpoint_slot96"
design = "build/slot96/design.json"

[files]
synth = "build/slot96/synth/oce_endpoint.v"
def = "build/slot96/pnr/6_final.def"
gds = "build/slot96/pnr/6_final.gds"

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
model = ["build/slot96/tree/tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/slot96/tree/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/slot96/tree/tb/macros/fakeram7_64x256.v"]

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

# A 2.0 source that leaves ROUND_UNITS at 1. The bench then measures a 192-cycle slot against the goal of 96,
# but the goals check cannot be named for a fault. The 2.0 synthesis catches it, because its run record shows
# the checkout's own oce_endpoint.v read.
[[fault]]
patch = "tests/faults/slot96_units_left_at_one.patch"
command = "make slot96-synth"
says = "synth-inputs: FAIL synthesis did not read the patched rtl/oce_endpoint.v"

# Review row G1: the correct 2.0 source synthesized at one unit, with the synthesis check taken out, is caught
# by the equivalence check against the RTL elaborated at its default
[[fault]]
patch = "tests/faults/slot96_synth_one_unit_unchecked.patch"
command = "make slot96-equiv"
says = "slot96-equiv: FAIL the netlist is not equivalent to the 2.0 RTL"

# Review row G2: a 2.0 outline off 2:1, and one off 52%, caught by the floorplan check
[[fault]]
patch = "tests/faults/slot96_die_not_two_to_one.patch"
build = "make slot96-place"
command = "make slot96-check-floorplan"
says = "not exactly 2:1"

[[fault]]
patch = "tests/faults/slot96_core_off_utilization.patch"
build = "make slot96-place"
command = "make slot96-check-floorplan"
says = "not 52% within 2 points"
