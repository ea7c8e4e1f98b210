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
TECH = flow/setup.tcl flow/geometry.json flow/padding.tcl flow/orfs/config.mk

.PHONY: select-levels group-paths trunk-windows gate-enables-fault gate-assert rtl-monitors all test model cases bench macros synth floorplan place early-synth early-place check-place faults xcheck latency trace-compare enable-rates scan-flush cts grt drt finish eco views check-views views-commit check-routed routed-report signoff ir-spec ir-split clean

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
	  flow/pin_order.txt flow/spares.tcl flow/scan.tcl flow/ir_floorplan.tcl flow/ir_loads.csv flow/floorplan_image.py \
	  --outputs $(MOC_BUILD)/2_floorplan.odb -- \
	  $(OPENROAD) -no_init -threads $(MOC_THREADS) -exit flow/floorplan.tcl
	$(PYTHON) scripts/power_sources.py $(MOC_BUILD)/reports/floorplan

place: floorplan
	$(STAGE) 3_place --inputs $(MOC_BUILD)/2_floorplan.odb constraints $(TECH) flow/scan.tcl flow/place.tcl \
	  scripts/l_util.py scripts/slvt_share.py scripts/check_rules.py \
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
	$(ODBPY) scripts/check_spares.py --floorplan $(MOC_BUILD)/2_floorplan.odb $(MOC_BUILD)/6_final.odb > $(MOC_BUILD)/reports/final/spares.txt
	$(ODBPY) scripts/check_head_select.py $(MOC_BUILD)/6_eco.odb > $(MOC_BUILD)/reports/final/head_select_eco.txt
	$(ODBPY) scripts/check_head_select.py $(MOC_BUILD)/6_final.odb > $(MOC_BUILD)/reports/final/head_select.txt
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
	ln -s $(abspath $(MOC_BUILD))/2_floorplan.odb $(abspath $(MOC_BUILD))/6_eco.odb $(MOC_BUILD)/fault_rules/
	$(ODBPY) tests/faults/break.py trunk $(MOC_BUILD)/6_final.odb $(MOC_BUILD)/fault_rules/6_final.odb
	! $(MAKE) routed-report-run MOC_BUILD=$(MOC_BUILD)/fault_rules > $(MOC_BUILD)/fault_rules/routed_report.log 2>&1
	grep -q "^routed-report: RULES FAIL" $(MOC_BUILD)/fault_rules/routed_report.log || \
	  { echo "routed-report-fault: the broken database did not stop routed-report at the rules"; exit 1; }
	echo "routed-report-fault: the broken database stopped routed-report at the rules"

# layout pictures of the final database: units, routing by layer, clock trunk
.PHONY: pictures routed-report-fault routed-report-run signoff-base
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
	$(ODBPY) scripts/check_spares.py --floorplan $(MOC_BUILD)/2_floorplan.odb $(MOC_BUILD)/3_place.odb
	$(ODBPY) scripts/check_rules.py $(MOC_BUILD)/3_place.odb
	$(ODBPY) scripts/check_head_select.py $(MOC_BUILD)/3_place.odb

# record-head select copies of any stage database (DB=...; BEFORE_PLACE=1 for 2_floorplan.odb): one buffer
# level a select net, no merge, each copy by its slice (Architecture, 16; DR-30)
DB ?= $(MOC_BUILD)/3_place.odb
select-levels:
	$(ODBPY) scripts/check_head_select.py $(if $(BEFORE_PLACE),--before-place) $(DB)

# worst setup path of each endpoint register group at SS, func, and the pop path (DR-32), on any stage database
group-paths:
	DB=$(DB) $(OPENROAD) -no_init -no_splash -threads $(BE_THREADS) -exit scripts/group_paths.tcl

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

# port traces of every bench run against the working tree, and the compare's self-test: the eleven runs of
# release 1.1 (5a6ae30), then all twelve of release 1.4's patched copy (8942f18 with its patch at fuzz 0)
trace-compare:
	mkdir -p build/trace/compare build/trace/compare-1.4
	$(PYTHON) tests/trace/run_traces.py --ref 5a6ae30 --work build/trace/compare --threads 4
	$(PYTHON) tests/trace/run_traces.py --ref 8942f18 --ref-patch eco/release-1.4.patch \
	  --work build/trace/compare-1.4 --threads 4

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

# the continuous-integration test: function, then the flow through global placement
test: model macros xcheck latency gate-assert rtl-monitors trace-compare
	signoff run signoff/moc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) early-synth early-place check-place

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
signoff: signoff-base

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
