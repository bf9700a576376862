# ==========================================================================
# grade.mk  The 1.2 GHz grade: the eco2 function laid out again from RTL
# ==========================================================================

# The release flow runs in a sub-make with the grade's build folder, so the
# grade reuses every stage rule and leaves the release folders alone. Its
# sources are a copy of the eco2 sources, with any patch of grade/ applied
# (there is none).

grade_dir     := $(BUILD)/fast
grade_src     := $(grade_dir)/src
grade_levels  := ptf_bank ptf_merge ptf_top
grade_sdc_dir := constraints/fast
grade_period  := 0.8333

eco_parent_fast := eco2
patch_dir_fast  := grade
$(eval $(call eco_source_rules,fast))

# The grade's design files are the eco2 ones with the period of clk and the
# constraints of the grade.
# $(call grade_design_rules,LEVEL)
define grade_design_rules
$(call eco_design_file,fast,$(1)): $$(fast_applied) scripts/grade.mk
	@mkdir -p $$(@D)
	python3 -c "$$$$eco_design_program" $$(fast_src)/$(call eco_design_base,$(1)) $$@ $$(fast_src) \
	    $(grade_period) $(grade_sdc_dir)

fast-designs: $(call eco_design_file,fast,$(1))
endef

.PHONY: fast-designs
$(foreach level,$(grade_levels),$(eval $(call grade_design_rules,$(level))))

# The sub-make reads the grade's copy of the sources, its constraints and
# its flow settings (flow/fast/LEVEL.tcl, read after the level's own)
grade_flow := $(addprefix flow/fast/,$(grade_levels:%=%.tcl) $(grade_levels:%=%.pins))
grade_make = GRADE_FLOW_DIR=$(CURDIR)/flow/fast $(MAKE) --no-print-directory GRADE_SUBMAKE=1 BUILD=$(grade_dir) \
                 THREADS=$(THREADS) GRADE_FLOW="$(grade_flow)" \
                 $(foreach level,$(grade_levels),$(level)_rtl="$(addprefix $(grade_src)/,$($(level)_rtl))" \
                     $(level)_sdc=$(grade_sdc_dir)/$(level)/func.sdc)

# The files that the grade ships: each level's layout, GDS and netlist, and
# the partitions' views at every corner
grade_files := $(foreach level,$(grade_levels),$(addprefix $(grade_dir)/$(level)/,final.odb final.def final.gds final.v final.spef)) \
               $(foreach level,$(partitions),$(grade_dir)/$(level)/views/$(level).lef $(grade_dir)/$(level)/views/$(level).v \
                   $(foreach corner,$(view_corners),$(grade_dir)/$(level)/views/$(level)_$(corner).lib \
                       $(grade_dir)/$(level)/views/$(level)_$(corner).clock))

.PHONY: grade grade-place grade-cts grade-top-place grade-pictures grade-stage clean-grade
# The grade from RTL to GDS
grade: $(fast_applied) fast-designs
	$(grade_make) $(grade_files)

# Rules outside the sub-make, such as the hand-off's, get the files from it
$(grade_files): grade ;

# A stage of the grade's flow: make grade-stage GRADE_GOALS="ptf_bank-place"
grade-stage: $(fast_applied)
	$(grade_make) $(GRADE_GOALS)

# The partitions through placement and through the clock tree
grade-place: $(fast_applied)
	$(grade_make) ptf_bank-place ptf_merge-place
grade-cts: $(fast_applied)
	$(grade_make) ptf_bank-cts ptf_merge-cts

# The placed top, with the partitions' routed views
grade-top-place: $(fast_applied)
	$(grade_make) ptf_top-place

# The grade keeps the pins of the eco2 levels, which the committed pin
# lists in flow/fast/ give. They were written from the eco2 layouts of
# release 1.0 by this target, which serves again only if those change.
grade_pin_source_ptf_bank  := eco2/ptf_bank
grade_pin_source_ptf_merge := eco1/ptf_merge
grade_pin_source_ptf_top   := eco2/ptf_top

.PHONY: grade-pin-lists
grade-pin-lists:
	$(foreach level,$(grade_levels),python3 scripts/pin_list.py $(BUILD)/$(grade_pin_source_$(level))/final.def \
	    flow/fast/$(level).pins "the eco2 layout of release 1.0, $(grade_pin_source_$(level))/final.def" &&) true

grade-pictures: grade
	$(grade_make) $(foreach level,$(partitions),$(level)-final-picture) ptf_top-final-picture

# The sign-off build makes the grade, and its configurations run after the
# revisions', each partition before the top that reads its report.
GRADE_TARGETS += grade
ECO_SIGNOFF   += ptf_bank_fast ptf_merge_fast ptf_top_fast

clean: clean-grade
clean-grade:
	rm -rf $(grade_dir)
