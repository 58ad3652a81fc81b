# A1 layout: the fix in metal alone on the routed base top (A0)
# The fix stage edits the base's final DEF, routes only the changed nets in a scratch session and
# writes their wiring beside the patched DEF; the splice puts that wiring into the patched DEF, and
# the base's finish stage and GDS merge follow in the A1 folder. Scan chains, trees and cells are the
# base's, so the base's chain list serves A1.
A1_BUILD := $(BUILD)/altair_cgt_a1
A1_BASE := $(addprefix $(BUILD)/altair_cgt/,final.def scan_chains.txt)
A1_FIX_OUTPUTS := $(addprefix $(A1_BUILD)/fix/,patched.def routed.def changed_nets.txt released_nets.txt routed_nets.txt gate_map.txt)

# The fix stage runs in OpenROAD (tools/README.rst says why), at a pinned thread count
A1_FIX_SESSION := FIX_THREADS=$(THREADS) openroad -exit -no_splash -threads $(THREADS)
$(A1_BUILD)/stamps/fix.sha256: $(A1_BASE) $(ABSTRACT) $(A1)/fix.tcl $(A1)/route.tcl flow/settings.tcl FORCE
	$(call content_stamp,$(shell openroad -version 2>&1 | head -n 1) $(A1_FIX_SESSION) $(LAYOUT_GRADE))

$(A1_FIX_OUTPUTS) &: $(A1_BUILD)/stamps/fix.sha256
	@mkdir -p $(A1_BUILD)/logs
	@echo "fix of altair_cgt_a1: $(A1_BUILD)/logs/fix.log"
	@GRADE=$(LAYOUT_GRADE) LEVEL=altair_cgt BUILD_DIR=$(A1_BUILD) BASE_DIR=$(BUILD)/altair_cgt $(A1_FIX_SESSION) $(A1)/fix.tcl \
	  > $(A1_BUILD)/logs/fix.log 2>&1 || { tail -n 30 $(A1_BUILD)/logs/fix.log; echo "fix of altair_cgt_a1 failed"; exit 1; }
	@grep -h "^fix:" $(A1_BUILD)/logs/fix.log

$(A1_BUILD)/6_eco.def: $(A1_FIX_OUTPUTS) $(A1)/splice.py
	@python3 $(A1)/splice.py --patched $(A1_BUILD)/fix/patched.def --routed $(A1_BUILD)/fix/routed.def \
	  --nets $(A1_BUILD)/fix/routed_nets.txt --output $@

$(A1_BUILD)/scan_chains.txt: $(BUILD)/altair_cgt/scan_chains.txt
	@cp $< $@

$(A1_BUILD)/stamps/database.sha256: $(A1_BUILD)/6_eco.def $(ABSTRACT) $(A1)/database.tcl flow/settings.tcl FORCE
	$(call content_stamp,$(TOOL_VERSIONS) $(PNR) $(LAYOUT_GRADE))

$(A1_BUILD)/6_eco.odb: $(A1_BUILD)/stamps/database.sha256
	$(call run_stage,altair_cgt,database,$(A1_BUILD),$(A1)/database.tcl)

$(A1_BUILD)/stamps/finish.sha256: $(A1_BUILD)/6_eco.odb $(SDC_altair_cgt) $(GRADE_FILE) flow/finish.tcl $(FLOW_SHARED) \
  $(STAGE_HOOKS) FORCE
	$(call content_stamp,$(TOOL_VERSIONS) $(PNR) $(LAYOUT_GRADE))

$(A1_BUILD)/final.def: $(A1_BUILD)/stamps/finish.sha256
	$(call run_stage,altair_cgt,finish,$(A1_BUILD))

$(call finish_outputs,altair_cgt_a1): $(A1_BUILD)/final.def ;

GDS_LEFS_altair_cgt_a1 := $(GDS_LEFS_altair_cgt)
GDS_CELLS_altair_cgt_a1 := $(GDS_CELLS_altair_cgt)
$(eval $(call gds_rules,altair_cgt_a1))
LEVEL_INPUTS_altair_cgt_a1 := $(LEVEL_INPUTS_altair_cgt)

# Antennas of the A1 layout as the sign-off judges them
$(A1_BUILD)/stamps/antennas.sha256: $(A1_BUILD)/final.def flow/antennas.tcl flow/settings.tcl $(ABSTRACT) FORCE
	$(call content_stamp,$(shell openroad -version 2>&1 | head -n 1))

$(A1_BUILD)/reports/antennas.passed: $(A1_BUILD)/stamps/antennas.sha256
	@mkdir -p $(A1_BUILD)/logs $(@D)
	@echo "antennas of altair_cgt_a1: $(A1_BUILD)/logs/antennas.log"
	@GRADE=$(LAYOUT_GRADE) LEVEL=altair_cgt BUILD_DIR=$(A1_BUILD) openroad -exit -no_splash -threads $(THREADS) flow/antennas.tcl \
	  > $(A1_BUILD)/logs/antennas.log 2>&1 || { grep -h "^antennas" $(A1_BUILD)/logs/antennas.log; echo "antennas of altair_cgt_a1 failed"; exit 1; }
	@grep -h "^antennas" $(A1_BUILD)/logs/antennas.log
	@touch $@

.PHONY: route-a1
route-a1: $(A1_BUILD)/final.def $(A1_BUILD)/final.gds $(A1_BUILD)/reports/antennas.passed $(A1_BUILD)/scan_chains.txt

# Own checks on A1
# The same targets as on the base, pointed at the A1 top, its patched sources and netlists, with
# their results in the A1 folder. The lanes are the base's.
A1_CHECK_VARIABLES = TOP_DIR=$(A1_BUILD) TOP_FILES="$(FILES_altair_cgt_a1)" TOP_SOURCE=$(A1_SOURCE)/ \
  CHECK_RESULTS=$(A1_BUILD) TOP_NETLIST=$(A1_BUILD)/final.v LANE_NETLIST=$(BUILD)/cgt_lane/final.v

# Floorplan and scan targets of the routed A1 top, with the rules of used spares
.PHONY: check-final-a1
check-final-a1: $(A1_BUILD)/final.def $(A1_BUILD)/scan_chains.txt
	@$(call run_own_check,$(A1_BUILD)/checks/floorplan.altair_cgt.log,$(CHECK_OPENROAD) scripts/check_floorplan.tcl,\
	  LEVEL=altair_cgt BUILD_DIR=$(A1_BUILD) DEF_FILE=$(A1_BUILD)/final.def FLOORPLAN_STAGE=finish SPARE_RULES=fix)
	@grep -h "check: spare\|FAIL\|note: spare" $(A1_BUILD)/checks/floorplan.altair_cgt.log || true
	$(call judge_own_checks,$(A1_BUILD)/checks/floorplan.altair_cgt.log,floorplan of the A1 top)

# Every own check of A1 at both grades; each part runs and any failure fails
.PHONY: a1-own-checks
a1-own-checks: route-a1 $(BUILD)/altair_cgt_a1/synth/netlist.v $(A1_COPIES)
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory -k own-checks reset-xcheck-rtl reset-xcheck-synth CHECK_STAGE=finish CHECK_GRADE=$$grade \
	    $(A1_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k scan-shift-top wrap-bench-parser check-final-a1 $(A1_CHECK_VARIABLES) || status=1; \
	exit $$status

# A1 hand-off
# The same views as the base's, made from the A1 top into their own folder and checked against the
# A1 sign-off runs. The LEF and the pin order must equal the base's, since A1 changes no port, pin or
# outline. The LEF writer orders the supply pins after the nets of the database, so the PIN blocks are
# compared in any order.
A1_HANDOFF := $(BUILD)/handoff_a1
A1_HANDOFF_VARIABLES := HANDOFF_TOP_DIR=$(A1_BUILD) HANDOFF=$(A1_HANDOFF) HANDOFF_LEVEL_125=altair_cgt_a1_125 \
  HANDOFF_LEVEL_115=altair_cgt_a1 HANDOFF_DEF_INPUT=build/altair_cgt_a1/final.def

.PHONY: handoff-a1
handoff-a1: route-a1
	@$(MAKE) --no-print-directory handoff handoff-check handoff-example $(A1_HANDOFF_VARIABLES)
	@$(MAKE) --no-print-directory $(BUILD)/handoff/altair_cgt.lef $(BUILD)/handoff/pin_order.txt
	@python3 $(A1)/same_views.py --lef $(BUILD)/handoff/altair_cgt.lef $(A1_HANDOFF)/altair_cgt.lef \
	  --pin-order $(BUILD)/handoff/pin_order.txt $(A1_HANDOFF)/pin_order.txt

# Bad input: the A1 LEF with one pin's shape moved must fail the comparison
.PHONY: handoff-a1-case
handoff-a1-case:
	@mkdir -p $(A1_HANDOFF)/cases
	@sed -f tests/cases/handoff/lef_pin_on_metal3.sed $(A1_HANDOFF)/altair_cgt.lef > $(A1_HANDOFF)/cases/pin_on_metal3.lef
	@! cmp -s $(A1_HANDOFF)/altair_cgt.lef $(A1_HANDOFF)/cases/pin_on_metal3.lef || { echo "handoff-a1-case: the damage changed nothing"; exit 1; }
	@if python3 $(A1)/same_views.py --lef $(BUILD)/handoff/altair_cgt.lef $(A1_HANDOFF)/cases/pin_on_metal3.lef \
	  --pin-order $(BUILD)/handoff/pin_order.txt $(A1_HANDOFF)/pin_order.txt > $(A1_HANDOFF)/cases/same_views.log; then \
	  echo "handoff-a1-case: passed on a bad input"; exit 1; fi
	@grep "FAIL same views LEF" $(A1_HANDOFF)/cases/same_views.log
	@echo "handoff-a1-case: failed on the bad input, as it must"

# Mask list: the A0 and A1 layouts compared layer by layer, which may differ only on the fix's layers
A1_MASK_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
.PHONY: mask-list-a1
mask-list-a1: $(A1_BUILD)/final.gds $(BUILD)/altair_cgt/final.gds
	$(PYTHON_EXE) $(A1)/mask_list.py --before $(BUILD)/altair_cgt/final.gds --after $(A1_BUILD)/final.gds \
	  --map $(PLATFORM)/sg13g2.map --allowed $(A1_MASK_LAYERS) --output $(A1_BUILD)/reports/mask_list.txt

# Spare cell and chain tables of the integration notes with the spares that A1 uses and the reach
# that the free groups leave; the same file as make spare-table writes
.PHONY: spare-table-a1
spare-table-a1: $(BUILD)/cgt_lane/final.def $(BUILD)/altair_cgt/final.def $(A1_BUILD)/final.def
	python3 scripts/spare_table.py --lane-def $(BUILD)/cgt_lane/final.def --lane-chains $(BUILD)/cgt_lane/scan_chains.txt \
	  --top-def $(BUILD)/altair_cgt/final.def --top-chains $(BUILD)/altair_cgt/scan_chains.txt \
	  --fix-def $(A1_BUILD)/final.def --source "$(SPARE_TABLE_SOURCE)" --output doc/spare_table.rst

# Tables of the A1 record: the parser's clocks and changed paths on both tops at both corners and
# grades, then the before-and-after tables against the base
A1_RECORD := $(A1_BUILD)/record
.PHONY: a1-record
a1-record: $(A1_BUILD)/final.def $(BUILD)/altair_cgt/final.def
	@mkdir -p $(A1_RECORD)
	@for top in altair_cgt altair_cgt_a1; do for grade in $(GRADES); do for corner in slow fast; do \
	  GRADE=$$grade CORNER=$$corner TOP_DIR=$(BUILD)/$$top LANE_MODELS=$(BUILD)/cgt_lane/abstract \
	    CLOCKS_OUTPUT=$(A1_RECORD)/$$top.clocks.$$corner.tsv PATHS_OUTPUT=$(A1_RECORD)/$$top.paths.$$grade.$$corner.tsv \
	    $(CHECK_STA) $(A1)/parser_timing.tcl > $(A1_RECORD)/$$top.$$grade.$$corner.log 2>&1 \
	    || { tail -n 5 $(A1_RECORD)/$$top.$$grade.$$corner.log; exit 1; }; \
	done; done; \
	  tail -q -n +2 $(A1_RECORD)/$$top.paths.*.tsv | sort > $(A1_RECORD)/$$top.paths.body; \
	  { head -n 1 $(A1_RECORD)/$$top.paths.125.slow.tsv; cat $(A1_RECORD)/$$top.paths.body; } > $(A1_RECORD)/$$top.paths.tsv; done
	python3 $(A1)/compare.py --signoff $(BUILD)/signoff --base-checks $(BUILD)/checks --fix-checks $(A1_BUILD)/checks \
	  --bits $(A1_RECORD)/altair_cgt.paths.tsv $(A1_RECORD)/altair_cgt_a1.paths.tsv \
	  --clocks $(foreach corner,slow fast,$(corner):$(A1_RECORD)/altair_cgt.clocks.$(corner).tsv:$(A1_RECORD)/altair_cgt_a1.clocks.$(corner).tsv) \
	  --source "$(A1_RECORD_SOURCE)" --output runs/fix_a1_compare.rst
A1_RECORD_SOURCE ?= the build in $(BUILD)

# Picture of the parser's region with the fix's nets, the released neighbours and the used spares
.PHONY: picture-a1
picture-a1: $(A1_BUILD)/final.def
	@mkdir -p $(BUILD)/pictures
	@BUILD_DIR=$(A1_BUILD) PICTURE=$(BUILD)/pictures/altair_cgt_a1_fix.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -threads $(THREADS) $(A1)/picture.tcl > $(BUILD)/pictures/altair_cgt_a1_fix.log 2>&1 \
	  || { tail -n 10 $(BUILD)/pictures/altair_cgt_a1_fix.log; exit 1; }
	@tail -n 1 $(BUILD)/pictures/altair_cgt_a1_fix.log

# Bad input: A1's layout with one Metal5 box added must fail the mask list
.PHONY: mask-list-a1-case
mask-list-a1-case: $(A1_BUILD)/final.gds $(BUILD)/altair_cgt/final.gds
	@mkdir -p $(A1_BUILD)/cases
	@$(PYTHON_EXE) tests/cases/count_after_clear/metal5_box.py $(A1_BUILD)/final.gds $(A1_BUILD)/cases/metal5_box.gds
	@if $(PYTHON_EXE) $(A1)/mask_list.py --before $(BUILD)/altair_cgt/final.gds --after $(A1_BUILD)/cases/metal5_box.gds \
	  --map $(PLATFORM)/sg13g2.map --allowed $(A1_MASK_LAYERS) --output $(A1_BUILD)/cases/mask_list.txt \
	  > $(A1_BUILD)/cases/mask_list.log 2>&1; then echo "mask-list-a1-case: passed on a bad input"; exit 1; fi
	@grep -m 1 "FAIL mask list: Metal5" $(A1_BUILD)/cases/mask_list.log
	@echo "mask-list-a1-case: failed on the bad input, as it must"
