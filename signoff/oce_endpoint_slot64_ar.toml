# Release 3.2 sign-off configuration: the 64-cycle grade with recovered hold repair
# The design is the 3.1 source, which make copies again in build/slot64_ar/tree with no patch of its own, and
# the netlist is the one that synthesis made of the 3.1 copy. The layout is a full implementation of its own in
# build/slot64_ar/pnr, with the technology set-up's cell lists, on the 3.0 outline and pins.
include = "signoff/oce_endpoint_slot64_ar.limits.toml"
name = "oce_endpoint_slot64_ar"
design = "build/slot64_ar/design.json"

[files]
synth = "build/slot64_ar/synth/oce_endpoint.v"
def = "build/slot64_ar/pnr/6_final.def"
gds = "build/slot64_ar/pnr/6_final.gds"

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
model = ["build/slot64_ar/tree/tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/slot64_ar/tree/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/slot64_ar/tree/tb/macros/fakeram7_64x256.v"]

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

# Drop-in for 3.1
# The ports, pins, pin order and outline are those of the 3.1 layout, which make builds from the locked 3.1
# sources in build/slot64_lp/pnr.
[frozen]
start = "build/slot64_lp/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Planted faults

# A restitch that joins one flip-flop's successor to its predecessor, caught by the scan flush of the final netlist
# The copy without the fault runs the command alone, so the final netlist and the chain list are needed, and the
# placed database lets the build start again at the tree stage.
[[fault]]
patch = "tests/faults/s64ar_hop_past_flop.patch"
needs = ["build/slot64_ar/pnr/3_place.def", "build/slot64_ar/pnr/results/asap7/oce_endpoint/base/3_place.odb", "build/slot64_ar/pnr/results/asap7/oce_endpoint/base/3_place.sdc",
    "build/slot64_ar/pnr/6_final.v", "build/slot64_ar/pnr/logs/asap7/oce_endpoint/base/4_1_cts.log",
    "build/slot64_ar/netlist/oce_endpoint.v"]
build = "make s64ar-final"
command = "make s64ar-scan-flush"
says = "scan-flush: chain 3 FAIL"

# Review row H2: a leaf walk that stops at clock gates, caught by the chain-order check of the final netlist
[[fault]]
patch = "tests/faults/s64ar_gated_leaves_old_order.patch"
needs = ["build/slot64_ar/pnr/3_place.def", "build/slot64_ar/pnr/results/asap7/oce_endpoint/base/3_place.odb", "build/slot64_ar/pnr/results/asap7/oce_endpoint/base/3_place.sdc",
    "build/slot64_ar/pnr/6_final.v", "build/slot64_ar/netlist/oce_endpoint.v"]
build = "make s64ar-final"
command = "make s64ar-scan-leaf-order"
says = "FAIL"

# A pin moved by one track, caught by frozen and by the floorplan check against the 3.0 table
# The moved pin stands in the placed DEF already, so for frozen the build puts that DEF in the final one's
# place.
[[fault]]
name = "s64ar_pin_moved_frozen"
patch = "tests/faults/s64ar_pin_moved.patch"
needs = ["build/slot64_lp/pnr/6_final.def"]
build = "make s64ar-place && cp build/slot64_ar/pnr/3_place.def build/slot64_ar/pnr/6_final.def"
fails = "frozen"

[[fault]]
name = "s64ar_pin_moved_floorplan"
patch = "tests/faults/s64ar_pin_moved.patch"
build = "make s64ar-place"
command = "make s64ar-check-floorplan"
says = "location is"

# Review row H4: a global-route hold margin under the shift measured on the layout of record, caught by the
# hold-margin correlation
[[fault]]
patch = "tests/faults/s64ar_hold_margin_under_shift.patch"
needs = ["build/slot64_ar/pnr/4_cts.odb", "build/slot64_ar/pnr/5_1_grt.odb", "build/slot64_ar/correlate/signoff.spef"]
command = "make s64ar-correlate-hold"
says = "stage hold margins are under their need"

# Review row H5: the only hold buffer before a write data input of a key store, removed from the
# routed database with its net routed again, caught by the sign-off's hold slack at FF, which names that input.
# No hop between flip-flops of the 3.2 layout has one hold buffer and a bare FF slack under 0 (3.2 layout record).
[[fault]]
name = "s64ar_hold_buffer_removed"
needs = ["build/slot64_ar/pnr/6_final.odb"]
build = "make s64ar-fault-hold-buffer-removal S64AR_FAULT_BUFFER=hold35770"
fails = "slack:hold/func/FF"
says = "u_keys0.u_mem/wd_in[47]"
