# moc: build, test and sign-off targets. Every stage reruns only when the
# content of its inputs changes (flow/stage.py).

SHELL := /bin/bash
export MOC_BUILD ?= build/moc
export MOC_THREADS ?= 4
# back-end stages (clock tree to views) run at their own pinned thread count
BE_THREADS ?= 8
export TMPDIR := /tmp
PYTHON ?= python3
TL ?= 4
# rclk and wclk of the ten register files, clk of the four rams, each behind its own gate
MACRO_CLOCK_PINS = 24
# Every session runs with address randomization off (setarch -R), so that
# tables keyed by object addresses are walked in the same order in every build
OPENROAD ?= setarch $(shell uname -m) -R openroad
STAGE = $(PYTHON) flow/stage.py
RTL = rtl/moc_pkg.sv $(filter-out rtl/moc_pkg.sv,$(wildcard rtl/moc*.sv))
TECH = flow/setup.tcl flow/geometry.json flow/padding.tcl

.PHONY: trunk-windows gate-enables-fault gate-assert rtl-monitors all test model cases bench macros synth floorplan place early-synth early-place check-place faults xcheck latency trace-compare enable-rates scan-flush cts grt drt finish eco views check-views views-commit check-routed routed-report signoff ir-spec ir-split clean

all: place

# functional checks
model:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

macros:
	mkdir -p build/macros
	verilator --binary --timing -j $(MOC_THREADS) -Wno-fatal --top-module moc_macros_tb \
	  --Mdir build/macros rtl/macros/*.sv tests/unit/moc_macros_tb.sv -o macros_tb >/dev/null
	build/macros/macros_tb +verilator+quiet | tail -1 | grep -qx "BENCH PASS"

bench:
	signoff run signoff/moc.toml --only lock,design,bench --out build/signoff/bench

# synthesis (ORFS, synthesis only)
synth:
	$(STAGE) 1_synth --inputs $(RTL) flow/orfs constraints scripts/synth_report.py \
	  --outputs $(MOC_BUILD)/1_synth.v $(MOC_BUILD)/1_synth.sdc -- env TL=$(TL) bash flow/orfs/synth.sh

# own stages
floorplan: synth
	$(STAGE) 2_floorplan --inputs $(MOC_BUILD)/1_synth.v $(TECH) flow/floorplan.tcl flow/pdn.tcl \
	  flow/pin_order.txt flow/scan.tcl flow/ir_floorplan.tcl flow/ir_loads.csv flow/floorplan_image.py \
	  --outputs $(MOC_BUILD)/2_floorplan.odb -- \
	  $(OPENROAD) -no_init -threads $(MOC_THREADS) -exit flow/floorplan.tcl
	$(PYTHON) scripts/power_sources.py $(MOC_BUILD)/reports/floorplan

place: floorplan
	$(STAGE) 3_place --inputs $(MOC_BUILD)/2_floorplan.odb constraints $(TECH) flow/scan.tcl flow/place.tcl \
	  flow/orfs/config.mk scripts/l_util.py scripts/slvt_share.py scripts/check_rules.py \
	  --outputs $(MOC_BUILD)/3_place.odb -- \
	  $(OPENROAD) -no_init -threads $(MOC_THREADS) -exit flow/place.tcl

cts: place
	$(STAGE) 4_cts --inputs $(MOC_BUILD)/3_place.odb $(MOC_BUILD)/reports/place/scan_chains.csv constraints $(TECH) \
	  flow/backend.tcl flow/scan.tcl flow/cts.tcl scripts/clock_report.py \
	  --outputs $(MOC_BUILD)/4_cts.odb -- \
	  env MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/cts.tcl
	set -o pipefail; $(PYTHON) scripts/clock_report.py --threads $(BE_THREADS) --macro-pins $(MACRO_CLOCK_PINS) \
	  $(MOC_BUILD)/4_cts.odb | tee $(MOC_BUILD)/reports/cts/clock.txt
	set -o pipefail; MOC_GATE_DB=$(MOC_BUILD)/4_cts.odb $(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) \
	  -exit scripts/gate_enables.tcl | tee $(MOC_BUILD)/reports/cts/gate_enables.txt

# the gate-enable check fails once an enable is joined to an arbiter grant
gate-enables-fault:
	! MOC_GATE_BREAK=1 MOC_GATE_DB=$(MOC_BUILD)/4_cts.odb $(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) \
	  -exit scripts/gate_enables.tcl > $(MOC_BUILD)/reports/cts/gate_enables_fault.txt
	grep -q "^MISS path from .* through a grant to .*u_rclk_gate/ENA" $(MOC_BUILD)/reports/cts/gate_enables_fault.txt
	grep -q "^GATE ENABLES FAIL" $(MOC_BUILD)/reports/cts/gate_enables_fault.txt

grt: cts
	$(STAGE) 5_grt --inputs $(MOC_BUILD)/4_cts.odb constraints $(TECH) flow/backend.tcl flow/trunk.tcl flow/grt.tcl \
	  --outputs $(MOC_BUILD)/5_grt.odb -- \
	  env MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/grt.tcl

drt: grt
	$(STAGE) 6_drt --inputs $(MOC_BUILD)/5_grt.odb $(TECH) flow/backend.tcl flow/trunk.tcl flow/drt.tcl scripts/check_rules.py \
	  --outputs $(MOC_BUILD)/6_drt.odb -- \
	  env MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/drt.tcl

eco: drt
	$(STAGE) 6_eco --inputs $(MOC_BUILD)/6_drt.odb constraints $(TECH) flow/backend.tcl flow/padding.tcl flow/trunk.tcl flow/eco.tcl flow/eco_swaps.tcl flow/cut_repair.tcl scripts/check_rules.py \
	  --outputs $(MOC_BUILD)/6_eco.odb -- \
	  env MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/eco.tcl

# Trunk pins whose open windows chain, before and after the cut of round 4 and
# the cut repair, and trunk pins near the feed landings; the uncut windows
# taken for the cut ones must fail the check
trunk-windows: drt
	set -o pipefail; $(OPENROAD) -no_init -no_splash -exit scripts/trunk_windows.tcl 2>&1 | grep -v '^\[\|^trunk windows: [0-9]' \
	  > $(MOC_BUILD)/reports/drt/trunk_windows.txt; grep -qx "TRUNK WINDOWS PASS" $(MOC_BUILD)/reports/drt/trunk_windows.txt
	MOC_TRUNK_WINDOWS_UNCUT=1 $(OPENROAD) -no_init -no_splash -exit scripts/trunk_windows.tcl 2>&1 \
	  > $(MOC_BUILD)/reports/drt/trunk_windows_bad_input.log; grep -qx "TRUNK WINDOWS FAIL" $(MOC_BUILD)/reports/drt/trunk_windows_bad_input.log || \
	  { echo "trunk-windows: the uncut windows did not fail the check"; exit 1; }

finish: eco
	$(STAGE) 6_final --inputs $(MOC_BUILD)/6_eco.odb constraints $(TECH) flow/backend.tcl flow/finish.tcl scripts/wire_segments.py \
	  --outputs $(MOC_BUILD)/6_final.odb $(MOC_BUILD)/6_final.gds -- \
	  env MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/finish.tcl

views: finish
	$(STAGE) views --inputs $(MOC_BUILD)/6_final.odb $(MOC_BUILD)/6_final.gds constraints $(TECH) flow/views.tcl \
	  flow/pin_order.txt scripts/abstract_lef.py scripts/check_rules.py \
	  --outputs $(MOC_BUILD)/views/moc.lef $(MOC_BUILD)/views/moc_ss.lib $(MOC_BUILD)/views/moc_ff.lib \
	  $(MOC_BUILD)/views/moc_func.sdc $(MOC_BUILD)/views/moc_capture.sdc $(MOC_BUILD)/views/moc_shift.sdc -- \
	  env MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/views.tcl

# the abstract against the database, the timing models against flat timing;
# run after make views, on the views that it wrote
check-views:
	mkdir -p $(MOC_BUILD)/reports/views
	set -o pipefail; $(ODBPY) scripts/check_abstract.py --reserved $(MOC_BUILD)/views/reserved_m7.txt \
	  $(MOC_BUILD)/views/moc.lef $(MOC_BUILD)/6_final.odb | tee $(MOC_BUILD)/reports/views/abstract.txt
	set -o pipefail; $(PYTHON) scripts/check_timing_model.py --views $(MOC_BUILD)/views \
	  --work $(MOC_BUILD)/reports/views/model | tee $(MOC_BUILD)/reports/views/model.txt

# the generated views that are committed, held to the built ones by sign-off's rebuilt check
views-commit:
	mkdir -p views
	cp $(MOC_BUILD)/views/moc.lef $(MOC_BUILD)/views/moc_ss.lib $(MOC_BUILD)/views/moc_ff.lib views/

check-routed: finish
	$(ODBPY) scripts/check_rules.py --handoff $(MOC_BUILD)/6_final.odb

# own measures of the final database: L utilization, SLVT share, rules, clock tree
# (the slew count reads the views' SS SPEF, the extraction of the final database);
# a failing rule stops the target once every report is written
routed-report: finish views
	$(MAKE) routed-report-run

routed-report-run:
	mkdir -p $(MOC_BUILD)/reports/final
	$(ODBPY) scripts/l_util.py $(MOC_BUILD)/6_final.odb > $(MOC_BUILD)/reports/final/l_util.txt
	$(ODBPY) scripts/slvt_share.py $(MOC_BUILD)/6_final.odb > $(MOC_BUILD)/reports/final/slvt_share.txt
	$(ODBPY) scripts/check_rules.py --handoff $(MOC_BUILD)/6_final.odb > $(MOC_BUILD)/reports/final/rules.txt; \
	  echo $$? > $(MOC_BUILD)/reports/final/rules.status
	$(PYTHON) scripts/clock_report.py --threads $(BE_THREADS) $(MOC_BUILD)/6_final.odb > $(MOC_BUILD)/reports/final/clock.txt
	$(ODBPY) scripts/hold_buffers.py $(MOC_BUILD)/6_final.odb > $(MOC_BUILD)/reports/final/hold_buffers.txt
	$(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) -exit scripts/clock_levels.tcl > $(MOC_BUILD)/reports/final/clock_levels.log
	MOC_SLEW_DB=$(MOC_BUILD)/6_final.odb MOC_SLEW_SPEF=$(MOC_BUILD)/views/moc_ss.spef $(OPENROAD) -no_init -no_splash \
	  -threads $(BE_THREADS) -exit scripts/slew_near_limit.tcl | grep -A1000 "^slew near limit:" > $(MOC_BUILD)/reports/final/slew_near_limit.txt
	MOC_SLEW_DB=$(MOC_BUILD)/6_final.odb MOC_SLEW_SPEF=$(MOC_BUILD)/views/moc_ss.spef MOC_SLEW_FRACTION=0.5 $(OPENROAD) \
	  -no_init -no_splash -threads $(BE_THREADS) -exit scripts/slew_near_limit.tcl | grep "^slew near limit:" \
	  > $(MOC_BUILD)/reports/final/slew_near_limit_bad_input.log
	grep -Eq "^slew near limit: [1-9][0-9]* cell pins and [1-9][0-9]* macro pins" $(MOC_BUILD)/reports/final/slew_near_limit_bad_input.log || \
	  { echo "routed-report: the slew count at half the limit found no cell pin or no macro pin"; exit 1; }
	cat $(MOC_BUILD)/reports/final/*.txt
	[ "$$(cat $(MOC_BUILD)/reports/final/rules.status)" = 0 ] || { echo "routed-report: RULES FAIL on $(MOC_BUILD)/6_final.odb"; exit 1; }

# The rule verdict stops routed-report: a copy of the final database with a
# trunk wire moved to M3 (the rule's own fault), beside the build's views and
# ECO reports, must fail it at the rules
routed-report-fault:
	rm -rf $(MOC_BUILD)/fault_rules && mkdir -p $(MOC_BUILD)/fault_rules/reports/final
	ln -s $(abspath $(MOC_BUILD))/views $(MOC_BUILD)/fault_rules/views
	ln -s $(abspath $(MOC_BUILD))/reports/eco $(MOC_BUILD)/fault_rules/reports/eco
	$(ODBPY) tests/faults/break.py trunk $(MOC_BUILD)/6_final.odb $(MOC_BUILD)/fault_rules/6_final.odb
	! $(MAKE) routed-report-run MOC_BUILD=$(MOC_BUILD)/fault_rules > $(MOC_BUILD)/fault_rules/routed_report.log 2>&1
	grep -q "^routed-report: RULES FAIL" $(MOC_BUILD)/fault_rules/routed_report.log || \
	  { echo "routed-report-fault: the broken database did not stop routed-report at the rules"; exit 1; }
	echo "routed-report-fault: the broken database stopped routed-report at the rules"

# Release 1.4 (Architecture, 15): the degenerate-triangle cull as a functional
# ECO on release 1.3's ECO-stage database, in its own folder. The patched copy
# (eco/release-1.4.patch applied to this commit's sources) is synthesized by
# the same script and settings; eco/cones.tcl and eco/edit.tcl bring its
# changed registers' cones into the base's 6_eco.odb, eco/route.tcl routes
# them, and release 1.3's own ECO, finish and views stages run on the result.
ECO_BUILD ?= build/moc_eco
ECO_PATCH = eco/release-1.4.patch
ECO_STAGE = $(PYTHON) flow/stage.py --build $(ECO_BUILD)

.PHONY: eco-src eco-synth eco-edit eco-route eco-eco eco-finish eco-views eco-routed-report eco-scan-flush eco-check-views \
  eco-pictures eco-ir-spec eco-bench eco-trace-compare eco-src-fault routed-report-fault routed-report-run eco-signoff signoff-base eco-views-commit

eco-src:
	$(PYTHON) eco/make_copy.py --patch $(ECO_PATCH) --copy $(ECO_BUILD)/src --design $(ECO_BUILD)/design.json

# a patch that does not apply exactly must stop the copy: one hunk's context changed
eco-src-fault:
	mkdir -p $(ECO_BUILD)/fault_patch
	awk '!done && /^@@/ {hunk = 1} hunk && !done && /^ / {print " BROKEN" substr($$0, 2); done = 1; next} {print}' \
	  $(ECO_PATCH) > $(ECO_BUILD)/fault_patch/broken.patch
	! $(PYTHON) eco/make_copy.py --patch $(ECO_BUILD)/fault_patch/broken.patch --copy $(ECO_BUILD)/fault_patch/src \
	  --design $(ECO_BUILD)/fault_patch/design.json > $(ECO_BUILD)/fault_patch/copy.log 2>&1
	grep -q "does not apply cleanly" $(ECO_BUILD)/fault_patch/copy.log
	echo "eco-src-fault: the broken patch stopped the copy"

eco-synth: eco-src
	$(ECO_STAGE) 1_synth --inputs $(ECO_BUILD)/src/rtl $(ECO_BUILD)/src/flow/orfs $(ECO_BUILD)/src/constraints \
	  $(ECO_BUILD)/src/scripts/synth_report.py --outputs $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.sdc -- \
	  bash -c "cd $(ECO_BUILD)/src && MOC_BUILD=$(abspath $(ECO_BUILD)) MOC_ORFS_WORK=$(abspath $(ECO_BUILD))/orfs \
	  MOC_THREADS=$(MOC_THREADS) TL=$(TL) bash flow/orfs/synth.sh"

# the cones and the edit, on the base's ECO-stage database; the floorplan's
# feed points are the base's, since the ECO moves no supply
eco-edit: eco-synth eco
	mkdir -p $(ECO_BUILD)/reports/floorplan
	cp $(MOC_BUILD)/reports/floorplan/ir_sources_VDD.loc $(MOC_BUILD)/reports/floorplan/ir_sources_VSS.loc $(ECO_BUILD)/reports/floorplan/
	$(ECO_STAGE) eco_edit --inputs $(MOC_BUILD)/6_eco.odb $(MOC_BUILD)/reports/cts/scan_chains.csv $(ECO_BUILD)/1_synth.v \
	  eco/cones.tcl eco/edit.tcl $(TECH) flow/backend.tcl flow/scan.tcl flow/trunk.tcl \
	  --outputs $(ECO_BUILD)/6_edit.odb $(ECO_BUILD)/reports/cts/scan_chains.csv -- bash -c \
	  "mkdir -p $(ECO_BUILD)/reports/eco && env MOC_ECO_NETLIST=$(ECO_BUILD)/1_synth.v MOC_ECO_START=$(MOC_BUILD)/6_eco.odb \
	  MOC_ECO_CONES=$(ECO_BUILD)/reports/eco/cones.tcl $(OPENROAD) -no_init -no_splash -exit eco/cones.tcl && \
	  env MOC_ECO_START=$(MOC_BUILD)/6_eco.odb MOC_ECO_BUILD=$(ECO_BUILD) MOC_ECO_CHAINS=$(MOC_BUILD)/reports/cts/scan_chains.csv \
	  MOC_ECO_EDITED=$(ECO_BUILD)/6_edit.odb MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) -exit eco/edit.tcl"

eco-route: eco-edit
	$(ECO_STAGE) eco_route --inputs $(ECO_BUILD)/6_edit.odb eco/route.tcl $(TECH) flow/backend.tcl flow/trunk.tcl \
	  --outputs $(ECO_BUILD)/6_drt.odb -- env MOC_ECO_BUILD=$(ECO_BUILD) MOC_ECO_EDITED=$(ECO_BUILD)/6_edit.odb \
	  MOC_ECO_ROUTED=$(ECO_BUILD)/6_drt.odb MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) -exit eco/route.tcl

# release 1.3's ECO stage (timing repair, route, cut repair, checks) on the routed edit
eco-eco: eco-route
	$(ECO_STAGE) 6_eco --inputs $(ECO_BUILD)/6_drt.odb constraints $(TECH) flow/backend.tcl flow/padding.tcl flow/trunk.tcl flow/eco.tcl \
	  flow/eco_swaps.tcl flow/cut_repair.tcl scripts/check_rules.py --outputs $(ECO_BUILD)/6_eco.odb -- \
	  env MOC_BUILD=$(ECO_BUILD) MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/eco.tcl

eco-finish: eco-eco
	$(ECO_STAGE) 6_final --inputs $(ECO_BUILD)/6_eco.odb constraints $(TECH) flow/backend.tcl flow/finish.tcl scripts/wire_segments.py \
	  --outputs $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds -- \
	  env MOC_BUILD=$(ECO_BUILD) MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/finish.tcl

eco-views: eco-finish
	$(ECO_STAGE) views --inputs $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds constraints $(TECH) flow/views.tcl \
	  flow/pin_order.txt scripts/abstract_lef.py scripts/check_rules.py \
	  --outputs $(ECO_BUILD)/views/moc.lef $(ECO_BUILD)/views/moc_ss.lib $(ECO_BUILD)/views/moc_ff.lib \
	  $(ECO_BUILD)/views/moc_func.sdc $(ECO_BUILD)/views/moc_capture.sdc $(ECO_BUILD)/views/moc_shift.sdc -- \
	  env MOC_BUILD=$(ECO_BUILD) MOC_THREADS=$(BE_THREADS) $(OPENROAD) -no_init -threads $(BE_THREADS) -exit flow/views.tcl

# release 1.4's views, committed apart from release 1.3's
eco-views-commit:
	mkdir -p views/release-1.4
	cp $(ECO_BUILD)/views/moc.lef $(ECO_BUILD)/views/moc_ss.lib $(ECO_BUILD)/views/moc_ff.lib views/release-1.4/

# the own checks of the ECO's final database, by the base's recipes
eco-routed-report: eco-views
	$(MAKE) routed-report-run MOC_BUILD=$(ECO_BUILD)

eco-scan-flush: eco-finish
	$(PYTHON) scripts/scan_flush.py $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/reports/cts/scan_chains.csv --work $(ECO_BUILD)/scan_flush

eco-check-views: eco-views
	$(MAKE) check-views MOC_BUILD=$(ECO_BUILD)

eco-pictures: eco-finish
	$(MAKE) pictures MOC_BUILD=$(ECO_BUILD)

# The drop at the requirements' powers takes its cell powers from the
# sign-off power run of the configuration, build/signoff/NAME/power: the
# base's stage script reads the base's, so it runs for the ECO from a
# folder in which that path is the ECO's run.
eco-ir-spec:
	rm -rf $(ECO_BUILD)/ir_root && mkdir -p $(ECO_BUILD)/ir_root/build/signoff
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/scripts $(ECO_BUILD)/ir_root/
	ln -s $(abspath build/signoff/moc_eco) $(ECO_BUILD)/ir_root/build/signoff/moc
	cd $(ECO_BUILD)/ir_root && $(MAKE) -f $(CURDIR)/Makefile ir-spec MOC_BUILD=$(abspath $(ECO_BUILD))

# the patched copy's design and bench checks (continuous integration), and its trace comparison
eco-bench: eco-src
	signoff run signoff/moc_eco.toml --only lock,design,bench --out build/signoff/eco_bench

eco-trace-compare: eco-src
	cd $(ECO_BUILD)/src && GIT_DIR=$(CURDIR)/.git $(MAKE) trace-compare

ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
eco-signoff: eco-finish eco-views eco-routed-report eco-scan-flush eco-check-views eco-pictures
	signoff run signoff/moc_eco.toml $(ECO_SIGNOFF_FLAGS); verdict=$$?; $(MAKE) eco-ir-spec && exit $$verdict

# layout pictures of the final database: units, routing by layer, clock trunk
.PHONY: pictures
pictures:
	$(ODBPY) scripts/layout_pictures.py $(MOC_BUILD)/6_final.odb $(MOC_BUILD)/reports/final

# checks held at every landing
early-synth: synth
	signoff run signoff/moc.toml --early $(MOC_BUILD)/1_synth.v --out build/signoff/early-synth

early-place: place
	signoff run signoff/moc.toml --early $(MOC_BUILD)/3_place.odb --out build/signoff/early-place

ODBPY = $(OPENROAD) -python -no_init -no_splash

check-place: place
	$(ODBPY) scripts/check_floorplan.py --floorplan $(MOC_BUILD)/2_floorplan.odb \
	  --chains $(MOC_BUILD)/reports/place/scan_chains.csv $(MOC_BUILD)/3_place.odb
	$(ODBPY) scripts/check_rules.py $(MOC_BUILD)/3_place.odb

# four-state reset check (Icarus)
xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py --work build/xcheck

# the macro wrappers' clock-enable assertions, seen firing on copies with an enable held low
gate-assert:
	$(PYTHON) tests/gate_assert/run.py --work build/gate_assert --threads $(MOC_THREADS)

# a monitor on every macro clock gate and the remap kept-flag assertion, on the RTL and seen failing on broken copies
rtl-monitors:
	$(PYTHON) tests/rtl_monitors/run.py --work build/rtl_monitors --threads $(MOC_THREADS)

# latency check coverage: triangles the RTL latency assertion judged, per bench run
latency:
	$(PYTHON) tests/latency/run_latency.py --work build/latency --threads 4

# port traces of every bench run, release 1.1 (5a6ae30) against the working tree, and the compare's self-test
trace-compare:
	mkdir -p build/trace/compare
	$(PYTHON) tests/trace/run_traces.py --ref 5a6ae30 --work build/trace/compare --threads 4

# enable rate of every macro clock gate on the workload run, by pin class
enable-rates:
	mkdir -p build/trace/rates
	$(PYTHON) tests/trace/enable_rates.py --run workload --work build/trace/rates --threads 4

# scan flush through every chain of the final netlist
scan-flush: finish
	$(PYTHON) scripts/scan_flush.py $(MOC_BUILD)/6_final.odb $(MOC_BUILD)/reports/cts/scan_chains.csv --work build/scan_flush

# each own check fails on a database broken for it
faults: place
	bash tests/faults/run.sh $(MOC_BUILD)/3_place.odb

# the continuous-integration test: function, release 1.4's patched copy (design and bench),
# then the flow through global placement
test: model macros xcheck latency gate-assert rtl-monitors trace-compare
	signoff run signoff/moc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) eco-src-fault eco-bench
	$(MAKE) early-synth early-place check-place

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
# Both releases: release 1.3 with signoff/moc.toml, release 1.4 with
# signoff/moc_eco.toml; with make -j2 the ECO's stages run beside the base's
# sign-off. Either verdict other than a pass fails the target.
signoff: signoff-base eco-signoff

signoff-base: finish views routed-report scan-flush check-views pictures
	signoff run signoff/moc.toml $(SIGNOFF_FLAGS); verdict=$$?; $(MAKE) ir-spec && exit $$verdict

# Static drop with the requirements' macro powers, which sign-off adds to the
# macros' Liberty power: cell powers from sign-off's power run. The macros'
# Liberty power alone is recorded too. Twice the load must fail the check.
ir-spec:
	$(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) -exit flow/ir_final.tcl
	-env MOC_IR_MACROS=workload $(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) -exit flow/ir_final.tcl \
	  > $(MOC_BUILD)/reports/final/ir_workload.log 2>&1
	-env MOC_IR_SCALE=2 $(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) -exit flow/ir_final.tcl \
	  > $(MOC_BUILD)/reports/final/ir_requirements_x2.log 2>&1
	grep -qx "IR FAIL: .*" $(MOC_BUILD)/reports/final/ir_requirements_x2.txt || \
	  { echo "ir-spec: twice the load did not fail the check"; exit 1; }

# Where the drop is taken: sign-off's grid of the final database solved at sign-off's
# load (its power run and voltage files under build/signoff/moc), split by layer
# at each rail's worst node
ir-split:
	MOC_IR_DB=$(MOC_BUILD)/6_final.odb MOC_IR_OUT=$(MOC_BUILD)/reports/final/ir_split \
	  $(OPENROAD) -no_init -no_splash -exit scripts/ir_grid_netlist.tcl > $(MOC_BUILD)/reports/final/ir_grid_netlist.log
	OPENBLAS_NUM_THREADS=1 $(PYTHON) scripts/ir_split.py --netlist $(MOC_BUILD)/reports/final/ir_split \
	  --signoff build/signoff/moc --out $(MOC_BUILD)/reports/final/ir_split

clean:
	rm -rf $(MOC_BUILD) build/signoff build/orfs
