# Sign-off configuration of release 1.4: the degenerate-triangle cull as a
# functional ECO on release 1.3's ECO-stage database (Architecture, 15). The
# specification's limits are included from the locked file, as for release 1.3.
include = ["signoff/moc.limits.toml", "signoff/moc.power.toml"]
design = "$eco/design.json"
patience = 4

# base: release 1.3's build folder; eco: the ECO's, with the patched copy in src/
[vars]
base = "build/moc"
eco = "build/moc_eco"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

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
build = "openroad -python -no_init -no_splash tests/faults/break.py trunk build/moc_eco/6_final.odb build/moc_eco/6_final.odb"
command = "openroad -python -no_init -no_splash scripts/check_rules.py --handoff --rule clock_trunk build/moc_eco/6_final.odb"
says = "rule clock_trunk: FAIL"
needs = ["build/moc_eco/6_final.odb"]

[[fault]]
name = "padding_lost"
build = "openroad -python -no_init -no_splash tests/faults/break.py padding build/moc_eco/6_final.odb build/moc_eco/6_final.odb"
command = "openroad -python -no_init -no_splash scripts/check_rules.py --handoff --rule padding build/moc_eco/6_final.odb"
says = "rule padding: FAIL"
needs = ["build/moc_eco/6_final.odb"]

[[fault]]
name = "shape_on_reserved_m7_track"
build = "openroad -python -no_init -no_splash tests/faults/break.py reserved build/moc_eco/6_final.odb build/moc_eco/6_final.odb"
command = "openroad -python -no_init -no_splash scripts/check_rules.py --handoff --rule reserved_m7 build/moc_eco/6_final.odb"
says = "rule reserved_m7: FAIL"
needs = ["build/moc_eco/6_final.odb"]


# The ECO's own start is release 1.3's ECO-stage database: routed and
# repaired, routing blockages in place, no fill (Design review, DR-24).
[frozen]
start = "$base/6_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rx/cfg_degen*", "u_rx/wg_degen*"]
reason = "cfg_degen and wg_degen are the two new registers of the cull, added sinks of the clock tree; the removed cells are the gates of the old survivor mask that the ECO left without a load"

# Targets of the ECO (Architecture, 15)
[[goal]]
figure = "power_mw"
max = 95

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0057

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.0057

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.0057

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# release 1.4's hand-off views, committed apart from release 1.3's
[[rebuilt]]
built = "$eco/views/moc.lef"
committed = "views/release-1.4/moc.lef"

[[rebuilt]]
built = "$eco/views/moc_ss.lib"
committed = "views/release-1.4/moc_ss.lib"

[[rebuilt]]
built = "$eco/views/moc_ff.lib"
committed = "views/release-1.4/moc_ff.lib"
