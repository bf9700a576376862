# ==========================================================================
# tools.mk  Team tool commands and their options
# ==========================================================================

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
EQUIV_TOOL  := eqcheck
SIM_TOOL    := poppy

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# $(call run_synth,TOP,SOURCES,SDC,OUT,DEFINES)
synth_script := tools/synth.tcl

run_synth = SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
            SYNTH_DEFINES="$(5)" SYNTH_THREADS=$(THREADS) FLOW_DIR=$(CURDIR)/flow \
            $(SYNTH_TOOL) $(synth_script) > $(4)/synth.log 2>&1 \
            || { tail -30 $(4)/synth.log; exit 1; }

# --------------------------------------------------------------------------
# Place and route
# --------------------------------------------------------------------------

# $(call run_pnr,SCRIPT,LOG)
run_pnr = $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
          || { tail -30 $(2); exit 1; }

# $(call run_check,SCRIPT,LOG): prints the check's verdict lines
run_check = $(PNR_TOOL) -exit -no_splash -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1; \
            status=$$?; grep -E '^(PASS|FAIL|check_flow)' $(2); exit $$status

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# $(call run_equiv,LEVEL,NETLIST,WORK,RTL)
run_equiv = tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)

# $(call run_equiv_top,NETLIST,WORK,RTL,VIEWS): the partitions enter as cells
# of their slow views, and both clocks and both resets are named.
run_equiv_top = EQUIV_LIBS="$(filter %.lib,$(4))" EQUIV_CLOCKS="clk ring_clk" EQUIV_RESETS="rst_n ring_rst_n" \
                tools/equiv.sh ptf_top $(1) $(2) $(THREADS) $(3)

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The tree builder spends skew on data paths unless it is bounded. Sign-off
# holds port registers to 44 ps of the mean arrival and clock pins to 60 ps
# of slew at TT, and the slew limit is set at SS to leave room.
export CTS_ARGS := -max_skew 25 -max_sink_slew 60

# --------------------------------------------------------------------------
# Top back end
# --------------------------------------------------------------------------

# The hook turns off the repair's crosstalk cures on nets into and over
# the partitions, which no sign-off limit asks for (1,701 buffers and one
# gcell edge over capacity at the top's global route), and makes the
# estimates follow the extraction rules.
export TOP_PNR_HOOK := $(CURDIR)/tools/top_pnr.tcl
