# ==========================================================================
# eco.mk  Revision sources, synthesis and equivalence
# ==========================================================================

# fix1 changes the merge alone, and the base ships with it; its top is the
# base top with the new merge. eco1 starts from fix1 and changes the merge
# and the top. eco2 starts from eco1 and changes the bank and the top. eco3
# starts from eco2 and changes the bank alone, by metal; its top is eco2's
# with the new bank. The base tree stays as it is, and each revision is a
# patched copy of it.
eco_revisions   := fix1 eco1 eco2 eco3
eco_parent_eco1 := fix1
eco_parent_eco2 := eco1
eco_parent_eco3 := eco2
eco_levels_fix1 := ptf_merge
eco_levels_eco1 := ptf_merge ptf_top
eco_levels_eco2 := ptf_bank ptf_top
eco_levels_eco3 := ptf_bank ptf_top
eco_sources     := rtl tb models designs design.json

eco_source_files := $(sort $(shell find $(filter-out design.json,$(eco_sources)) -type f)) design.json

.PHONY: eco clean-eco
eco: $(eco_revisions:%=%-equiv)

# --------------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------------

# $(call apply_patches,DIR,PATCHES,LIST) applies in name order. A hunk that
# needs fuzz fails like a reject, so a patch that drifts from its tree stops
# here.
apply_patches = for file in $(2); do \
                    echo "$$file" >> $(3); \
                    patch -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$file \
                        >> $(dir $(1))patch.log 2>&1 || { tail -20 $(dir $(1))patch.log; exit 1; }; \
                done

# $(call eco_source_rules,REVISION). The list of applied patches is written
# last and stands for the whole copy. The patches are eco/REVISION/*.patch
# unless patch_dir_REVISION names another folder.
define eco_source_rules
$(1)_dir     := $(BUILD)/$(1)
$(1)_src     := $(BUILD)/$(1)/src
$(1)_patches := $(sort $(wildcard $(or $(patch_dir_$(1)),eco/$(1))/*.patch))
$(1)_applied := $(BUILD)/$(1)/patches.txt

.PHONY: $(1)-src $(1)-designs $(1)-synth $(1)-equiv
$(1)-src: $$($(1)_applied)

$$($(1)_dir)/src.stamp: $(if $(eco_parent_$(1)),$(BUILD)/$(eco_parent_$(1))/src.stamp) FORCE
	@$(stamp) $$@ $(1) -- $$($(1)_patches) \
	    $(if $(eco_parent_$(1)),$(BUILD)/$(eco_parent_$(1))/src.stamp,$(eco_source_files))

$$($(1)_applied): $$($(1)_dir)/src.stamp $(if $(eco_parent_$(1)),$(BUILD)/$(eco_parent_$(1))/patches.txt)
	rm -rf $$@ $$($(1)_src) $$($(1)_dir)/patch.log
	mkdir -p $$($(1)_src)
	$(if $(eco_parent_$(1)),cp -r $(BUILD)/$(eco_parent_$(1))/src/. $$($(1)_src)/,cp -r $(eco_sources) $$($(1)_src)/)
	$(if $(eco_parent_$(1)),cp $(BUILD)/$(eco_parent_$(1))/patches.txt $$@.part,: > $$@.part)
	@$$(call apply_patches,$$($(1)_src),$$($(1)_patches),$$@.part)
	mv $$@.part $$@
endef

$(foreach revision,$(eco_revisions),$(eval $(call eco_source_rules,$(revision))))

# --------------------------------------------------------------------------
# Design files
# --------------------------------------------------------------------------

# The revisions' design files are generated from the patched copy's own, with
# every source, bench and model path moved into the copy. Paths stay relative
# to the repository's root, as the sign-off configurations expect.
define eco_design_program
import json, sys
source, target, prefix = sys.argv[1:4]
moved = ("rtl/", "tb/", "models/")
def move(value):
    if isinstance(value, dict):
        return {key: move(item) for key, item in value.items()}
    if isinstance(value, list):
        return [move(item) for item in value]
    if isinstance(value, str) and value.startswith(moved):
        return prefix + "/" + value
    return value
with open(source) as file:
    design = json.load(file)
design = move(design)
# A speed grade also names the period of clk and its own constraints folder
if len(sys.argv) > 4:
    period, constraints = sys.argv[4:6]
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit("eco design: no single clock clk in " + source)
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    design["flow"]["sdc"] = [constraints + "/" + sdc[len("constraints/"):] for sdc in design["flow"]["sdc"]]
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
endef
export eco_design_program

# $(call eco_design_file,REVISION,LEVEL)
eco_design_file = $(BUILD)/$(1)/$(if $(filter ptf_top,$(2)),design.json,designs/$(2).json)
eco_design_base = $(if $(filter ptf_top,$(1)),design.json,designs/$(1).json)

# $(call eco_design_rules,REVISION,LEVEL)
define eco_design_rules
$(call eco_design_file,$(1),$(2)): $$($(1)_applied)
	@mkdir -p $$(@D)
	python3 -c "$$$$eco_design_program" $$($(1)_src)/$(call eco_design_base,$(2)) $$@ $$($(1)_src)

$(1)-designs: $(call eco_design_file,$(1),$(2))
endef

$(foreach revision,$(eco_revisions),$(foreach level,$(eco_levels_$(revision)), \
    $(eval $(call eco_design_rules,$(revision),$(level)))))

# The fix1 top keeps the base RTL, and its bench is the patched one.
$(eval $(call eco_design_rules,fix1,ptf_top))

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# Synthesis of a changed level reads the patched copy with the base script,
# constraints and settings. The partitions keep their ports in both
# revisions, so the top reads the base partitions' slow views.
eco_top_views ?= $(slow_views)

# $(call eco_synth_rules,REVISION,LEVEL)
define eco_synth_rules
$(1)_$(2)_dir := $(BUILD)/$(1)/$(2)
$(1)_$(2)_rtl ?= $$(addprefix $$($(1)_src)/,$$($(2)_rtl))

.PHONY: $(1)-$(2)-synth $(1)-$(2)-equiv
$(1)-$(2)-synth: $$($(1)_$(2)_dir)/synth.v
$(1)-synth: $(1)-$(2)-synth

ifeq ($(2),ptf_top)
$$($(1)_$(2)_dir)/synth.stamp: $$($(1)_applied) $(eco_top_views) FORCE
	@$(stamp) $$@ $(2) -- $$($(1)_$(2)_rtl) $$(ptf_top_sdc) tools/synth_top.tcl flow/lib/platform.tcl $(eco_top_views)
$$($(1)_$(2)_dir)/synth.v: private synth_script := tools/synth_top.tcl
$$($(1)_$(2)_dir)/synth.v: private export SYNTH_VIEWS := $(filter %.lib,$(eco_top_views))
$$($(1)_$(2)_dir)/synth.v: $$($(1)_$(2)_dir)/synth.stamp
	@mkdir -p $$(@D)/reports
	$$(call run_synth,$(2),$$($(1)_$(2)_rtl),$$(ptf_top_sdc),$$($(1)_$(2)_dir),)
else
$$($(1)_$(2)_dir)/synth.stamp: $$($(1)_applied) FORCE
	@$(stamp) $$@ $(2) $$($(2)_defines) -- $$($(1)_$(2)_rtl) $$($(2)_sdcs) $(synth_script) flow/lib/platform.tcl
$$($(1)_$(2)_dir)/synth.v: $$($(1)_$(2)_dir)/synth.stamp
	@mkdir -p $$(@D)/reports
	$$(call run_synth,$(2),$$($(1)_$(2)_rtl),$$($(2)_sdc),$$($(1)_$(2)_dir),$$($(2)_defines))
endif

# Patched RTL against its own netlist
$(1)-$(2)-equiv: $$($(1)_$(2)_dir)/synth.v
ifeq ($(2),ptf_top)
	$$(call run_equiv_top,$$<,$$($(1)_$(2)_dir)/equiv,$$($(1)_$(2)_rtl),$(eco_top_views))
else
	$$(call run_equiv,$(2),$$<,$$($(1)_$(2)_dir)/equiv,$$($(1)_$(2)_rtl))
endif
$(1)-equiv: $(1)-$(2)-equiv
endef

$(foreach revision,$(eco_revisions),$(foreach level,$(eco_levels_$(revision)), \
    $(eval $(call eco_synth_rules,$(revision),$(level)))))

# --------------------------------------------------------------------------
# Sign-off inputs and cleaning
# --------------------------------------------------------------------------

ECO_TARGETS += $(foreach revision,$(eco_revisions),$(foreach level,$(eco_levels_$(revision)), \
                   $(call eco_design_file,$(revision),$(level)) $(BUILD)/$(revision)/$(level)/synth.v))

clean: clean-eco
clean-eco:
	rm -rf $(eco_revisions:%=$(BUILD)/%)
