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

# Review row T5: a 3.0 source that leaves ROUND_UNITS at 2, which synthesis, given three units, does not notice,
# caught by the equivalence check against the RTL elaborated at its default
[[fault]]
patch = "tests/faults/s64_units_left_at_two.patch"
command = "make s64-equiv"
says = "s64-equiv: FAIL the netlist is not equivalent to the 3.0 RTL"

# A 3.0 outline off 2:1, and one off 52%, caught by the floorplan check
[[fault]]
patch = "tests/faults/s64_die_not_two_to_one.patch"
build = "make s64-place"
command = "make s64-check-floorplan"
says = "not exactly 2:1"

[[fault]]
patch = "tests/faults/s64_core_off_utilization.patch"
build = "make s64-place"
command = "make s64-check-floorplan"
says = "not 52% within 2 points"

# Review row T1: GHASH left at the 32-bit digit, which fails every bench run
[[fault]]
patch = "tests/faults/s64_ghash_left_at_32.patch"
build = "make s64-tree"
fails = "bench"

# Review row T2: an engine that never fills the second transmit buffer, which fails the bench run gaps
[[fault]]
patch = "tests/faults/s64_engine_one_buffer.patch"
build = "make s64-tree"
fails = "bench"

# The second transmit buffer's gates shut while reset is asserted, caught by the reset-clear check on the
# final netlist
[[fault]]
patch = "tests/faults/s64_ahead_gate_shut_in_reset.patch"
needs = ["build/slot64/pnr/6_final.v"]
build = "make s64-final"
command = "make s64-reset-clear"
says = "bits differ from the unload after a plain reset"

# The hash key gates without their test-mode term, caught by the 3.0 hash key gate testbench
[[fault]]
patch = "tests/faults/s64_h_gate_loads_in_test_mode.patch"
command = "make s64-new-unit-test"
says = "s64-new-unit-test: FAIL oce_h_gate_tb"
