# Sign-off configuration of moc; the specification's limits are included from the locked file.
include = ["signoff/moc.limits.toml", "signoff/moc.power.toml"]
design = "design.json"
patience = 4

# the build folder; a development build is judged with -D build=FOLDER
[vars]
build = "build/moc"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# own behavioural models: the kit ships none that match the LEF pins
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, clock-gate test enables and the 16 chains are added in the floorplan and placement stages; the RTL declares the scan ports with the outputs tied low"

# The manufacturability rules (Requirements, 5) are the project's own script;
# each is shown failing on a routed database broken for it alone.
[[fault]]
name = "trunk_wire_off_clock_layers"
build = "openroad -python -no_init -no_splash tests/faults/break.py trunk build/moc/6_final.odb build/moc/6_final.odb"
command = "openroad -python -no_init -no_splash scripts/check_rules.py --handoff --rule clock_trunk build/moc/6_final.odb"
says = "rule clock_trunk: FAIL"
needs = ["build/moc/6_final.odb"]

[[fault]]
name = "padding_lost"
build = "openroad -python -no_init -no_splash tests/faults/break.py padding build/moc/6_final.odb build/moc/6_final.odb"
command = "openroad -python -no_init -no_splash scripts/check_rules.py --handoff --rule padding build/moc/6_final.odb"
says = "rule padding: FAIL"
needs = ["build/moc/6_final.odb"]

[[fault]]
name = "shape_on_reserved_m7_track"
build = "openroad -python -no_init -no_splash tests/faults/break.py reserved build/moc/6_final.odb build/moc/6_final.odb"
command = "openroad -python -no_init -no_splash scripts/check_rules.py --handoff --rule reserved_m7 build/moc/6_final.odb"
says = "rule reserved_m7: FAIL"
needs = ["build/moc/6_final.odb"]

# Power on the workload at SS with the macro clock gates (Architecture, 13):
# release 1.1 drew 119.3 mW with every macro clock pin running free; the plan
# is 95 mW or less.
[[goal]]
figure = "power_mw"
max = 95

# hand-off views committed under views/ (make views-commit), held to the ones make views just built
[[rebuilt]]
built = "$build/views/moc.lef"
committed = "views/moc.lef"

[[rebuilt]]
built = "$build/views/moc_ss.lib"
committed = "views/moc_ss.lib"

[[rebuilt]]
built = "$build/views/moc_ff.lib"
committed = "views/moc_ff.lib"
