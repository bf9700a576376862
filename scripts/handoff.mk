# ==========================================================================
# handoff.mk  Views of each revision's routed top for the integrator
# ==========================================================================

# The top's SDC sources the sign-off helper for its port delays, so a copy
# goes beside the mode files.
sdc_helper        := /opt/signoff/sdc.tcl

handoff_root      := $(BUILD)/handoff
handoff_revisions := base eco1 eco2 eco3 fast
handoff_corners   := SS TT FF
handoff_sdcs      := $(sort $(wildcard constraints/ptf_top/*.sdc))
handoff_script    := flow/handoff.tcl flow/lib/platform.tcl $(sdc_helper)

handoff_files     := ptf_top.gds ptf_top.lef ptf_top.v ptf_top.spef \
                     $(handoff_corners:%=ptf_top_%.lib) \
                     $(addprefix sdc/,$(notdir $(handoff_sdcs) $(sdc_helper)))

.PHONY: handoff handoff-as-built handoff-check handoff-bad-input

# --------------------------------------------------------------------------
# Revisions
# --------------------------------------------------------------------------

# The revisions' level folders are those that their own checks read
# (signoff.mk), so that the hand-off and the checks cannot part.
# The base ships with fix1.
level_folder_base_ptf_bank  := $(level_folder_fix1_ptf_bank)
level_folder_base_ptf_merge := $(level_folder_fix1_ptf_merge)
level_folder_base_ptf_top   := $(level_folder_fix1_ptf_top)

# $(call handoff_level,REVISION,LEVEL)
handoff_level = $(BUILD)/$(or $(level_folder_$(1)_$(2)),$(error no folder of $(2) in revision $(1)))

# The ports are read from each revision's own RTL top. A revision's patched
# copy is made by eco.mk, and its list of applied patches stands for it.
handoff_rtl_base     := rtl/top/ptf_top.sv
handoff_rtl_eco1     := $(BUILD)/eco1/src/rtl/top/ptf_top.sv
handoff_rtl_eco2     := $(BUILD)/eco2/src/rtl/top/ptf_top.sv
handoff_source_base  := $(BUILD)/fix1/patches.txt
handoff_source_eco1  := $(BUILD)/eco1/patches.txt
handoff_source_eco2  := $(BUILD)/eco2/patches.txt
handoff_rtl_eco3     := $(BUILD)/eco3/src/rtl/top/ptf_top.sv
handoff_source_eco3  := $(BUILD)/eco3/patches.txt

# The 1.2 GHz grade has the eco2 function, its own layout and constraints
handoff_rtl_fast     := $(BUILD)/fast/src/rtl/top/ptf_top.sv
handoff_source_fast  := $(BUILD)/fast/patches.txt
handoff_sdc_dir_fast := constraints/fast/ptf_top

# $(call handoff_sdc_dir,REVISION)
handoff_sdc_dir = $(or $(handoff_sdc_dir_$(1)),constraints/ptf_top)

# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

# Ports of the RTL top, one bit a line. A header line that is neither a
# port nor a comment stops the check.
rtl_ports_awk = '\
    /^module ptf_top/ { inside = 1; next }; \
    !inside { next }; \
    { sub(/\/\/.*/, ""); gsub(/\/\*.*\*\//, "") }; \
    /^[ \t]*\);/ { closed = 1; exit }; \
    /^[ \t]*$$/ || /^[ \t]*\($$/ || /^[ \t]*import [A-Za-z_0-9:*]+;[ \t]*$$/ { next }; \
    { line = $$0; gsub(/,/, " ", line); gsub(/\[/, " [", line); gsub(/\]/, "] ", line); \
      count = split(line, word); width = ""; known = (word[1] ~ /^(input|output|inout)$$/); \
      for (i = 2; i < count; i++) { \
          if (word[i] ~ /^\[[0-9]+:[0-9]+\]$$/) width = word[i]; else if (word[i] != "logic") known = 0 }; \
      if (!known || word[count] !~ /^[A-Za-z_][A-Za-z_0-9]*$$/) { \
          print "unparsed: " $$0 > "/dev/stderr"; failed = 1; next }; \
      if (width == "") { print word[count]; next }; \
      split(width, bound, /[^0-9]+/); high = bound[2] + 0; low = bound[3] + 0; \
      if (low > high) { swap = low; low = high; high = swap }; \
      for (bit = low; bit <= high; bit++) print word[count] "[" bit "]" }; \
    END { if (!closed || failed) exit 1 }'

# LEF pins as "signal NAME", supply shapes as "POWER NAME LAYER"
lef_pins_awk = '\
    /^MACRO / { print "macro " $$2 }; \
    /^  PIN / { pin = $$2; use = "SIGNAL"; next }; \
    pin != "" && /^ *USE / { use = $$2 }; \
    pin != "" && /^ *LAYER / && use != "SIGNAL" && use != "CLOCK" { print use " " pin " " $$2 }; \
    pin != "" && $$0 ~ "^  END " { if (use == "SIGNAL" || use == "CLOCK") print "signal " pin; pin = "" }'

# $(call handoff_check,NAME,FOLDER,WORK,RTL): a verdict line for each file
# and for the pins of the abstract and the models against the ports of RTL.
# A missing or empty file or a pin mismatch fails the call.
handoff_check = \
    export LC_ALL=C; name=$(1); folder=$(2); lists=$(3); rtl=$(4); failed=0; mkdir -p $$lists; \
    for file in $(handoff_files); do \
        if [ -s $$folder/$$file ]; then echo "handoff $$name  $$file  PASS"; \
        else echo "handoff $$name  $$file missing or empty  FAIL"; failed=1; fi; \
    done; \
    for sdc in $$folder/sdc/*.sdc; do \
        lines=$$(grep -c '^[[:space:]]*source[[:space:]]' $$sdc); \
        names=$$(sed -n 's|^[[:space:]]*source[[:space:]].*[[:space:]/]\([A-Za-z0-9_.-]*\)]*[[:space:]]*$$|\1|p' $$sdc); \
        if [ "$$lines" -ne "$$(echo $$names | wc -w)" ]; then \
            echo "handoff $$name  $$(basename $$sdc) has a source line not understood  FAIL"; failed=1; fi; \
        for source in $$names; do \
            if [ ! -s $$folder/sdc/$$source ]; then \
                echo "handoff $$name  $$(basename $$sdc) sources $$source, which is not beside it  FAIL"; failed=1; fi; \
        done; \
    done; \
    if awk $(rtl_ports_awk) $$rtl > $$lists/ports.raw; then sort $$lists/ports.raw > $$lists/ports.txt; \
    else echo "handoff $$name  ports of $$rtl not read  FAIL"; failed=1; : > $$lists/ports.txt; fi; \
    awk $(lef_pins_awk) $$folder/ptf_top.lef > $$lists/lef.txt 2> /dev/null; \
    sed -n 's/^signal //p' $$lists/lef.txt | sort > $$lists/pins.txt; \
    comm -23 $$lists/ports.txt $$lists/pins.txt > $$lists/missing.txt; \
    comm -13 $$lists/ports.txt $$lists/pins.txt > $$lists/extra.txt; \
    if [ -s $$lists/ports.txt ] && [ ! -s $$lists/missing.txt ] && [ ! -s $$lists/extra.txt ]; then \
        echo "handoff $$name  ptf_top.lef pins equal the $$(wc -l < $$lists/ports.txt) ports of $$rtl  PASS"; \
    else \
        missing=$$(head -3 $$lists/missing.txt | paste -sd ' ' -); extra=$$(head -3 $$lists/extra.txt | paste -sd ' ' -); \
        echo "handoff $$name  ptf_top.lef against $$rtl: $$(wc -l < $$lists/missing.txt) ports without a pin" \
             "($${missing:-none}), $$(wc -l < $$lists/extra.txt) pins that are no port ($${extra:-none})  FAIL"; \
        failed=1; \
    fi; \
    for corner in $(handoff_corners); do \
        sed -n 's/^[[:space:]]*pin("\([^"]*\)").*/\1/p' $$folder/ptf_top_$$corner.lib 2> /dev/null | sort > $$lists/lib_$$corner.txt; \
        if [ -s $$lists/ports.txt ] && cmp -s $$lists/ports.txt $$lists/lib_$$corner.txt; then \
            echo "handoff $$name  ptf_top_$$corner.lib pins equal the ports  PASS"; \
        else echo "handoff $$name  ptf_top_$$corner.lib pins differ from the ports  FAIL"; failed=1; fi; \
    done; \
    if grep -qx 'macro ptf_top' $$lists/lef.txt; then echo "handoff $$name  ptf_top.lef macro ptf_top  PASS"; \
    else echo "handoff $$name  ptf_top.lef has no macro ptf_top  FAIL"; failed=1; fi; \
    for supply in "POWER VDD" "GROUND VSS"; do \
        if grep -qx "$$supply M7" $$lists/lef.txt; then echo "handoff $$name  ptf_top.lef $$supply on M7  PASS"; \
        else echo "handoff $$name  ptf_top.lef has no $$supply pin on M7  FAIL"; failed=1; fi; \
    done; \
    if [ $$failed -eq 0 ]; then echo "handoff $$name  every view present, pins equal the ports  PASS"; \
    else echo "handoff $$name  $$folder is not complete  FAIL"; exit 1; fi

# --------------------------------------------------------------------------
# Views of one revision
# --------------------------------------------------------------------------

# $(call handoff_rules,REVISION). The top and each partition view come from
# the revision's own level folders.
define handoff_rules
handoff_dir_$(1)   := $(handoff_root)/$(1)
handoff_work_$(1)  := $(handoff_root)/work/$(1)
handoff_top_$(1)   := $(call handoff_level,$(1),ptf_top)
handoff_views_$(1) := $(foreach level,$(partitions),$(level) $(call handoff_level,$(1),$(level))/views)
handoff_sdcs_$(1)  := $(sort $(wildcard $(call handoff_sdc_dir,$(1))/*.sdc))
handoff_env_$(1)    = LEVEL=ptf_top BUILD_DIR=$$(handoff_top_$(1)) FLOW_DIR=$(CURDIR)/flow \
                      SDC_FILE=$(call handoff_sdc_dir,$(1))/func.sdc \
                      HANDOFF_DIR=$$(handoff_dir_$(1)) HANDOFF_WORK=$$(handoff_work_$(1)) \
                      HANDOFF_VIEWS="$$(handoff_views_$(1))"

.PHONY: handoff-$(1) handoff-check-$(1) handoff-bad-input-$(1)

# Layout and parasitics

$$(handoff_dir_$(1))/ptf_top.gds: $$(handoff_top_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The SPEF is extracted here only when the finish stage wrote none.
$$(handoff_dir_$(1))/ptf_top.spef: $$(handoff_top_$(1))/final.odb $$(wildcard $$(handoff_top_$(1))/final.spef) flow/handoff.tcl
	@mkdir -p $$(@D) $$(handoff_work_$(1))
	if [ -s $$(handoff_top_$(1))/final.spef ]; then cp $$(handoff_top_$(1))/final.spef $$@; else \
	    $$(handoff_env_$(1)) HANDOFF_STEP=parasitics \
	    $$(call run_pnr,flow/handoff.tcl,$$(handoff_work_$(1))/parasitics.log); fi

# Constraints

$$(handoff_dir_$(1))/sdc/%.sdc: $(call handoff_sdc_dir,$(1))/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$$(handoff_dir_$(1))/sdc/$(notdir $(sdc_helper)): $(sdc_helper)
	@mkdir -p $$(@D)
	cp $$< $$@

# Check

handoff-$(1): $$(addprefix $$(handoff_dir_$(1))/,$(handoff_files)) $$(handoff_source_$(1))
	@$$(call handoff_check,$(1),$$(handoff_dir_$(1)),$$(handoff_work_$(1))/check,$$(handoff_rtl_$(1)))

handoff-check-$(1):
	@$$(call handoff_check,$(1),$$(handoff_dir_$(1)),$$(handoff_work_$(1))/check,$$(handoff_rtl_$(1)))
endef

# One session a corner, because with several corners loaded the fast model
# takes the slow clock-to-output. The slow session also writes the abstract
# and the netlist.
# $(call handoff_corner_rules,REVISION,CORNER)
define handoff_corner_rules
$$(handoff_dir_$(1))/ptf_top_$(2).lib $(if $(filter SS,$(2)),$$(handoff_dir_$(1))/ptf_top.lef $$(handoff_dir_$(1))/ptf_top.v) &: \
        $$(handoff_top_$(1))/final.odb $$(handoff_dir_$(1))/ptf_top.spef $(handoff_script) $$(handoff_sdcs_$(1)) \
        $(foreach level,$(partitions),$(call handoff_level,$(1),$(level))/views/$(level).lef \
            $(call handoff_level,$(1),$(level))/views/$(level)_$(2).lib)
	@mkdir -p $$(handoff_work_$(1))
	$$(handoff_env_$(1)) HANDOFF_STEP=$(2) $$(call run_pnr,flow/handoff.tcl,$$(handoff_work_$(1))/$(2).log)
endef

$(foreach revision,$(handoff_revisions),$(eval $(call handoff_rules,$(revision))))
$(foreach revision,$(handoff_revisions),$(foreach corner,$(handoff_corners), \
    $(eval $(call handoff_corner_rules,$(revision),$(corner)))))

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Each revision stops on its own missing view, so make -k gives the
# verdict of every revision in one call.
handoff: $(handoff_revisions:%=handoff-%)

handoff-check: $(handoff_revisions:%=handoff-check-%)

# Takes the routed levels as they stand and redoes no stage, even one whose
# inputs changed after it ran, so that the hand-off can come from the best
# routed database while the RTL moves on. The revisions' stamps lie one
# folder deeper.
handoff_built := $(sort $(wildcard $(BUILD)/*/*.stamp $(BUILD)/*/*/*.stamp $(BUILD)/*/*/views/*.stamp))

handoff-as-built:
	$(MAKE) --no-print-directory $(addprefix -o ,$(handoff_built)) handoff

# --------------------------------------------------------------------------
# Bad inputs
# --------------------------------------------------------------------------

# A copy of a revision's folder without the FF model and the SDC helper,
# and with the pin evt_ready taken out of the abstract, must fail the check
# on each count.
# $(call handoff_bad_rules,REVISION)
define handoff_bad_rules
handoff-bad-input-$(1): bad := $(handoff_root)/work/$(1)/bad
handoff-bad-input-$(1):
	@test -s $$(handoff_dir_$(1))/ptf_top.lef || { echo "handoff bad input $(1): build its hand-off first"; exit 1; }
	@rm -rf $$(bad) && mkdir -p $$(bad)/sdc
	@for file in $(filter-out ptf_top.lef ptf_top_FF.lib sdc/$(notdir $(sdc_helper)),$(handoff_files)); do \
	    ln -s $$(abspath $$(handoff_dir_$(1)))/$$$$file $$(bad)/$$$$file; done
	@sed '/^  PIN evt_ready$$$$/,/^  END evt_ready$$$$/d' $$(handoff_dir_$(1))/ptf_top.lef > $$(bad)/ptf_top.lef
	@( $$(call handoff_check,$(1)-bad,$$(bad),$$(bad)/check,$$(handoff_rtl_$(1))) ) > $$(bad)/check.out 2>&1; status=$$$$?; \
	grep 'FAIL$$$$' $$(bad)/check.out; \
	if [ $$$$status -ne 0 ] && grep -q 'ptf_top_FF.lib missing' $$(bad)/check.out \
	        && grep -q 'sources $(notdir $(sdc_helper)), which is not beside it' $$(bad)/check.out \
	        && grep -q 'without a pin (evt_ready)' $$(bad)/check.out; then \
	    echo "handoff bad input $(1): every fault found"; \
	else echo "handoff bad input $(1): a fault was not found (exit $$$$status), see $$(bad)/check.out"; exit 1; fi
endef

$(foreach revision,$(handoff_revisions),$(eval $(call handoff_bad_rules,$(revision))))

handoff-bad-input: $(handoff_revisions:%=handoff-bad-input-%)
