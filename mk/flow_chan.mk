# Channel partition flow through placement

CHAN := $(BUILD)/gcu_chan
CHAN_JSON := designs/gcu_chan.json
ifneq ($(wildcard $(CHAN_JSON)),)
CHAN_RTL := $(filter-out rtl/macro/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHAN_JSON)))
else
CHAN_RTL := $(wildcard rtl/*.v)
endif
CHAN_SDC := $(wildcard constraints/gcu_chan_*.sdc)
CHAN_COMMON := flow/gcu_chan/setup.tcl $(wildcard flow/common/*.tcl) $(CHAN_SDC) $(BUILD)/lib/kit.tcl
CHAN_ENV := RESULT_DIR=$(CHAN) NETLIST=$(CHAN)/synth/gcu_chan.v 
CHAN_KEPT := chan_*

.PHONY: synth-chan floorplan-chan pdn-chan place-chan check-chan check-chan-fault

synth-chan: $(CHAN)/synth/gcu_chan.v
floorplan-chan: $(CHAN)/2_floorplan.odb
pdn-chan: $(CHAN)/3_pdn.odb
place-chan: $(CHAN)/4_place.def $(CHAN)/4_place.png check-chan

# Run a stage with its log and time
define chan_stage
	@mkdir -p $(CHAN)/logs $(CHAN)/reports
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(CHAN)/logs/$(1).log 2>&1 || { tail -n 40 $(CHAN)/logs/$(1).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(CHAN)/reports/$(1).seconds; \
	echo "flow: $(1) done in $$(cat $(CHAN)/reports/$(1).seconds) s"
endef

# Synthesis
$(CHAN)/synth.key: FORCE
	$(call content_key,$(CHAN_RTL) $(SYNTH_SCRIPT) $(CHAN_SDC) $(BUILD)/lib/kit.tcl,$(SYNTH_VERSION))

$(CHAN)/synth/gcu_chan.v: $(CHAN)/synth.key $(BUILD)/lib/kit.tcl
	@mkdir -p $(CHAN)/synth
	@printf '%s\n' $(CHAN_RTL) > $(CHAN)/synth/files.txt
	$(call chan_stage,1_synth,$(SYNTH) gcu_chan $(CHAN)/synth/files.txt constraints/gcu_chan_func.sdc $(CHAN)/synth $(THREADS) '$(CHAN_KEPT)')
	@grep -h "FLOW-040" $(CHAN)/logs/1_synth.log || true

# Floorplan, macros, pins, taps and scan flops
$(CHAN)/floorplan.key: $(CHAN)/synth/gcu_chan.v FORCE
	$(call content_key,$< flow/gcu_chan/floorplan.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/2_floorplan.odb: $(CHAN)/floorplan.key
	$(call chan_stage,2_floorplan,$(CHAN_ENV) $(PNR) flow/gcu_chan/floorplan.tcl)

# Power grid
$(CHAN)/pdn.key: $(CHAN)/2_floorplan.odb FORCE
	$(call content_key,$< flow/gcu_chan/pdn.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/3_pdn.odb: $(CHAN)/pdn.key
	$(call chan_stage,3_pdn,$(CHAN_ENV) $(PNR) flow/gcu_chan/pdn.tcl)

# Placement with scan stitching
$(CHAN)/place.key: $(CHAN)/3_pdn.odb FORCE
	$(call content_key,$< flow/gcu_chan/place.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/4_place.odb $(CHAN)/4_place.def $(CHAN)/4_place.v &: $(CHAN)/place.key
	$(call chan_stage,4_place,$(CHAN_ENV) $(PNR) flow/gcu_chan/place.tcl)

# Layout picture
$(CHAN)/4_place.png: $(CHAN)/4_place.def flow/common/picture.tcl
	$(call chan_stage,4_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl)

# Floorplan and scan targets
check-chan: $(CHAN)/4_place.odb
	$(CHAN_ENV) DESIGN=gcu_chan DATABASE=$(CHAN)/4_place.odb $(PNR) scripts/check_floorplan.tcl > $(CHAN)/logs/check_floorplan.log 2>&1 \
		|| { grep "^check:" $(CHAN)/logs/check_floorplan.log; tail -n 5 $(CHAN)/logs/check_floorplan.log; exit 1; }
	@grep "^check:" $(CHAN)/logs/check_floorplan.log

# The same check on a damaged copy, which it must reject
check-chan-fault: $(CHAN)/4_place.odb
	@mkdir -p $(CHAN)/fault
	DATABASE=$(CHAN)/4_place.odb FAULT_DATABASE=$(CHAN)/fault/4_place.odb \
		$(PNR) tests/cases/gcu_chan_floorplan_fault.tcl > $(CHAN)/logs/check_floorplan_fault.log 2>&1
	@if $(CHAN_ENV) DESIGN=gcu_chan DATABASE=$(CHAN)/fault/4_place.odb FLOORPLAN=$(CHAN)/2_floorplan.odb $(PNR) scripts/check_floorplan.tcl \
		>> $(CHAN)/logs/check_floorplan_fault.log 2>&1; then \
		echo "check: the damaged layout passed, so the check is broken"; exit 1; \
	fi
	@grep "^fault:\|FAILED" $(CHAN)/logs/check_floorplan_fault.log
	@echo "check: the damaged layout was rejected, as it must be"

# Threshold-voltage shares of the synthesized and placed partition
# Views for the top: abstract and one timing view a corner, from the
# placed partition until a routed one exists
CHAN_VIEW_SOURCE ?= 4_place
.PHONY: views-chan
views-chan: $(CHAN)/views/gcu_chan.lef

$(CHAN)/views.key: $(CHAN)/$(CHAN_VIEW_SOURCE).odb FORCE
	$(call content_key,$< flow/gcu_chan/views.tcl $(CHAN_COMMON),$(PNR_VERSION); echo $(CHAN_VIEW_SOURCE))

$(CHAN)/views/gcu_chan.lef: $(CHAN)/views.key
	$(call chan_stage,views_SS,$(CHAN_ENV) CORNER=SS VIEW_SOURCE=$(CHAN_VIEW_SOURCE) $(PNR) flow/gcu_chan/views.tcl)
	$(call chan_stage,views_TT,$(CHAN_ENV) CORNER=TT VIEW_SOURCE=$(CHAN_VIEW_SOURCE) $(PNR) flow/gcu_chan/views.tcl)
	$(call chan_stage,views_FF,$(CHAN_ENV) CORNER=FF VIEW_SOURCE=$(CHAN_VIEW_SOURCE) $(PNR) flow/gcu_chan/views.tcl)

# Equivalence of the placed netlist, scan held off, with the RTL
.PHONY: equiv-chan
equiv-chan: $(CHAN)/4_place.v
	$(call chan_stage,5_equiv,$(EQUIV_RUN) gcu_chan $(CHAN)/synth/files.txt $< $(CHAN)/synth/stages $(CHAN)/equiv $(THREADS) core_clk scan_en scan_out)
	@grep "^equiv:" $(CHAN)/logs/5_equiv.log

.PHONY: vt-chan
vt-chan: $(CHAN)/synth/gcu_chan.v $(CHAN)/4_place.def
	set -o pipefail; tclsh scripts/vt_report.tcl $^ | tee $(CHAN)/reports/vt.txt
