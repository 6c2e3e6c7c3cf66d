include = "signoff/acm.limits.toml"
design = "design.json"

[files]
synth = "build/acm/synth.v"
def = "build/acm/final.def"
gds = "build/acm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
