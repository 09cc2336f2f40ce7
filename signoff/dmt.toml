# Sign-off configuration of the dmt level. The specification's limits come from
# the locked file; everything here follows the implementation.
include = "signoff/dmt.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/dmt.v"
def = "build/flow/final/dmt.def"
gds = "build/flow/final/dmt.gds"

[[mode]]
name = "func"
sdc = ["flow/dmt.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/dmt.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# Scan is stitched by the layout flow; in functional mode scan_en is 0.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan and global placement"

# Register port: the request level and the done level cross through two-flop
# synchronisers; address, write data and read data are held and qualified by them.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous assertion at the pin, a two-flop synchroniser per clock domain"
