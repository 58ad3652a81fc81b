# Tool commands and the recipes that call them, included by the Makefile

THREADS ?= 4

SYNTH := gatesyn
PNR := laypnr -exit -no_splash -threads $(THREADS)
SIM := poppy sim
EQUIV := eqcheck
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# Versions, part of every stage's input hash
TOOL_VERSIONS := $(shell for command in $(TOOL_COMMANDS); do $$command --version 2>/dev/null | head -n 1; done | tr -s ' \n' ' ')

# Tool check
.PHONY: tools-check
tools-check:
	@for command in $(TOOL_COMMANDS); do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command (see tools/README.rst)"; exit 1; }; \
	done
	@echo "tools: $(TOOL_VERSIONS)"

# Synthesis of level $(1) into the folder of the target; TOP_$(1) names the top module where it is
# not the level's name (an ECO of a level)
define run_synthesis
	@rm -rf $(@D)/stages $(@D)/netlist.v
	@mkdir -p $(@D)
	@echo "synthesis of $(1): $(@D)/synth.log"
	@GRADE=$(LAYOUT_GRADE) \
	SYNTH_TOP=$(or $(TOP_$(1)),$(1)) \
	SYNTH_DIR=$(@D) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_FILES="$(FILES_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
	SYNTH_SDC=$(SDC_$(1)) \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_LIBERTY="$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; echo "synthesis of $(1) failed"; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(@D)/synth.log || true
	@cat $(@D)/cells.txt
endef

# Router settings that the stages from the clock tree on source
STAGE_HOOKS := tools/stage_hooks.tcl

# Extractor and timer of the sign-off, which the finish stage runs for the routed parasitics and the
# final timing: laypnr's own extraction and timer read the same wires differently (see README.rst)
SIGNOFF_SESSION := openroad -exit -no_splash -threads $(THREADS)

# Layout stage $(2) of level $(1), by flow/$(2).tcl in $(BUILD)/$(1). An ECO of the level gives its own
# folder in $(3), its own script in $(4) and more variables for the script in $(5).
define run_stage
	@mkdir -p $(or $(3),$(BUILD)/$(1))/logs
	@echo "$(2) of $(1): $(or $(3),$(BUILD)/$(1))/logs/$(2).log"
	@GRADE=$(LAYOUT_GRADE) LEVEL=$(1) BUILD_DIR=$(or $(3),$(BUILD)/$(1)) $(5) STAGE_HOOKS=$(STAGE_HOOKS) SIGNOFF_SESSION="$(SIGNOFF_SESSION)" $(PNR) $(or $(4),flow/$(2).tcl) \
	  > $(or $(3),$(BUILD)/$(1))/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(or $(3),$(BUILD)/$(1))/logs/$(2).log; echo "$(2) of $(1) failed"; exit 1; }
endef

# Views of routed level $(1) by flow script $(2), written into folder $(3) and logged there; the
# level's own folder, or an ECO's folder $(4), is only read
define run_views
	@mkdir -p $(3)
	@echo "$(notdir $(basename $(2))) of $(1): $(3)/$(notdir $(basename $(2))).log"
	@GRADE=$(LAYOUT_GRADE) LEVEL=$(1) BUILD_DIR=$(or $(4),$(BUILD)/$(1)) ABSTRACT_DIR=$(3) $(PNR) $(2) > $(3)/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -n 30 $(3)/$(notdir $(basename $(2))).log; echo "$(notdir $(basename $(2))) of $(1) failed"; exit 1; }
endef

# Script $(2) on level $(1), in the router's shell
define run_script
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) on $(1): $(BUILD)/$(1)/logs/$(notdir $(basename $(2))).log"
	@GRADE=$(LAYOUT_GRADE) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(PNR) $(2) > $(BUILD)/$(1)/logs/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(notdir $(basename $(2))).log; echo "$(2) on $(1) failed"; exit 1; }
endef

comma := ,

# Equivalence of netlist $(2) of level $(1) with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder
# with copies of its inputs one folder below. With two clocks the glitch and crossing rule is off
# (control_rule), and scan_en is held at 0, its functional value. Scan ports that layout adds or
# rewires ($(3)) are taken off the reference and off the netlist's copy. The memories are compared at
# their pins. Only exit 0 passes.
define run_equivalence
	@rm -rf $(@D) && mkdir -p $(@D)/in
	@echo "equivalence of $(1): $(@D)/equivalence.log"
	@cp $(STDCELL_SLOW_LIB) $(@D)/in/cells.lib
	@$(foreach library,$(SRAM_SLOW_LIBS),cp $(library) $(@D)/in/$(notdir $(library));)
	@cp -r $(BUILD)/$(1)/synth/stages $(@D)/in/stages
	@python3 tools/netlist_without_ports.py $(2) $(@D)/in/netlist.v $(1) $(3)
	@$(SYNTH) ref --top $(1) $(foreach library,$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS),--lib $(library)) \
	  $(foreach box,$(BLACKBOXES_$(1)),--blackbox $(box)) $(foreach parameter,$(PARAMETERS_$(1)),-G $(parameter)) \
	  $(foreach port,$(3),--remove-port $(port)) --findings $(@D)/in/findings.txt \
	  -o $(@D)/in/reference.v $(FILES_$(1)) > $(@D)/reference.log 2>&1 \
	  || { tail -n 20 $(@D)/reference.log; echo "reference of $(1) failed"; exit 1; }
	@sed -e 's/@TOP@/$(1)/g' -e 's/@CLOCKS@/$(subst $(eval) ,$(comma) ,$(CLOCKS_$(1)))/g' \
	  -e "s|@LIBERTY@|'in/cells.lib'$(foreach library,$(SRAM_SLOW_LIBS),$(comma) 'in/$(notdir $(library))')|" \
	  tools/equivalence.yaml > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && status=0 && $(EQUIV) --config job.yaml > equivalence.log 2>&1 || status=$$?; \
	  tail -n 2 equivalence.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $(1) failed (exit $$status, only 0 passes)"; exit 1; fi
	@touch $@
endef

# Testbench run $(2) of level $(1)'s design on its RTL, four-state, with the kit's SRAM models, at the
# clk_smp period of grade SIM_GRADE
define run_simulation
	@mkdir -p $(BUILD)/simulation
	@echo "simulation +test=$(2): $(BUILD)/simulation/$(2).log"
	@$(SIM) -D FUNCTIONAL --threads $(THREADS) --top $(BENCH_TOP) $(SRAM_MODELS) $(RTL_CELL_MODELS) $(FILES_$(1)) $(BENCH_FILES) \
	  +test=$(2) +period_ns=$(call grade_period,$(SIM_GRADE)) > $(BUILD)/simulation/$(2).log 2>&1 \
	  || { tail -n 20 $(BUILD)/simulation/$(2).log; echo "simulation +test=$(2) failed"; exit 1; }
	@tail -n 3 $(BUILD)/simulation/$(2).log
endef

# Verilog netlist of checkpoint $(2) of level $(1), for the equivalence check
define write_netlist
	@mkdir -p $(BUILD)/$(1)/logs
	@printf 'read_db %s\nwrite_verilog %s\n' $(BUILD)/$(1)/$(2).odb $@ > $(BUILD)/$(1)/logs/netlist_$(2).tcl
	@$(PNR) $(BUILD)/$(1)/logs/netlist_$(2).tcl > $(BUILD)/$(1)/logs/netlist_$(2).log 2>&1 \
	  || { tail -n 10 $(BUILD)/$(1)/logs/netlist_$(2).log; echo "netlist of $(2) of $(1) failed"; exit 1; }
endef

# Own check bench $(2) on files and options $(3), logged in $(1). Cell models run without their
# specify blocks, so a netlist starts from X as the RTL does, and the kit's SRAM models take their
# functional view. The simulator's warnings stay in the log.
define run_check_simulation
	@mkdir -p $(dir $(1))
	@echo "simulation $(2): $(1)"
	@$(SIM) -D FUNCTIONAL -nospecify --threads $(THREADS) --top $(2) $(3) > $(1) 2>&1 \
	  || { grep -v ': warning: ' $(1) | tail -n 30; echo "simulation $(2) failed: $(1)"; exit 1; }
	@grep -v ': warning: ' $(1) | tail -n 12
endef

# The same on a bad input: passes only when the run fails and its log holds $(4)
define run_check_simulation_failing
	@mkdir -p $(dir $(1))
	@echo "simulation $(2), which must fail: $(1)"
	@if $(SIM) -D FUNCTIONAL -nospecify --threads $(THREADS) --top $(2) $(3) > $(1) 2>&1; then \
	  echo "simulation $(2) passed where it must fail: $(1)"; exit 1; \
	fi
	@grep -q -e '$(strip $(4))' $(1) || { grep -v ': warning: ' $(1) | tail -n 20; echo "simulation $(2) failed without '$(strip $(4))': $(1)"; exit 1; }
	@grep -m 4 -e '$(strip $(4))' $(1)
	@echo "simulation $(2) failed, as it must"
endef

# Run of the top's testbench on files and options $(3), logged in $(1) and called $(2) in messages.
# The testbench prints its verdict and ends without an error status, so its verdict line decides:
# the run passes on BENCH PASS with no BENCH FAIL.
define run_bench
	@mkdir -p $(dir $(1))
	@echo "simulation $(2): $(1)"
	@$(SIM) -D FUNCTIONAL -nospecify --threads $(THREADS) --top $(BENCH_TOP) $(3) > $(1) 2>&1 \
	  || { grep -v ': warning: ' $(1) | tail -n 30; echo "simulation $(2) could not run: $(1)"; exit 1; }
	@{ grep -q '^BENCH PASS$$' $(1) && ! grep -q '^BENCH FAIL' $(1); } \
	  || { grep -h '^ERROR\|^BENCH' $(1) | head -n 20; echo "simulation $(2) failed: $(1)"; exit 1; }
	@grep -h '^SUMMARY\|^BENCH' $(1)
endef

# The same on a bad input: passes only when the run ends in BENCH FAIL and an error line holds $(4)
define run_bench_failing
	@mkdir -p $(dir $(1))
	@echo "simulation $(2), which must fail: $(1)"
	@$(SIM) -D FUNCTIONAL -nospecify --threads $(THREADS) --top $(BENCH_TOP) $(3) > $(1) 2>&1 \
	  || { grep -v ': warning: ' $(1) | tail -n 30; echo "simulation $(2) could not run: $(1)"; exit 1; }
	@! grep -q '^BENCH PASS' $(1) || { echo "simulation $(2) passed where it must fail: $(1)"; exit 1; }
	@grep -q '^BENCH FAIL' $(1) || { grep -v ': warning: ' $(1) | tail -n 20; echo "simulation $(2) ended without a verdict: $(1)"; exit 1; }
	@grep -q -e '^ERROR.*$(strip $(4))' $(1) \
	  || { grep -h '^ERROR' $(1) | head -n 10; echo "simulation $(2) failed without '$(strip $(4))': $(1)"; exit 1; }
	@grep -h -m 3 -e '^ERROR.*$(strip $(4))' $(1)
	@echo "simulation $(2) failed, as it must"
endef
