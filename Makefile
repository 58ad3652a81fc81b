# Altair-CGT: synthesis, layout stages, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

# Products
# B0 is the design of record. Altair-CGT Compact is B0 with its slot control memory in a 256x32 SRAM
# and the outline derived again. PRODUCT picks one: each reads its own design descriptions, builds in
# a folder of its own and signs off under its own configuration names.
PRODUCTS := b0 compact
PRODUCT ?= b0
$(if $(filter-out $(PRODUCTS),$(PRODUCT)),$(error PRODUCT is one of $(PRODUCTS), not $(PRODUCT)))
export PRODUCT
PRODUCT_SUFFIX := $(if $(filter compact,$(PRODUCT)),_compact)
BUILD := build$(if $(filter compact,$(PRODUCT)),/compact)
SIGNOFF_RUNS := build/signoff
LEVELS := cgt_lane altair_cgt

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
STDCELL_SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(KIT)/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SIGNOFF_SDC_DIR := /opt/signoff

# Sources, as the design descriptions list them
DESIGN_cgt_lane := designs/cgt_lane$(PRODUCT_SUFFIX).json
DESIGN_altair_cgt := designs/altair_cgt$(PRODUCT_SUFFIX).json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_$(1)))
FILES_cgt_lane := $(call design_files,cgt_lane)
FILES_altair_cgt := $(call design_files,altair_cgt)

# Testbench, as the top's design description lists it
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_altair_cgt)"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_altair_cgt)"))["bench"]["files"]))')
SRAM_MODELS := $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,\
  $(KIT)/libs.ref/sg13g2_sram/verilog/$(model).v)

# RTL simulations take the clock gate cell from a model of its own; netlists take the kit's cell models
RTL_CELL_MODELS := tb/cells/sg13g2_slgcp_1.v

# The top is built with the lane as a black box
BLACKBOXES_altair_cgt := cgt_lane

# RTL parameters of the level's top, as NAME=VALUE
PARAMETERS_cgt_lane :=
PARAMETERS_altair_cgt :=

# Constraints
SDC_cgt_lane := constraints/cgt_lane.func.sdc
SDC_altair_cgt := constraints/altair_cgt.func.sdc
CLOCKS_cgt_lane := clk_smp clk_d4
CLOCKS_altair_cgt := clk_smp scan_clk

# Speed grades
# Both levels are laid out at the 125 MHz grade, and sign off at 125 and 115 MHz on those layouts.
# constraints/grades.tcl holds each grade's periods and bounds, and every session that reads the
# constraints names its grade by GRADE.
GRADES := 125 115
LAYOUT_GRADE := 125
GRADE_FILE := constraints/grades.tcl
grade_period = $(shell printf 'source $(GRADE_FILE)\nputs $$smp_period\n' | GRADE=$(1) tclsh)

# Sign-off configurations, lanes ahead of tops, since a top's check of levels reads its lane's run
SIGNOFF_LANES := cgt_lane$(PRODUCT_SUFFIX)_125 cgt_lane$(PRODUCT_SUFFIX)
SIGNOFF_TOPS := altair_cgt$(PRODUCT_SUFFIX)_125 altair_cgt$(PRODUCT_SUFFIX)
SIGNOFF_CONFIGS := $(SIGNOFF_LANES) $(SIGNOFF_TOPS)

include tools/tools.mk

.PHONY: check-case
.PHONY: all sim synth-lane synth-top place-lane place-top route-lane route-top abstract-lane check check-top \
  picture equivalence-lane signoff early-lane early-top signoff-function ci clean-lane clean-top handoff FORCE
all: place-lane

# Content stamps
# A stamp holds a hash of its prerequisites' content, their names and the settings in $(1), and is
# rewritten only when that hash changes. A stage depends on its stamp, so make redoes the stage when
# the content of its inputs changes and not when only their dates do.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Layout stages in order: name, checkpoint
STAGES := floorplan:1_floorplan.odb scan_swap:2_scan.odb pdn:3_pdn.odb place:4_place.odb \
  cts:5_cts.odb route:6_route.odb eco:6_eco.odb finish:final.def
stage_names := $(foreach stage,$(STAGES),$(word 1,$(subst :, ,$(stage))))
checkpoint = $(word 2,$(subst :, ,$(filter $(1):%,$(STAGES))))

# Flow files that are not a stage's own script count for every stage of a level, except the other
# level's own files (flow/STAGE_LEVEL.tcl), which only that level sources
FLOW_SHARED := $(filter-out $(foreach name,$(stage_names) abstract,flow/$(name).tcl),$(sort $(shell find flow -type f)))
FLOW_SHARED_cgt_lane := $(filter-out %_altair_cgt.tcl,$(FLOW_SHARED))
FLOW_SHARED_altair_cgt := $(filter-out %_cgt_lane.tcl,$(FLOW_SHARED))

# Synthesis
define synthesis_rules
$(BUILD)/$(1)/stamps/synth.sha256: $(FILES_$(1)) $(DESIGN_$(1)) $(SDC_$(1)) $(GRADE_FILE) tools/synth.tcl $(STDCELL_SLOW_LIB) \
  $(SRAM_SLOW_LIBS) $(TECH_LEF) FORCE
	$$(call content_stamp,$(TOOL_VERSIONS) $(SYNTH) $(FILES_$(1)) $(BLACKBOXES_$(1)) $(PARAMETERS_$(1)) $(THREADS) $(LAYOUT_GRADE))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/stamps/synth.sha256
	$$(call run_synthesis,$(1))
endef
$(foreach level,$(LEVELS) $(ECO_LEVELS),$(eval $(call synthesis_rules,$(level))))

synth-lane: $(BUILD)/cgt_lane/synth/netlist.v
synth-top: $(BUILD)/altair_cgt/synth/netlist.v

# Lane abstract for the top: the LEF and a timing model for each mode and corner, from the lane's
# routed database and each corner's parasitics. The finish stage writes those with final.def.
finish_outputs = $(addprefix $(BUILD)/$(1)/,final.odb final.v final_slow.spef final_typ.spef final_fast.spef)
$(foreach level,$(LEVELS),$(eval $(call finish_outputs,$(level)): $(BUILD)/$(level)/final.def ;))

ABSTRACT := $(addprefix $(BUILD)/cgt_lane/abstract/,cgt_lane.lef \
  $(foreach corner,slow typ fast,cgt_lane_$(corner).lib cgt_lane_shift_$(corner).lib))
$(BUILD)/cgt_lane/stamps/abstract.sha256: $(call finish_outputs,cgt_lane) constraints/cgt_lane.func.sdc \
  constraints/cgt_lane.shift.sdc $(GRADE_FILE) flow/abstract.tcl $(FLOW_SHARED_cgt_lane) FORCE
	$(call content_stamp,$(TOOL_VERSIONS) $(PNR) $(LAYOUT_GRADE))

$(ABSTRACT) &: $(BUILD)/cgt_lane/stamps/abstract.sha256
	$(call run_stage,cgt_lane,abstract)

abstract-lane: $(ABSTRACT)

# Layout stages
# Each stage reads the checkpoint before it, or the netlist, with the level's functional constraints.
LEVEL_INPUTS_cgt_lane :=
LEVEL_INPUTS_altair_cgt := $(ABSTRACT)

define stage_rules
$(BUILD)/$(1)/stamps/$(2).sha256: $(3) $(SDC_$(1)) $(GRADE_FILE) flow/$(2).tcl $(FLOW_SHARED_$(1)) $(STAGE_HOOKS) $(if $(filter floorplan,$(2)),$(LEVEL_INPUTS_$(1))) FORCE
	$$(call content_stamp,$(TOOL_VERSIONS) $(PNR) $(LAYOUT_GRADE))

$(BUILD)/$(1)/$(call checkpoint,$(2)): $(BUILD)/$(1)/stamps/$(2).sha256
	$$(call run_stage,$(1),$(2))
endef
stage_input = $(if $(filter 1,$(2)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/$(call checkpoint,$(word $(shell expr $(2) - 1),$(stage_names))))
$(foreach level,$(LEVELS),$(foreach index,$(shell seq $(words $(stage_names))),\
  $(eval $(call stage_rules,$(level),$(word $(index),$(stage_names)),$(call stage_input,$(level),$(index))))))

place-lane: $(BUILD)/cgt_lane/4_place.odb
place-top: $(BUILD)/altair_cgt/4_place.odb
route-lane: $(BUILD)/cgt_lane/final.def $(BUILD)/cgt_lane/final.gds $(BUILD)/cgt_lane/reports/antennas.passed
route-top: $(BUILD)/altair_cgt/final.def $(BUILD)/altair_cgt/final.gds $(BUILD)/altair_cgt/reports/antennas.passed

# Antennas of a routed level as the sign-off judges them, by OpenROAD in a session of its own
define antenna_rules
$(BUILD)/$(1)/stamps/antennas.sha256: $(BUILD)/$(1)/final.def flow/antennas.tcl flow/settings.tcl $(LEVEL_INPUTS_$(1)) FORCE
	$$(call content_stamp,$(shell openroad -version 2>&1 | head -n 1))

$(BUILD)/$(1)/reports/antennas.passed: $(BUILD)/$(1)/stamps/antennas.sha256
	@mkdir -p $(BUILD)/$(1)/logs $$(@D)
	@echo "antennas of $(1): $(BUILD)/$(1)/logs/antennas.log"
	@GRADE=$(LAYOUT_GRADE) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) openroad -exit -no_splash -threads $(THREADS) flow/antennas.tcl \
	  > $(BUILD)/$(1)/logs/antennas.log 2>&1 || { grep -h "^antennas" $(BUILD)/$(1)/logs/antennas.log; echo "antennas of $(1) failed"; exit 1; }
	@grep -h "^antennas" $(BUILD)/$(1)/logs/antennas.log
	@touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call antenna_rules,$(level))))

# Bad input: the routed top with the diodes at the lanes' pins cut off must fail
.PHONY: antennas-case
antennas-case: $(BUILD)/altair_cgt/final.def
	@rm -rf $(BUILD)/cases/antennas && mkdir -p $(BUILD)/cases/antennas/altair_cgt
	@ln -sfn $(CURDIR)/$(BUILD)/cgt_lane $(BUILD)/cases/antennas/cgt_lane
	@sed -f tests/cases/antennas/lane_pin_diodes_cut.sed $< > $(BUILD)/cases/antennas/altair_cgt/final.def
	@! cmp -s $< $(BUILD)/cases/antennas/altair_cgt/final.def || { echo "antennas-case: the damage changed nothing"; exit 1; }
	@if GRADE=$(LAYOUT_GRADE) LEVEL=altair_cgt BUILD_DIR=$(BUILD)/cases/antennas/altair_cgt openroad -exit -no_splash \
	  -threads $(THREADS) flow/antennas.tcl > $(BUILD)/cases/antennas/antennas.log 2>&1; then \
	  echo "antennas-case: passed on a bad input"; exit 1; fi
	@grep -m 1 "nets break a rule" $(BUILD)/cases/antennas/antennas.log
	@echo "antennas-case: failed on the bad input, as it must"

# GDS of a routed level: its DEF with the layouts of the cells, SRAMs and lanes merged in by KLayout
GDS_LEFS_cgt_lane := $(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
GDS_CELLS_cgt_lane := $(PLATFORM)/gds/sg13g2_stdcell.gds \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT)/libs.ref/sg13g2_sram/gds/$(macro).gds)
GDS_LEFS_altair_cgt := $(GDS_LEFS_cgt_lane) $(BUILD)/cgt_lane/abstract/cgt_lane.lef
GDS_CELLS_altair_cgt := $(GDS_CELLS_cgt_lane) $(BUILD)/cgt_lane/final.gds

define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def scripts/merge_gds.py $(GDS_LEFS_$(1)) $(GDS_CELLS_$(1))
	@echo "GDS of $(1): $(BUILD)/$(1)/logs/gds.log"
	@$(PYTHON_EXE) scripts/merge_gds.py --def $$< --map $(PLATFORM)/sg13g2.map $$(addprefix --lef ,$(GDS_LEFS_$(1))) \
	  $$(addprefix --gds ,$(GDS_CELLS_$(1))) --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -n 10 $(BUILD)/$(1)/logs/gds.log; echo "GDS of $(1) failed"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Hand-off views for the chip
# make handoff routes both levels and the lane's abstract first where their inputs changed, and makes
# each view again when the content of what it is made from changes. One set of views serves both speed
# grades, since the layout, its parasitics and its timing arcs do not depend on the clock period: the
# top's LEF and timing models are written as the lane's are, at the layout grade, and the parasitics
# are extracted as the sign-off extracts them. The constraints are the repository's, read on the routed
# top with each grade in turn and written back by the timer with every figure resolved, one file for
# each grade, mode and corner, named after the grade's sign-off level (altair_cgt_125.func.slow.sdc,
# altair_cgt.func.slow.sdc). HANDOFF_SDC_DIR and HANDOFF_LANE_MODELS point a trial at other
# constraints and at the lane models that a sign-off run read.
HANDOFF_TOP_DIR := $(BUILD)/altair_cgt
HANDOFF_DIR_cgt_lane := $(BUILD)/cgt_lane
HANDOFF_DIR_altair_cgt := $(HANDOFF_TOP_DIR)
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_SDC_DIR ?= constraints
HANDOFF_LANE_MODELS ?= $(BUILD)/cgt_lane/abstract
HANDOFF_TOOLS = $(shell openroad -version 2>&1 | head -n 1) $(shell sta -version 2>&1 | head -n 1)
handoff_log = $(HANDOFF)/logs/$(1).log
handoff_run = $(2) > $(call handoff_log,$(1)) 2>&1 || { tail -n 20 $(call handoff_log,$(1)); echo "hand-off $(1) failed"; exit 1; }

# Sign-off level of each grade, which names the grade's constraints; HANDOFF_GRADES picks the grades
# that handoff-check and handoff-example read (make handoff-check HANDOFF_GRADES=125)
HANDOFF_LEVEL_125 := altair_cgt$(PRODUCT_SUFFIX)_125
HANDOFF_LEVEL_115 := altair_cgt$(PRODUCT_SUFFIX)
HANDOFF_GRADES ?= $(GRADES)
$(foreach grade,$(GRADES),$(if $(HANDOFF_LEVEL_$(grade)),,$(error no hand-off level for the $(grade) MHz grade)))
$(if $(filter-out $(GRADES),$(HANDOFF_GRADES)),$(error HANDOFF_GRADES takes grades of $(GRADES), not $(HANDOFF_GRADES)))

HANDOFF_ABSTRACT := $(addprefix $(HANDOFF)/,altair_cgt.lef \
  $(foreach corner,$(HANDOFF_CORNERS),altair_cgt_$(corner).lib altair_cgt_shift_$(corner).lib))
HANDOFF_SPEF := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(HANDOFF_LEVEL_$(1)).$(mode).$(corner).sdc))
HANDOFF_SDC := $(foreach grade,$(GRADES),$(call handoff_sdc,$(grade)))
HANDOFF_CLOCK_TABLES := $(foreach grade,$(GRADES),$(HANDOFF)/forwarded_clocks_$(grade).txt)
HANDOFF_COPIES := altair_cgt.gds:$(HANDOFF_TOP_DIR)/final.gds altair_cgt.v:$(HANDOFF_TOP_DIR)/final.v \
  cgt_lane.v:$(BUILD)/cgt_lane/final.v
HANDOFF_VIEWS := $(HANDOFF_ABSTRACT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_CLOCK_TABLES) \
  $(foreach copy,$(HANDOFF_COPIES),$(HANDOFF)/$(word 1,$(subst :, ,$(copy)))) \
  $(addprefix $(HANDOFF)/,pin_order.txt lef_check.txt)

# Top's LEF and timing models
# Written at the layout grade. A trial at both grades gave the same LEF and models but for one
# minimum pulse width entry, 0.01 ps apart.
$(HANDOFF)/stamps/abstract.sha256: $(call finish_outputs,altair_cgt) $(ABSTRACT) constraints/altair_cgt.func.sdc \
  constraints/altair_cgt.shift.sdc $(GRADE_FILE) flow/abstract.tcl $(FLOW_SHARED_altair_cgt) FORCE
	$(call content_stamp,$(TOOL_VERSIONS) $(PNR) $(LAYOUT_GRADE))

$(HANDOFF_ABSTRACT) &: $(HANDOFF)/stamps/abstract.sha256
	$(call run_views,altair_cgt,flow/abstract.tcl,$(HANDOFF)/abstract,$(HANDOFF_TOP_DIR))
	@cp $(addprefix $(HANDOFF)/abstract/,$(notdir $(HANDOFF_ABSTRACT))) $(HANDOFF)/

# Parasitics of each level at each corner
HANDOFF_LANE_LEF_altair_cgt := $(BUILD)/cgt_lane/abstract/cgt_lane.lef
define handoff_parasitics_rules
$(HANDOFF)/stamps/parasitics.$(1).sha256: $(HANDOFF_DIR_$(1))/final.def $(HANDOFF_LANE_LEF_$(1)) scripts/handoff_parasitics.tcl FORCE
	$$(call content_stamp,$$(HANDOFF_TOOLS))

$(filter $(HANDOFF)/$(1)_%,$(HANDOFF_SPEF)) &: $(HANDOFF)/stamps/parasitics.$(1).sha256
	@mkdir -p $(HANDOFF)/logs
	@echo "hand-off parasitics of $(1): $$(call handoff_log,parasitics.$(1))"
	@$$(call handoff_run,parasitics.$(1),LEVEL=$(1) DEF=$(HANDOFF_DIR_$(1))/final.def OUTPUT_DIR=$(HANDOFF) \
	  $(if $(HANDOFF_LANE_LEF_$(1)),LANE_LEF=$(HANDOFF_LANE_LEF_$(1))) $$(CHECK_OPENROAD) scripts/handoff_parasitics.tcl)
	@tail -n 1 $$(call handoff_log,parasitics.$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_parasitics_rules,$(level))))

# Constraints of each grade, mode and corner, written back by the timer on the routed top
define handoff_constraints_rules
$(HANDOFF)/stamps/constraints.$(1).$(2).$(3).sha256: $(HANDOFF_TOP_DIR)/final.def $(HANDOFF)/altair_cgt_$(3).spef \
  $(HANDOFF_SDC_DIR)/altair_cgt.$(2).sdc $(HANDOFF_SDC_DIR)/grades.tcl $(SIGNOFF_SDC_DIR)/sdc.tcl \
  $(HANDOFF_LANE_MODELS)/cgt_lane_$(3).lib $(BUILD)/cgt_lane/abstract/cgt_lane.lef scripts/handoff_constraints.tcl FORCE
	$$(call content_stamp,$$(HANDOFF_TOOLS) $(1))

$(HANDOFF)/$(HANDOFF_LEVEL_$(1)).$(2).$(3).sdc: $(HANDOFF)/stamps/constraints.$(1).$(2).$(3).sha256
	@mkdir -p $(HANDOFF)/logs
	@$$(call handoff_run,constraints.$(1).$(2).$(3),GRADE=$(1) MODE=$(2) CORNER=$(3) \
	  SDC=$(HANDOFF_SDC_DIR)/altair_cgt.$(2).sdc OUTPUT=$$@ DEF=$(HANDOFF_TOP_DIR)/final.def \
	  SPEF=$(HANDOFF)/altair_cgt_$(3).spef LANE_LIB=$(HANDOFF_LANE_MODELS)/cgt_lane_$(3).lib \
	  LANE_LEF=$(BUILD)/cgt_lane/abstract/cgt_lane.lef $$(CHECK_OPENROAD) scripts/handoff_constraints.tcl)
	@tail -n 1 $$(call handoff_log,constraints.$(1).$(2).$(3))
endef
$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_constraints_rules,$(grade),$(mode),$(corner))))))

# Copies
$(HANDOFF)/stamps/copies.sha256: $(foreach copy,$(HANDOFF_COPIES),$(word 2,$(subst :, ,$(copy)))) FORCE
	$(call content_stamp,)

define handoff_copy
$(HANDOFF)/$(1): $(HANDOFF)/stamps/copies.sha256
	@cp $(2) $$@
endef
$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(copy))),$(word 2,$(subst :, ,$(copy))))))

# Pin order against the specification, and the LEF against the routed DEF and that order
$(HANDOFF)/stamps/pin_order.sha256: $(HANDOFF_TOP_DIR)/final.def scripts/pin_order.py FORCE
	$(call content_stamp,)

$(HANDOFF)/pin_order.txt: $(HANDOFF)/stamps/pin_order.sha256
	@python3 scripts/pin_order.py --def $(HANDOFF_TOP_DIR)/final.def --output $@

$(HANDOFF)/stamps/lef_check.sha256: $(HANDOFF)/altair_cgt.lef $(HANDOFF_TOP_DIR)/final.def $(HANDOFF)/pin_order.txt \
  scripts/check_handoff_lef.py FORCE
	$(call content_stamp,)

$(HANDOFF)/lef_check.txt: $(HANDOFF)/stamps/lef_check.sha256
	@mkdir -p $(HANDOFF)/logs
	@$(call handoff_run,lef_check,python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/altair_cgt.lef \
	  --def $(HANDOFF_TOP_DIR)/final.def --pin-order $(HANDOFF)/pin_order.txt --output $@)
	@grep -h "^PASS\|^FAIL" $(call handoff_log,lef_check)

# Latency of the forwarded clocks and the registers' clocks at each grade, mode and corner
define handoff_clock_rules
$(HANDOFF)/stamps/forwarded_clocks_$(1).sha256: $(HANDOFF)/altair_cgt.v $(filter $(HANDOFF)/altair_cgt_%,$(HANDOFF_SPEF)) \
  $(call handoff_sdc,$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_MODELS)/cgt_lane_$(corner).lib) \
  scripts/forwarded_clocks.tcl FORCE
	$$(call content_stamp,$$(HANDOFF_TOOLS) $(1))

$(HANDOFF)/forwarded_clocks_$(1).txt: $(HANDOFF)/stamps/forwarded_clocks_$(1).sha256
	@mkdir -p $(HANDOFF)/logs
	@$$(call handoff_run,forwarded_clocks_$(1),GRADE=$(1) CONSTRAINTS=$(HANDOFF_LEVEL_$(1)) HANDOFF_DIR=$(HANDOFF) \
	  LANE_MODELS=$(HANDOFF_LANE_MODELS) OUTPUT=$$@ $$(CHECK_STA) scripts/forwarded_clocks.tcl)
	@grep -v "^#" $$@ | sed "s/^/$(1) MHz: /"
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_clock_rules,$(grade))))

.PHONY: handoff-pins handoff-pins-case
# The hand-off LEF's pins and the pin order, pin by pin against release 2.1's, which B0 keeps (tables
# generated from that release's top, committed under tests/cases/handoff), and the comparison failing
# on a moved pin. Compact keeps every pin's name, direction, layer, edge and place in the order at
# positions of its own, so its comparison leaves the positions aside.
PINS_REFERENCE := tests/cases/handoff/release_2_1_pins.txt
PIN_ORDER_REFERENCE := tests/cases/handoff/release_2_1_pin_order.txt
PINS_COMPARED := $(if $(filter compact,$(PRODUCT)),--positions-aside)
PIN_ORDER_COLUMNS := $(if $(filter compact,$(PRODUCT)),1-5,1-7)
PIN_ORDER_SAME := $(if $(filter compact,$(PRODUCT)),in the same order and on the same edges as B0's,in the same places as release 2.1's)
handoff-pins: $(HANDOFF)/altair_cgt.lef $(HANDOFF)/pin_order.txt $(PINS_REFERENCE) $(PIN_ORDER_REFERENCE)
	python3 scripts/lef_pins.py --lef $(HANDOFF)/altair_cgt.lef --reference $(PINS_REFERENCE) $(PINS_COMPARED)
	@diff <(grep -v '^#' $(PIN_ORDER_REFERENCE) | cut -d ' ' -f $(PIN_ORDER_COLUMNS)) \
	  <(grep -v '^#' $(HANDOFF)/pin_order.txt | cut -d ' ' -f $(PIN_ORDER_COLUMNS)) > /dev/null \
	  && echo "PASS pin order: the same $$(grep -vc '^#' $(PIN_ORDER_REFERENCE)) pins $(PIN_ORDER_SAME)" \
	  || { echo "FAIL pin order: not $(PIN_ORDER_SAME)"; exit 1; }

# B0's comparison must fail on a moved pin, and Compact's, which leaves positions aside, on a pin
# drawn on another layer
PINS_CASE := $(if $(filter compact,$(PRODUCT)),lef_pin_on_metal3,lef_pin_moved)
handoff-pins-case: $(HANDOFF)/altair_cgt.lef
	@mkdir -p $(HANDOFF_CASES)
	@sed -f tests/cases/handoff/$(PINS_CASE).sed $(HANDOFF)/altair_cgt.lef > $(HANDOFF_CASES)/$(PINS_CASE).lef
	@! cmp -s $(HANDOFF)/altair_cgt.lef $(HANDOFF_CASES)/$(PINS_CASE).lef || { echo "handoff-pins-case: the damage changed nothing"; exit 1; }
	@! python3 scripts/lef_pins.py --lef $(HANDOFF_CASES)/$(PINS_CASE).lef --reference $(PINS_REFERENCE) $(PINS_COMPARED) \
	  || { echo "handoff-pins-case: $(PINS_CASE) passed the comparison"; exit 1; }
	@echo "handoff-pins-case: $(PINS_CASE) fails the comparison, as it must"

.PHONY: handoff-check handoff-cases pin-order-case lef-check-case handoff-check-case handoff-grade-case
handoff: route-lane route-top abstract-lane $(HANDOFF_VIEWS)
	@echo "hand-off views in $(HANDOFF):"
	@cd $(HANDOFF) && ls -l $(notdir $(HANDOFF_VIEWS))

# Hand-off constraints read as a chip would read them, each grade, mode and corner in a fresh session:
# the top with its lanes by the models that the sign-off read, whose worst slacks must be the sign-off
# run's within 5 ps, and both levels flat. Each grade is compared with its own sign-off run, which
# must be of the same layout, lane models and constraints, and of that grade's clk_smp period;
# HANDOFF_SIGNOFF_REPORT_<grade> names another run. Every grade is checked before the target fails.
# Name under which the sign-off records the top's layout
HANDOFF_DEF_INPUT ?= $(BUILD)/altair_cgt/final.def
handoff_report = $(or $(HANDOFF_SIGNOFF_REPORT_$(1)),$(SIGNOFF_RUNS)/$(HANDOFF_LEVEL_$(1))/report.json)
handoff_check = python3 scripts/handoff_check.py --sta "$(CHECK_STA)" --handoff $(HANDOFF) \
  --constraints $(HANDOFF_LEVEL_$(1)) --grade $(1) --period $(call grade_period,$(1)) --lane-models $(HANDOFF_LANE_MODELS) \
  --def $(HANDOFF_TOP_DIR)/final.def --def-input $(HANDOFF_DEF_INPUT) --lane-models-input $(BUILD)/cgt_lane/abstract --report $(2)

handoff-check: $(HANDOFF_VIEWS)
	@status=0; \
	$(foreach grade,$(HANDOFF_GRADES),echo "hand-off check at the $(grade) MHz grade against $(call handoff_report,$(grade))"; \
	  $(call handoff_check,$(grade),$(call handoff_report,$(grade))) --logs $(HANDOFF)/logs/check_$(grade) \
	  --output $(HANDOFF)/handoff_check_$(grade).txt || status=1;) \
	exit $$status

# The integration notes' chip constraints read against the hand-off's functional model at slow and
# fast, at the grade's clk_smp period with the grade's forwarded-clock latencies
.PHONY: handoff-example
handoff-example: $(HANDOFF_VIEWS)
	@$(foreach grade,$(HANDOFF_GRADES),rm -f $(HANDOFF)/chip_example_$(grade).txt; \
	for corner in slow fast; do \
	  GRADE=$(grade) GRADE_FILE=$(GRADE_FILE) CLOCK_TABLE=$(HANDOFF)/forwarded_clocks_$(grade).txt HANDOFF_DIR=$(HANDOFF) \
	    CORNER=$$corner WORK_DIR=$(HANDOFF)/chip_example_$(grade) $(CHECK_STA) scripts/chip_example.tcl \
	    > $(HANDOFF)/logs/chip_example_$(grade).$$corner.log 2>&1 \
	    || { tail -n 5 $(HANDOFF)/logs/chip_example_$(grade).$$corner.log; echo "chip example at $(grade) MHz, $$corner failed"; exit 1; }; \
	  grep -h "^chip example" $(HANDOFF)/logs/chip_example_$(grade).$$corner.log | sed "s/^/$(grade) MHz $$corner: /" \
	    >> $(HANDOFF)/chip_example_$(grade).txt; \
	done; \
	cat $(HANDOFF)/chip_example_$(grade).txt;)

# Bad inputs: each hand-off check must fail on a damaged copy, with the message that names the damage
HANDOFF_CASES := $(HANDOFF)/cases
handoff-cases: pin-order-case lef-check-case handoff-check-case handoff-grade-case

define expect_failure
	@mkdir -p $(HANDOFF_CASES)
	@if $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then cat $(HANDOFF_CASES)/$(1).log; echo "$(1): passed on a bad input"; exit 1; fi
	@grep -q -e '$(3)' $(HANDOFF_CASES)/$(1).log || { tail -n 20 $(HANDOFF_CASES)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@grep -m 3 -e '$(3)' $(HANDOFF_CASES)/$(1).log
	@echo "$(1): failed on the bad input, as it must"
endef

pin-order-case: $(HANDOFF_TOP_DIR)/final.def
	@mkdir -p $(HANDOFF_CASES)
	@python3 tests/cases/handoff/swap_pins.py --def $< --output $(HANDOFF_CASES)/swapped_pins.def --pins 'in1_data[7]' 'in1_data[8]'
	$(call expect_failure,pin-order-case,python3 scripts/pin_order.py --def $(HANDOFF_CASES)/swapped_pins.def \
	  --output $(HANDOFF_CASES)/pin_order.txt,stands where the specification puts)

lef-check-case: $(HANDOFF)/altair_cgt.lef $(HANDOFF)/pin_order.txt
	@mkdir -p $(HANDOFF_CASES)
	@sed -f tests/cases/handoff/lef_pin_on_metal3.sed $(HANDOFF)/altair_cgt.lef > $(HANDOFF_CASES)/pin_on_metal3.lef
	@! cmp -s $(HANDOFF)/altair_cgt.lef $(HANDOFF_CASES)/pin_on_metal3.lef || { echo "lef-check-case: the damage changed nothing"; exit 1; }
	$(call expect_failure,lef-check-case,python3 scripts/check_handoff_lef.py --lef $(HANDOFF_CASES)/pin_on_metal3.lef \
	  --def $(HANDOFF_TOP_DIR)/final.def --pin-order $(HANDOFF)/pin_order.txt --output $(HANDOFF_CASES)/lef_check.txt,FAIL pin shapes)

# A port renamed in a copy of the layout grade's functional constraints at slow
HANDOFF_CASE_SDC := $(HANDOFF)/$(HANDOFF_LEVEL_$(LAYOUT_GRADE)).func.slow.sdc
handoff-check-case: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CASES)
	@sed -f tests/cases/handoff/port_renamed.sed $(HANDOFF_CASE_SDC) > $(HANDOFF_CASES)/port_renamed.sdc
	@! cmp -s $(HANDOFF_CASE_SDC) $(HANDOFF_CASES)/port_renamed.sdc || { echo "handoff-check-case: the damage changed nothing"; exit 1; }
	$(call expect_failure,handoff-check-case,$(call handoff_check,$(LAYOUT_GRADE),$(call handoff_report,$(LAYOUT_GRADE))) \
	  --logs $(HANDOFF_CASES)/check --modes func --corners slow --views signoff --sdc func.slow=$(HANDOFF_CASES)/port_renamed.sdc,not found)

# The 115 MHz grade's constraints compared with the 125 MHz sign-off run, as a wrong
# HANDOFF_SIGNOFF_REPORT_115 would compare them
handoff-grade-case: $(HANDOFF_VIEWS)
	$(call expect_failure,handoff-grade-case,$(call handoff_check,115,$(call handoff_report,125)) \
	  --logs $(HANDOFF_CASES)/grade_check --modes func --corners slow --views signoff,FAIL sign-off grade)

# Feed points of the top's grid, the sign-off's power sources, from the placed top's die
PRODUCT_NAME := $(if $(filter compact,$(PRODUCT)),Compact,B0)
.PHONY: feed-points
feed-points: $(BUILD)/altair_cgt/4_place.odb
	python3 scripts/feed_points.py --def $(BUILD)/altair_cgt/4_place.def --product $(PRODUCT_NAME) \
	  --output signoff/altair_cgt$(PRODUCT_SUFFIX).feed_points.toml

# Floorplan and scan targets, on the placed layout
check: $(BUILD)/cgt_lane/4_place.odb
	$(call run_script,cgt_lane,scripts/check_floorplan.tcl)

check-top: $(BUILD)/altair_cgt/4_place.odb
	$(call run_script,altair_cgt,scripts/check_floorplan.tcl)

# The same on both routed levels, the spare cells included
.PHONY: check-final
check-final: $(BUILD)/cgt_lane/final.def $(BUILD)/altair_cgt/final.def
	@$(foreach level,$(LEVELS),$(call run_own_check,$(BUILD)/checks/floorplan.$(level).log,$(CHECK_OPENROAD) scripts/check_floorplan.tcl,\
	  LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) DEF_FILE=$(BUILD)/$(level)/final.def FLOORPLAN_STAGE=finish))
	@grep -h "check: spare\|FAIL" $(foreach level,$(LEVELS),$(BUILD)/checks/floorplan.$(level).log) || true
	$(call judge_own_checks,$(foreach level,$(LEVELS),$(BUILD)/checks/floorplan.$(level).log),floorplan on the routed levels)

# The second group rule of the parser must fail a copy of the routed top with the parser's groups moved
.PHONY: check-final-case
check-final-case: $(BUILD)/altair_cgt/final.def $(ABSTRACT)
	BUILD_DIR=$(BUILD)/altair_cgt LANE_LEF=$(BUILD)/cgt_lane/abstract/cgt_lane.lef tests/cases/check_floorplan/run_top.sh

# Spare cell and chain tables of the integration notes, one file a product, from both routed
# levels; SPARE_TABLE_SOURCE names the build in the generated file
SPARE_TABLE_SOURCE ?= the build in $(BUILD)
.PHONY: spare-table
spare-table: $(BUILD)/cgt_lane/final.def $(BUILD)/altair_cgt/final.def
	python3 scripts/spare_table.py --lane-def $(BUILD)/cgt_lane/final.def --lane-chains $(BUILD)/cgt_lane/scan_chains.txt \
	  --top-def $(BUILD)/altair_cgt/final.def --top-chains $(BUILD)/altair_cgt/scan_chains.txt \
	  --source "$(SPARE_TABLE_SOURCE)" --output doc/spare_table$(PRODUCT_SUFFIX).rst

# Pictures of both routed levels with their spare cells highlighted, in the viewer's GUI mode
PICTURE_WIDTH_cgt_lane := 900
PICTURE_WIDTH_altair_cgt := 1600
.PHONY: picture-spares
picture-spares: $(BUILD)/cgt_lane/final.def $(BUILD)/altair_cgt/final.def
	@mkdir -p $(BUILD)/pictures
	@$(foreach level,$(LEVELS),LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) DEF_FILE=$(BUILD)/$(level)/final.def \
	  PICTURE=$(BUILD)/pictures/$(level)_spares.png PICTURE_WIDTH=$(PICTURE_WIDTH_$(level)) HIGHLIGHT='spare_*' \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	  > $(BUILD)/pictures/$(level)_spares.log 2>&1 || { tail -n 10 $(BUILD)/pictures/$(level)_spares.log; exit 1; }; \
	  tail -n 2 $(BUILD)/pictures/$(level)_spares.log;)

# Pictures of both routed levels with their clock gates and the gated banks highlighted
.PHONY: picture-gates
picture-gates: $(BUILD)/cgt_lane/final.def $(BUILD)/altair_cgt/final.def
	@mkdir -p $(BUILD)/pictures
	@$(foreach level,$(LEVELS),LEVEL=$(level) BUILD_DIR=$(BUILD)/$(level) DEF_FILE=$(BUILD)/$(level)/final.def \
	  PICTURE=$(BUILD)/pictures/$(level)_gates.png PICTURE_WIDTH=$(PICTURE_WIDTH_$(level)) HIGHLIGHT_GATES=1 \
	  QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl \
	  > $(BUILD)/pictures/$(level)_gates.log 2>&1 || { tail -n 10 $(BUILD)/pictures/$(level)_gates.log; exit 1; }; \
	  tail -n 2 $(BUILD)/pictures/$(level)_gates.log;)

# Layout picture, drawn from the DEF by OpenROAD's viewer
PICTURE_LEVEL ?= altair_cgt
picture: $(BUILD)/$(PICTURE_LEVEL)/4_place.odb
	@mkdir -p $(BUILD)/$(PICTURE_LEVEL)/logs
	@LEVEL=$(PICTURE_LEVEL) BUILD_DIR=$(BUILD)/$(PICTURE_LEVEL) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl > $(BUILD)/$(PICTURE_LEVEL)/logs/picture.log 2>&1 \
	  || { tail -n 10 $(BUILD)/$(PICTURE_LEVEL)/logs/picture.log; echo "picture of $(PICTURE_LEVEL) failed"; exit 1; }
	@tail -n 1 $(BUILD)/$(PICTURE_LEVEL)/logs/picture.log

# Equivalence of the lane's placed netlist with its RTL
# The last netlist of the CI flow, scan stitched. scan_out is rewired by the chains and left out.
EQUIVALENCE_NETLIST_cgt_lane := $(BUILD)/cgt_lane/4_place.v
EQUIVALENCE_REMOVED_PORTS_cgt_lane := scan_out
$(BUILD)/cgt_lane/4_place.v: $(BUILD)/cgt_lane/4_place.odb
	$(call write_netlist,cgt_lane,4_place)

$(BUILD)/cgt_lane/equivalence/passed: $(EQUIVALENCE_NETLIST_cgt_lane) tools/equivalence.yaml
	$(call run_equivalence,cgt_lane,$(EQUIVALENCE_NETLIST_cgt_lane),$(EQUIVALENCE_REMOVED_PORTS_cgt_lane))

equivalence-lane: $(BUILD)/cgt_lane/equivalence/passed

# One testbench run on the RTL, by name and grade (make sim TEST=retune SIM_GRADE=115)
TEST ?= workload
SIM_GRADE ?= $(LAYOUT_GRADE)
sim:
	$(call run_simulation,altair_cgt,$(TEST))

# Top that the own checks read
TOP_DIR := $(BUILD)/altair_cgt
TOP_FILES := $(FILES_altair_cgt)
TOP_SOURCE :=
CHECK_RESULTS := $(BUILD)

# Gate-level simulation inputs
# A run-time copy of the kit's cell models puts 100 ps on every register and latch output. In a
# zero-delay netlist a register behind more clock buffers than the one that feeds it would
# otherwise take the new value on the same edge.
SIM_CHECKS := $(CHECK_RESULTS)/sim_checks
KIT_CELL_MODELS := $(KIT)/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(KIT_CELL_MODELS)/sg13g2_udp.v $(SIM_CHECKS)/cells/sg13g2_stdcell.v
SRAM_LEFS := $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(KIT)/libs.ref/sg13g2_sram/lef/$(macro).lef)
LANE_NETLIST := $(BUILD)/cgt_lane/4_place.v
TOP_NETLIST := $(SIM_CHECKS)/altair_cgt/4_place.v

$(SIM_CHECKS)/cells/sg13g2_stdcell.v: $(KIT_CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	@sed -E 's/buf \((Q|Q_N), (int_fwire_IQN?)\);/buf #(0.1) (\1, \2);/' $< > $@.new
	@if grep -q 'buf (Q, int_fwire_IQ)' $@.new || ! grep -q 'buf #(0.1)' $@.new; then \
	  echo "cell models: register outputs not found as expected in $<"; exit 1; \
	fi
	@mv $@.new $@

# The top's placed netlist, from its DEF and the lane's abstract
$(SIM_CHECKS)/altair_cgt/4_place.v: $(BUILD)/altair_cgt/4_place.odb $(ABSTRACT) scripts/netlist_from_def.tcl
	@mkdir -p $(@D)
	@NETLIST_LEFS="$(TECH_LEF) $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) $(BUILD)/cgt_lane/abstract/cgt_lane.lef" \
	  NETLIST_DEF=$(BUILD)/altair_cgt/4_place.def NETLIST_OUT=$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/netlist_from_def.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -n 10 $(@D)/netlist.log; echo "netlist of altair_cgt failed"; exit 1; }

# Four-state reset check
# From unknown registers and SRAM contents: rst_n at its minimum length, SYNC, traffic, the first
# valid frames and a commit that must take effect, then a second reset in traffic. Control outputs
# must stay known from the first reset on, and data while valid is high. The RTL runs, and the
# synthesized and the placed top, each with the placed lane. clk_smp runs at the period of grade
# CHECK_GRADE, and each grade logs apart.
RESET_XCHECK_BENCH := tests/reset_xcheck/reset_xcheck_tb.sv
RESET_XCHECK_PERIOD = +period_ns=$(call grade_period,$(CHECK_GRADE))

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-synth reset-xcheck-place reset-xcheck-unreset
reset-xcheck: reset-xcheck-rtl reset-xcheck-synth reset-xcheck-place

reset-xcheck-rtl: $(TOP_FILES)
	$(call run_check_simulation,$(SIM_CHECKS)/reset_xcheck/rtl_$(CHECK_GRADE).log,reset_xcheck_tb,\
	  $(SRAM_MODELS) $(RTL_CELL_MODELS) $(TOP_FILES) $(RESET_XCHECK_BENCH) $(RESET_XCHECK_PERIOD))

reset-xcheck-synth: $(CELL_MODELS) $(TOP_DIR)/synth/netlist.v $(LANE_NETLIST)
	$(call run_check_simulation,$(SIM_CHECKS)/reset_xcheck/synth_$(CHECK_GRADE).log,reset_xcheck_tb,\
	  $(CELL_MODELS) $(SRAM_MODELS) $(TOP_DIR)/synth/netlist.v $(LANE_NETLIST) $(RESET_XCHECK_BENCH) $(RESET_XCHECK_PERIOD))

reset-xcheck-place: $(CELL_MODELS) $(TOP_NETLIST) $(LANE_NETLIST)
	$(call run_check_simulation,$(SIM_CHECKS)/reset_xcheck/place_$(CHECK_GRADE).log,reset_xcheck_tb,\
	  $(CELL_MODELS) $(SRAM_MODELS) $(TOP_NETLIST) $(LANE_NETLIST) $(RESET_XCHECK_BENCH) $(RESET_XCHECK_PERIOD))

# Bad input: a run-time copy of the packer whose pair_valid has no reset must fail the check
RESET_XCHECK_CASE := tests/cases/reset_xcheck/unreset_pair_valid.sed
RESET_XCHECK_CASE_RTL := rtl/top/cgt_packer.sv
RESET_XCHECK_CASE_COPY := $(SIM_CHECKS)/reset_xcheck_unreset/$(notdir $(RESET_XCHECK_CASE_RTL))

reset-xcheck-unreset:
	@mkdir -p $(dir $(RESET_XCHECK_CASE_COPY))
	@sed -f $(RESET_XCHECK_CASE) $(RESET_XCHECK_CASE_RTL) > $(RESET_XCHECK_CASE_COPY)
	@! cmp -s $(RESET_XCHECK_CASE_RTL) $(RESET_XCHECK_CASE_COPY) || { echo "$(RESET_XCHECK_CASE) changed nothing"; exit 1; }
	$(call run_check_simulation_failing,$(SIM_CHECKS)/reset_xcheck_unreset/rtl_$(CHECK_GRADE).log,reset_xcheck_tb,\
	  $(SRAM_MODELS) $(RTL_CELL_MODELS) $(filter-out $(RESET_XCHECK_CASE_RTL),$(FILES_altair_cgt)) $(RESET_XCHECK_CASE_COPY) $(RESET_XCHECK_BENCH) \
	  $(RESET_XCHECK_PERIOD),\
	  UNKNOWN out[0-3]_valid)

# Scan shift through every chain
# In shift mode a pattern as long as the longest chain and a margin enters every scan_in and must
# leave its scan_out as many edges later as the flow's chain list has flops in that chain. The lane
# runs alone, and the top with its four lanes, whose chains are 0 to 7.
SCAN_SHIFT_FILES := tests/scan_shift/scan_shift_checker.sv
SCAN_CHAIN_LENGTHS := python3 scripts/scan_chain_plusargs.py

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-short-chain
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(CELL_MODELS) $(LANE_NETLIST) scripts/scan_chain_plusargs.py
	@mkdir -p $(SIM_CHECKS)/scan_shift
	@$(SCAN_CHAIN_LENGTHS) --chains $(BUILD)/cgt_lane/scan_chains.txt --netlist $(LANE_NETLIST) \
	  --output $(SIM_CHECKS)/scan_shift/cgt_lane.plusargs
	$(call run_check_simulation,$(SIM_CHECKS)/scan_shift/cgt_lane.log,scan_shift_lane_tb,\
	  $$(cat $(SIM_CHECKS)/scan_shift/cgt_lane.plusargs) $(CELL_MODELS) $(SRAM_MODELS) $(LANE_NETLIST) \
	  $(SCAN_SHIFT_FILES) tests/scan_shift/scan_shift_lane_tb.sv)

scan-shift-top: $(CELL_MODELS) $(TOP_NETLIST) $(LANE_NETLIST) scripts/scan_chain_plusargs.py
	@mkdir -p $(SIM_CHECKS)/scan_shift
	@$(SCAN_CHAIN_LENGTHS) --chains $(TOP_DIR)/scan_chains.txt --netlist $(TOP_NETLIST) \
	  --lane-chains $(BUILD)/cgt_lane/scan_chains.txt --lane-netlist $(LANE_NETLIST) \
	  --output $(SIM_CHECKS)/scan_shift/altair_cgt.plusargs
	$(call run_check_simulation,$(SIM_CHECKS)/scan_shift/altair_cgt.log,scan_shift_top_tb,\
	  $$(cat $(SIM_CHECKS)/scan_shift/altair_cgt.plusargs) $(CELL_MODELS) $(SRAM_MODELS) $(TOP_NETLIST) $(LANE_NETLIST) \
	  $(SCAN_SHIFT_FILES) tests/scan_shift/scan_shift_top_tb.sv)

# Bad input: the lane's chain list with one flop of chain 1 left out must fail the shift
SCAN_SHIFT_CASE := tests/cases/scan_shift/lane_chain_one_short.awk
SCAN_SHIFT_CASE_DIR := $(SIM_CHECKS)/scan_shift_short_chain

scan-shift-short-chain: $(CELL_MODELS) $(LANE_NETLIST) scripts/scan_chain_plusargs.py
	@mkdir -p $(SCAN_SHIFT_CASE_DIR)
	@awk -f $(SCAN_SHIFT_CASE) $(BUILD)/cgt_lane/scan_chains.txt > $(SCAN_SHIFT_CASE_DIR)/scan_chains.txt
	@$(SCAN_CHAIN_LENGTHS) --chains $(SCAN_SHIFT_CASE_DIR)/scan_chains.txt --netlist $(LANE_NETLIST) \
	  --output $(SCAN_SHIFT_CASE_DIR)/cgt_lane.plusargs
	$(call run_check_simulation_failing,$(SCAN_SHIFT_CASE_DIR)/cgt_lane.log,scan_shift_lane_tb,\
	  $$(cat $(SCAN_SHIFT_CASE_DIR)/cgt_lane.plusargs) $(CELL_MODELS) $(SRAM_MODELS) $(LANE_NETLIST) \
	  $(SCAN_SHIFT_FILES) tests/scan_shift/scan_shift_lane_tb.sv,chain 1: scan_out is)

# Copy $(2) of RTL file $(1), changed by sed script $(3); a script that changes nothing fails
define sed_copy
	@mkdir -p $(dir $(2))
	@sed -f $(3) $(1) > $(2)
	@! cmp -s $(1) $(2) || { echo "$(3) changed nothing in $(1)"; exit 1; }
endef

# Fails unless simulation log $(1) holds the PASS line of bench $(2)
define expect_pass_line
	@grep -q '^PASS $(2)$$' $(1) || { echo "$(2) ended without its PASS line: $(1)"; exit 1; }
endef

# Frame-number wrap
# The frame timer runs alone from SYNC across the wrap from 65535 to 0 twice, the second time by a
# moved sof, and the configuration parser runs alone with its frame number driven across the wrap
# by the bench. Each bench must fail on a copy of its unit with one line changed.
WRAP_BENCH_DIR := $(SIM_CHECKS)/wrap_benches
WRAP_CASES := tests/cases/wrap_benches

.PHONY: wrap-benches wrap-bench-timer wrap-bench-parser wrap-benches-case
wrap-benches: wrap-bench-timer wrap-bench-parser

WRAP_TIMER_FILES := $(RTL_CELL_MODELS) \
  $(addprefix $(TOP_SOURCE),rtl/common/cgt_clock_gate.sv rtl/top/cgt_frame_timer.sv tb/frame_timer_wrap_tb.sv)
WRAP_PARSER_FILES := $(addprefix $(TOP_SOURCE),rtl/top/cgt_config_parser.sv tb/cgt_model_pkg.sv tb/config_parser_wrap_tb.sv)

wrap-bench-timer: $(WRAP_TIMER_FILES)
	$(call run_check_simulation,$(WRAP_BENCH_DIR)/frame_timer.log,frame_timer_wrap_tb,$(WRAP_TIMER_FILES))
	$(call expect_pass_line,$(WRAP_BENCH_DIR)/frame_timer.log,frame_timer_wrap_tb)

wrap-bench-parser: $(WRAP_PARSER_FILES)
	$(call run_check_simulation,$(WRAP_BENCH_DIR)/config_parser.log,config_parser_wrap_tb,$(WRAP_PARSER_FILES))
	$(call expect_pass_line,$(WRAP_BENCH_DIR)/config_parser.log,config_parser_wrap_tb)

wrap-benches-case:
	$(call sed_copy,rtl/top/cgt_frame_timer.sv,$(WRAP_BENCH_DIR)/cases/cgt_frame_timer.sv,$(WRAP_CASES)/timer_saturating_frame.sed)
	$(call run_check_simulation_failing,$(WRAP_BENCH_DIR)/cases/frame_timer.log,frame_timer_wrap_tb,\
	  $(RTL_CELL_MODELS) rtl/common/cgt_clock_gate.sv $(WRAP_BENCH_DIR)/cases/cgt_frame_timer.sv tb/frame_timer_wrap_tb.sv,\
	  FAIL frame_timer_wrap_tb)
	$(call sed_copy,rtl/top/cgt_config_parser.sv,$(WRAP_BENCH_DIR)/cases/cgt_config_parser.sv,$(WRAP_CASES)/parser_plain_comparison.sed)
	$(call run_check_simulation_failing,$(WRAP_BENCH_DIR)/cases/config_parser.log,config_parser_wrap_tb,\
	  $(WRAP_BENCH_DIR)/cases/cgt_config_parser.sv tb/cgt_model_pkg.sv tb/config_parser_wrap_tb.sv,FAIL config_parser_wrap_tb)

# Clear cases
# The locked bench's clear run must fail on the parser counters of revision 2, which load zero at a
# clear, and on a collision counter that keeps the clear edge's count as the parser's counters do.
CLEAR_CASE_DIR := $(SIM_CHECKS)/clear_cases
CLEAR_CASE_SETTINGS = +test=clear +period_ns=$(call grade_period,$(LAYOUT_GRADE))
CLEAR_CASES := revision_2_clear:rtl/top/cgt_config_parser.sv collisions_keep_clear_edge:rtl/top/cgt_space_stage.sv

.PHONY: clear-cases
clear-cases: $(FILES_altair_cgt) $(BENCH_FILES) $(foreach case,$(CLEAR_CASES),tests/cases/clear/$(word 1,$(subst :, ,$(case))).sed)
	@$(foreach case,$(CLEAR_CASES),$(call clear_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case)))))

# Case $(1), a sed script on RTL file $(2)
define clear_case
	$(call sed_copy,$(2),$(CLEAR_CASE_DIR)/$(1)/$(notdir $(2)),tests/cases/clear/$(1).sed)
	$(call run_bench_failing,$(CLEAR_CASE_DIR)/$(1).log,clear run with $(1),\
	  $(SRAM_MODELS) $(RTL_CELL_MODELS) $(filter-out $(2),$(FILES_altair_cgt)) $(CLEAR_CASE_DIR)/$(1)/$(notdir $(2)) \
	  $(BENCH_FILES) $(CLEAR_CASE_SETTINGS),)

endef

# Compact's address map
# The slot control wrapper is the one place where Compact's function can differ from B0's. The locked
# bench's versions run must fail on a copy of Compact's wrapper that takes the page from address bit 7.
COMPACT_WRAPPER := rtl/common/cgt_slot_control_compact.sv
COMPACT_CASE_DIR := $(SIM_CHECKS)/compact_cases
COMPACT_CASE_FILES := $(filter-out $(COMPACT_WRAPPER),$(FILES_altair_cgt)) $(COMPACT_CASE_DIR)/$(notdir $(COMPACT_WRAPPER))
COMPACT_CASE_SETTINGS = +test=versions +period_ns=$(call grade_period,$(LAYOUT_GRADE))

.PHONY: compact-wrapper-case
compact-wrapper-case: $(FILES_altair_cgt) $(BENCH_FILES) tests/cases/compact/page_from_bit7.sed
	@$(if $(filter $(COMPACT_WRAPPER),$(FILES_altair_cgt)),true,echo "compact-wrapper-case runs on Compact's design: make PRODUCT=compact"; exit 1)
	$(call sed_copy,$(COMPACT_WRAPPER),$(COMPACT_CASE_DIR)/$(notdir $(COMPACT_WRAPPER)),tests/cases/compact/page_from_bit7.sed)
	$(call run_bench_failing,$(COMPACT_CASE_DIR)/page_from_bit7.log,versions run with the page from bit 7,\
	  $(SRAM_MODELS) $(RTL_CELL_MODELS) $(COMPACT_CASE_FILES) $(BENCH_FILES) $(COMPACT_CASE_SETTINGS),)

# Top benches
# Directed runs beside the locked bench, each driving the top's ports: commits whose frame a move
# or relock starts, the page copy after a relock, probe selects inside a frame (versions_tb), the
# output frames that a move or a SYNC during traffic corrupts (frames_tb), and the phase accumulator
# entries after a held count, a move, a relock at a new position or a reset in traffic followed by a
# held count in the NCO's first frame (phases_tb). Every run goes at
# both grades' periods. make top-benches-release-3-1 runs them on the RTL of release 3.1, taken from
# the repository's history, where every run of a mended fault must fail and the others pass (outside
# CI).
TOP_BENCH_DIR := $(SIM_CHECKS)/top_benches
VERSIONS_RUNS := commit_move_20 commit_move_50 commit_move_63 commit_relock copy_relock copy_relock_43 copy_relock_45 \
  probe_select
FRAMES_RUNS := steady move_p1 move_p2 move_p3 move_p4 move_p5 move_p20 move_p63 sync_in_phase sync_out_of_phase \
  sync_out_of_phase_2 sync_out_of_phase_3 rev_steady rev_move_p1 rev_move_p4 rev_move_p32 rev_move_p63 \
  rev_sync_out_of_phase
PHASES_RUNS := hold1_bin2_odd hold1_bin2_even hold2_bin3_even hold2_bin255_odd hold3_bin0_odd hold3_bin0_even \
  hold1_bin130_even hold2_bin131_odd hold3_bin128_odd move_p39 move_p1 relock_p25 reset_hold2_bin3 reset_hold1_bin2 \
  reset_hold3_bin4 reset_no_hold
TOP_BENCH_RUNS := $(addprefix versions_tb:,$(VERSIONS_RUNS)) $(addprefix frames_tb:,$(FRAMES_RUNS)) \
  $(addprefix phases_tb:,$(PHASES_RUNS))
RELEASE_3_1 := 40d281b
RELEASE_3_1_RTL := $(TOP_BENCH_DIR)/release_3_1

TOP_BENCHES := versions_tb frames_tb phases_tb

.PHONY: top-benches $(addprefix top-benches-,$(GRADES)) top-benches-release-3-1 release-3-1-rtl \
  $(addprefix top-benches-release-3-1-,$(TOP_BENCHES))
top-benches: $(addprefix top-benches-,$(GRADES))

# One grade's runs a target, and on release 3.1 one bench's runs, because a recipe of every run
# passes the longest command that the shell takes
$(addprefix top-benches-,$(GRADES)): top-benches-%: $(FILES_altair_cgt) tb/cgt_model_pkg.sv \
  $(addprefix tests/top_bench/,$(addsuffix .sv,$(TOP_BENCHES)))
	@$(foreach run,$(TOP_BENCH_RUNS),$(call top_bench_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$*,$(FILES_altair_cgt),$(TOP_BENCH_DIR)))

top-benches-release-3-1: $(addprefix top-benches-release-3-1-,$(TOP_BENCHES))

release-3-1-rtl:
	@rm -rf $(RELEASE_3_1_RTL) && mkdir -p $(RELEASE_3_1_RTL)
	@git archive $(RELEASE_3_1) rtl | tar -x -C $(RELEASE_3_1_RTL)

$(addprefix top-benches-release-3-1-,$(TOP_BENCHES)): top-benches-release-3-1-%: release-3-1-rtl
	@$(foreach run,$(filter $*:%,$(TOP_BENCH_RUNS)),$(call top_bench_release_run,$*,$(word 2,$(subst :, ,$(run)))))

# Each bench must also fail a run on a copy of the RTL with one fault, made by a sed script: bench,
# run, the RTL file and the script's name under tests/cases/top_benches
TOP_BENCH_CASES := versions_tb:probe_select:rtl/lane/cgt_probe.sv:probe_select_every_edge \
  frames_tb:sync_out_of_phase:rtl/top/cgt_frame_timer.sv:count_ignores_stall \
  frames_tb:rev_move_p32:rtl/top/cgt_space_stage.sv:cut_slots_written \
  phases_tb:hold1_bin2_odd:rtl/lane/cgt_nco.sv:write_back_address_from_count \
  phases_tb:reset_hold2_bin3:rtl/lane/cgt_nco.sv:started_at_held_bin \
  phases_tb:reset_hold2_bin3:rtl/lane/cgt_nco.sv:started_every_edge

.PHONY: top-benches-case
top-benches-case: $(FILES_altair_cgt) $(foreach case,$(TOP_BENCH_CASES),tests/cases/top_benches/$(word 4,$(subst :, ,$(case))).sed)
	@$(foreach case,$(TOP_BENCH_CASES),$(call top_bench_case,$(subst :, ,$(case))))

define top_bench_case
	$(call sed_copy,$(word 3,$(1)),$(TOP_BENCH_DIR)/cases/$(word 4,$(1))/$(notdir $(word 3,$(1))),tests/cases/top_benches/$(word 4,$(1)).sed)
	$(call run_check_simulation_failing,$(TOP_BENCH_DIR)/cases/$(word 4,$(1)).log,$(word 1,$(1)),$(SRAM_MODELS) $(RTL_CELL_MODELS) \
	  $(filter-out $(word 3,$(1)),$(FILES_altair_cgt)) $(TOP_BENCH_DIR)/cases/$(word 4,$(1))/$(notdir $(word 3,$(1))) \
	  tb/cgt_model_pkg.sv tests/top_bench/$(word 1,$(1)).sv +test=$(word 2,$(1)) +period_ns=$(call grade_period,$(LAYOUT_GRADE)),FAIL $(word 1,$(1)))

endef

# Run $(2) of bench $(1) at grade $(3) on the design files $(4), logged under $(5)
define top_bench_run
	$(call run_check_simulation,$(5)/$(3)/$(1).$(2).log,$(1),$(SRAM_MODELS) $(RTL_CELL_MODELS) $(4) tb/cgt_model_pkg.sv \
	  tests/top_bench/$(1).sv +test=$(2) +period_ns=$(call grade_period,$(3)))
	$(call expect_pass_line,$(5)/$(3)/$(1).$(2).log,$(1))

endef

# Run $(2) of bench $(1) on release 3.1's RTL: the runs of the mended faults must fail, the others pass
# Release 3.1's timer never held its count, so the reset runs pass there
TOP_BENCH_RELEASE_PASSING := versions_tb:commit_relock frames_tb:steady frames_tb:sync_in_phase frames_tb:rev_steady \
  phases_tb:reset_hold2_bin3 phases_tb:reset_hold1_bin2 phases_tb:reset_hold3_bin4 phases_tb:reset_no_hold
define top_bench_release_run
	$(if $(filter $(1):$(2),$(TOP_BENCH_RELEASE_PASSING)),\
	  $(call top_bench_run,$(1),$(2),$(LAYOUT_GRADE),$(addprefix $(RELEASE_3_1_RTL)/,$(FILES_altair_cgt)),$(RELEASE_3_1_RTL)),\
	  $(call run_check_simulation_failing,$(RELEASE_3_1_RTL)/$(LAYOUT_GRADE)/$(1).$(2).log,$(1),$(SRAM_MODELS) $(RTL_CELL_MODELS) \
	    $(addprefix $(RELEASE_3_1_RTL)/,$(FILES_altair_cgt)) tb/cgt_model_pkg.sv tests/top_bench/$(1).sv +test=$(2) \
	    +period_ns=$(call grade_period,$(LAYOUT_GRADE)),FAIL $(1)))

endef

# Lane benches
# The lane runs alone with its SRAM models, one directed run each, for survivors of the lane's mutant
# draw that change its ports but that the top's runs do not see, and for the accumulator's single
# write-back across a held count, which changes only the accesses at its SRAM (held_count). Each run
# must fail on its mutant, made again from the committed RTL by a sed script.
LANE_BENCH_DIR := $(SIM_CHECKS)/lane_benches
LANE_BENCH := tests/lane_bench/lane_tb.sv
LANE_BENCH_CASES := tests/cases/lane_benches

# Run name, the RTL file that its mutant changes, and the sed script that makes the mutant
LANE_RUNS := reset_release busy_writes idle_mute control_reads control_writes frequency_writes gate_pulses \
  stage_gate_pulses fill_frame held_count
LANE_CASE_RTL_reset_release := rtl/lane/cgt_lane.sv
LANE_CASE_reset_release := $(LANE_BENCH_CASES)/d4_reset_bypassed.sed
LANE_CASE_RTL_busy_writes := rtl/lane/cgt_table_port.sv
LANE_CASE_busy_writes := $(LANE_BENCH_CASES)/accept_while_busy.sed
LANE_CASE_RTL_idle_mute := rtl/lane/cgt_input_time_stage.sv
LANE_CASE_idle_mute := $(LANE_BENCH_CASES)/idle_slot_unmuted.sed
LANE_CASE_RTL_control_reads := rtl/lane/cgt_input_time_stage.sv
LANE_CASE_control_reads := $(LANE_BENCH_CASES)/control_read_every_slot.sed
LANE_CASE_RTL_control_writes := rtl/lane/cgt_table_port.sv
LANE_CASE_control_writes := $(LANE_BENCH_CASES)/control_busy_every_cycle.sed
LANE_CASE_RTL_frequency_writes := rtl/lane/cgt_table_port.sv
LANE_CASE_frequency_writes := $(LANE_BENCH_CASES)/frequency_enable_while_idle.sed
LANE_CASE_RTL_gate_pulses := rtl/lane/cgt_probe.sv
LANE_CASE_gate_pulses := $(LANE_BENCH_CASES)/hold_gate_open.sed
LANE_CASE_RTL_stage_gate_pulses := rtl/lane/cgt_input_time_stage.sv
LANE_CASE_stage_gate_pulses := $(LANE_BENCH_CASES)/tag_gate_open.sed
LANE_CASE_RTL_fill_frame := rtl/lane/cgt_lane.sv
LANE_CASE_fill_frame := $(LANE_BENCH_CASES)/frame_state_every_edge.sed
LANE_CASE_RTL_held_count := rtl/lane/cgt_nco.sv
LANE_CASE_held_count := $(LANE_BENCH_CASES)/write_back_every_repeat.sed

.PHONY: lane-benches lane-benches-case
lane-benches: $(addprefix lane-bench-,$(LANE_RUNS))
lane-benches-case: $(addsuffix -case,$(addprefix lane-bench-,$(LANE_RUNS)))

define lane_bench_rules
.PHONY: lane-bench-$(1) lane-bench-$(1)-case
lane-bench-$(1): $(FILES_cgt_lane) $(LANE_BENCH)
	$$(call run_check_simulation,$(LANE_BENCH_DIR)/$(1).log,lane_tb,$(SRAM_MODELS) $(RTL_CELL_MODELS) $(FILES_cgt_lane) $(LANE_BENCH) +test=$(1))
	$$(call expect_pass_line,$(LANE_BENCH_DIR)/$(1).log,lane_tb)

lane-bench-$(1)-case: $(FILES_cgt_lane) $(LANE_BENCH) $(LANE_CASE_$(1))
	$$(call sed_copy,$(LANE_CASE_RTL_$(1)),$(LANE_BENCH_DIR)/cases/$(1)/$(notdir $(LANE_CASE_RTL_$(1))),$(LANE_CASE_$(1)))
	$$(call run_check_simulation_failing,$(LANE_BENCH_DIR)/cases/$(1).log,lane_tb,$(SRAM_MODELS) $(RTL_CELL_MODELS) \
	  $(filter-out $(LANE_CASE_RTL_$(1)),$(FILES_cgt_lane)) $(LANE_BENCH_DIR)/cases/$(1)/$(notdir $(LANE_CASE_RTL_$(1))) \
	  $(LANE_BENCH) +test=$(1),FAIL lane_tb)
endef
$(foreach run,$(LANE_RUNS),$(eval $(call lane_bench_rules,$(run))))

# Clock pulses of the top's gated banks
# The top's testbench runs its workload with a counter beside each gate of the top, which must see
# exactly the pulses that the bank's schedule gives in every whole input frame after the lock, each
# rising with the gate's source clock. A gate changes no port, so the run must also fail on each
# mutant of a gate below, made again from the committed RTL by a sed script.
GATE_PULSE_DIR := $(SIM_CHECKS)/gate_pulses
GATE_PULSE_BENCH := tests/gate_pulses/gate_pulse_count.sv tests/gate_pulses/gate_pulse_tb.sv
GATE_PULSE_SETTINGS = +test=workload +period_ns=$(call grade_period,$(LAYOUT_GRADE))
GATE_PULSE_CASES := tests/cases/gate_pulses

# Mutant, the RTL file that it changes and the bank whose counter must fail on it
GATE_MUTANTS := frame_number_enable_held probe_capture_enable_held frame_number_clock_inverted
GATE_CASE_RTL_frame_number_enable_held := rtl/top/cgt_frame_timer.sv
GATE_CASE_BANK_frame_number_enable_held := frame_number
GATE_CASE_RTL_probe_capture_enable_held := rtl/top/cgt_status.sv
GATE_CASE_BANK_probe_capture_enable_held := probe_capture
GATE_CASE_RTL_frame_number_clock_inverted := rtl/top/cgt_frame_timer.sv
GATE_CASE_BANK_frame_number_clock_inverted := frame_number

# The run passes on its own PASS line, and only beside a passing testbench
define expect_bench_pass
	@grep -q '^BENCH PASS$$' $(1) || { grep -h '^ERROR\|^BENCH' $(1) | head -n 10; echo "the testbench failed beside the pulse counts: $(1)"; exit 1; }
endef

.PHONY: gate-pulses gate-pulses-case
gate-pulses: $(FILES_altair_cgt) $(BENCH_FILES) $(GATE_PULSE_BENCH)
	$(call run_check_simulation,$(GATE_PULSE_DIR)/workload.log,gate_pulse_tb,$(SRAM_MODELS) $(RTL_CELL_MODELS) \
	  $(FILES_altair_cgt) $(BENCH_FILES) $(GATE_PULSE_BENCH) $(GATE_PULSE_SETTINGS))
	$(call expect_pass_line,$(GATE_PULSE_DIR)/workload.log,gate_pulse_tb)
	$(call expect_bench_pass,$(GATE_PULSE_DIR)/workload.log)

gate-pulses-case: $(addprefix gate-pulses-case-,$(GATE_MUTANTS))

define gate_pulse_case_rules
.PHONY: gate-pulses-case-$(1)
gate-pulses-case-$(1): $(FILES_altair_cgt) $(BENCH_FILES) $(GATE_PULSE_BENCH) $(GATE_PULSE_CASES)/$(1).sed
	$$(call sed_copy,$(GATE_CASE_RTL_$(1)),$(GATE_PULSE_DIR)/cases/$(1)/$(notdir $(GATE_CASE_RTL_$(1))),$(GATE_PULSE_CASES)/$(1).sed)
	$$(call run_check_simulation_failing,$(GATE_PULSE_DIR)/cases/$(1).log,gate_pulse_tb,$(SRAM_MODELS) $(RTL_CELL_MODELS) \
	  $(filter-out $(GATE_CASE_RTL_$(1)),$(FILES_altair_cgt)) $(GATE_PULSE_DIR)/cases/$(1)/$(notdir $(GATE_CASE_RTL_$(1))) \
	  $(BENCH_FILES) $(GATE_PULSE_BENCH) $(GATE_PULSE_SETTINGS),ERROR gate $(GATE_CASE_BANK_$(1)):)
endef
$(foreach mutant,$(GATE_MUTANTS),$(eval $(call gate_pulse_case_rules,$(mutant))))

# Survivors of the sign-off's mutant draw that no port can show
# Each mutant is made again from the committed RTL by a sed script. Open tools read the top, or the
# lane for a survivor of the lane's draw, with and without it, keep the cone of the compared signals,
# make the listed free signals inputs that may take any value, and prove by induction from a start of
# zeros that every signal of one name in both agrees, the mutated registers aside. Functional mode holds test_mode at 0. Each proof must also
# fail, by a trace from that start, on a mutant of the same unit that does change its outputs.
MUTANT_PROOF_DIR := $(CHECK_RESULTS)/mutant_proofs
MUTANT_PROOF_BOXES := $(MUTANT_PROOF_DIR)/sram_boxes.v
MUTANT_PROOF_STEPS := 40

# read_first without its reset, in lane 2's NCO, whose outputs are compared
PROOF_RTL_read_first := $(TOP_SOURCE)rtl/lane/cgt_nco.sv
PROOF_MUTANT_read_first := tests/mutant_proofs/read_first_unreset.sed
PROOF_CASE_read_first := tests/cases/mutant_proofs/read_first_inverted.sed
PROOF_FREE_read_first := $(addprefix u_lane2.u_nco.,bin frame_page frame_go frame_odd frequency_read_data \
  accumulator_read_data)
PROOF_COMPARED_read_first := $(addprefix u_lane2.u_nco.,page_in_use reading frequency_read_enable \
  frequency_read_address accumulator_read_enable accumulator_read_address accumulator_write_enable \
  accumulator_write_address accumulator_write_data phase sine_magnitude cosine_magnitude sine_negative \
  cosine_negative destination)
PROOF_UNMATCHED_read_first := u_lane2.u_nco.read_first
PROOF_CASE_UNMATCHED_read_first := u_lane2.u_nco.read_first

# launch_port without its reset, in the lane's input time stage, whose outputs are compared. The
# SRAM read data and the rotated samples with their labels are free, and fill_done too, which
# crosses from clk_d4.
PROOF_TOP_launch_port := cgt_lane
PROOF_RTL_launch_port := rtl/lane/cgt_input_time_stage.sv
PROOF_MUTANT_launch_port := tests/mutant_proofs/launch_port_unreset.sed
PROOF_CASE_launch_port := tests/cases/mutant_proofs/launch_port_unreset_uncleared.sed
# The frame state registers of the input time stage sit on gated clocks, which the solver's one
# clock cannot step, so their outputs are free too, and the outputs that they drive alone
# (slot_tag, control_page_in_use, control_reading) leave the compared list.
PROOF_FREE_launch_port := buffer_read_data control_b_read_data rotated rotated_destination rotated_first rotated_go \
  rotated_odd fill_done $(addprefix u_input_time_stage.,write_go write_tag page_in_use control_go control_tag slot_tag)
PROOF_COMPARED_launch_port := slot_data slot_bin slot_port slot_mute slot_valid buffer_write_enable \
  buffer_write_address buffer_write_data buffer_read_enable buffer_read_address control_b_enable control_b_address
PROOF_UNMATCHED_launch_port := u_input_time_stage.launch_port
PROOF_CASE_UNMATCHED_launch_port := u_input_time_stage.launch_port

# go_word without its reset, in the lane's input time stage, on the same cut as launch_port. The
# unreset go_word keeps go_read's last value until the first edge of a reset, so launch_bin, which it
# clears, is unmatched too: slot_bin is still held at the next edge, which clears launch_bin again.
# That needs rst_smp_n low at one clk_smp edge at least, as the top's synchronizer drives it, and the
# solver samples it only at edges. The lane alone, given a pulse between two edges, sends one idle
# slot with a nonzero slot_bin.
PROOF_TOP_go_word := cgt_lane
PROOF_RTL_go_word := rtl/lane/cgt_input_time_stage.sv
PROOF_MUTANT_go_word := tests/mutant_proofs/go_word_unreset.sed
PROOF_CASE_go_word := tests/cases/mutant_proofs/go_word_unreset_early.sed
PROOF_FREE_go_word := $(PROOF_FREE_launch_port)
PROOF_COMPARED_go_word := $(PROOF_COMPARED_launch_port)
PROOF_UNMATCHED_go_word := $(addprefix u_input_time_stage.,go_word launch_bin)
PROOF_CASE_UNMATCHED_go_word := $(PROOF_UNMATCHED_go_word)

MUTANT_PROOFS := read_first launch_port go_word

# Level and sources of proof $(1); a level with clock gates takes the gate cell's model
PROOF_CELL_MODELS_altair_cgt := $(RTL_CELL_MODELS)
proof_top = $(or $(PROOF_TOP_$(1)),altair_cgt)
proof_files = $(PROOF_CELL_MODELS_$(call proof_top,$(1))) $(FILES_$(call proof_top,$(1)))

# The SRAMs and the clock gate cell are black boxes
$(MUTANT_PROOF_BOXES): tests/mutant_proofs/sram_box.awk tests/mutant_proofs/cell_box.awk
	@mkdir -p $(@D)
	@rm -f $@.new
	@$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
	  awk -f $< $(KIT)/libs.ref/sg13g2_sram/verilog/$(macro).v >> $@.new;)
	@[ "$$(grep -c '^endmodule' $@.new)" -eq 2 ] || { rm -f $@.new; echo "SRAM ports not found in the kit's models"; exit 1; }
	@awk -v cell=sg13g2_slgcp_1 -f tests/mutant_proofs/cell_box.awk $(KIT)/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v >> $@.new
	@[ "$$(grep -c '^endmodule' $@.new)" -eq 3 ] || { rm -f $@.new; echo "clock gate ports not found in the kit's cell models"; exit 1; }
	@mv $@.new $@

# Proof $(1) in folder $(2) on the copy that sed script $(3) makes, with registers $(4) unmatched.
# $(5) is the verdict that passes: proven, or refuted by a trace from the start.
define run_mutant_proof
	$(call sed_copy,$(PROOF_RTL_$(1)),$(2)/$(notdir $(PROOF_RTL_$(1))),$(3))
	@echo "proof $(1) with $(3): $(2)/proof.log"
	@status=0; PROOF_DIR=$(2) PROOF_BOXES=$(MUTANT_PROOF_BOXES) PROOF_TOP=$(call proof_top,$(1)) \
	  PROOF_FILES="$(call proof_files,$(1))" \
	  PROOF_ORIGINAL=$(PROOF_RTL_$(1)) PROOF_COPY=$(2)/$(notdir $(PROOF_RTL_$(1))) PROOF_FREE="$(PROOF_FREE_$(1))" \
	  PROOF_COMPARED="$(PROOF_COMPARED_$(1))" PROOF_UNMATCHED="$(4)" PROOF_HELD="test_mode=1'b0" \
	  PROOF_STEPS=$(MUTANT_PROOF_STEPS) yosys -c tests/mutant_proofs/unseen_mutant.tcl > $(2)/proof.log 2>&1 || status=$$$$?; \
	if [ $(5) = proven ]; then \
	  [ $$$$status -eq 0 ] && grep -h "Trying induction with length" $(2)/proof.log | tail -n 1 && \
	    grep -h "Induction step proven" $(2)/proof.log || { \
	    grep -h "ERROR\|failed\|model found" $(2)/proof.log | tail -n 5; echo "proof $(1) failed: $(2)/proof.log"; exit 1; }; \
	else \
	  [ $$$$status -ne 0 ] && grep -h "model found for base case" $(2)/proof.log || { \
	    tail -n 5 $(2)/proof.log; echo "proof $(1) did not fail on a mutant that changes its outputs: $(2)/proof.log"; exit 1; }; \
	  echo "proof $(1) failed on the bad input, as it must"; \
	fi
endef

define mutant_proof_rules
.PHONY: mutant-proof-$(1) mutant-proof-$(1)-case
mutant-proof-$(1): $(MUTANT_PROOF_BOXES) $(call proof_files,$(1))
	$(call run_mutant_proof,$(1),$(MUTANT_PROOF_DIR)/$(1),$(PROOF_MUTANT_$(1)),$(PROOF_UNMATCHED_$(1)),proven)

mutant-proof-$(1)-case: $(MUTANT_PROOF_BOXES) $(call proof_files,$(1))
	$(call run_mutant_proof,$(1),$(MUTANT_PROOF_DIR)/$(1)_case,$(PROOF_CASE_$(1)),$(PROOF_CASE_UNMATCHED_$(1)),refuted)
endef
$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_proof_rules,$(proof))))

.PHONY: mutant-proofs mutant-proofs-case
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))
mutant-proofs-case: $(addsuffix -case,$(addprefix mutant-proof-,$(MUTANT_PROOFS)))

# Own checks of the targets that the sign-off command leaves out
# They read the layouts of CHECK_STAGE as they stand, place before routing and finish after, and
# build none of them. Each prints a PASS or FAIL line for every target; a check that cannot run fails.
# CHECK_GRADE names the speed grade of the constraints that the timing checks read.
CHECK_STAGE ?= finish
CHECK_GRADE ?= $(LAYOUT_GRADE)
$(if $(filter-out $(GRADES),$(CHECK_GRADE)),$(error CHECK_GRADE is one of $(GRADES), not $(CHECK_GRADE)))
CHECKS_DIR ?= $(CHECK_RESULTS)/checks/$(CHECK_STAGE)_$(CHECK_GRADE)
CHECK_ENV = STAGE=$(CHECK_STAGE) CHECKS_DIR=$(CHECKS_DIR) TOP_DIR=$(TOP_DIR) GRADE=$(CHECK_GRADE) BUILD=$(BUILD)
CHECK_OPENROAD := openroad -exit -no_splash -threads $(THREADS)
CHECK_STA := sta -no_splash -exit -threads $(THREADS)
CHECK_SESSIONS := func.slow func.fast shift.slow shift.fast
CHECK_SDC := constraints/altair_cgt.func.sdc constraints/altair_cgt.shift.sdc constraints/cgt_lane.func.sdc constraints/cgt_lane.shift.sdc
CROSSING_REPORT := $(CHECK_RESULTS)/reports/crossing_report_$(CHECK_GRADE).rst

# Check $(2) logged to $(1), with the variables $(3); its verdict lines are shown and its exit status
# kept beside the log, so that every part runs before the target fails. One shell line, so that a
# foreach can string several together.
run_own_check = mkdir -p $(dir $(1)); status=0; env $(CHECK_ENV) $(3) $(2) > $(1) 2>&1 || status=$$?; \
  echo $$status > $(1).status; grep -h "^PASS\|^FAIL\|^note\|^figure" $(1) || true;

# Fails unless every log in $(1) ended with exit status 0
define judge_own_checks
	@failed=; for log in $(1); do \
	  [ "$$(cat $$log.status)" = 0 ] || { echo "$(2) failed: $$log"; failed=1; }; \
	done; [ -z "$${failed:-}" ] && echo "$(2) passed"
endef

.PHONY: own-checks own-views check-utilization flat-timing-sessions flat-timing check-clocks crossing-report \
  own-checks-cases check-utilization-case check-clocks-case flat-timing-case crossing-report-case
own-checks: check-utilization check-clocks flat-timing crossing-report

# Utilization of both levels, the placed figure beside the routed one
check-utilization:
	@$(foreach level,$(LEVELS),$(call run_own_check,$(CHECKS_DIR)/logs/utilization.$(level).log,$(CHECK_OPENROAD) scripts/check_utilization.tcl,LEVEL=$(level)))
	$(call judge_own_checks,$(foreach level,$(LEVELS),$(CHECKS_DIR)/logs/utilization.$(level).log),utilization)

# Netlists and parasitics of both levels for the flat sessions
own-views:
	@$(foreach level,$(LEVELS),$(call run_own_check,$(CHECKS_DIR)/logs/views.$(level).log,$(CHECK_OPENROAD) scripts/level_views.tcl,LEVEL=$(level)))
	$(call judge_own_checks,$(foreach level,$(LEVELS),$(CHECKS_DIR)/logs/views.$(level).log),views)

# Flat timing, each mode and corner in a session of its own; the tables feed the crossing report
flat-timing-sessions: own-views
	@$(foreach session,$(CHECK_SESSIONS),$(call run_own_check,$(CHECKS_DIR)/logs/flat_timing.$(session).log,\
	  $(CHECK_STA) scripts/flat_timing.tcl,MODE=$(basename $(session)) CORNER=$(subst .,,$(suffix $(session)))))
	@for session in $(CHECK_SESSIONS); do \
	  [ -s $(CHECKS_DIR)/flat_timing/$$session.tsv ] || { echo "flat timing $$session could not run: $(CHECKS_DIR)/logs/flat_timing.$$session.log"; exit 1; }; \
	done

flat-timing: flat-timing-sessions
	$(call judge_own_checks,$(foreach session,$(CHECK_SESSIONS),$(CHECKS_DIR)/logs/flat_timing.$(session).log),flat timing)

# Clock insertion delay, skew and the SRAM read data registers, flat, each mode and corner in a
# session of its own
check-clocks: own-views
	@$(foreach session,$(CHECK_SESSIONS),$(call run_own_check,$(CHECKS_DIR)/logs/clocks.$(session).log,\
	  $(CHECK_STA) scripts/check_clocks.tcl,MODE=$(basename $(session)) CORNER=$(subst .,,$(suffix $(session)))))
	$(call judge_own_checks,$(foreach session,$(CHECK_SESSIONS),$(CHECKS_DIR)/logs/clocks.$(session).log),clocks)

# Crossing report from the flat timing tables and the exceptions of every constraint file
crossing-report: flat-timing-sessions
	@$(call run_own_check,$(CHECKS_DIR)/logs/crossing_report.log,python3 scripts/crossing_report.py \
	  --tables $(CHECKS_DIR)/flat_timing --sdc $(CHECK_SDC) --output $(CROSSING_REPORT))
	$(call judge_own_checks,$(CHECKS_DIR)/logs/crossing_report.log,crossing report)

# Bad inputs: each check must fail on a tightened limit, a damaged copy or a missing file
own-checks-cases: check-utilization-case check-clocks-case flat-timing-case crossing-report-case

check-utilization-case check-clocks-case flat-timing-case crossing-report-case:
	@STAGE=$(CHECK_STAGE) CASES_DIR=$(CHECKS_DIR)/cases THREADS=$(THREADS) TOP_DIR=$(TOP_DIR) GRADE=$(CHECK_GRADE) BUILD=$(BUILD) \
	  bash tests/cases/own_checks/run.sh $(@:-case=)

# Sign-off
SIGNOFF := signoff run -j $(THREADS)

# Testbench runs and coverage on the RTL at each grade's period, then the mutants against them
.PHONY: $(addprefix signoff-function-,$(SIGNOFF_TOPS))
signoff-function: $(addprefix signoff-function-,$(SIGNOFF_TOPS))
$(addprefix signoff-function-,$(SIGNOFF_TOPS)): signoff-function-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage --out $(SIGNOFF_RUNS)/$*.function
	$(SIGNOFF) signoff/$*.toml --only mutants --out $(SIGNOFF_RUNS)/$*.mutants

# Whole sign-off of both levels at both grades, then the project's own checks on the routed layouts
# and netlists, at each grade where the clock period enters; every part runs and any failure fails.
# SIGNOFF_FLAGS goes to every sign-off run and SIGNOFF_FLAGS_<product> to one product's (--record
# renews runs/signoff.csv from the runs; the sign-off locks the file while it rewrites its own rows,
# so runs that record can go side by side). Both products run side by side, each with THREADS
# threads, and each line shows its product.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_FLAGS = $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(PRODUCT))
.PHONY: signoff-product $(addprefix signoff-,$(PRODUCTS))
signoff:
	@$(MAKE) --no-print-directory -k -j 2 $(addprefix signoff-,$(PRODUCTS))

$(addprefix signoff-,$(PRODUCTS)): signoff-%:
	@$(MAKE) --no-print-directory -k PRODUCT=$* signoff-product 2>&1 | sed -u "s/^/$*: /"

# The two grades' runs of a level go side by side, the lanes' before the tops', since a top's check of
# levels reads its lane's run; each run's log is printed whole once both have ended. The own checks
# read only the routed layouts and run meanwhile, their output printed at the end.
SIGNOFF_LOGS = $(SIGNOFF_RUNS)/logs/$(PRODUCT)
signoff-product: route-lane route-top
	@status=0; mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.status; \
	{ own=0; \
	  for grade in $(GRADES); do \
	    $(MAKE) --no-print-directory -k own-checks reset-xcheck-rtl reset-xcheck-synth CHECK_STAGE=finish CHECK_GRADE=$$grade \
	      LANE_NETLIST=$(BUILD)/cgt_lane/final.v || own=1; \
	  done; \
	  $(MAKE) --no-print-directory -k scan-shift wrap-benches lane-benches gate-pulses mutant-proofs antennas-case check-final \
	    check-final-case LANE_NETLIST=$(BUILD)/cgt_lane/final.v TOP_NETLIST=$(BUILD)/altair_cgt/final.v || own=1; \
	  echo $$own > $(SIGNOFF_LOGS)/own_checks.status; } > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & \
	own_checks=$$!; \
	for configs in "$(SIGNOFF_LANES)" "$(SIGNOFF_TOPS)"; do \
	  runs=; \
	  for config in $$configs; do \
	    { run=0; $(SIGNOFF) signoff/$$config.toml $(SIGNOFF_RUN_FLAGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 || run=$$?; \
	      echo $$run > $(SIGNOFF_LOGS)/$$config.status; } & \
	    runs="$$runs $$!"; \
	  done; \
	  wait $$runs || true; \
	done; \
	wait $$own_checks || true; \
	for config in $(SIGNOFF_CONFIGS); do \
	  cat $(SIGNOFF_LOGS)/$$config.log; [ "$$(cat $(SIGNOFF_LOGS)/$$config.status)" = 0 ] || status=1; \
	done; \
	cat $(SIGNOFF_LOGS)/own_checks.log; [ "$$(cat $(SIGNOFF_LOGS)/own_checks.status)" = 0 ] || status=1; \
	exit $$status

# Early sign-off of every configuration: the lane's on its placed DEF, the top's on its netlist
early-lane: $(BUILD)/cgt_lane/4_place.odb
	@status=0; for config in $(SIGNOFF_LANES); do \
	  $(SIGNOFF) signoff/$$config.toml --early $(BUILD)/cgt_lane/4_place.def --out $(SIGNOFF_RUNS)/$$config.early || status=1; \
	done; exit $$status

early-top: $(BUILD)/altair_cgt/synth/netlist.v
	@status=0; for config in $(SIGNOFF_TOPS); do \
	  $(SIGNOFF) signoff/$$config.toml --early $(BUILD)/altair_cgt/synth/netlist.v --out $(SIGNOFF_RUNS)/$$config.early || status=1; \
	done; exit $$status

# The floorplan check must fail a damaged copy of the placed lane
check-case: $(BUILD)/cgt_lane/4_place.odb
	BUILD_DIR=$(BUILD)/cgt_lane tests/cases/check_floorplan/run.sh

# Continuous integration: each part runs, and any failure fails the whole. The sign-off's function
# checks of B0's two tops and of Compact's top at the layout grade read only the RTL and write only
# their own folders, so they run beside each other and beside the other parts. Those run in order,
# B0's and then Compact's, in a make of their own without the job server, since each stage reads the
# one before; each part's output is printed as one block.
CI_PARTS := synth-lane place-lane check check-case equivalence-lane early-lane synth-top \
  early-top reset-xcheck-rtl reset-xcheck-unreset scan-shift-lane scan-shift-short-chain wrap-benches wrap-benches-case \
  lane-benches lane-benches-case gate-pulses gate-pulses-case clear-cases mutant-proofs mutant-proofs-case top-benches top-benches-case
CI_COMPACT_PARTS := synth-lane place-lane check equivalence-lane early-lane synth-top early-top compact-wrapper-case
CI_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -k THREADS=$(THREADS)
.PHONY: ci-parts ci-serial ci-function-compact
ci:
	@$(MAKE) --no-print-directory -k -j 4 --output-sync=target ci-parts

ci-parts: $(addprefix signoff-function-,$(SIGNOFF_TOPS)) ci-function-compact ci-serial

ci-function-compact:
	@$(CI_MAKE) PRODUCT=compact signoff-function-altair_cgt_compact_$(LAYOUT_GRADE)

ci-serial:
	@status=0; $(CI_MAKE) PRODUCT=b0 $(CI_PARTS) || status=1; \
	$(CI_MAKE) PRODUCT=compact $(CI_COMPACT_PARTS) || status=1; exit $$status

clean-lane:
	rm -rf $(BUILD)/cgt_lane

clean-top:
	rm -rf $(BUILD)/altair_cgt

FORCE:
