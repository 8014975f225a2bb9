# Vidalia-RCU sign-off configuration

include = "signoff/vidalia_rcu.limits.toml"
design = "design.json"

# Large flat block: give every tool more time
patience = 3

[files]
synth = "build/flow/1_synth/vidalia_rcu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vidalia_rcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vidalia_rcu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vidalia_rcu_mbist.sdc"]

# Macros: the kit's views with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { tst_scan_en = 0 }
ports = ["tst_si*", "tst_so*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first global placement"
