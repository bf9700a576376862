# ==========================================================================
# holdoff.mk  Reach of the bench's hold-off run on a revision's RTL
# ==========================================================================
#
# make holdoff-reach [HOLDOFF_REVISION=fast] [HOLDOFF_PERIODS=...] [HOLDOFF_SEEDS=...]
# runs the hold-off case of the revision's patched bench on its RTL at each
# core period and seed, and writes build/holdoff/REVISION/reach.txt.
# make holdoff-probe runs the same at 0.80 and 1.00 ns, into
# build/holdoff/REVISION_probe/.

HOLDOFF_REVISION ?= fast
HOLDOFF_PERIODS  ?= 0.8333 0.8889
HOLDOFF_SEEDS    ?= 1 2 3 4 5 6
HOLDOFF_OUT      ?= $(BUILD)/holdoff/$(HOLDOFF_REVISION)

holdoff_src     = $(BUILD)/$(HOLDOFF_REVISION)/src
holdoff_sources = $(addprefix $(holdoff_src)/,$(rtl_common) \
                      $(sort $(wildcard rtl/bank/*_pkg.sv)) \
                      $(filter-out %_pkg.sv,$(sort $(wildcard rtl/bank/*.sv))) \
                      $(sort $(wildcard rtl/merge/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
                      models/fakeregfile_64x64.sv models/fakeram_256x64.sv tb/ptf_model.sv tb/ptf_tb.sv) \
                  $(cell_models)

.PHONY: holdoff-reach holdoff-probe
holdoff-reach: $(BUILD)/$(HOLDOFF_REVISION)/patches.txt $(cell_models)
	SOURCES="$(holdoff_sources)" PERIODS="$(HOLDOFF_PERIODS)" SEEDS="$(HOLDOFF_SEEDS)" SIM_THREADS=1 \
	    scripts/holdoff_reach.sh $(HOLDOFF_OUT)

holdoff-probe:
	$(MAKE) --no-print-directory holdoff-reach HOLDOFF_PERIODS="0.80 1.00" BUILD=$(BUILD) \
	    HOLDOFF_REVISION=$(HOLDOFF_REVISION) HOLDOFF_OUT=$(BUILD)/holdoff/$(HOLDOFF_REVISION)_probe
