# ==========================================================================
# ci.mk  Continuous-integration targets
# ==========================================================================

CI_DIR    := $(BUILD)/ci
CI_JOBS   ?= 8
ci_levels := ptf_bank ptf_merge ptf_top

# Function checks of each level, with the bench of the top. The top's
# mutants are drawn over every module of the design, the partitions' RTL
# included, so the partitions run their bench without a second draw.
ci_checks_ptf_top   ?= lock,design,bench,coverage,mutants
ci_checks_ptf_bank  ?= lock,design,bench
ci_checks_ptf_merge ?= lock,design,bench

.PHONY: ci ci-function ci-layout ci-early $(ci_levels:%=ci-function-%) $(ci_levels:%=ci-early-%)
ci: ci-function ci-layout ci-early
	@echo "ci: every step passed"

ci-function: $(ci_levels:%=ci-function-%)

$(ci_levels:%=ci-function-%): ci-function-%:
	@mkdir -p $(CI_DIR)
	signoff run -j $(CI_JOBS) signoff/$*.toml --only $(ci_checks_$*) --out $(CI_DIR)/function_$* \
	    > $(CI_DIR)/function_$*.log 2>&1 || { tail -30 $(CI_DIR)/function_$*.log; exit 1; }
	@tail -1 $(CI_DIR)/function_$*.log

# Bank through global placement with the flow checks and equivalence,
# then the merge and the top far enough to judge their constraints
ci-layout:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory ptf_merge-global
	$(MAKE) --no-print-directory VIEW_STAGE=4_1_global views ptf_top-synth

ci-early: $(ci_levels:%=ci-early-%)

ci_early_input_ptf_bank  = $(BUILD)/ptf_bank/4_1_global.def
ci_early_input_ptf_merge = $(BUILD)/ptf_merge/4_1_global.def
ci_early_input_ptf_top   = $(BUILD)/ptf_top/synth.v

$(ci_levels:%=ci-early-%): ci-early-%: ci-layout
	signoff run -j $(CI_JOBS) signoff/$*.toml --early $(ci_early_input_$*) \
	    > $(CI_DIR)/early_$*.log 2>&1 || { tail -30 $(CI_DIR)/early_$*.log; exit 1; }
	@tail -1 $(CI_DIR)/early_$*.log
