# ==========================================================================
# Makefile  Llanrwst-PTF partition implementation flow
# ==========================================================================

include tools/tools.mk

LEVELS  := ptf_bank ptf_merge
BUILD   := build
THREADS ?= 8

export FLOW_HOME

rtl_common    := rtl/ptf_pkg.sv $(sort $(wildcard rtl/common/*.sv))
ptf_bank_rtl  ?= $(rtl_common) $(sort $(wildcard rtl/bank/*.sv))
ptf_merge_rtl ?= $(rtl_common) $(sort $(wildcard rtl/merge/*.sv))
ptf_bank_sdc  ?= constraints/ptf_bank/func.sdc
ptf_merge_sdc ?= constraints/ptf_merge/func.sdc
ptf_bank_defines  ?=
ptf_merge_defines ?=

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The SRAM abstracts have no layout in the platform and stay empty cells.
platform_dir := $(FLOW_HOME)/platforms/asap7
stream_lefs  := $(platform_dir)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,R L SL,$(platform_dir)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                $(platform_dir)/lef/fakeregfile_64x64.lef $(platform_dir)/lef/fakeram_256x64.lef
stream_cells := $(foreach flavour,R L SL,$(platform_dir)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# $(call run_stream,DEF,GDS,LOG)
run_stream = klayout -zz -r flow/stream.py -rd def_file=$(1) -rd gds_file=$(2) \
                 -rd tech=$(platform_dir)/KLayout/asap7.lyt -rd lef_files="$(stream_lefs)" \
                 -rd cell_gds="$(stream_cells)" -rd allow_empty='fake.*' > $(3) 2>&1 \
             || { tail -20 $(3); exit 1; }

# Placement stages do not read the libraries of the later stages
back_lib := flow/lib/corners.tcl flow/lib/clock.tcl flow/lib/route.tcl
# A speed grade's sub-make names its own settings in GRADE_FLOW (empty here)
GRADE_FLOW ?=
flow_lib := $(filter-out $(back_lib),$(sort $(wildcard flow/lib/*.tcl))) $(GRADE_FLOW)
stamp    := scripts/stamp.sh

.PHONY: all place floorplan route gds ci-flow clean FORCE
all: place
place:     $(LEVELS:%=%-place)
floorplan: $(LEVELS:%=%-floorplan)
route:     $(LEVELS:%=%-final)
gds:       $(LEVELS:%=%-gds)

# --------------------------------------------------------------------------
# Stages of one level
# --------------------------------------------------------------------------

# Each stage has a stamp of its inputs' content. The stamp is remade on
# every call but rewritten only on a change, and the stage depends on it.
define level_rules
$(1)_dir    := $(BUILD)/$(1)
$(1)_block  := $(filter-out flow/$(1)/clock.tcl,$(sort $(wildcard flow/$(1)/*.tcl)))
$(1)_back   := $$($(1)_block) flow/$(1)/clock.tcl $(flow_lib) $(back_lib)
$(1)_sdcs    = $$(sort $$(wildcard $$(dir $$($(1)_sdc))*.sdc))
$(1)_env     = LEVEL=$(1) BUILD_DIR=$$($(1)_dir) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$$($(1)_sdc)

.PHONY: $(1)-synth $(1)-size $(1)-floorplan $(1)-pdn $(1)-global $(1)-place $(1)-picture $(1)-check $(1)-groups
.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-final $(1)-gds $(1)-final-picture
$(1)-synth:     $$($(1)_dir)/synth.v
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn:       $$($(1)_dir)/3_pdn.odb
$(1)-global:    $$($(1)_dir)/4_1_global.odb
$(1)-place:     $$($(1)_dir)/4_place.odb
$(1)-picture:   $$($(1)_dir)/4_place.png
$(1)-cts:       $$($(1)_dir)/5_cts.odb
$(1)-global-route: $$($(1)_dir)/6_1_global_route.odb
$(1)-route:     $$($(1)_dir)/6_route.odb
$(1)-final:     $$($(1)_dir)/final.odb
$(1)-gds:       $$($(1)_dir)/final.gds
$(1)-final-picture: $$($(1)_dir)/final.png

$(1)-size: $$($(1)_dir)/synth.v
	$$($(1)_env) $$(call run_pnr,flow/size_core.tcl,$$($(1)_dir)/size.log)
	@grep -E '^(Cells|Core)' $$($(1)_dir)/size.log

# Setup endpoints of a stage by path group, 4_place by default
$(1)-groups: $$($(1)_dir)/$$(or $$(GROUP_STAGE),4_place).odb
	$$($(1)_env) GROUP_STAGE=$$(or $$(GROUP_STAGE),4_place) GROUP_MARGIN_PS=$$(or $$(GROUP_MARGIN_PS),0) \
	    $$(call run_pnr,scripts/path_groups.tcl,$$($(1)_dir)/groups.log)
	@cat $$($(1)_dir)/reports/$$(or $$(GROUP_STAGE),4_place).groups

# CHECK_STAGE names the database, 4_place by default
$(1)-check: $$($(1)_dir)/$$(or $$(CHECK_STAGE),4_place).odb
	$$($(1)_env) CHECK_STAGE=$$(or $$(CHECK_STAGE),4_place) \
	    $$(call run_check,scripts/check_flow.tcl,$$($(1)_dir)/check.log)

$$($(1)_dir)/synth.stamp: FORCE
	@$(stamp) $$@ $(1) $$($(1)_defines) -- $$($(1)_rtl) $$($(1)_sdcs) $(synth_script) flow/lib/platform.tcl
$$($(1)_dir)/synth.v: $$($(1)_dir)/synth.stamp
	@mkdir -p $$($(1)_dir)/reports
	$$(call run_synth,$(1),$$($(1)_rtl),$$($(1)_sdc),$$($(1)_dir),$$($(1)_defines))

$$($(1)_dir)/2_floorplan.stamp: $$($(1)_dir)/synth.v FORCE
	@$(stamp) $$@ -- $$< $$($(1)_sdcs) flow/floorplan.tcl $(flow_lib) $$($(1)_block)
$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/2_floorplan.stamp
	$$($(1)_env) $$(call run_pnr,flow/floorplan.tcl,$$($(1)_dir)/2_floorplan.log)

$$($(1)_dir)/3_pdn.stamp: $$($(1)_dir)/2_floorplan.odb FORCE
	@$(stamp) $$@ -- $$< flow/pdn.tcl $(flow_lib) $$($(1)_block)
$$($(1)_dir)/3_pdn.odb: $$($(1)_dir)/3_pdn.stamp
	$$($(1)_env) $$(call run_pnr,flow/pdn.tcl,$$($(1)_dir)/3_pdn.log)

$$($(1)_dir)/4_1_global.stamp: $$($(1)_dir)/3_pdn.odb FORCE
	@$(stamp) $$@ -- $$< $$($(1)_sdcs) flow/global_place.tcl $(flow_lib) $$($(1)_block)
# Global placement also stitches the scan chains and writes their list.
$$($(1)_dir)/4_1_global.odb $$($(1)_dir)/scan_chains.txt &: $$($(1)_dir)/4_1_global.stamp
	$$($(1)_env) $$(call run_pnr,flow/global_place.tcl,$$($(1)_dir)/4_1_global.log)

$$($(1)_dir)/4_place.stamp: $$($(1)_dir)/4_1_global.odb FORCE
	@$(stamp) $$@ -- $$< $$($(1)_sdcs) flow/place.tcl $(flow_lib) $$($(1)_block)
$$($(1)_dir)/4_place.odb: $$($(1)_dir)/4_place.stamp
	$$($(1)_env) $$(call run_pnr,flow/place.tcl,$$($(1)_dir)/4_place.log)

$$($(1)_dir)/5_cts.stamp: $$($(1)_dir)/4_place.odb FORCE
	@$(stamp) $$@ $(CTS_ARGS) -- $$< $$($(1)_sdcs) flow/cts.tcl $$($(1)_back)
$$($(1)_dir)/5_cts.odb: $$($(1)_dir)/5_cts.stamp
	$$($(1)_env) $$(call run_pnr,flow/cts.tcl,$$($(1)_dir)/5_cts.log)

$$($(1)_dir)/6_1_global_route.stamp: $$($(1)_dir)/5_cts.odb FORCE
	@$(stamp) $$@ -- $$< $$($(1)_sdcs) flow/global_route.tcl $$($(1)_back)
$$($(1)_dir)/6_1_global_route.odb: $$($(1)_dir)/6_1_global_route.stamp
	$$($(1)_env) $$(call run_pnr,flow/global_route.tcl,$$($(1)_dir)/6_1_global_route.log)

$$($(1)_dir)/6_route.stamp: $$($(1)_dir)/6_1_global_route.odb FORCE
	@$(stamp) $$@ -- $$< flow/route.tcl $$($(1)_back)
$$($(1)_dir)/6_route.odb: $$($(1)_dir)/6_route.stamp
	$$($(1)_env) $$(call run_pnr,flow/route.tcl,$$($(1)_dir)/6_route.log)

# The final database and DEF are written before extraction, which drops
# the router's patches. The netlist and parasitics, which the late changes
# start from, come from the same step.
$$($(1)_dir)/final.stamp: $$($(1)_dir)/6_route.odb FORCE
	@$(stamp) $$@ -- $$< $$($(1)_sdcs) flow/finish.tcl $$($(1)_back)
$$($(1)_dir)/final.odb $$($(1)_dir)/final.def $$($(1)_dir)/final.v $$($(1)_dir)/final.spef &: \
        $$($(1)_dir)/final.stamp
	$$($(1)_env) $$(call run_pnr,flow/finish.tcl,$$($(1)_dir)/final.log)

$$($(1)_dir)/final.gds: $$($(1)_dir)/final.def flow/stream.py
	$$(call run_stream,$$<,$$@,$$($(1)_dir)/stream.log)

$$($(1)_dir)/final.png: $$($(1)_dir)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow PICTURE_DEF=$$< \
	PICTURE_FILE=$$@ PICTURE_RESOLUTION=0.25 openroad -exit -no_splash -no_init flow/picture.tcl \
	    > $$($(1)_dir)/final_picture.log 2>&1 || { tail -20 $$($(1)_dir)/final_picture.log; exit 1; }

$$($(1)_dir)/4_place.png: $$($(1)_dir)/4_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow PICTURE_DEF=$$($(1)_dir)/4_place.def \
	PICTURE_FILE=$$@ PICTURE_RESOLUTION=0.25 openroad -exit -no_splash -no_init flow/picture.tcl \
	    > $$($(1)_dir)/picture.log 2>&1 || { tail -20 $$($(1)_dir)/picture.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The bank through global placement, its constraint, macro, supply, floorplan
# and scan checks, and the placed netlist proved equal to the RTL
ci-flow:
	$(MAKE) ptf_bank-check CHECK_STAGE=4_1_global
	$(call run_equiv,ptf_bank,$(ptf_bank_dir)/4_1_global.v,$(ptf_bank_dir)/equiv,$(ptf_bank_rtl))

FORCE:

clean:
	rm -rf $(LEVELS:%=$(BUILD)/%)

include flow/ptf_top/rules.mk
include scripts/signoff.mk
include scripts/ci.mk
include scripts/handoff.mk
include scripts/eco.mk
include scripts/eco_layout.mk
include scripts/eco3.mk
ifndef GRADE_SUBMAKE
include scripts/grade.mk
include scripts/holdoff.mk
endif
