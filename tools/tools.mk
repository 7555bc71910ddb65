# synthesis
synthesize = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# placement and routing, one script a stage
run_stage = laypnr -threads $(2) -no_splash -exit flow/$(1).tcl

# the testbench in the simulator
simulate = poppy sim -f $(1) --top $(BENCH_TOP) --seed $(SEED) $(2)

# the simulator command of the scan and reset checks, which fill in the file
# list and the bench
check_simulator = poppy sim -f {files} --top {top} --seed 1

# the power check's simulator, which fills in the file list, the bench and the dump
power_simulator = poppy sim -f {files} --top {top} --seed 1 -nospecify --threads 4 -vcd {vcd}

# equivalence
# eqcheck refuses paths through links and inputs in its own folder, so each check
# runs in the real folder with every input one level below
space := $(subst ,, )
comma := ,
yaml_list = [$(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))]

job_settings = \
  "verilog_design1_top: '$(DESIGN)'" \
  "verilog_design2_top: '$(DESIGN)'" \
  "liberty_files: $(call yaml_list,$(LIB_SLOW))" \
  "clock: ['clk', 'reg_clk']" \
  "control_rule: off" \
  "report_json: report.json" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_SECONDS)"

run_equivalence = cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
  || { tail -5 eqcheck.log; exit 1; }; tail -1 eqcheck.log

# the synthesized netlist against the RTL
# reads past the end of an array are x in the reference, and any value of the
# netlist serves there
define rtl_equivalence
@echo 'equivalence of $(1) with the RTL, in $(2)'
@rm -rf $(2) && mkdir -p $(2)/in
@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIB_SLOW)) -G XBAR_LANES=$(XBAR_LANES) \
  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL_FILES) \
  > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
@cp $(1) $(2)/in/net.v
@cp -r $(SYNTH_DIR)/stages $(2)/in/stages
@printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  $(job_settings) \
  "mode: replace" \
  "reset: {rst_n: 0, reg_rst_n: 0}" \
  "reset_cycles: 4" \
  "coarse_cells: true" \
  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings && echo dont_care || echo free)" \
  "hints: ['in/stages']" \
  > $(2)/job.yaml
@$(call run_equivalence,$(2))
endef

# a layout's netlist against the synthesized one, register by register in
# functional mode
# the chains exist only in the layout, so scan_en is held low and scan_out is
# taken off both netlists
define netlist_equivalence
@echo 'equivalence of $(2) with $(1), in $(3)'
@rm -rf $(3) && mkdir -p $(3)/in
@$(PYTHON) scripts/drop_port.py $(1) $(3)/in/golden.v --port scan_out
@$(PYTHON) scripts/drop_port.py $(2) $(3)/in/net.v --port scan_out
@printf '%s\n' \
  "input_paths: ['in/golden.v', 'in/net.v']" \
  $(job_settings) \
  "registers: paired" \
  "constants: {scan_en: 0}" \
  > $(3)/job.yaml
@$(call run_equivalence,$(3))
endef
