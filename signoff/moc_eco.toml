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
except = [
  "u_rx/cfg_degen*", "u_rx/wg_degen*",
  "u_rx/_5681_",
  "u_rx/_5680_",
  "u_rx/_5679_",
  "u_rx/_5678_",
  "u_rx/_5676_",
  "u_rx/_5675_",
  "u_rx/_5674_",
  "u_rx/_5673_",
  "u_rx/_4238_",
  "u_rx/_4237_",
  "u_rx/_4236_",
  "u_rx/_4235_",
  "u_rx/_4234_",
  "u_rx/_4233_",
  "u_rx/_4232_",
  "u_rx/_4231_",
  "u_rx/_4230_",
  "u_rx/_4229_",
  "u_rx/_4228_",
  "u_rx/_4225_",
  "u_rx/_4224_",
  "u_rx/_4212_",
  "u_rx/_4240_",
  "u_rx/_4222_",
  "u_rx/_4221_",
  "u_rx/_4220_",
  "u_rx/_4219_",
  "u_rx/_4218_",
  "u_rx/_4239_",
  "u_rx/_4242_",
  "u_rx/_4241_"
]
reason = "cfg_degen and wg_degen are the two new registers of the cull, added sinks of the clock tree; the 31 removed cells are gates of release 1.3's survivor mask in moc_rx that the ECO left without a load (eco/edit.tcl, reports/eco/removed.txt)"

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
