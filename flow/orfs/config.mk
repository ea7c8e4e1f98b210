# ORFS configuration of moc, synthesis only (Architecture, section 11)

MOC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = moc
export DESIGN_NICKNAME = moc

# sources: the package first, then the units; rtl/macros holds simulation models only
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(MOC_ROOT)/rtl/moc_pkg.sv \
  $(filter-out $(MOC_ROOT)/rtl/moc_pkg.sv,$(sort $(wildcard $(MOC_ROOT)/rtl/moc*.sv)))
ifneq ($(TL),)
export VERILOG_DEFINES = -DMOC_TL=$(TL)
endif

# the core clock sets the mapping target
export SDC_FILE = $(MOC_ROOT)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^create_clock .*-period ([0-9.]+).*/\1/p' $(MOC_ROOT)/constraints/core_clock.tcl)

# macros: black boxes from the kit's abstracts and typical Liberty
MOC_MACROS = fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MOC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MOC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Slow corner and the Vt plan. LVT, named first, gives the flops and ties. ABC
# picks each gate's Vt by delay alone, since the three flavours have equal area.
# With every SLVT cell free, the first full synthesis (TL = 4) made 27% of the
# cells SLVT, over the 25% of Requirements, 6. SLVT buffers are therefore barred
# (DONT_USE_CELLS below): 21% SLVT, for 26 ps less slack before placement.
# scripts/synth_report.py gives the share of every run.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# keep every unit as a module, however small
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full- and half-adder map and ABC inside the generic synth step both
# cost setup at this clock; ABC's speed script maps the arithmetic instead.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# own script: the stock flow plus clock gates ahead of flop mapping
export SYNTH_SCRIPT = $(MOC_ROOT)/flow/orfs/synth.tcl
export MOC_CLOCK_GATE = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export MOC_CLOCK_GATE_TEST_ENABLE = SE
export MOC_CLOCK_GATE_MIN_FLOPS = 16
# the macro clock gates of the RTL (moc_clock_gate), mapped to the same cell
export MOC_CLOCK_GATE_MAP = flow/orfs/clock_gate_map.v
# the record-head select buffers of the RTL (moc_select_buffer), each one kit buffer
export MOC_SELECT_BUFFER_MAP = flow/orfs/select_buffer_map.v

# The platform sets this list with '=', so only an override survives it. The
# additions: DFFHQx4 has no scan twin, no flop with an asynchronous reset may
# appear (SDFH has none), and the SLVT buffers of the Vt plan above.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQN* \
  BUFx*_ASAP7_75t_SL
