# ==========================================================================
# eco_layout.mk  Late changes on the routed databases
# ==========================================================================

# Each changed level starts from the routed database of the revision
# before it, and a level that a revision leaves alone is copied from
# there, so that every revision folder holds all three levels.
eco_start_fix1 := $(BUILD)
eco_start_eco1 := $(BUILD)/fix1
eco_start_eco2 := $(BUILD)/eco1
eco_kept_fix1  := ptf_bank
eco_kept_eco1  := ptf_bank
eco_kept_eco2  := ptf_merge

# The revisions laid out by a placed change. eco3 is metal-only and has
# rules of its own (scripts/eco3.mk).
eco_placed := fix1 eco1 eco2

# The fix1 top is the base top, with its GDS merged again with the new
# merge.
fix1_ptf_top_dir := $(BUILD)/fix1/ptf_top
fix1_top_files   := final.odb final.def final.v final.spef scan_chains.txt
$(fix1_top_files:%=$(fix1_ptf_top_dir)/%): $(fix1_ptf_top_dir)/%: $(BUILD)/ptf_top/%
	@mkdir -p $(@D)
	cp $< $@

fix1-layout: $(fix1_top_files:%=$(fix1_ptf_top_dir)/%) $(fix1_ptf_top_dir)/final.gds

eco_kept_files = final.odb final.def final.v final.spef final.gds scan_chains.txt \
                  views/$(1).lef views/$(1).v $(foreach corner,$(view_corners),views/$(1)_$(corner).lib views/$(1)_$(corner).clock)

# Slow Liberty of the cells, for the netlist comparison
eco_liberty = $(shell echo 'source flow/lib/platform.tcl; puts [join [concat [liberty_files SS $$place_flavours] [macro_liberty_files]]]' \
                  | FLOW_HOME=$(FLOW_HOME) tclsh)

eco_layout_flow := flow/eco_place.tcl flow/eco_route.tcl flow/eco/patch.tcl flow/eco/report.tcl \
                   scripts/eco_patch.py $(flow_lib) $(back_lib)

.PHONY: eco-layout $(eco_placed:%=%-layout) $(eco_placed:%=%-layout-equiv)
eco-layout: $(eco_placed:%=%-layout)

# --------------------------------------------------------------------------
# Levels that a revision keeps
# --------------------------------------------------------------------------

# $(call eco_kept_rules,REVISION,LEVEL)
define eco_kept_rules
$(foreach file,$(call eco_kept_files,$(2)),$(BUILD)/$(1)/$(2)/$(file)): $(BUILD)/$(1)/$(2)/%: $(eco_start_$(1))/$(2)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)-layout: $(foreach file,$(call eco_kept_files,$(2)),$(BUILD)/$(1)/$(2)/$(file))
endef

$(foreach revision,$(eco_placed),$(eval $(call eco_kept_rules,$(revision),$(eco_kept_$(revision)))))

# --------------------------------------------------------------------------
# Changed levels
# --------------------------------------------------------------------------

# The top compares the partitions by the revision's own slow views.
eco_blocks = $(if $(filter ptf_top,$(2)),$(foreach level,$(partitions),$(BUILD)/$(1)/$(level)/views/$(level)_SS.lib))

# $(call eco_layout_rules,REVISION,LEVEL)
define eco_layout_rules
$(1)_$(2)_start := $(eco_start_$(1))/$(2)
$(1)_$(2)_views := $(if $(filter ptf_top,$(2)),$(foreach level,$(partitions),$(BUILD)/$(1)/$(level)/views/$(level).lef \
                       $(foreach corner,$(view_corners),$(BUILD)/$(1)/$(level)/views/$(level)_$(corner).lib \
                           $(BUILD)/$(1)/$(level)/views/$(level)_$(corner).clock)))
$(1)_$(2)_env    = LEVEL=$(2) BUILD_DIR=$$($(1)_$(2)_dir) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$$($(2)_sdc) \
                   ECO_BASE=$$($(1)_$(2)_start) ECO_PATCH=$$($(1)_$(2)_dir)/eco/patch.tcl \
                   ECO_SETTINGS=flow/eco/$(2)_$(1).tcl
$(1)_$(2)_back  := $$(sort $$(wildcard constraints/$(2)/*.sdc)) $$(sort $$(wildcard flow/$(2)/*.tcl)) \
                   flow/eco/$(2)_$(1).tcl $(eco_layout_flow) $$($(1)_$(2)_views) \
                   $(if $(filter ptf_top,$(2)),$(TOP_PNR_HOOK))

.PHONY: $(1)-$(2)-patch $(1)-$(2)-place $(1)-$(2)-final $(1)-$(2)-gds $(1)-$(2)-layout-equiv
$(1)-$(2)-patch: $$($(1)_$(2)_dir)/eco/patch.tcl
$(1)-$(2)-place: $$($(1)_$(2)_dir)/eco_place.odb
$(1)-$(2)-final: $$($(1)_$(2)_dir)/final.odb
$(1)-$(2)-gds:   $$($(1)_$(2)_dir)/final.gds
$(1)-layout: $(1)-$(2)-gds

# Patch from the start netlist towards the revision's synthesis
$(1)_$(2)_compared := $$($(1)_$(2)_start)/final.v $$($(1)_$(2)_dir)/synth.v $(call eco_blocks,$(1),$(2))
$$($(1)_$(2)_dir)/eco/patch.stamp: $$($(1)_$(2)_compared) FORCE
	@$(stamp) $$@ $(1) -- $$($(1)_$(2)_compared) scripts/eco_patch.py
$$($(1)_$(2)_dir)/eco/patch.tcl: $$($(1)_$(2)_dir)/eco/patch.stamp
	python3 scripts/eco_patch.py --base $$($(1)_$(2)_start)/final.v --new $$($(1)_$(2)_dir)/synth.v \
	    --liberty $$(eco_liberty) $(call eco_blocks,$(1),$(2)) --prefix $(1) \
	    --patch $$@.part --report $$($(1)_$(2)_dir)/eco/patch.rpt
	mv $$@.part $$@

$(1)_$(2)_inputs := $$($(1)_$(2)_start)/final.odb $$($(1)_$(2)_start)/final.spef $$($(1)_$(2)_start)/scan_chains.txt
$$($(1)_$(2)_dir)/eco_place.stamp: $$($(1)_$(2)_dir)/eco/patch.tcl $$($(1)_$(2)_inputs) $$($(1)_$(2)_back) FORCE
	@$(stamp) $$@ -- $$< $$($(1)_$(2)_inputs) $$($(1)_$(2)_back)
$$($(1)_$(2)_dir)/eco_place.odb $$($(1)_$(2)_dir)/scan_chains.txt &: $$($(1)_$(2)_dir)/eco_place.stamp
	$$($(1)_$(2)_env) $$(call run_pnr,flow/eco_place.tcl,$$($(1)_$(2)_dir)/eco_place.log)

$$($(1)_$(2)_dir)/final.stamp: $$($(1)_$(2)_dir)/eco_place.odb FORCE
	@$(stamp) $$@ -- $$< $$($(1)_$(2)_back)
$$($(1)_$(2)_dir)/final.odb $$($(1)_$(2)_dir)/final.def $$($(1)_$(2)_dir)/final.v $$($(1)_$(2)_dir)/final.spef &: \
        $$($(1)_$(2)_dir)/final.stamp
	$$($(1)_$(2)_env) $$(call run_pnr,flow/eco_route.tcl,$$($(1)_$(2)_dir)/eco_route.log)

# Routed netlist against the revision's RTL
$(1)-$(2)-layout-equiv: $$($(1)_$(2)_dir)/final.v
ifeq ($(2),ptf_top)
	$$(call run_equiv_top,$$<,$$($(1)_$(2)_dir)/layout_equiv,$$($(1)_$(2)_rtl),$(abspath $(call eco_blocks,$(1),$(2))))
else
	$$(call run_equiv,$(2),$$<,$$($(1)_$(2)_dir)/layout_equiv,$$($(1)_$(2)_rtl))
endif
$(1)-layout-equiv: $(1)-$(2)-layout-equiv
endef

$(foreach revision,$(eco_placed),$(foreach level,$(eco_levels_$(revision)), \
    $(eval $(call eco_layout_rules,$(revision),$(level)))))

# --------------------------------------------------------------------------
# Partition GDS and views
# --------------------------------------------------------------------------

# $(call eco_partition_rules,REVISION,LEVEL)
define eco_partition_rules
$$($(1)_$(2)_dir)/final.gds: $$($(1)_$(2)_dir)/final.def flow/stream.py
	$$(call run_stream,$$<,$$@,$$($(1)_$(2)_dir)/stream.log)

$(1)-layout: $(foreach corner,$(view_corners),$$($(1)_$(2)_dir)/views/$(2)_$(corner).lib)
endef

# $(call eco_view_rule,REVISION,LEVEL,CORNER)
define eco_view_rule
$$($(1)_$(2)_dir)/views/$(3).stamp: $$($(1)_$(2)_dir)/final.odb FORCE
	@$(stamp) $$@ final -- $$< $$($(1)_$(2)_dir)/final.spef $$(wildcard constraints/$(2)/*.sdc) flow/views.tcl flow/lib/platform.tcl
$$($(1)_$(2)_dir)/views/$(2)_$(3).lib $$($(1)_$(2)_dir)/views/$(2)_$(3).clock \
        $(if $(filter SS,$(3)),$$($(1)_$(2)_dir)/views/$(2).lef $$($(1)_$(2)_dir)/views/$(2).v) &: \
        $$($(1)_$(2)_dir)/views/$(3).stamp
	LEVEL=$(2) BUILD_DIR=$$($(1)_$(2)_dir) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$$($(2)_sdc) VIEW_CORNER=$(3) VIEW_STAGE=final \
	    $$(call run_pnr,flow/views.tcl,$$($(1)_$(2)_dir)/views/$(3).log)
endef

$(foreach revision,$(eco_placed),$(foreach level,$(filter-out ptf_top,$(eco_levels_$(revision))), \
    $(eval $(call eco_partition_rules,$(revision),$(level))) \
    $(foreach corner,$(view_corners),$(eval $(call eco_view_rule,$(revision),$(level),$(corner))))))

# --------------------------------------------------------------------------
# Top GDS
# --------------------------------------------------------------------------

# As the base top's rule, with the revision's partitions
define eco_top_gds_rules
$(1)_block_gds  := $(foreach level,$(partitions),$(BUILD)/$(1)/$(level)/final.gds)
$(1)_block_lefs := $(foreach level,$(partitions),$(BUILD)/$(1)/$(level)/views/$(level).lef)

$$($(1)_ptf_top_dir)/final.gds: $$($(1)_ptf_top_dir)/final.def flow/top_stream.py $$($(1)_block_gds) $$($(1)_block_lefs)
	klayout -zz -r flow/top_stream.py -rd def_file=$$(abspath $$<) -rd gds_file=$$(abspath $$@) \
	    -rd tech=$(platform_dir)/KLayout/asap7.lyt -rd lef_files="$(stream_lefs) $$(abspath $$($(1)_block_lefs))" \
	    -rd cell_gds="$(stream_cells)" -rd block_gds="$$(abspath $$($(1)_block_gds))" -rd block_cells="$(partitions)" \
	    -rd allow_empty='fake.*' > $$($(1)_ptf_top_dir)/stream.log 2>&1 \
	    || { tail -20 $$($(1)_ptf_top_dir)/stream.log; exit 1; }
endef

$(foreach revision,$(eco_placed),$(eval $(call eco_top_gds_rules,$(revision))))

# --------------------------------------------------------------------------
# Sign-off inputs
# --------------------------------------------------------------------------

ECO_TARGETS += $(eco_placed:%=%-layout)

# The revision configurations in the order of their runs: each partition
# before the top that reads its report
ECO_SIGNOFF += ptf_merge_eco1 ptf_top_eco1 ptf_bank_eco2 ptf_top_eco2
