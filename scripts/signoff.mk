# ==========================================================================
# signoff.mk  Sign-off runs of every level and the own checks
# ==========================================================================

signoff_levels := ptf_bank ptf_merge ptf_top
timing_modes   := func shift capture
checks_dir     := $(BUILD)/checks
results_dir    := $(checks_dir)/results
CHECK_THREADS  ?= 3
SIGNOFF_JOBS   ?= 4
SIGNOFF_FLAGS  ?=

# Partition views for the top come from the routed partitions here
SIGNOFF_VIEW_STAGE ?= final

# --------------------------------------------------------------------------
# ECO hook
# --------------------------------------------------------------------------

# The ECO rules add the files that each revision builds (its GDS and views)
# to ECO_TARGETS, and its sign-off configurations, in the order in which
# they must run, to ECO_SIGNOFF (eco1 merge and top, then eco2 bank and
# top).
ECO_TARGETS ?=
ECO_SIGNOFF ?=

# The speed grade's rules add its build target to GRADE_TARGETS and its
# configurations to ECO_SIGNOFF after the revisions'.
GRADE_TARGETS ?=

# --------------------------------------------------------------------------
# Inputs of the own checks
# --------------------------------------------------------------------------

# A revision runs the same checks in a sub-make. CHECK_RUN names it,
# CHECK_ROOT holds its three level folders and CHECK_SOURCES its patched
# copy of rtl/, tb/ and models/. Left empty, they give the base checks.
CHECK_RUN     ?=
CHECK_ROOT    ?= $(BUILD)
CHECK_SOURCES ?=

# A speed grade also names its top constraints (CHECK_SDC_DIR) and the
# bench's plusargs for its core period (CHECK_BENCH_ARGS).
CHECK_SDC_DIR    ?=
CHECK_BENCH_ARGS ?=

run_prefix    := $(if $(CHECK_RUN),$(CHECK_RUN)_)
check_work    := $(checks_dir)$(if $(CHECK_RUN),/$(CHECK_RUN))
source_prefix := $(if $(CHECK_SOURCES),$(CHECK_SOURCES)/)

# Every level is judged at its final stage. STAGE_<level> names an earlier
# stage for a trial, and the checks then fail where parasitics are missing.
stage_of   = $(or $(STAGE_$(1)),final)
netlist_of = $(CHECK_ROOT)/$(1)/$(call stage_of,$(1)).v

cell_models := $(checks_dir)/cells/asap7_cells.v
sram_models := $(addprefix $(source_prefix),models/fakeregfile_64x64.sv models/fakeram_256x64.sv)
top_rtl     := $(addprefix $(source_prefix),$(rtl_common) $(sort $(wildcard rtl/bank/*_pkg.sv)) \
                   $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv))) \
                   $(sort $(wildcard rtl/merge/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
bench_files := $(addprefix $(source_prefix),tb/ptf_model.sv tb/ptf_tb.sv)

check_env = BUILD_ROOT=$(CHECK_ROOT) FLOW_DIR=$(CURDIR)/flow PNR_THREADS=$(CHECK_THREADS) SIM_THREADS=$(CHECK_THREADS) \
            $(if $(CHECK_SDC_DIR),SDC_DIR=$(CHECK_SDC_DIR)) $(if $(CHECK_BENCH_ARGS),BENCH_ARGS="$(CHECK_BENCH_ARGS)") \
            $(foreach level,$(signoff_levels),$(if $(STAGE_$(level)),STAGE_$(level)=$(STAGE_$(level))))

# The kit ships RVT models only. The LVT and SLVT cells are the same
# functions, so a run-time copy renames them, less the shared primitives.
cell_sources := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
$(cell_models): $(cell_sources)
	@mkdir -p $(@D)
	@test -n "$(cell_sources)" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	{ cat $(cell_sources); \
	  for flavour in L SL; do \
	      cat $(cell_sources) | sed -E "/^primitive/,/^endprimitive/d; s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	  done; } > $@.part && mv $@.part $@

# $(call own_check,NAME,COMMAND): runs a check, keeps its output and exit
# status under results/, and passes the status on
own_check = @mkdir -p $(results_dir); rm -f $(results_dir)/$(1).status; \
            { $(2); echo $$? > $(results_dir)/$(1).status; } 2>&1 | tee $(results_dir)/$(1).log; \
            exit $$(cat $(results_dir)/$(1).status 2>/dev/null || echo 1)

# --------------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------------

.PHONY: check-scan check-xcheck check-flat-timing check-clock-balance check-targets check-power own-checks
own_checks := $(signoff_levels:%=check-scan-%) check-xcheck-rtl check-xcheck-netlist \
              $(timing_modes:%=check-flat-timing-%) check-clock-balance \
              $(signoff_levels:%=check-targets-%) check-power
own-checks: $(own_checks)

check-scan: $(signoff_levels:%=check-scan-%)
check-xcheck: check-xcheck-rtl check-xcheck-netlist
check-flat-timing: $(timing_modes:%=check-flat-timing-%)
check-targets: $(signoff_levels:%=check-targets-%)

level_netlists = $(if $(filter ptf_top,$(1)),$(foreach level,$(signoff_levels),$(call netlist_of,$(level))),$(call netlist_of,$(1)))

.PHONY: $(signoff_levels:%=check-scan-%)
$(signoff_levels:%=check-scan-%): check-scan-%: $(cell_models)
	$(call own_check,$(run_prefix)scan_$*,$(check_env) scripts/scan_shift.sh $* $(check_work)/scan/$* \
	    "$(call level_netlists,$*) $(sram_models) $(cell_models)")

.PHONY: check-xcheck-rtl check-xcheck-netlist
check-xcheck-rtl: $(cell_models)
	$(call own_check,$(run_prefix)xcheck_rtl,$(check_env) scripts/xcheck.sh rtl $(check_work)/xcheck \
	    "$(top_rtl) $(sram_models) $(cell_models)")
check-xcheck-netlist: $(cell_models)
	$(call own_check,$(run_prefix)xcheck_netlist,$(check_env) scripts/xcheck.sh netlist $(check_work)/xcheck \
	    "$(call level_netlists,ptf_top) $(sram_models) $(cell_models)")

.PHONY: $(timing_modes:%=check-flat-timing-%)
$(timing_modes:%=check-flat-timing-%): check-flat-timing-%:
	$(call own_check,$(run_prefix)flat_timing_$*,$(check_env) MODE=$* \
	    scripts/run_check.sh flat_timing_$* scripts/flat_timing.tcl $(check_work)/flat)

check-clock-balance:
	$(call own_check,$(run_prefix)clock_balance,$(check_env) \
	    scripts/run_check.sh clock_balance scripts/clock_balance.tcl $(check_work)/flat)

.PHONY: $(signoff_levels:%=check-targets-%)
$(signoff_levels:%=check-targets-%): check-targets-%:
	$(call own_check,$(run_prefix)targets_$*,$(check_env) LEVEL=$* \
	    scripts/run_check.sh targets_$* scripts/targets.tcl $(check_work)/targets)

check-power: $(cell_models)
	$(call own_check,$(run_prefix)power,$(check_env) NETLISTS="$(call level_netlists,ptf_top)" \
	    MODELS="$(sram_models) $(cell_models)" BENCH="$(bench_files)" \
	    scripts/power_ratio.sh $(check_work)/power)

# --------------------------------------------------------------------------
# Own checks of the revisions
# --------------------------------------------------------------------------

# Each revision is checked at its own top, with the level folders that it
# ships. A level that it leaves alone comes from the revision before it.
# The base ships with fix1, so its checks are those of fix1. The 1.2 GHz
# grade (fast) is checked in the same way at its own top.
check_revisions := fix1 eco1 eco2 eco3 fast

level_folder_fix1_ptf_bank  := ptf_bank
level_folder_fix1_ptf_merge := fix1/ptf_merge
level_folder_fix1_ptf_top   := fix1/ptf_top
level_folder_eco1_ptf_bank  := ptf_bank
level_folder_eco1_ptf_merge := eco1/ptf_merge
level_folder_eco1_ptf_top   := eco1/ptf_top
level_folder_eco2_ptf_bank  := eco2/ptf_bank
level_folder_eco2_ptf_merge := eco1/ptf_merge
level_folder_eco2_ptf_top   := eco2/ptf_top
level_folder_eco3_ptf_bank  := eco3/ptf_bank
level_folder_eco3_ptf_merge := eco1/ptf_merge
level_folder_eco3_ptf_top   := eco3/ptf_top
level_folder_fast_ptf_bank  := fast/ptf_bank
level_folder_fast_ptf_merge := fast/ptf_merge
level_folder_fast_ptf_top   := fast/ptf_top

# The 1.2 GHz grade is timed with its own constraints, and its bench runs
# at its period.
check_sdc_dir_fast    := constraints/fast/ptf_top
check_bench_args_fast := +period_ns=0.8333

revision_root = $(checks_dir)/$(1)/root

.PHONY: revision-checks $(check_revisions:%=%-checks) $(check_revisions:%=%-check-root)
revision-checks: $(check_revisions:%=%-checks)

# A folder that does not exist yet is linked all the same, so that every
# check that reads it fails on the missing file rather than reading another
# revision's.
$(check_revisions:%=%-check-root): %-check-root:
	@rm -rf $(call revision_root,$*) && mkdir -p $(call revision_root,$*)
	@$(foreach level,$(signoff_levels),ln -s $(abspath $(BUILD)/$(level_folder_$*_$(level))) $(call revision_root,$*)/$(level); \
	    test -d $(call revision_root,$*)/$(level) || echo "$* check root: no folder $(BUILD)/$(level_folder_$*_$(level))";)

# The revision's old results go first, since a check that a failed
# prerequisite skips would otherwise leave an earlier verdict standing.
$(check_revisions:%=%-checks): %-checks: %-check-root
	@rm -f $(results_dir)/$*_*.log $(results_dir)/$*_*.status
	$(MAKE) --no-print-directory -j1 -k own-checks CHECK_RUN=$* CHECK_ROOT=$(call revision_root,$*) \
	    CHECK_SOURCES=$(BUILD)/$*/src CHECK_SDC_DIR=$(check_sdc_dir_$*) CHECK_BENCH_ARGS="$(check_bench_args_$*)"

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

final_files := $(foreach level,$(signoff_levels),$(BUILD)/$(level)/final.gds $(BUILD)/$(level)/final.def)

# ECO_SIGNOFF is only complete once the ECO rules are read, after this
# file, so the list is expanded late and a rule exists for every
# configuration in signoff/.
signoff_configs  = $(signoff_levels) $(ECO_SIGNOFF)
signoff_runnable := $(filter-out %.limits,$(basename $(notdir $(wildcard signoff/*.toml))))

.PHONY: signoff signoff-build signoff-own-checks signoff-summary $(signoff_runnable:%=signoff-%)

# Each step runs even when an earlier one failed, so that one call gives
# every verdict. A whole run can take 36 GB and the machine has 47, so at
# most SIGNOFF_PARALLEL runs go side by side (two; three tops at once ran
# out of memory). A top's run reads the reports of its partitions' runs
# (levels check), so it waits for them; the own checks fill the slot that
# the last top leaves free. The cell models that the base and revision
# checks share are written once before.
SIGNOFF_PARALLEL ?= 2

signoff:
	@rm -rf $(results_dir)
	-$(MAKE) --no-print-directory signoff-build
	-$(MAKE) --no-print-directory $(cell_models)
	-$(MAKE) --no-print-directory -j$(SIGNOFF_PARALLEL) -k SIGNOFF_ORDERED=1 $(signoff_runs)
	@$(MAKE) --no-print-directory signoff-summary

# The runs in order: partitions first, then the tops, then the own checks
# of each revision, fix1 standing for the base. Make starts them in this
# order as slots free up.
signoff_partitions = $(filter-out %top %top_eco1 %top_eco2 %top_eco3 %top_fast,$(signoff_configs))
signoff_tops       = $(filter-out $(signoff_partitions),$(signoff_configs))
signoff_runs       = $(signoff_partitions:%=signoff-%) $(signoff_tops:%=signoff-%) $(check_revisions:%=%-checks)

# A top's run starts once its partitions' runs have ended. Only the
# ordered call sets these, so that a top can still be run alone. A failed
# partition run leaves its top unrun, and the summary shows that as a
# failure.
ifeq ($(SIGNOFF_ORDERED),1)
signoff-ptf_top:      | signoff-ptf_bank signoff-ptf_merge
signoff-ptf_top_eco1: | signoff-ptf_bank signoff-ptf_merge_eco1
signoff-ptf_top_eco2: | signoff-ptf_bank_eco2 signoff-ptf_merge_eco1
signoff-ptf_top_eco3: | signoff-ptf_bank_eco3 signoff-ptf_merge_eco1
signoff-ptf_top_fast: | signoff-ptf_bank_fast signoff-ptf_merge_fast
endif

# The own checks of the base tree alone, which ships only as fix1
signoff-own-checks:
	-$(MAKE) --no-print-directory -j1 -k own-checks

# Every built file that a configuration names, less the other runs' reports
# and the grade's layout files, which its sub-make builds (GRADE_TARGETS)
signoff_inputs := $(sort $(filter-out $(BUILD)/signoff/% $(BUILD)/fast/ptf_%,$(patsubst "%",%,$(shell \
                      grep -ho '"$(BUILD)/[^"*]*"' signoff/*.toml))))

signoff-build:
	$(call own_check,build,$(MAKE) --no-print-directory VIEW_STAGE=$(SIGNOFF_VIEW_STAGE) \
	    $(final_files) views $(ECO_TARGETS) $(GRADE_TARGETS) $(signoff_inputs) && echo "build  every level to GDS  PASS" \
	    || { echo "build  a stage stopped  FAIL"; false; })

# The verdict is the command's last line.
$(signoff_runnable:%=signoff-%): signoff-%:
	$(call own_check,signoff_$*,signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$*.toml > $(results_dir)/signoff_$*.run 2>&1; \
	    status=$$?; tail -1 $(results_dir)/signoff_$*.run | grep -q '^SIGNOFF PASS' \
	    && echo "signoff $*  $$(tail -1 $(results_dir)/signoff_$*.run)  PASS" \
	    || { echo "signoff $*  $$(tail -1 $(results_dir)/signoff_$*.run) (exit $$status)  FAIL"; false; })

# A step with no result line failed, whatever stopped it. The lines of a
# revision's checks carry its name in front.
own_steps     = $(signoff_levels:%=scan_%) xcheck_rtl xcheck_netlist \
                $(timing_modes:%=flat_timing_%) clock_balance \
                $(signoff_levels:%=targets_%) power
summary_steps = build $(signoff_configs:%=signoff_%) \
                $(foreach revision,$(check_revisions),$(own_steps:%=$(revision)_%))

signoff-summary:
	@echo "=========================================================================="
	@echo "Sign-off summary"
	@echo "=========================================================================="
	@failed=0; \
	for step in $(summary_steps); do \
	    line=$$(grep -E '(PASS|FAIL)$$' $(results_dir)/$$step.log 2>/dev/null | tail -1); \
	    status=$$(cat $(results_dir)/$$step.status 2>/dev/null); \
	    if [ -z "$$line" ]; then line="$$step  no result  FAIL"; \
	    else case " $(check_revisions) " in *" $${step%%_*} "*) line="$${step%%_*} $$line" ;; esac; fi; \
	    if [ "$$status" != 0 ] || [ "$${line%PASS}" = "$$line" ]; then failed=$$((failed + 1)); fi; \
	    echo "$$line"; \
	done; \
	echo "--------------------------------------------------------------------------"; \
	if [ $$failed -eq 0 ]; then echo "signoff: every step passed"; else echo "signoff: $$failed steps failed"; exit 1; fi

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# Each own check must fail on a bad input. The inputs are made from copies
# in the build folder, and a case passes only when the check prints FAIL
# and stops with an error.
bad_dir := $(checks_dir)/bad

# $(call expect_fail,NAME,COMMAND)
expect_fail = @mkdir -p $(bad_dir); \
              { $(2); } > $(bad_dir)/$(1).out 2>&1; status=$$?; \
              verdict=$$(grep -E '  FAIL$$' $(bad_dir)/$(1).out | tail -1); \
              if [ $$status -ne 0 ] && [ -n "$$verdict" ]; then echo "bad input $(1): $$verdict"; \
              else echo "bad input $(1): no failure seen (exit $$status), see $(bad_dir)/$(1).out"; exit 1; fi

# A scratch build root that links a level's files
bad_root := $(bad_dir)/root
link_level = mkdir -p $(bad_root)/$(1) && ln -sf $(CURDIR)/$(BUILD)/$(2)/* $(bad_root)/$(1)/

.PHONY: check-bad-inputs bad-scan bad-xcheck bad-flat-timing bad-clock-balance bad-targets bad-power
check-bad-inputs: bad-scan bad-xcheck bad-flat-timing bad-targets bad-power bad-clock-balance

# The merge chain list loses its last flop, so chain 1 is one flop longer
# than expected.
bad-scan: $(cell_models)
	@rm -rf $(bad_root) && $(call link_level,ptf_merge,ptf_merge)
	@rm $(bad_root)/ptf_merge/scan_chains.txt
	@sed '$$d' $(BUILD)/ptf_merge/scan_chains.txt > $(bad_root)/ptf_merge/scan_chains.txt
	$(call expect_fail,scan,$(check_env) BUILD_ROOT=$(bad_root) scripts/scan_shift.sh ptf_merge $(bad_dir)/scan \
	    "$(call netlist_of,ptf_merge) $(sram_models) $(cell_models)")

# The link queue count loses its reset, so evt_valid stays unknown.
bad-xcheck: $(cell_models)
	@mkdir -p $(bad_dir)/rtl
	@sed '/queue_count <= .0;/d' rtl/merge/ptf_merge_link.sv > $(bad_dir)/rtl/ptf_merge_link.sv
	$(call expect_fail,xcheck,scripts/xcheck.sh rtl $(bad_dir)/xcheck \
	    "$(patsubst rtl/merge/ptf_merge_link.sv,$(bad_dir)/rtl/ptf_merge_link.sv,$(top_rtl)) $(sram_models) $(cell_models)")

# The functional SDC with a core period of 300 ps
bad-flat-timing:
	@mkdir -p $(bad_dir)/sdc
	@cp constraints/ptf_top/*.sdc $(bad_dir)/sdc/
	@sed -i 's/^set core_period .*/set core_period  300/' $(bad_dir)/sdc/func.sdc
	$(call expect_fail,flat_timing,$(check_env) MODE=func SDC_DIR=$(bad_dir)/sdc \
	    scripts/run_check.sh flat_timing_func scripts/flat_timing.tcl $(bad_dir)/flat)

# The bank netlist without its clock tree, against the others with theirs
bad-clock-balance:
	$(call expect_fail,clock_balance,$(check_env) STAGE_ptf_bank=4_place \
	    scripts/run_check.sh clock_balance scripts/clock_balance.tcl $(bad_dir)/flat)

# The merge database judged against the bank targets
bad-targets:
	@rm -rf $(bad_root) && mkdir -p $(bad_root)/ptf_bank
	@ln -sf $(CURDIR)/$(BUILD)/ptf_merge/$(call stage_of,ptf_merge).odb $(bad_root)/ptf_bank/$(call stage_of,ptf_bank).odb
	$(call expect_fail,targets,$(check_env) BUILD_ROOT=$(bad_root) LEVEL=ptf_bank \
	    scripts/run_check.sh targets_ptf_bank scripts/targets.tcl $(bad_dir)/targets)

# The full-load activity stands in for the idle one, which gives 100%.
bad-power:
	@mkdir -p $(bad_dir)/power
	@test -s $(checks_dir)/power/workload.vcd || { echo "bad input power: run check-power first"; exit 1; }
	@ln -sf $(CURDIR)/$(checks_dir)/power/workload.vcd $(bad_dir)/power/idle.vcd
	@ln -sf $(CURDIR)/$(checks_dir)/power/workload.vcd $(bad_dir)/power/workload.vcd
	$(call expect_fail,power,$(check_env) \
	    scripts/run_check.sh idle_power_ratio scripts/power_ratio.tcl $(bad_dir)/power)
