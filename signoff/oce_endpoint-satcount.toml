# Saturating counter ECO sign-off configuration
include = "signoff/oce_endpoint.limits.toml"
name = "oce_endpoint-satcount"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/oce_endpoint.v"
def = "build/eco/pnr/6_final.def"
gds = "build/eco/pnr/6_final.gds"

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
model = ["build/eco/tree/tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/tree/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tree/tb/macros/fakeram7_64x256.v"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are swapped in after the floorplan and stitched after global placement, and the ECO rewires only the D pins"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous inputs released through the reset synchronizers"

# Unchanged since release 1.0
# The removed cells are the gates of the old counter cones (incrementers, enable multiplexers and the
# buffers that timing repair put on them), left driving nothing once the 48 counter D pins were moved to the
# new cones. The list is the ECO stage's reports/removed.txt.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_073134_",
    "_073135_",
    "_073149_",
    "_073150_",
    "_073164_",
    "_073165_",
    "_073471_",
    "_073472_",
    "_073473_",
    "_073474_",
    "_073475_",
    "_073476_",
    "_073477_",
    "_073478_",
    "_073479_",
    "_073480_",
    "_073481_",
    "_073482_",
    "_073483_",
    "_073484_",
    "_073485_",
    "_073486_",
    "_073487_",
    "_073488_",
    "_073489_",
    "_073490_",
    "_073491_",
    "_073492_",
    "_073493_",
    "_073494_",
    "_073495_",
    "_073496_",
    "_073497_",
    "_073498_",
    "_073499_",
    "_073500_",
    "_073501_",
    "_073502_",
    "_073503_",
    "_073504_",
    "_073505_",
    "_073506_",
    "_073507_",
    "_073508_",
    "_073509_",
    "_073510_",
    "_073511_",
    "_073512_",
    "_073513_",
    "_073514_",
    "_073515_",
    "_073516_",
    "_073517_",
    "_073518_",
    "_073519_",
    "_073520_",
    "_073521_",
    "_073522_",
    "_073523_",
    "_073524_",
    "_073525_",
    "_073526_",
    "_073527_",
    "_073528_",
    "_073529_",
    "_073530_",
    "_073531_",
    "_073532_",
    "_073533_",
    "_073534_",
    "_073535_",
    "_073536_",
    "_073537_",
    "_073538_",
    "_073539_",
    "_073540_",
    "_073541_",
    "_073542_",
    "_073543_",
    "_073544_",
    "_073545_",
    "_073546_",
    "_073547_",
    "_073548_",
    "_073549_",
    "_073550_",
    "_073551_",
    "_073552_",
    "_073553_",
    "_073554_",
    "_073555_",
    "_073556_",
    "_073557_",
    "_075079_",
    "_075080_",
    "_095503_",
    "_095504_",
    "_095505_",
    "_095506_",
    "_095507_",
    "_095508_",
    "_095509_",
    "_095510_",
    "_095511_",
    "_095512_",
    "_095513_",
    "_095514_",
    "_095515_",
    "_095516_",
    "_095517_",
    "_095518_",
    "_095519_",
    "_095521_",
    "_095522_",
    "_095523_",
    "_095524_",
    "_095525_",
    "_095526_",
    "_095527_",
    "_095528_",
    "_095529_",
    "_095530_",
    "_095531_",
    "_095532_",
    "_095533_",
    "_095534_",
    "_095535_",
    "_095536_",
    "_095537_",
    "_095538_",
    "_095539_",
    "_095540_",
    "_095541_",
    "_095542_",
    "_095543_",
    "_095544_",
    "_095545_",
    "_095546_",
    "_095547_",
    "_095548_",
    "_095549_",
    "_095550_",
    "_095551_",
    "_095552_",
    "_095553_",
    "_099788_",
    "_099789_",
    "_099790_",
    "_099791_",
    "_099792_",
    "_099793_",
    "remap8156"
]
reason = "the ECO edits the 1.0 routed database, which make builds from the frozen RTL and scripts"

# Size of the change
# The new cones of the 48 counter registers hold 515 cells in the patched netlist, and the old ones 205 in the
# 1.0 netlist. Added cells may be half as many again as the new cones for timing repair. Removed cells may
# be a quarter more than the old cones, for the repair buffers on them. No unchanged cell may move or change
# size. Each added cell brings about one net, the cones read 89 leaf nets, and the router may move as many
# neighbours aside again.
[[goal]]
figure = "cells_added"
max = 775

[[goal]]
figure = "cells_removed"
max = 256

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1728

# Planted faults

# Review row E1 and saturation, caught by the testbench of the patched copy
[[fault]]
patch = "tests/faults/eco_counters_wrap.patch"
build = "make eco-tree"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_clear_on_write.patch"
build = "make eco-tree"
fails = "bench"

# Review row E2: the ECO's synthesis reads the checkout's RTL
[[fault]]
patch = "tests/faults/eco_synth_reads_checkout.patch"
command = "make eco-synth"
says = "synthesis did not read the patched rtl/oce_regs.v"

[[fault]]
patch = "tests/faults/eco_synth_reads_checkout_unchecked.patch"
build = "make eco-layout"
fails = "rtl"
needs = ["build/synth/oce_endpoint.v", "build/tech/*", "build/pnr/*.def", "build/pnr/*.odb", "build/pnr/*.gds",
         "build/pnr/*.sdc", "build/pnr/*.spef", "build/pnr/*.v", "build/pnr/results/asap7/oce_endpoint/base/*"]

# An ECO stage that moves an unchanged cell
[[fault]]
patch = "tests/faults/eco_moves_unchanged_cell.patch"
build = "make eco-layout"
fails = "frozen"
needs = ["build/synth/oce_endpoint.v", "build/tech/*", "build/pnr/*.def", "build/pnr/*.odb", "build/pnr/*.gds",
         "build/pnr/*.sdc", "build/pnr/*.spef", "build/pnr/*.v", "build/pnr/results/asap7/oce_endpoint/base/*"]
