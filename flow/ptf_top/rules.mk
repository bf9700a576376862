# ==========================================================================
# rules.mk  ptf_top stages and partition views
# ==========================================================================

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------

# The views come from the routed partitions. A placed stage
# (VIEW_STAGE=4_place) lets the top start before they are routed.
VIEW_STAGE   ?= final
view_corners := SS TT FF
partitions   := ptf_bank ptf_merge

# $(call view_rules,LEVEL,CORNER)
define view_rules
$$($(1)_dir)/views/$(2).stamp: $$($(1)_dir)/$(VIEW_STAGE).odb FORCE
	@$(stamp) $$@ $(VIEW_STAGE) -- $$< $$(wildcard $$($(1)_dir)/$(VIEW_STAGE).spef) \
	    $$(wildcard $$(dir $$($(1)_sdc))*.sdc) flow/views.tcl flow/lib/platform.tcl
$$($(1)_dir)/views/$(1)_$(2).lib $$($(1)_dir)/views/$(1)_$(2).clock \
        $(if $(filter SS,$(2)),$$($(1)_dir)/views/$(1).lef $$($(1)_dir)/views/$(1).v) &: \
        $$($(1)_dir)/views/$(2).stamp
	$$($(1)_env) VIEW_CORNER=$(2) VIEW_STAGE=$(VIEW_STAGE) $$(call run_pnr,flow/views.tcl,$$($(1)_dir)/views/$(2).log)
endef

$(foreach level,$(partitions),$(foreach corner,$(view_corners),$(eval $(call view_rules,$(level),$(corner)))))

view_files := $(foreach level,$(partitions),$(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level).v \
                  $(foreach corner,$(view_corners),$(BUILD)/$(level)/views/$(level)_$(corner).lib \
                      $(BUILD)/$(level)/views/$(level)_$(corner).clock))
slow_views := $(foreach level,$(partitions),$(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level)_SS.lib)

.PHONY: views
views: $(view_files)

# --------------------------------------------------------------------------
# Top stages
# --------------------------------------------------------------------------

ptf_top_dir  := $(BUILD)/ptf_top
ptf_top_rtl  ?= $(rtl_common) $(sort $(wildcard rtl/top/*.sv))
ptf_top_sdc  ?= constraints/ptf_top/func.sdc
ptf_top_flow := $(flow_lib) $(sort $(wildcard flow/ptf_top/*.tcl)) $(slow_views)
ptf_top_env   = LEVEL=ptf_top BUILD_DIR=$(ptf_top_dir) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(ptf_top_sdc)

.PHONY: ptf_top-synth ptf_top-floorplan ptf_top-pdn ptf_top-global ptf_top-place ptf_top-picture
ptf_top-synth:     $(ptf_top_dir)/synth.v
ptf_top-floorplan: $(ptf_top_dir)/2_floorplan.odb
ptf_top-pdn:       $(ptf_top_dir)/3_pdn.odb
ptf_top-global:    $(ptf_top_dir)/4_1_global.odb
ptf_top-place:     $(ptf_top_dir)/4_place.odb
ptf_top-picture:   $(ptf_top_dir)/4_place.png

# The top reads the partitions as cells of their slow views.
$(ptf_top_dir)/synth.stamp: $(slow_views) FORCE
	@$(stamp) $@ ptf_top -- $(ptf_top_rtl) $(ptf_top_sdc) tools/synth_top.tcl flow/lib/platform.tcl $(slow_views)
$(ptf_top_dir)/synth.v: private synth_script := tools/synth_top.tcl
$(ptf_top_dir)/synth.v: private export SYNTH_VIEWS := $(filter %.lib,$(slow_views))
$(ptf_top_dir)/synth.v: $(ptf_top_dir)/synth.stamp
	@mkdir -p $(ptf_top_dir)/reports
	$(call run_synth,ptf_top,$(ptf_top_rtl),$(ptf_top_sdc),$(ptf_top_dir),)

.PHONY: ptf_top-groups
ptf_top-groups: $(ptf_top_dir)/$(or $(GROUP_STAGE),4_place).odb
	$(ptf_top_env) GROUP_STAGE=$(or $(GROUP_STAGE),4_place) GROUP_MARGIN_PS=$(or $(GROUP_MARGIN_PS),0) \
	    $(call run_pnr,scripts/path_groups.tcl,$(ptf_top_dir)/groups.log)
	@cat $(ptf_top_dir)/reports/$(or $(GROUP_STAGE),4_place).groups

$(ptf_top_dir)/2_floorplan.stamp: $(ptf_top_dir)/synth.v FORCE
	@$(stamp) $@ -- $< $(ptf_top_sdc) flow/top_floorplan.tcl $(ptf_top_flow)
$(ptf_top_dir)/2_floorplan.odb: $(ptf_top_dir)/2_floorplan.stamp
	$(ptf_top_env) $(call run_pnr,flow/top_floorplan.tcl,$(ptf_top_dir)/2_floorplan.log)

$(ptf_top_dir)/3_pdn.stamp: $(ptf_top_dir)/2_floorplan.odb FORCE
	@$(stamp) $@ -- $< flow/top_pdn.tcl $(ptf_top_flow)
$(ptf_top_dir)/3_pdn.odb: $(ptf_top_dir)/3_pdn.stamp
	$(ptf_top_env) $(call run_pnr,flow/top_pdn.tcl,$(ptf_top_dir)/3_pdn.log)

$(ptf_top_dir)/4_1_global.stamp: $(ptf_top_dir)/3_pdn.odb FORCE
	@$(stamp) $@ -- $< $(ptf_top_sdc) flow/top_global_place.tcl $(ptf_top_flow)
# Global placement also stitches the scan chains and writes their list.
$(ptf_top_dir)/4_1_global.odb $(ptf_top_dir)/scan_chains.txt &: $(ptf_top_dir)/4_1_global.stamp
	$(ptf_top_env) $(call run_pnr,flow/top_global_place.tcl,$(ptf_top_dir)/4_1_global.log)

# Repair and detailed placement are the partitions' own stage script.
$(ptf_top_dir)/4_place.stamp: $(ptf_top_dir)/4_1_global.odb FORCE
	@$(stamp) $@ -- $< $(ptf_top_sdc) flow/place.tcl $(ptf_top_flow)
$(ptf_top_dir)/4_place.odb: $(ptf_top_dir)/4_place.stamp
	$(ptf_top_env) $(call run_pnr,flow/place.tcl,$(ptf_top_dir)/4_place.log)

# --------------------------------------------------------------------------
# Top back end
# --------------------------------------------------------------------------

# The stages after placement time every corner, so they read all views.
ptf_top_sdcs := $(sort $(wildcard $(dir $(ptf_top_sdc))*.sdc))
ptf_top_back := $(ptf_top_sdcs) $(flow_lib) $(back_lib) $(sort $(wildcard flow/ptf_top/*.tcl)) \
                $(filter %.lef %.lib %.clock,$(view_files)) $(TOP_PNR_HOOK)

.PHONY: ptf_top-cts ptf_top-global-route ptf_top-route ptf_top-final ptf_top-gds ptf_top-final-picture
ptf_top-cts:          $(ptf_top_dir)/5_cts.odb
ptf_top-global-route: $(ptf_top_dir)/6_1_global_route.odb
ptf_top-route:        $(ptf_top_dir)/6_route.odb
ptf_top-final:        $(ptf_top_dir)/final.odb
ptf_top-gds:          $(ptf_top_dir)/final.gds
ptf_top-final-picture: $(ptf_top_dir)/final.png

$(ptf_top_dir)/5_cts.stamp: $(ptf_top_dir)/4_place.odb $(ptf_top_back) FORCE
	@$(stamp) $@ $(CTS_ARGS) -- $< flow/top_cts.tcl $(ptf_top_back)
$(ptf_top_dir)/5_cts.odb: $(ptf_top_dir)/5_cts.stamp
	$(ptf_top_env) $(call run_pnr,flow/top_cts.tcl,$(ptf_top_dir)/5_cts.log)

$(ptf_top_dir)/6_1_global_route.stamp: $(ptf_top_dir)/5_cts.odb $(ptf_top_back) FORCE
	@$(stamp) $@ -- $< flow/top_global_route.tcl $(ptf_top_back)
$(ptf_top_dir)/6_1_global_route.odb: $(ptf_top_dir)/6_1_global_route.stamp
	$(ptf_top_env) $(call run_pnr,flow/top_global_route.tcl,$(ptf_top_dir)/6_1_global_route.log)

$(ptf_top_dir)/6_route.stamp: $(ptf_top_dir)/6_1_global_route.odb $(ptf_top_back) FORCE
	@$(stamp) $@ -- $< flow/top_route.tcl $(ptf_top_back)
$(ptf_top_dir)/6_route.odb: $(ptf_top_dir)/6_route.stamp
	$(ptf_top_env) $(call run_pnr,flow/top_route.tcl,$(ptf_top_dir)/6_route.log)

# The final database and DEF are written before extraction, which drops
# the router's patches.
$(ptf_top_dir)/final.stamp: $(ptf_top_dir)/6_route.odb $(ptf_top_back) FORCE
	@$(stamp) $@ -- $< flow/top_finish.tcl $(ptf_top_back)
$(ptf_top_dir)/final.odb $(ptf_top_dir)/final.def $(ptf_top_dir)/final.v $(ptf_top_dir)/final.spef &: \
        $(ptf_top_dir)/final.stamp
	$(ptf_top_env) $(call run_pnr,flow/top_finish.tcl,$(ptf_top_dir)/final.log)

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The partitions are merged from their own GDS, and their abstracts place
# them. The reader takes LEF paths from the DEF's folder, so the tool gets
# absolute paths. The prerequisites keep make's own names, or make would not
# rebuild a partition's GDS that is older than its layout.
block_gds      := $(foreach level,$(partitions),$(BUILD)/$(level)/final.gds)
top_block_lefs := $(foreach level,$(partitions),$(BUILD)/$(level)/views/$(level).lef)

$(ptf_top_dir)/final.gds: $(ptf_top_dir)/final.def flow/top_stream.py $(block_gds) $(top_block_lefs)
	klayout -zz -r flow/top_stream.py -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) \
	    -rd tech=$(platform_dir)/KLayout/asap7.lyt -rd lef_files="$(stream_lefs) $(abspath $(top_block_lefs))" \
	    -rd cell_gds="$(stream_cells)" -rd block_gds="$(abspath $(block_gds))" -rd block_cells="$(partitions)" \
	    -rd allow_empty='fake.*' > $(ptf_top_dir)/stream.log 2>&1 \
	    || { tail -20 $(ptf_top_dir)/stream.log; exit 1; }
	@cat $(ptf_top_dir)/stream.log

$(ptf_top_dir)/final.png: $(ptf_top_dir)/final.def flow/top_route_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(ptf_top_dir) PICTURE_DEF=$< \
	PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 openroad -exit -no_splash -no_init flow/top_route_picture.tcl \
	    > $(ptf_top_dir)/final_picture.log 2>&1 || { tail -20 $(ptf_top_dir)/final_picture.log; exit 1; }

$(ptf_top_dir)/4_place.png: $(ptf_top_dir)/4_place.odb flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow BUILD_DIR=$(ptf_top_dir) PICTURE_DEF=$(ptf_top_dir)/4_place.def \
	PICTURE_FILE=$@ PICTURE_RESOLUTION=0.25 openroad -exit -no_splash -no_init flow/top_picture.tcl \
	    > $(ptf_top_dir)/picture.log 2>&1 || { tail -20 $(ptf_top_dir)/picture.log; exit 1; }

clean: clean-ptf_top
.PHONY: clean-ptf_top
clean-ptf_top:
	rm -rf $(ptf_top_dir) $(foreach level,$(partitions),$(BUILD)/$(level)/views)
