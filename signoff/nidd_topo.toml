# Sign-off configuration of the nidd_topo level; the specification's limits come from the locked file.
include = "signoff/nidd_topo.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/nidd_topo.v"
def = "build/route/nidd_topo.def"
gds = "build/route/nidd_topo.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the RTL ties scan_out low"
