# Release 3.2.1 sign-off configuration: release 3.2 with the AXI4-Lite reset mend, under the 3.2 limits
# The design is the 3.1 source with the patches in slot64_hr/patches, which make copies in build/slot64_hr/tree
# and synthesizes there. The layout is a full implementation in build/slot64_hr/pnr with the 3.2.1 settings,
# which are those of 3.2 with hold repaired last at global route, on the 3.0 outline and pins.
include = "signoff/oce_endpoint_slot64_ar.limits.toml"
name = "oce_endpoint_slot64_ar-heldreset"
design = "build/slot64_hr/design.json"

[files]
synth = "build/slot64_hr/synth/oce_endpoint.v"
def = "build/slot64_hr/pnr/6_final.def"
gds = "build/slot64_hr/pnr/6_final.gds"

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
model = ["build/slot64_hr/tree/tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/slot64_hr/tree/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/slot64_hr/tree/tb/macros/fakeram7_64x256.v"]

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

# Drop-in for 3.1 and 3.2
# The ports, pins, pin order and outline are those of the 3.1 layout, which make builds from the locked 3.1
# sources in build/slot64_lp/pnr, and which 3.2 keeps.
[frozen]
start = "build/slot64_lp/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Planted faults

# The mend taken out of its patch, so that a held request is started on the level of core_up alone, caught by
# the held-request cases of the reset_clk testbench run
[[fault]]
patch = "tests/faults/s64hr_held_request_unmarked.patch"
build = "make s64hr-tree"
fails = "bench"
says = "answered OKAY, expected SLVERR"

# A restitch that joins one flip-flop's successor to its predecessor, caught by the scan flush of the final netlist
# The copy without the fault runs the command alone, so the final netlist and the chain list are needed, and the
# placed database and the netlists let the build start again at the tree stage.
[[fault]]
name = "s64hr_hop_past_flop"
patch = "tests/faults/s64ar_hop_past_flop.patch"
needs = ["build/slot64_hr/pnr/3_place.def", "build/slot64_hr/pnr/results/asap7/oce_endpoint/base/3_place.odb", "build/slot64_hr/pnr/results/asap7/oce_endpoint/base/3_place.sdc",
    "build/slot64_hr/pnr/6_final.v", "build/slot64_hr/pnr/logs/asap7/oce_endpoint/base/4_1_cts.log",
    "build/slot64_hr/netlist/oce_endpoint.v", "build/slot64_hr/synth/oce_endpoint.v"]
build = "make s64hr-final"
command = "make s64hr-scan-flush"
says = "scan-flush: chain 3 FAIL"

# A leaf walk that stops at clock gates, caught by the chain-order check of the final netlist
[[fault]]
name = "s64hr_gated_leaves_old_order"
patch = "tests/faults/s64ar_gated_leaves_old_order.patch"
needs = ["build/slot64_hr/pnr/3_place.def", "build/slot64_hr/pnr/results/asap7/oce_endpoint/base/3_place.odb", "build/slot64_hr/pnr/results/asap7/oce_endpoint/base/3_place.sdc",
    "build/slot64_hr/pnr/6_final.v", "build/slot64_hr/netlist/oce_endpoint.v", "build/slot64_hr/synth/oce_endpoint.v"]
build = "make s64hr-final"
command = "make s64hr-scan-leaf-order"
says = "FAIL"

# A pin moved by one track, caught by frozen and by the floorplan check against the 3.0 table
# The moved pin stands in the placed DEF already, so for frozen the build puts that DEF in the final one's
# place.
[[fault]]
name = "s64hr_pin_moved_frozen"
patch = "tests/faults/s64ar_pin_moved.patch"
needs = ["build/slot64_lp/pnr/6_final.def"]
build = "make s64hr-place && cp build/slot64_hr/pnr/3_place.def build/slot64_hr/pnr/6_final.def"
fails = "frozen"

[[fault]]
name = "s64hr_pin_moved_floorplan"
patch = "tests/faults/s64ar_pin_moved.patch"
build = "make s64hr-place"
command = "make s64hr-check-floorplan"
says = "location is"

# A global-route hold margin under the shift measured on this layout, caught by the hold-margin correlation
[[fault]]
name = "s64hr_hold_margin_under_shift"
patch = "tests/faults/s64ar_hold_margin_under_shift.patch"
needs = ["build/slot64_hr/pnr/4_cts.odb", "build/slot64_hr/pnr/5_1_grt.odb", "build/slot64_hr/correlate/signoff.spef",
    "build/slot64_hr/netlist/oce_endpoint.v", "build/slot64_hr/synth/oce_endpoint.v"]
command = "make s64hr-correlate-hold"
says = "stage hold margins are under their need"

# The only hold buffer before a write data input of a key store, removed from the routed database with its net
# routed again, caught by the sign-off's hold slack at FF, which names that input
[[fault]]
name = "s64hr_hold_buffer_removed"
needs = ["build/slot64_hr/pnr/6_final.odb"]
build = "make s64hr-fault-hold-buffer-removal S64HR_FAULT_BUFFER=hold16602"
fails = "slack:hold/func/FF"
says = "u_keys1.u_mem/wd_in[213]"
