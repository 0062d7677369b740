include = "signoff/tme.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tme/1_synth.v"
def = "build/tme/final.def"
gds = "build/tme/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tme_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Scan ports have no function in func; they are held to the tightest core input budget there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
