# Classes of the cells that the layouts of a release add

# Release 1.1 writes to build/analysis, any other to a folder of its own
ANALYSIS_RELEASE ?= 1.1
ANALYSIS := $(BUILD)/analysis$(if $(filter-out 1.1,$(ANALYSIS_RELEASE)),_$(subst .,_,$(ANALYSIS_RELEASE)))
ANALYSIS_TABLES := $(ANALYSIS)/tables
ANALYSIS_LOG := $(ANALYSIS)/added_cells.log
ANALYSIS_FAULT := $(ANALYSIS)/fault

# Release 1.1: the ECO'd partition, the netlist that the ECO started from,
# and the top, whose own layout is release 1.0's
ifeq ($(ANALYSIS_RELEASE),1.1)
ANALYSIS_CHAN := $(BUILD)/gcu_chan_eco
ANALYSIS_CHAN_BASE := $(BUILD)/gcu_chan
ANALYSIS_TOP := $(BUILD)/gcu
ANALYSIS_ECO_PLAN := $(ANALYSIS_CHAN)/plan/plan.txt
ANALYSIS_SDC := constraints
ANALYSIS_BUDGETS :=
ANALYSIS_SDC_FILES :=

# Release 1.2: both levels built anew from the patched sources, with no ECO
# and no names kept from 1.0, against the raised boundary minimums
else ifeq ($(ANALYSIS_RELEASE),1.2)
ANALYSIS_CHAN := $(BUILD)/gcu_chan_1_2
ANALYSIS_CHAN_BASE :=
ANALYSIS_TOP := $(BUILD)/gcu_1_2
ANALYSIS_ECO_PLAN :=
ANALYSIS_SDC := constraints/release_1_2
ANALYSIS_BUDGETS := $(ANALYSIS_SDC)/gcu_chan_boundary.sdc
ANALYSIS_SDC_FILES := $(foreach mode,func shift,$(ANALYSIS_SDC)/gcu_chan_$(mode).sdc constraints/gcu_chan_$(mode).sdc) \
	$(ANALYSIS_BUDGETS) constraints/gcu_chan_ports.sdc $(foreach mode,func shift,$(ANALYSIS_SDC)/gcu_$(mode).sdc constraints/gcu_$(mode).sdc)
else
$(error ANALYSIS_RELEASE is 1.1 or 1.2, not $(ANALYSIS_RELEASE))
endif

ANALYSIS_CHAN_VIEW := $(ANALYSIS_CHAN)/views/gcu_chan_FF.lib
ANALYSIS_INPUTS := $(ANALYSIS_CHAN)/final/gcu_chan.odb $(ANALYSIS_CHAN)/final/gcu_chan.def $(ANALYSIS_CHAN)/final/gcu_chan.v \
	$(foreach corner,FF SS,$(ANALYSIS_CHAN)/final/gcu_chan_$(corner).spef) \
	$(ANALYSIS_CHAN)/synth/gcu_chan.v $(ANALYSIS_ECO_PLAN) $(if $(ANALYSIS_CHAN_BASE),$(ANALYSIS_CHAN_BASE)/synth/gcu_chan.v) \
	$(ANALYSIS_TOP)/final/gcu.odb $(ANALYSIS_TOP)/final/gcu.def $(ANALYSIS_TOP)/final/gcu.v \
	$(foreach corner,FF SS,$(ANALYSIS_TOP)/final/gcu_$(corner).spef) \
	$(ANALYSIS_TOP)/synth/gcu.v $(ANALYSIS_CHAN_VIEW) $(ANALYSIS_SDC_FILES)

.PHONY: added-cells added-cells-fault

# The layout sessions take at most four threads
added-cells added-cells-fault: override THREADS := 4

# Run a step into the log, showing its progress: command, log
define analysis_step
	@set -o pipefail; $(1) 2>&1 | tee -a $(2) | grep --line-buffered -E '^(added: |Error)'
endef

analysis_names = NETLIST=$(1) TOP=$(2) OUT=$(3) $(if $(4),BLOCK_LIB=$(4)) $(PNR) scripts/added_cells_names.tcl

analysis_chan_timing = LEVEL=gcu_chan MODE=$(1) CORNER=$(2) DATABASE=$(ANALYSIS_CHAN)/final/gcu_chan.odb \
	SPEF=$(ANALYSIS_CHAN)/final/gcu_chan_$(2).spef $(if $(filter FF,$(2)),ENDPOINTS=$(ANALYSIS_TABLES)/gcu_chan.endpoints.csv) \
	CONSTRAINTS=$(ANALYSIS_SDC) OUT=$(ANALYSIS_TABLES) $(PNR) scripts/added_cells_timing.tcl

analysis_top_timing = LEVEL=gcu MODE=$(1) CORNER=$(2) TOP_NETLIST=$(ANALYSIS_TOP)/final/gcu.v \
	TOP_SPEF=$(ANALYSIS_TOP)/final/gcu_$(2).spef CHAN_NETLIST=$(ANALYSIS_CHAN)/final/gcu_chan.v \
	CHAN_SPEF=$(ANALYSIS_CHAN)/final/gcu_chan_$(2).spef REFERENCE=$(ANALYSIS_TABLES)/gcu_chan_$(1)_$(2).reference \
	$(if $(filter FF,$(2)),ENDPOINTS=$(ANALYSIS_TABLES)/gcu.endpoints.csv) CONSTRAINTS=$(ANALYSIS_SDC) \
	OUT=$(ANALYSIS_TABLES) $(PNR) scripts/added_cells_timing.tcl

# The layouts are read where they lie and never rebuilt, so no file of
# theirs is a prerequisite
added-cells:
	$(call check_inputs,$(ANALYSIS_INPUTS))
	@rm -rf $(ANALYSIS_TABLES) $(ANALYSIS_LOG) $(ANALYSIS)/inputs.txt $(ANALYSIS)/*.rpt $(ANALYSIS)/*.csv
	@mkdir -p $(ANALYSIS_TABLES)
	@echo "added: summing the inputs"
	@sha256sum $(ANALYSIS_INPUTS) > $(ANALYSIS)/inputs.txt

	$(call analysis_step,$(call analysis_names,$(ANALYSIS_CHAN)/synth/gcu_chan.v,gcu_chan,$(ANALYSIS_TABLES)/gcu_chan.names),$(ANALYSIS_LOG))
	$(if $(ANALYSIS_CHAN_BASE),$(call analysis_step,$(call analysis_names,$(ANALYSIS_CHAN_BASE)/synth/gcu_chan.v,gcu_chan,$(ANALYSIS_TABLES)/gcu_chan_1_0.names),$(ANALYSIS_LOG)))
	$(call analysis_step,$(call analysis_names,$(ANALYSIS_TOP)/synth/gcu.v,gcu,$(ANALYSIS_TABLES)/gcu.names,$(ANALYSIS_CHAN_VIEW)),$(ANALYSIS_LOG))

	$(call analysis_step,LEVEL=gcu_chan DATABASE=$(ANALYSIS_CHAN)/final/gcu_chan.odb NAMES=$(ANALYSIS_TABLES)/gcu_chan.names \
		$(if $(ANALYSIS_CHAN_BASE),KEPT_NAMES=$(ANALYSIS_TABLES)/gcu_chan_1_0.names) \
		$(if $(ANALYSIS_ECO_PLAN),ECO_PLAN=$(ANALYSIS_ECO_PLAN)) OUT=$(ANALYSIS_TABLES) \
		$(PNR) scripts/added_cells.tcl,$(ANALYSIS_LOG))
	$(call analysis_step,LEVEL=gcu DATABASE=$(ANALYSIS_TOP)/final/gcu.odb NAMES=$(ANALYSIS_TABLES)/gcu.names \
		OUT=$(ANALYSIS_TABLES) $(PNR) scripts/added_cells.tcl,$(ANALYSIS_LOG))

	$(call analysis_step,$(call analysis_chan_timing,func,FF),$(ANALYSIS_LOG))
	$(call analysis_step,$(call analysis_chan_timing,shift,FF),$(ANALYSIS_LOG))
	$(call analysis_step,$(call analysis_chan_timing,func,SS),$(ANALYSIS_LOG))
	$(call analysis_step,$(call analysis_chan_timing,shift,SS),$(ANALYSIS_LOG))
	$(call analysis_step,$(call analysis_top_timing,func,FF),$(ANALYSIS_LOG))
	$(call analysis_step,$(call analysis_top_timing,shift,FF),$(ANALYSIS_LOG))
	$(call analysis_step,$(call analysis_top_timing,func,SS),$(ANALYSIS_LOG))
	$(call analysis_step,$(call analysis_top_timing,shift,SS),$(ANALYSIS_LOG))

	$(call analysis_step,python3 scripts/added_cells.py --work $(ANALYSIS_TABLES) --out $(ANALYSIS) --inputs $(ANALYSIS)/inputs.txt \
		--release $(ANALYSIS_RELEASE) --gcu-chan-def $(ANALYSIS_CHAN)/final/gcu_chan.def --gcu-def $(ANALYSIS_TOP)/final/gcu.def \
		$(if $(ANALYSIS_BUDGETS),--budgets $(ANALYSIS_BUDGETS)),$(ANALYSIS_LOG))
	@echo "added: reports in $(ANALYSIS)"

# A synthesized register of the top renamed in a copy of its netlist, so
# that the placed register is neither synthesized nor of a kind that the
# flow adds
ANALYSIS_RENAMED := core_reset$$_DFF_P_
added-cells-fault:
	$(call check_inputs,$(ANALYSIS_TOP)/synth/gcu.v $(ANALYSIS_TOP)/final/gcu.odb $(ANALYSIS_CHAN_VIEW))
	@rm -rf $(ANALYSIS_FAULT)
	@mkdir -p $(ANALYSIS_FAULT)
	@sed 's/ $(subst $$,\$$,$(ANALYSIS_RENAMED)) (/ renamed_$(ANALYSIS_RENAMED) (/' $(ANALYSIS_TOP)/synth/gcu.v > $(ANALYSIS_FAULT)/gcu.v
	@grep -q ' renamed_$(ANALYSIS_RENAMED) (' $(ANALYSIS_FAULT)/gcu.v || { echo 'added: no $(ANALYSIS_RENAMED) to rename in $(ANALYSIS_TOP)/synth/gcu.v'; exit 1; }
	@echo 'added: renamed u_reset/$(ANALYSIS_RENAMED) in $(ANALYSIS_FAULT)/gcu.v'
	$(call analysis_step,$(call analysis_names,$(ANALYSIS_FAULT)/gcu.v,gcu,$(ANALYSIS_FAULT)/gcu.names,$(ANALYSIS_CHAN_VIEW)),$(ANALYSIS_FAULT)/fault.log)
	@set -o pipefail; LEVEL=gcu DATABASE=$(ANALYSIS_TOP)/final/gcu.odb NAMES=$(ANALYSIS_FAULT)/gcu.names OUT=$(ANALYSIS_FAULT) \
		$(PNR) scripts/added_cells.tcl 2>&1 | tee -a $(ANALYSIS_FAULT)/fault.log | grep --line-buffered '^added: '; \
	status=$$?; \
	if [ $$status != 0 ] && grep -q '^added: gcu FAILED: placed cell u_reset/$(subst $$,\$$,$(ANALYSIS_RENAMED)) .* is neither synthesized nor of a kind' $(ANALYSIS_FAULT)/fault.log; then \
	    echo "added: the classes rejected the bad input, as they must"; \
	else \
	    echo "added: the classes did not reject the bad input, so the check is broken"; exit 1; \
	fi
