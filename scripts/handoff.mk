# ==========================================================================
# handoff.mk  Views of the routed top for the integrator
# ==========================================================================

# The top's SDC sources the sign-off helper for its port delays, so a copy
# goes beside the mode files.
sdc_helper      := /opt/signoff/sdc.tcl

handoff_dir     := $(BUILD)/handoff
handoff_work    := $(handoff_dir)/work
handoff_corners := SS TT FF
handoff_sdcs    := $(sort $(wildcard constraints/ptf_top/*.sdc))
handoff_env      = $(ptf_top_env) HANDOFF_DIR=$(handoff_dir) HANDOFF_WORK=$(handoff_work)
handoff_script  := flow/handoff.tcl flow/lib/platform.tcl $(handoff_sdcs) $(sdc_helper)

handoff_files   := ptf_top.gds ptf_top.lef ptf_top.v ptf_top.spef \
                   $(handoff_corners:%=ptf_top_%.lib) \
                   $(addprefix sdc/,$(notdir $(handoff_sdcs) $(sdc_helper)))

.PHONY: handoff handoff-as-built handoff-check handoff-bad-input

# --------------------------------------------------------------------------
# Layout and parasitics
# --------------------------------------------------------------------------

$(handoff_dir)/ptf_top.gds: $(ptf_top_dir)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The SPEF is extracted here only when the finish stage wrote none.
$(handoff_dir)/ptf_top.spef: $(ptf_top_dir)/final.odb $(wildcard $(ptf_top_dir)/final.spef) flow/handoff.tcl
	@mkdir -p $(handoff_work)
	if [ -s $(ptf_top_dir)/final.spef ]; then cp $(ptf_top_dir)/final.spef $@; else \
	    $(handoff_env) HANDOFF_STEP=parasitics \
	    $(call run_pnr,flow/handoff.tcl,$(handoff_work)/parasitics.log); fi

# --------------------------------------------------------------------------
# Timing models, abstract and netlist
# --------------------------------------------------------------------------

# One session a corner. The slow session also writes the abstract and the
# netlist.
define handoff_corner_rules
$(handoff_dir)/ptf_top_$(1).lib $(if $(filter SS,$(1)),$(handoff_dir)/ptf_top.lef $(handoff_dir)/ptf_top.v) &: \
        $(ptf_top_dir)/final.odb $(handoff_dir)/ptf_top.spef $(handoff_script) \
        $(foreach level,$(partitions),$(BUILD)/$(level)/views/$(level).lef $(BUILD)/$(level)/views/$(level)_$(1).lib)
	$$(handoff_env) HANDOFF_STEP=$(1) $$(call run_pnr,flow/handoff.tcl,$(handoff_work)/$(1).log)
endef

$(foreach corner,$(handoff_corners),$(eval $(call handoff_corner_rules,$(corner))))

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

$(handoff_dir)/sdc/%.sdc: constraints/ptf_top/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(handoff_dir)/sdc/$(notdir $(sdc_helper)): $(sdc_helper)
	@mkdir -p $(@D)
	cp $< $@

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

# $(call handoff_check,FOLDER,WORK): a verdict line for each file and for
# the pins of the abstract and the models. A missing or empty file or a pin
# mismatch fails the call.
handoff_check = \
    export LC_ALL=C; folder=$(1); lists=$(2); failed=0; mkdir -p $$lists; \
    for file in $(handoff_files); do \
        if [ -s $$folder/$$file ]; then echo "handoff  $$file  PASS"; \
        else echo "handoff  $$file missing or empty  FAIL"; failed=1; fi; \
    done; \
    for sdc in $$folder/sdc/*.sdc; do \
        lines=$$(grep -c '^[[:space:]]*source[[:space:]]' $$sdc); \
        names=$$(sed -n 's|^[[:space:]]*source[[:space:]].*[[:space:]/]\([A-Za-z0-9_.-]*\)]*[[:space:]]*$$|\1|p' $$sdc); \
        if [ "$$lines" -ne "$$(echo $$names | wc -w)" ]; then \
            echo "handoff  $$(basename $$sdc) has a source line not understood  FAIL"; failed=1; fi; \
        for name in $$names; do \
            if [ ! -s $$folder/sdc/$$name ]; then \
                echo "handoff  $$(basename $$sdc) sources $$name, which is not beside it  FAIL"; failed=1; fi; \
        done; \
    done; \
    if awk $(rtl_ports_awk) rtl/top/ptf_top.sv > $$lists/ports.raw; then sort $$lists/ports.raw > $$lists/ports.txt; \
    else echo "handoff  ports of rtl/top/ptf_top.sv not read  FAIL"; failed=1; : > $$lists/ports.txt; fi; \
    awk $(lef_pins_awk) $$folder/ptf_top.lef > $$lists/lef.txt 2> /dev/null; \
    sed -n 's/^signal //p' $$lists/lef.txt | sort > $$lists/pins.txt; \
    comm -23 $$lists/ports.txt $$lists/pins.txt > $$lists/missing.txt; \
    comm -13 $$lists/ports.txt $$lists/pins.txt > $$lists/extra.txt; \
    if [ -s $$lists/ports.txt ] && [ ! -s $$lists/missing.txt ] && [ ! -s $$lists/extra.txt ]; then \
        echo "handoff  ptf_top.lef pins equal the $$(wc -l < $$lists/ports.txt) ports of the RTL  PASS"; \
    else \
        missing=$$(head -3 $$lists/missing.txt | paste -sd ' ' -); extra=$$(head -3 $$lists/extra.txt | paste -sd ' ' -); \
        echo "handoff  ptf_top.lef against the RTL: $$(wc -l < $$lists/missing.txt) ports without a pin" \
             "($${missing:-none}), $$(wc -l < $$lists/extra.txt) pins that are no port ($${extra:-none})  FAIL"; \
        failed=1; \
    fi; \
    for corner in $(handoff_corners); do \
        sed -n 's/^[[:space:]]*pin("\([^"]*\)").*/\1/p' $$folder/ptf_top_$$corner.lib 2> /dev/null | sort > $$lists/lib_$$corner.txt; \
        if [ -s $$lists/ports.txt ] && cmp -s $$lists/ports.txt $$lists/lib_$$corner.txt; then \
            echo "handoff  ptf_top_$$corner.lib pins equal the ports  PASS"; \
        else echo "handoff  ptf_top_$$corner.lib pins differ from the ports  FAIL"; failed=1; fi; \
    done; \
    if grep -qx 'macro ptf_top' $$lists/lef.txt; then echo "handoff  ptf_top.lef macro ptf_top  PASS"; \
    else echo "handoff  ptf_top.lef has no macro ptf_top  FAIL"; failed=1; fi; \
    for supply in "POWER VDD" "GROUND VSS"; do \
        if grep -qx "$$supply M7" $$lists/lef.txt; then echo "handoff  ptf_top.lef $$supply on M7  PASS"; \
        else echo "handoff  ptf_top.lef has no $$supply pin on M7  FAIL"; failed=1; fi; \
    done; \
    if [ $$failed -eq 0 ]; then echo "handoff  every view present, pins equal the ports  PASS"; \
    else echo "handoff  $$folder is not complete  FAIL"; exit 1; fi

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

handoff: $(addprefix $(handoff_dir)/,$(handoff_files))
	@$(call handoff_check,$(handoff_dir),$(handoff_work)/check)

handoff-check:
	@$(call handoff_check,$(handoff_dir),$(handoff_work)/check)

# Takes the routed levels as they stand and redoes no stage, even one whose
# inputs changed after it ran, so that the hand-off can come from the best
# routed database while the RTL moves on.
handoff-as-built:
	$(MAKE) --no-print-directory $(addprefix -o ,$(wildcard $(BUILD)/*/*.stamp $(BUILD)/*/views/*.stamp)) handoff

# A copy without the FF model and the SDC helper, and with the pin
# evt_ready taken out of the abstract, must fail the check on each count.
handoff_bad := $(handoff_work)/bad

handoff-bad-input:
	@test -s $(handoff_dir)/ptf_top.lef || { echo "handoff-bad-input: build the hand-off first"; exit 1; }
	@rm -rf $(handoff_bad) && mkdir -p $(handoff_bad)/sdc
	@for file in $(filter-out ptf_top.lef ptf_top_FF.lib sdc/sdc.tcl,$(handoff_files)); do \
	    ln -s $(CURDIR)/$(handoff_dir)/$$file $(handoff_bad)/$$file; done
	@sed '/^  PIN evt_ready$$/,/^  END evt_ready$$/d' $(handoff_dir)/ptf_top.lef > $(handoff_bad)/ptf_top.lef
	@( $(call handoff_check,$(handoff_bad),$(handoff_bad)/check) ) > $(handoff_bad)/check.out 2>&1; status=$$?; \
	grep 'FAIL$$' $(handoff_bad)/check.out; \
	if [ $$status -ne 0 ] && grep -q 'ptf_top_FF.lib missing' $(handoff_bad)/check.out \
	        && grep -q 'sources sdc.tcl, which is not beside it' $(handoff_bad)/check.out \
	        && grep -q 'without a pin (evt_ready)' $(handoff_bad)/check.out; then \
	    echo "handoff bad input: every fault found"; \
	else echo "handoff bad input: a fault was not found (exit $$status), see $(handoff_bad)/check.out"; exit 1; fi
