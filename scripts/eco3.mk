# ==========================================================================
# eco3.mk  Metal-only threshold limit on the eco2 bank
# ==========================================================================

# The bank is changed on its routed eco2 database by the spare gates and
# the metal layers alone. The merge and the top are eco2's, and the top's
# GDS is merged again with the new bank.
eco3_start := $(BUILD)/eco2
eco_start_eco3 := $(eco3_start)

$(eval $(call eco_kept_rules,eco3,ptf_merge))

eco3_top_files := final.odb final.def final.v final.spef scan_chains.txt
$(eco3_top_files:%=$(BUILD)/eco3/ptf_top/%): $(BUILD)/eco3/ptf_top/%: $(eco3_start)/ptf_top/%
	@mkdir -p $(@D)
	cp $< $@

# --------------------------------------------------------------------------
# Bank
# --------------------------------------------------------------------------

eco3_bank_dir    := $(BUILD)/eco3/ptf_bank
eco3_bank_inputs := $(eco3_start)/ptf_bank/final.odb $(eco3_start)/ptf_bank/final.spef
eco3_bank_flow   := flow/eco/ptf_bank_eco3.tcl flow/eco/patch.tcl flow/eco/report.tcl \
                    $(sort $(wildcard constraints/ptf_bank/*.sdc)) $(sort $(wildcard flow/ptf_bank/*.tcl)) \
                    $(flow_lib) $(back_lib)

.PHONY: eco3-ptf_bank-final eco3-metal-check eco3-metal-check-bad-input
eco3-ptf_bank-final: $(eco3_bank_dir)/final.odb

$(eco3_bank_dir)/final.stamp: $(eco3_bank_inputs) $(eco3_bank_flow) FORCE
	@mkdir -p $(@D)
	@$(stamp) $@ -- $(eco3_bank_inputs) $(eco3_bank_flow)
$(eco3_bank_dir)/final.odb $(eco3_bank_dir)/final.def $(eco3_bank_dir)/final.v $(eco3_bank_dir)/final.spef &: \
        $(eco3_bank_dir)/final.stamp
	LEVEL=ptf_bank BUILD_DIR=$(eco3_bank_dir) FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(ptf_bank_sdc) \
	    ECO_BASE=$(eco3_start)/ptf_bank $(call run_pnr,flow/eco/ptf_bank_eco3.tcl,$(eco3_bank_dir)/eco_route.log)

$(eco3_bank_dir)/scan_chains.txt: $(eco3_start)/ptf_bank/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(eval $(call eco_partition_rules,eco3,ptf_bank))
$(foreach corner,$(view_corners),$(eval $(call eco_view_rule,eco3,ptf_bank,$(corner))))
$(eval $(call eco_top_gds_rules,eco3))

.PHONY: eco3-layout eco3-layout-equiv
eco3-layout: $(eco3_bank_dir)/final.gds $(eco3_bank_dir)/scan_chains.txt $(BUILD)/eco3/ptf_top/final.gds \
             $(eco3_top_files:%=$(BUILD)/eco3/ptf_top/%) $(eco3_bank_dir)/metal_only.txt \
             $(BUILD)/eco3/ptf_top/metal_only.txt

# Routed netlist against the eco3 RTL
eco3-layout-equiv: $(eco3_bank_dir)/final.v
	$(call run_equiv,ptf_bank,$<,$(eco3_bank_dir)/layout_equiv,$(eco3_ptf_bank_rtl))

# --------------------------------------------------------------------------
# Metal-only check
# --------------------------------------------------------------------------

# The two banks' components and every GDS layer below the first metal must
# be equal. The bad-input run plants a moved cell and a changed base-layer
# shape, and must see the check fail on each.
eco3_layer_map    ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
eco3_metal_inputs := $(eco3_start)/ptf_bank/final.def $(eco3_bank_dir)/final.def \
                     $(eco3_start)/ptf_bank/final.gds $(eco3_bank_dir)/final.gds
$(eco3_bank_dir)/metal_only.txt: $(eco3_metal_inputs) scripts/metal_only.py
	python3 scripts/metal_only.py --layermap $(eco3_layer_map) \
	    --before-def $(word 1,$(eco3_metal_inputs)) --after-def $(word 2,$(eco3_metal_inputs)) \
	    --before-gds $(word 3,$(eco3_metal_inputs)) --after-gds $(word 4,$(eco3_metal_inputs)) \
	    --report $@.part
	mv $@.part $@

eco3-metal-check: $(eco3_bank_dir)/metal_only.txt
	@cat $<

# The top's DEF is eco2's, and its GDS differs from eco2's only inside the
# banks, in their metal.
eco3_top_inputs := $(eco3_start)/ptf_top/final.def $(BUILD)/eco3/ptf_top/final.def \
                   $(eco3_start)/ptf_top/final.gds $(BUILD)/eco3/ptf_top/final.gds
$(BUILD)/eco3/ptf_top/metal_only.txt: $(eco3_top_inputs) scripts/metal_only.py
	python3 scripts/metal_only.py --layermap $(eco3_layer_map) \
	    --before-def $(word 1,$(eco3_top_inputs)) --after-def $(word 2,$(eco3_top_inputs)) \
	    --before-gds $(word 3,$(eco3_top_inputs)) --after-gds $(word 4,$(eco3_top_inputs)) \
	    --report $@.part
	mv $@.part $@

.PHONY: eco3-top-check
eco3-top-check: $(BUILD)/eco3/ptf_top/metal_only.txt
	@cat $<

eco3-metal-check-bad-input: $(eco3_metal_inputs) scripts/metal_only.py
	scripts/metal_only_bad_input.sh $(eco3_layer_map) $(eco3_metal_inputs) $(BUILD)/eco3/metal_bad_input

# --------------------------------------------------------------------------
# Sign-off inputs
# --------------------------------------------------------------------------

ECO_TARGETS += eco3-layout
ECO_SIGNOFF += ptf_bank_eco3 ptf_top_eco3
