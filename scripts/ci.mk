# ==========================================================================
# ci.mk  Continuous-integration targets
# ==========================================================================

CI_DIR    := $(BUILD)/ci
ci_levels := ptf_bank ptf_merge ptf_top

# The top's mutant draw bounds the time, so its function check gets 8
# cores. Each partition's steps run one after another on 2 cores beside
# it, and the top's views and early check take their 4 when both are done.
# The 1.2 GHz grade's bank runs its flow and early check on 2 more.
CI_TOP_JOBS       ?= 8
CI_PARTITION_JOBS ?= 2
CI_LATE_JOBS      ?= 4
CI_GRADE_JOBS     ?= 2
CI_REVISION_JOBS  ?= 2

# Function checks of each level, with the bench of the top. The top's
# mutants are drawn over every module of the design, the partitions' RTL
# included, so the partitions run their bench without a second draw.
ci_checks_ptf_top   ?= lock,design,bench,coverage,mutants
ci_checks_ptf_bank  ?= lock,design,bench
ci_checks_ptf_merge ?= lock,design,bench

ci_jobs_ptf_top   = $(CI_TOP_JOBS)
ci_jobs_ptf_bank  = $(CI_PARTITION_JOBS)
ci_jobs_ptf_merge = $(CI_PARTITION_JOBS)

# $(call ci_step,NAME,COMMAND): runs a step into its own log, and prints
# the log's tail on a failure or the step's time on success
ci_step = @mkdir -p $(CI_DIR); start=$$(date +%s); \
          { $(2); } > $(CI_DIR)/$(1).log 2>&1 || { tail -30 $(CI_DIR)/$(1).log; echo "ci: $(1) failed"; exit 1; }; \
          echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------

.PHONY: ci ci-steps ci-sources ci-top ci-partition-ptf_bank ci-partition-ptf_merge

# The patched sources come first, since the base's merge and top are
# checked on the fix1 copy and each revision on its own. make -j 5 then
# gives the five sequences below their own jobs, whatever the caller
# passed.
ci:
	@$(MAKE) --no-print-directory ci-sources
	@$(MAKE) --no-print-directory -j 5 -Otarget ci-steps
	@echo "ci: every step passed"

ci-steps: ci-function-ptf_top ci-top ci-grade ci-revisions

ci-sources:
	$(call ci_step,sources,$(MAKE) --no-print-directory $(eco_revisions:%=%-designs) fast-designs)

# Each early check pulls in the layout steps before it.
ci-partition-ptf_bank ci-partition-ptf_merge: ci-partition-%:
	@$(MAKE) --no-print-directory ci-function-$*
	@$(MAKE) --no-print-directory ci-early-$*

ci-top: ci-partition-ptf_bank ci-partition-ptf_merge
	@$(MAKE) --no-print-directory ci-early-ptf_top

# --------------------------------------------------------------------------
# Function checks
# --------------------------------------------------------------------------

.PHONY: ci-function $(ci_levels:%=ci-function-%)
ci-function: $(ci_levels:%=ci-function-%)

# A check that --only leaves out is reported as not run and still exits 0,
# so the step also needs a PASS line for every check that it asks for.
comma := ,
# $(call ci_function_command,CONFIG,JOBS,CHECKS)
ci_function_command = signoff run -j $(2) signoff/$(1).toml --only $(3) --out $(CI_DIR)/function_$(1) && \
                      missing=; for check in $(subst $(comma), ,$(3)); do \
                          grep -q "^PASS  $$check " $(CI_DIR)/function_$(1).log || missing="$$missing $$check"; \
                      done; \
                      test -z "$$missing" || { echo "ci: $(1) did not pass:$$missing"; false; }

$(ci_levels:%=ci-function-%): ci-function-%:
	$(call ci_step,function_$*,$(call ci_function_command,$*,$(ci_jobs_$*),$(ci_checks_$*)))

# The top of each revision and of the 1.2 GHz grade, with its own RTL and
# bench, one after another. Their mutants and coverage run in make signoff.
ci_revision_tops   := ptf_top_eco1 ptf_top_eco2 ptf_top_eco3 ptf_top_fast
ci_checks_revision ?= lock,design,bench

.PHONY: ci-revisions $(ci_revision_tops:%=ci-function-%)
ci-revisions:
	@$(foreach config,$(ci_revision_tops),$(MAKE) --no-print-directory ci-function-$(config) &&) true

$(ci_revision_tops:%=ci-function-%): ci-function-%:
	$(call ci_step,function_$*,$(call ci_function_command,$*,$(CI_REVISION_JOBS),$(ci_checks_revision)))

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The bank through global placement with the flow checks and equivalence,
# then the merge and the top far enough to judge their constraints
.PHONY: ci-layout ci-flow-ptf_bank ci-flow-ptf_merge ci-views
ci-layout: ci-flow-ptf_bank ci-flow-ptf_merge
	@$(MAKE) --no-print-directory ci-views

ci-flow-ptf_bank:
	$(call ci_step,flow_ptf_bank,$(MAKE) --no-print-directory THREADS=$(CI_PARTITION_JOBS) ci-flow)

ci-flow-ptf_merge:
	$(call ci_step,flow_ptf_merge,$(MAKE) --no-print-directory THREADS=$(CI_PARTITION_JOBS) ptf_merge-global)

# Make may run two views at a time on the free job, so each gets a
# partition's share.
ci-views:
	$(call ci_step,views_ptf_top,$(MAKE) --no-print-directory THREADS=$(CI_PARTITION_JOBS) \
	    VIEW_STAGE=4_1_global views ptf_top-synth)

# --------------------------------------------------------------------------
# Early checks
# --------------------------------------------------------------------------

.PHONY: ci-early $(ci_levels:%=ci-early-%)
ci-early: $(ci_levels:%=ci-early-%)

ci_early_input_ptf_bank  = $(BUILD)/ptf_bank/4_1_global.def
ci_early_input_ptf_merge = $(BUILD)/ptf_merge/4_1_global.def
ci_early_input_ptf_top   = $(BUILD)/ptf_top/synth.v

ci_early_jobs_ptf_bank  = $(CI_PARTITION_JOBS)
ci_early_jobs_ptf_merge = $(CI_PARTITION_JOBS)
ci_early_jobs_ptf_top   = $(CI_LATE_JOBS)

ci-early-ptf_bank:  ci-flow-ptf_bank
ci-early-ptf_merge: ci-flow-ptf_merge
ci-early-ptf_top:   ci-views

$(ci_levels:%=ci-early-%): ci-early-%:
	$(call ci_step,early_$*,signoff run -j $(ci_early_jobs_$*) signoff/$*.toml --early $(ci_early_input_$*) \
	    --out $(CI_DIR)/early_$*)

# --------------------------------------------------------------------------
# 1.2 GHz grade
# --------------------------------------------------------------------------

# The grade's bank through global placement, then its early check
.PHONY: ci-grade ci-flow-ptf_bank_fast
ci-grade: ci-flow-ptf_bank_fast
	$(call ci_step,early_ptf_bank_fast,signoff run -j $(CI_GRADE_JOBS) signoff/ptf_bank_fast.toml \
	    --early $(BUILD)/fast/ptf_bank/4_1_global.def --out $(CI_DIR)/early_ptf_bank_fast)

ci-flow-ptf_bank_fast:
	$(call ci_step,flow_ptf_bank_fast,$(MAKE) --no-print-directory THREADS=$(CI_GRADE_JOBS) \
	    fast-designs grade-stage GRADE_GOALS=ptf_bank-global)
