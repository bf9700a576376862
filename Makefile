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

flow_lib := $(sort $(wildcard flow/lib/*.tcl))
stamp    := scripts/stamp.sh

.PHONY: all place floorplan ci-flow clean FORCE
all: place
place:     $(LEVELS:%=%-place)
floorplan: $(LEVELS:%=%-floorplan)

# --------------------------------------------------------------------------
# Stages of one level
# --------------------------------------------------------------------------

# Each stage has a stamp of its inputs' content. The stamp is remade on
# every call but rewritten only on a change, and the stage depends on it.
define level_rules
$(1)_dir    := $(BUILD)/$(1)
$(1)_block  := $(sort $(wildcard flow/$(1)/*.tcl))
$(1)_sdcs    = $$(sort $$(wildcard $$(dir $$($(1)_sdc))*.sdc))
$(1)_env     = LEVEL=$(1) BUILD_DIR=$$($(1)_dir) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$$($(1)_sdc)

.PHONY: $(1)-synth $(1)-size $(1)-floorplan $(1)-pdn $(1)-global $(1)-place $(1)-picture $(1)-check
$(1)-synth:     $$($(1)_dir)/synth.v
$(1)-floorplan: $$($(1)_dir)/2_floorplan.odb
$(1)-pdn:       $$($(1)_dir)/3_pdn.odb
$(1)-global:    $$($(1)_dir)/4_1_global.odb
$(1)-place:     $$($(1)_dir)/4_place.odb
$(1)-picture:   $$($(1)_dir)/4_place.png

$(1)-size: $$($(1)_dir)/synth.v
	$$($(1)_env) $$(call run_pnr,flow/size_core.tcl,$$($(1)_dir)/size.log)
	@grep -E '^(Cells|Core)' $$($(1)_dir)/size.log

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
$$($(1)_dir)/4_1_global.odb: $$($(1)_dir)/4_1_global.stamp
	$$($(1)_env) $$(call run_pnr,flow/global_place.tcl,$$($(1)_dir)/4_1_global.log)

$$($(1)_dir)/4_place.stamp: $$($(1)_dir)/4_1_global.odb FORCE
	@$(stamp) $$@ -- $$< $$($(1)_sdcs) flow/place.tcl $(flow_lib) $$($(1)_block)
$$($(1)_dir)/4_place.odb: $$($(1)_dir)/4_place.stamp
	$$($(1)_env) $$(call run_pnr,flow/place.tcl,$$($(1)_dir)/4_place.log)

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
