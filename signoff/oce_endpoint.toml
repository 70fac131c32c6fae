# Nelson-OCE endpoint sign-off configuration
include = "signoff/oce_endpoint.limits.toml"
design = "design.json"

[files]
synth = "build/synth/oce_endpoint.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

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
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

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

# Design review rows that the testbench covers
[[fault]]
patch = "tests/faults/tx_ready_registered.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rx_release_before_keystream.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rx_seq_moves_at_commit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reorder_chosen_twice.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/key_valid_kept_on_counter_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/divider_held_in_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/phase_output_not_rephased.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stray_data_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_from_sync_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/keystream_kept_on_key_load.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_send_while_busy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tx_slot_two_units.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/guard_arms_first_edge.patch"
fails = "bench"

# Four-state reset simulation
[[fault]]
patch = "tests/faults/bvalid_without_reset.patch"
command = "make fourstate"
says = "s_axil_bvalid is x"

# Floorplan check
[[fault]]
patch = "tests/faults/die_not_two_to_one.patch"
build = "make place"
command = "make check-floorplan"
says = "not exactly 2:1"
needs = ["build/synth/oce_endpoint.v", "build/pnr/2_floorplan.def", "build/pnr/3_place.def"]

[[fault]]
patch = "tests/faults/command_pins_swapped.patch"
build = "make place"
command = "make check-floorplan"
says = "port mc_cmd_ready is out of the south order"
needs = ["build/synth/oce_endpoint.v", "build/pnr/2_floorplan.def", "build/pnr/3_place.def"]

# Scan flush
[[fault]]
patch = "tests/faults/scan_out_skips_tail.patch"
build = "make final"
command = "make scan-flush"
says = "scan-flush: chain 0 FAIL"
needs = ["build/synth/oce_endpoint.v", "build/pnr/6_final.v"]

# Layer RC correlation
[[fault]]
patch = "tests/faults/layer_rc_typo.patch"
build = "make tech"
command = "make correlate-rc"
says = "layers are outside 5.0% of extraction"
needs = ["build/pnr/6_final.def"]

# Clock slew
[[fault]]
patch = "tests/faults/sram_pins_share_buffer.patch"
build = "make final"
command = "make clock-report"
says = "tree pins are over the slew limit of 80 ps"
needs = ["build/synth/oce_endpoint.v", "build/pnr/*.def", "build/pnr/results/asap7/oce_endpoint/base/*",
         "build/pnr/6_final.odb", "build/pnr/6_final.spef"]
