# A1: the configuration counters load the clear edge's event, on the release 2.1 top (A0)

A1 := eco/count_after_clear
A1_SOURCE := $(BUILD)/eco/count_after_clear/source
A1_PATCHES := $(A1)/rtl.patch $(A1)/bench.patch
A1_CASES := tests/cases/count_after_clear

# Patched copy
# Copies of rtl/, tb/ and the bench's files under tests/ with both patches applied, made again when
# the content of a patch or an original changes. A patch must apply exactly, with no fuzz.
A1_ORIGINALS := $(sort $(shell find rtl tb -type f) $(filter tests/%,$(BENCH_FILES)))
A1_COPIES := $(addprefix $(A1_SOURCE)/,$(A1_ORIGINALS))

$(BUILD)/eco/count_after_clear/stamps/source.sha256: $(A1_ORIGINALS) $(A1_PATCHES) FORCE
	$(call content_stamp,)

$(A1_COPIES) &: $(BUILD)/eco/count_after_clear/stamps/source.sha256
	@rm -rf $(A1_SOURCE)
	@mkdir -p $(A1_SOURCE)
	@cp --parents $(A1_ORIGINALS) $(A1_SOURCE)/
	@for patch in $(A1_PATCHES); do \
	  grep -q '^@@ ' $$patch || { echo "$$patch holds no change"; rm -f $<; exit 1; }; \
	  echo "applying $$patch"; \
	  (cd $(A1_SOURCE) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$$patch) \
	    || { rm -f $<; echo "$$patch does not apply exactly to the sources"; exit 1; }; \
	done
	@touch $(A1_COPIES)

.PHONY: a1-source
a1-source: $(A1_COPIES)

# Synthesis of the patched top, with the base top's rules and settings
ECO_LEVELS := altair_cgt_a1
DESIGN_altair_cgt_a1 := $(A1)/altair_cgt.json
FILES_altair_cgt_a1 := $(patsubst build/%,$(BUILD)/%,$(call design_files,altair_cgt_a1))
TOP_altair_cgt_a1 := altair_cgt
BLACKBOXES_altair_cgt_a1 := $(BLACKBOXES_altair_cgt)
PARAMETERS_altair_cgt_a1 := $(PARAMETERS_altair_cgt)
SDC_altair_cgt_a1 := $(SDC_altair_cgt)

.PHONY: synth-a1
synth-a1: $(BUILD)/altair_cgt_a1/synth/netlist.v

# Testbench runs and coverage on the patched RTL at each grade's period, then the mutants
SIGNOFF_A1 := altair_cgt_a1_125 altair_cgt_a1
.PHONY: $(addprefix signoff-function-,$(SIGNOFF_A1))
signoff-function: $(addprefix signoff-function-,$(SIGNOFF_A1))
$(addprefix signoff-function-,$(SIGNOFF_A1)): signoff-function-%: $(A1_COPIES)
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage --out $(BUILD)/signoff/$*.function
	$(SIGNOFF) signoff/$*.toml --only mutants --out $(BUILD)/signoff/$*.mutants

# Clear cases against A0
# Each case of the patched clear run, alone on the unpatched RTL, must fail with a message that
# names it, and pass alone on the patched RTL. The clk_smp counters are the same on A0 and A1, so
# clk_smp_window must pass on A0 too, and fail on a copy of the patched RTL whose collision counter
# loads the clear edge's collisions. The locked testbench's clear run must still pass on A0.
A1_BENCH_CASES := first_accepted_beat bad_beat_after_clear rejected_commit_after_clear dropped_write_after_clear \
  port_beats_beside_clear saturated_at_clear back_to_back_clears
A1_SMP_CASE := clk_smp_window
A1_CASE_DIR := $(BUILD)/eco/count_after_clear/bench_cases
A1_BENCH_FILES := $(addprefix $(A1_SOURCE)/,$(BENCH_FILES))
A1_BENCH_SETTINGS = +test=clear +period_ns=$(call grade_period,$(LAYOUT_GRADE))
A1_BAD_RTL := rtl/top/cgt_space_stage.sv
A1_BAD_COPY := $(A1_CASE_DIR)/collisions_keep_clear_edge/$(notdir $(A1_BAD_RTL))

.PHONY: a1-bench-cases
a1-bench-cases: $(addprefix a1-bench-case-,$(A1_BENCH_CASES) $(A1_SMP_CASE)) a1-bench-locked-clear

define a1_bench_case_rules
.PHONY: a1-bench-case-$(1)
a1-bench-case-$(1): $(A1_COPIES) $(FILES_altair_cgt)
	$$(call run_bench_failing,$(A1_CASE_DIR)/$(1).a0.log,clear case $(1) on A0,\
	  $(SRAM_MODELS) $(FILES_altair_cgt) $(A1_BENCH_FILES) $(A1_BENCH_SETTINGS) +clear_case=$(1),clear case $(1):)
	$$(call run_bench,$(A1_CASE_DIR)/$(1).a1.log,clear case $(1) on A1,\
	  $(SRAM_MODELS) $(FILES_altair_cgt_a1) $(A1_BENCH_FILES) $(A1_BENCH_SETTINGS) +clear_case=$(1))
endef
$(foreach case,$(A1_BENCH_CASES),$(eval $(call a1_bench_case_rules,$(case))))

.PHONY: a1-bench-case-$(A1_SMP_CASE) a1-bench-locked-clear
a1-bench-case-$(A1_SMP_CASE): $(A1_COPIES) $(FILES_altair_cgt) $(A1_CASES)/collisions_keep_clear_edge.sed
	$(call run_bench,$(A1_CASE_DIR)/$(A1_SMP_CASE).a0.log,clear case $(A1_SMP_CASE) on A0,\
	  $(SRAM_MODELS) $(FILES_altair_cgt) $(A1_BENCH_FILES) $(A1_BENCH_SETTINGS) +clear_case=$(A1_SMP_CASE))
	$(call run_bench,$(A1_CASE_DIR)/$(A1_SMP_CASE).a1.log,clear case $(A1_SMP_CASE) on A1,\
	  $(SRAM_MODELS) $(FILES_altair_cgt_a1) $(A1_BENCH_FILES) $(A1_BENCH_SETTINGS) +clear_case=$(A1_SMP_CASE))
	$(call sed_copy,$(A1_SOURCE)/$(A1_BAD_RTL),$(A1_BAD_COPY),$(A1_CASES)/collisions_keep_clear_edge.sed)
	$(call run_bench_failing,$(A1_CASE_DIR)/$(A1_SMP_CASE).bad.log,clear case $(A1_SMP_CASE) on A1 with collisions kept,\
	  $(SRAM_MODELS) $(filter-out $(A1_SOURCE)/$(A1_BAD_RTL),$(FILES_altair_cgt_a1)) $(A1_BAD_COPY) $(A1_BENCH_FILES) \
	  $(A1_BENCH_SETTINGS) +clear_case=$(A1_SMP_CASE),clear case $(A1_SMP_CASE):)

a1-bench-locked-clear: $(FILES_altair_cgt) $(BENCH_FILES)
	$(call run_bench,$(A1_CASE_DIR)/locked_clear.a0.log,locked clear run on A0,\
	  $(SRAM_MODELS) $(FILES_altair_cgt) $(BENCH_FILES) $(A1_BENCH_SETTINGS))

# Mutant proofs on the patched copy
# The survivors of A1's mutant draw are the base's two in lane 2 (read_first without its reset,
# held_phase[2] inverted), whose units A1 does not change. Their proofs run again on the patched
# copy, each with its bad input.
.PHONY: a1-mutant-proofs
a1-mutant-proofs: $(A1_COPIES)
	@$(MAKE) --no-print-directory $(foreach proof,read_first held_phase,mutant-proof-$(proof) mutant-proof-$(proof)-case) \
	  TOP_SOURCE=$(A1_SOURCE)/ FILES_altair_cgt="$(FILES_altair_cgt_a1)" MUTANT_PROOF_DIR=$(BUILD)/eco/count_after_clear/mutant_proofs
