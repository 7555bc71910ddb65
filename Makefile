DESIGN      := chartres_jde
ifndef XBAR_LANES
XBAR_LANES  := $(shell sed -n "s/.*parameter int XBAR_LANES *= *\([0-9]*\).*/\1/p" rtl/$(DESIGN).sv)
endif
THREADS     ?= 4
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 8
RUN         ?= main
PYTHON      ?= python3

BUILD       := build
SYNTH_DIR   ?= $(BUILD)/synth
PNR_DIR     ?= $(BUILD)/pnr/$(RUN)
EQUIV_DIR   ?= $(BUILD)/equiv
SIGNOFF_DIR ?= $(BUILD)/signoff
EQUIV_SECONDS ?= 900

CONFIG      := signoff/$(DESIGN).toml
RTL_FILES   := $(shell $(PYTHON) -c 'import glob, json; \
  print(" ".join(sorted(name for pattern in json.load(open("design.json"))["files"] for name in glob.glob(pattern))))')
FUNC_SDC    := flow/constraints/func.sdc
SHIFT_SDC   := flow/constraints/shift.sdc
FLOW_SDC    := flow/constraints/flow.sdc
SDC_FILES   := $(wildcard flow/constraints/*.sdc)

# platform
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS      := R L SL
# one issue a group, since the fast SIMPLE_RVT view lies there under two names
cell_libs = $(foreach tag,$(VT_TAGS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(firstword $(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(tag)VT_$(1)_nldm_*.lib*)))))
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
LIB_SLOW     := $(call cell_libs,SS) $(MACRO_LIBS)
LIB_TYPICAL  := $(call cell_libs,TT) $(MACRO_LIBS)
LIB_FAST     := $(call cell_libs,FF) $(MACRO_LIBS)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

export DESIGN XBAR_LANES PLATFORM_DIR LIB_SLOW LIB_TYPICAL LIB_FAST TECH_LEF CELL_LEFS MACRO_LEFS RTL_FILES

include tools/tools.mk

STAMP := $(PYTHON) scripts/stamp.py

.DELETE_ON_ERROR:
.PHONY: all synth lanes floorplan place cts route final gds equiv equiv-place sim early bench signoff test ci \
  clean FORCE \
  checks check-floorplan check-utilization check-slvt check-scan check-scan-final check-reset check-uniform-rows check-cut-reset \
  check-held-lengths uniform-sweep checks-fail bench-quality \
  check-idle-power views eco check-eco-cells check-eco-scan eco-signoff port-logic hold-gap input-registers \
  signoff-base signoff-eco signoff-run-base signoff-run-eco checks-base checks-eco cell-report \
  check-memory-clocks check-memory-clocks-final pictures

all: place

# synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) design.json \
	  --settings "$(XBAR_LANES) $(LIB_SLOW)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) THREADS=$(THREADS) \
	  $(synthesize) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# both lane counts, for the choice of XBAR_LANES
lanes:
	$(MAKE) synth XBAR_LANES=16 SYNTH_DIR=$(BUILD)/synth/lanes16
	$(MAKE) synth XBAR_LANES=8 SYNTH_DIR=$(BUILD)/synth/lanes8

# placement and routing
# each stage runs flow/STAGE.tcl, which finds its inputs in the environment:
#   NETLIST      synthesized netlist
#   SDC          constraints of the flow, scan_en free
#   FUNC_SDC, SHIFT_SDC  the sign-off modes, for reports
#   IN           database of the stage before (empty for the floorplan)
#   OUT          folder of the run, where the stage writes STAGE.odb and STAGE.def
#                (place and final also write STAGE.v)
#   THREADS      threads to use
# together with DESIGN, PLATFORM_DIR, LIB_SLOW, LIB_TYPICAL, LIB_FAST, TECH_LEF,
# CELL_LEFS and MACRO_LEFS (the library lists end with the SRAMs)
STAGE_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(STAGE_SDC_DIR)/flow.sdc FUNC_SDC=$(STAGE_SDC_DIR)/func.sdc \
  SHIFT_SDC=$(STAGE_SDC_DIR)/shift.sdc OUT=$(PNR_DIR)
FLOW_SCRIPTS = $(filter-out flow/views.tcl flow/eco.tcl flow/port_logic.tcl flow/hold_ends.tcl flow/input_registers.tcl \
  flow/picture.tcl flow/congestion_picture.tcl, \
  $(wildcard flow/*.tcl)) \
  tools/router.tcl

# a stage, the stage before it and its threads
define stage
$(1): $$(PNR_DIR)/$(1).odb

$$(PNR_DIR)/$(1).sha256: $$(if $(2),$$(PNR_DIR)/$(2).odb,$$(SYNTH_NETLIST)) $$(FLOW_SCRIPTS) $$(SDC_FILES) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) tools/tools.mk --settings "$(3)"

$$(PNR_DIR)/$(1).odb: $$(PNR_DIR)/$(1).sha256
	$$(STAGE_ENV) IN=$$(if $(2),$$(PNR_DIR)/$(2).odb) THREADS=$(3) $$(call run_stage,$(1),$(3)) \
	  > $$(PNR_DIR)/$(1).log 2>&1 || { tail -20 $$(PNR_DIR)/$(1).log; exit 1; }

$$(PNR_DIR)/$(1).def $$(PNR_DIR)/$(1).v: $$(PNR_DIR)/$(1).odb
endef

# the top-level revision is a run of its own, made by a script on the routed
# database of the base run in place of the stages up to routing
ECO_RUN  ?= eco
BASE_RUN ?= main
ifeq ($(RUN),$(ECO_RUN))
STAGE_SDC_DIR := eco/constraints
SDC_FILES += $(wildcard eco/constraints/*.sdc)
BASE_DIR := $(BUILD)/pnr/$(BASE_RUN)

$(PNR_DIR)/route.sha256: $(BASE_DIR)/final.odb flow/eco.tcl $(FLOW_SCRIPTS) $(SDC_FILES) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) tools/tools.mk --settings "$(ROUTE_THREADS)"

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.sha256
	$(STAGE_ENV) IN=$(BASE_DIR)/final.odb THREADS=$(ROUTE_THREADS) $(call run_stage,eco,$(ROUTE_THREADS)) \
	  > $(PNR_DIR)/eco.log 2>&1 || { tail -20 $(PNR_DIR)/eco.log; exit 1; }
else
STAGE_SDC_DIR := flow/constraints
$(eval $(call stage,floorplan,,$(THREADS)))
$(eval $(call stage,place,floorplan,$(PLACE_THREADS)))
$(eval $(call stage,cts,place,$(THREADS)))
$(eval $(call stage,route,cts,$(ROUTE_THREADS)))
endif
$(eval $(call stage,final,route,$(THREADS)))

eco:
	$(MAKE) gds RUN=$(BASE_RUN)
	$(MAKE) gds views RUN=$(ECO_RUN)

# the layout's GDS, merged with the cells' own
CELL_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/gds.sha256: $(PNR_DIR)/final.def flow/gds.py FORCE
	@$(STAMP) $@ $(PNR_DIR)/final.def flow/gds.py

$(PNR_DIR)/final.gds: $(PNR_DIR)/gds.sha256
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PNR_DIR)/final.def GDS_FILE=$@ \
	  LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  klayout -zz -r flow/gds.py > $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; exit 1; }

# hand-off views
# each corner in a session of its own; the slow one also writes the LEF, the
# netlist, the SDC and copies of the SPEF and GDS
VIEW_CORNERS := slow typical fast func shift
VIEW_DIR := $(PNR_DIR)/views

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(corner).done)

.PRECIOUS: $(VIEW_DIR)/%.sha256 $(VIEW_DIR)/%.done

$(VIEW_DIR)/%.sha256: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds flow/views.tcl $(FLOW_SCRIPTS) $(SDC_FILES) FORCE
	@mkdir -p $(VIEW_DIR)
	@$(STAMP) $@ $(filter-out FORCE,$^) tools/tools.mk --settings "$*"

$(VIEW_DIR)/%.done: $(VIEW_DIR)/%.sha256
	$(STAGE_ENV) IN=$(PNR_DIR)/final.odb VIEW_CORNER=$* THREADS=$(THREADS) $(call run_stage,views,$(THREADS)) \
	  > $(VIEW_DIR)/$*.log 2>&1 || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }
	@touch $@

# equivalence
# the placed netlist is proved against the synthesized one, which is proved
# against the RTL, because a direct proof of the placed netlist runs out of time
equiv: $(EQUIV_DIR)/synth/passed
equiv-place: $(EQUIV_DIR)/synth/passed $(EQUIV_DIR)/place/passed

$(EQUIV_DIR)/synth.sha256: $(SYNTH_NETLIST) $(RTL_FILES) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(RTL_FILES) tools/tools.mk --settings "$(XBAR_LANES)"

$(EQUIV_DIR)/synth/passed: $(EQUIV_DIR)/synth.sha256
	$(call rtl_equivalence,$(SYNTH_NETLIST),$(EQUIV_DIR)/synth)
	@touch $@

$(EQUIV_DIR)/place.sha256: $(SYNTH_NETLIST) $(PNR_DIR)/place.v FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(PNR_DIR)/place.v tools/tools.mk

$(EQUIV_DIR)/place/passed: $(EQUIV_DIR)/place.sha256
	$(call netlist_equivalence,$(SYNTH_NETLIST),$(PNR_DIR)/place.v,$(EQUIV_DIR)/place)
	@touch $@

# simulation of the testbench on the RTL
BENCH_TOP   := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TEST        ?= workload
SEED        ?= 1

sim:
	@mkdir -p $(BUILD)/sim
	@printf '%s\n' -v $(CELL_MODELS) $(wildcard tb/models/*.sv) $(RTL_FILES) $(BENCH_FILES) > $(BUILD)/sim/files.f
	$(call simulate,$(BUILD)/sim/files.f,+test=$(TEST)) > $(BUILD)/sim/$(TEST).log 2>&1 \
	  && tail -1 $(BUILD)/sim/$(TEST).log | grep -qx 'BENCH PASS' \
	  || { tail -20 $(BUILD)/sim/$(TEST).log; exit 1; }
	@tail -1 $(BUILD)/sim/$(TEST).log

# sign-off
early: $(PNR_DIR)/place.def
	signoff run $(CONFIG) --early $< --out $(SIGNOFF_DIR)/early

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

# mutants and coverage of the testbench
bench-quality:
	signoff run $(CONFIG) --only mutants,coverage -j $(THREADS) --out $(SIGNOFF_DIR)/quality

# both revisions: the layouts and views are built one after the other, then
# the two whole sign-offs run one after the other, each beside the other
# revision's own checks, so that the run fits the machine's 47 GB without
# swap. Side by side (SIGNOFF_SERIAL=0: 8 and 6 jobs) the two sign-offs of
# release 1.0 took 47.5 GB and up to 0.8 GB of swap. Job counts are pinned
SIGNOFF_JOBS ?= 8
ECO_SIGNOFF_JOBS ?= 6
SIGNOFF_SERIAL ?= 1
# extra options of each whole run, for example ECO_SIGNOFF_FLAGS=--record to
# write the revision's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) gds views RUN=$(RUN)
	$(MAKE) gds views RUN=$(ECO_RUN) BASE_RUN=$(RUN)
ifeq ($(SIGNOFF_SERIAL),1)
	status=0; \
	$(MAKE) -k -j 2 signoff-run-base checks-eco BASE_RUN=$(RUN) || status=1; \
	$(MAKE) -k -j 2 signoff-run-eco checks-base BASE_RUN=$(RUN) ECO_SIGNOFF_JOBS=$(SIGNOFF_JOBS) || status=1; \
	exit $$status
else
	$(MAKE) -k -j 2 signoff-base signoff-eco BASE_RUN=$(RUN)
endif

# the base's whole sign-off and own checks, on a built layout
signoff-base:
	status=0; $(MAKE) signoff-run-base || status=1; $(MAKE) checks-base || status=1; exit $$status

signoff-run-base:
	signoff run $(CONFIG) -D run=$(RUN) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(RUN) \
	  > $(BUILD)/signoff_$(RUN).log 2>&1; status=$$?; tail -3 $(BUILD)/signoff_$(RUN).log; exit $$status

checks-base:
	$(MAKE) -k checks check-scan-final check-idle-power check-memory-clocks-final RUN=$(RUN) \
	  > $(BUILD)/checks_$(RUN).log 2>&1; status=$$?; \
	  grep -h -E '^([a-z_]+: (PASS|FAIL)|floorplan check:)' $(BUILD)/checks_$(RUN).log; exit $$status

# the top-level revision's whole sign-off and own checks, on a built layout
signoff-eco:
	status=0; $(MAKE) signoff-run-eco || status=1; $(MAKE) checks-eco || status=1; exit $$status

signoff-run-eco:
	signoff run signoff/$(DESIGN)_eco.toml -D run=$(ECO_RUN) -D base=$(BASE_RUN) -j $(ECO_SIGNOFF_JOBS) \
	  $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(ECO_RUN) > $(BUILD)/signoff_$(ECO_RUN).log 2>&1; status=$$?; \
	  tail -3 $(BUILD)/signoff_$(ECO_RUN).log; exit $$status

checks-eco:
	$(MAKE) -k check-eco-cells check-eco-scan check-idle-power check-memory-clocks-final RUN=$(ECO_RUN) \
	  > $(BUILD)/checks_$(ECO_RUN).log 2>&1; status=$$?; \
	  grep -h -E '^([a-z_]+: (PASS|FAIL)|floorplan check:)' $(BUILD)/checks_$(ECO_RUN).log; exit $$status

# the top-level revision alone, on a built base
eco-signoff: eco
	$(MAKE) signoff-eco

# idle standard-cell power against full load, on the final netlist with its
# parasitics; about 25 minutes, so it runs with the sign-off and not in CI
check-idle-power: $(PNR_DIR)/final.def
	SIMULATOR='$(power_simulator)' $(PYTHON) scripts/check_idle_power.py $(PNR_DIR) --build $(BUILD)/checks/idle_power_$(RUN)

# own checks of the layout and the RTL
CHECK_ENV = SIMULATOR='$(check_simulator)'

check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(PNR_DIR)

check-utilization: $(PNR_DIR)/floorplan.odb
	$(PYTHON) scripts/check_utilization.py $(PNR_DIR)

check-slvt: $(PNR_DIR)/place.def
	$(PYTHON) scripts/check_slvt.py $<

# the chains as stitched after placement (in CI), and as reordered once the
# clock tree stands, through the final netlist (with the sign-off)
check-scan: $(PNR_DIR)/place.odb
	$(CHECK_ENV) $(PYTHON) scripts/check_scan_chains.py $(PNR_DIR) --build $(BUILD)/checks/scan_chains_place_$(RUN)

check-scan-final: $(PNR_DIR)/final.def
	$(CHECK_ENV) $(PYTHON) scripts/check_scan_chains.py $(PNR_DIR) --netlist $(PNR_DIR)/final.v \
	  --build $(BUILD)/checks/scan_chains_$(RUN)

check-reset:
	$(CHECK_ENV) $(PYTHON) scripts/check_reset_xprop.py

# throughput of uniform-row jobs (every sample of one length) against 90%, each
# output beat checked, from tb/uniform_rows_tb.sv
check-uniform-rows:
	$(CHECK_ENV) $(PYTHON) scripts/check_uniform_rows.py --build $(BUILD)/checks/uniform_rows

# backward jobs whose gradient stream ends early in a late tile, and counter
# reads across a short core reset, at both lane counts, from tb/cut_reset_tb.sv
check-cut-reset:
	$(CHECK_ENV) $(PYTHON) scripts/check_cut_reset.py --build $(BUILD)/checks/cut_reset

# forward jobs whose length stream is held back, so that the block waits for
# lengths with a row in hand, at both lane counts, from tb/held_lengths_tb.sv
check-held-lengths:
	$(CHECK_ENV) $(PYTHON) scripts/check_held_lengths.py --build $(BUILD)/checks/held_lengths

# each SRAM clocked for its accesses alone and its capture register loaded
# after each read, on the full-net dump of the workload run: the RTL's here,
# a final netlist's as the idle-power check wrote it
check-memory-clocks:
	SIMULATOR='$(power_simulator)' $(PYTHON) scripts/check_memory_clocks.py --rtl --build $(BUILD)/checks/memory_clocks

# after the idle-power check, whose dump it reads, also under make -j
check-memory-clocks-final: check-idle-power
	$(PYTHON) scripts/check_memory_clocks.py --vcd $(BUILD)/checks/idle_power_$(RUN)/workload.vcd \
	  --log $(BUILD)/checks/idle_power_$(RUN)/workload.log --build $(BUILD)/checks/memory_clocks_$(RUN)

checks: check-floorplan check-utilization check-slvt check-scan check-reset check-uniform-rows check-cut-reset \
  check-held-lengths check-memory-clocks

# every uniform-row job with rows of 32 elements or more, at either lane count
SWEEP_LANES ?= 8
uniform-sweep:
	SIMULATOR='$(check_simulator)' $(PYTHON) scripts/uniform_sweep.py --lanes $(SWEEP_LANES) --jobs $(THREADS) \
	  --build $(BUILD)/checks/uniform_sweep_$(SWEEP_LANES)

# ports that meet logic before their nearest register, at the base budgets
# and at the revision's, from the run's routed database
port-logic:
	$(STAGE_ENV) IN=$(PNR_DIR)/final.odb SDC=flow/constraints/func.sdc LABEL=base_budgets \
	  $(call run_stage,port_logic,$(THREADS)) > $(PNR_DIR)/port_logic_base.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/port_logic_base.log; exit 1; }
	$(STAGE_ENV) IN=$(PNR_DIR)/final.odb SDC=eco/constraints/func.sdc LABEL=revised_budgets \
	  $(call run_stage,port_logic,$(THREADS)) > $(PNR_DIR)/port_logic_revised.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/port_logic_revised.log; exit 1; }
	cat $(PNR_DIR)/reports/port_logic_base_budgets.rpt $(PNR_DIR)/reports/port_logic_revised_budgets.rpt

# registers of the input data buses: setup, clock arrival against the mean
# that the budgets count from, hold and hold cells, from the run's routed
# database
input-registers:
	$(STAGE_ENV) IN=$(PNR_DIR)/final.odb SDC=$(FUNC_SDC) $(call run_stage,input_registers,$(THREADS)) \
	  > $(PNR_DIR)/input_registers.log 2>&1 || { tail -20 $(PNR_DIR)/input_registers.log; exit 1; }
	cat $(PNR_DIR)/reports/input_registers.rpt

# hold slack per end at the fast corner, each stage's estimate against the
# sign-off's, from a run's databases and the sign-off of that run; margins to
# check as STAGE=PS, for example HOLD_MARGINS=routed=5
HOLD_STAGES ?= cts groute routed final
HOLD_MARGINS ?=
hold-gap:
	for stage in $(HOLD_STAGES); do \
	  case $$stage in cts|groute) [ -f $(PNR_DIR)/$$stage.odb ] || continue;; esac; \
	  $(STAGE_ENV) STAGE=$$stage $(call run_stage,hold_ends,$(THREADS)) > $(PNR_DIR)/hold_ends_$$stage.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/hold_ends_$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/hold_gap.py $(PNR_DIR) $(SIGNOFF_DIR)/$(RUN) $(addprefix --margin ,$(HOLD_MARGINS))

# pictures of a run: the routed layout, and the global route's usage of each
# gcell on the clocked placement, the whole die and the row-bounds memories
PICTURE_AREA ?= 0 90 100 200
pictures: $(PNR_DIR)/final.def $(PNR_DIR)/cts.def
	DEF=$(PNR_DIR)/final.def IMAGE=$(PNR_DIR)/reports/routed QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	DEF=$(PNR_DIR)/cts.def IMAGE=$(PNR_DIR)/reports/congestion AREA='$(PICTURE_AREA)' QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_splash flow/congestion_picture.tcl > $(PNR_DIR)/congestion_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/congestion_picture.log; exit 1; }
	ls $(PNR_DIR)/reports/routed.png $(PNR_DIR)/reports/congestion.png $(PNR_DIR)/reports/congestion_area.png

# where the cells go: laid-out standard cells by kind, synthesized cells by unit
cell-report:
	$(PYTHON) scripts/cell_report.py $(PNR_DIR)/final.def $(PNR_DIR)/reports/final_hold_cells.rpt $(SYNTH_NETLIST) \
	  | tee $(PNR_DIR)/reports/cell_report.rpt

# the revision against the base run: share of changed standard cells, the
# SRAMs' places and the grid's special wiring
check-eco-cells:
	$(PYTHON) scripts/check_eco_cells.py $(BUILD)/pnr/$(BASE_RUN)/final.def $(BUILD)/pnr/$(ECO_RUN)/final.def

# the revision's scan chains: each chain of the base, with its length, shifts
# through the revision's routed netlist
check-eco-scan:
	$(CHECK_ENV) $(PYTHON) scripts/check_scan_chains.py $(BUILD)/pnr/$(BASE_RUN) \
	  --netlist $(BUILD)/pnr/$(ECO_RUN)/final.v --build $(BUILD)/checks/scan_chains_$(ECO_RUN)

# each check fails on its broken case
checks-fail:
	! $(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_bad
	! $(PYTHON) scripts/check_utilization.py tests/cases/utilization_bad
	! $(PYTHON) scripts/check_slvt.py tests/cases/slvt_bad/netlist.v
	! $(CHECK_ENV) $(PYTHON) scripts/check_scan_chains.py tests/cases/scan_chains_bad
	! $(CHECK_ENV) $(PYTHON) scripts/check_reset_xprop.py tests/cases/reset_xprop_bad/chartres_jde.sv
	! $(PYTHON) scripts/check_idle_power.py --reports tests/cases/idle_power_bad/load_power.rpt \
	  tests/cases/idle_power_bad/idle_power.rpt
	$(PYTHON) scripts/check_idle_power.py --reports tests/cases/idle_power_bad/load_power.rpt \
	  tests/cases/idle_power_bad/idle_power_partial.rpt | grep -q '^idle_power_pct: FAIL, .* add up to'
	$(CHECK_ENV) $(PYTHON) scripts/check_uniform_rows.py --replace tests/cases/uniform_rows_bad/jde_ctrl.sv \
	  --build $(BUILD)/checks/uniform_rows_bad | grep -q '^uniform_rows_pct: FAIL lowest'
	$(CHECK_ENV) $(PYTHON) scripts/check_cut_reset.py --replace tests/cases/late_cut_bad/jde_grad_write.sv \
	  --build $(BUILD)/checks/cut_reset_late_bad | grep -q '^cut_reset: FAIL, .*jobs did not end'
	$(CHECK_ENV) $(PYTHON) scripts/check_cut_reset.py --replace tests/cases/counter_reset_bad/jde_ctrl.sv \
	  --build $(BUILD)/checks/cut_reset_counter_bad \
	  | grep -q '^cut_reset: FAIL, .*counter \(captures of a changing value\|request answered\)'
	$(CHECK_ENV) $(PYTHON) scripts/check_held_lengths.py --replace tests/cases/held_lengths_bad/jde_scatter_decode.sv \
	  --build $(BUILD)/checks/held_lengths_bad | grep -q '^held_lengths: FAIL, .*jobs did not end'
	$(PYTHON) scripts/check_eco_cells.py tests/cases/eco_cells_bad/base.def tests/cases/eco_cells_bad/revised.def \
	  | grep -q '^eco_cells_pct: FAIL'
	$(PYTHON) scripts/check_eco_cells.py tests/cases/eco_cells_bad/base.def tests/cases/eco_cells_bad/revised_macro.def \
	  | grep -q '^eco_macros: FAIL'
	$(PYTHON) scripts/check_eco_cells.py tests/cases/eco_cells_bad/base.def tests/cases/eco_cells_bad/revised_grid.def \
	  | grep -q '^eco_grid: FAIL'
	SIMULATOR='$(power_simulator)' $(PYTHON) scripts/check_memory_clocks.py --rtl \
	  --replace tests/cases/memory_clocks_bad/jde_bank_array.sv --build $(BUILD)/checks/memory_clocks_bad \
	  | grep -q '^memory_clocks: FAIL, .*idle pulses in g_bank\[5\]'

# model
test:
	$(PYTHON) -m pytest -q tests

# continuous integration
ci: bench bench-quality test place equiv-place early checks checks-fail

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIV_DIR) $(SIGNOFF_DIR)

FORCE:
