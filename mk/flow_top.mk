# Top-level flow through placement

TOP := $(BUILD)/gcu
TOP_JSON := designs/gcu.json
ifneq ($(wildcard $(TOP_JSON)),)
TOP_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
else
TOP_FILES := $(wildcard rtl/*.v)
endif

# The partition is a hardened block at the top, read from its views, so its
# own RTL stays out of synthesis
TOP_RTL := $(filter-out rtl/macro/% rtl/chan_%.v rtl/gcu_chan.v tb/%,$(TOP_FILES))
TOP_SDC := constraints/gcu_func.sdc constraints/gcu_shift.sdc
TOP_KEPT := gcu_*

# Partition views, as the partition flow writes them
TOP_CHAN_LEF ?= $(BUILD)/gcu_chan/views/gcu_chan.lef
TOP_CHAN_LIB ?= $(BUILD)/gcu_chan/views/gcu_chan_SS.lib

TOP_COMMON := flow/gcu/setup.tcl flow/gcu/scan.tcl $(wildcard flow/common/*.tcl) $(TOP_SDC) $(BUILD)/lib/kit.tcl $(TOP_CHAN_LEF) $(TOP_CHAN_LIB)
TOP_ENV := RESULT_DIR=$(TOP) NETLIST=$(TOP)/synth/gcu.v CHAN_LEF=$(TOP_CHAN_LEF) CHAN_LIB=$(TOP_CHAN_LIB)

.PHONY: synth-top floorplan-top pdn-top place-top cts-top

synth-top: $(TOP)/synth/gcu.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.def $(TOP)/4_place.png
cts-top: $(TOP)/5_cts.odb

# Run a stage with its log and time
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(TOP)/logs/$(1).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(TOP)/reports/$(1).seconds; \
	echo "flow: $(1) done in $$(cat $(TOP)/reports/$(1).seconds) s"
endef

# Stop plainly when the partition views are missing
define top_views
	@for view in $(TOP_CHAN_LEF) $(TOP_CHAN_LIB); do \
	    test -f $$view || { echo "flow: no partition view $$view; build the partition's views, or give TOP_CHAN_LEF and TOP_CHAN_LIB"; exit 1; }; \
	done
endef

# Synthesis, with the partition as a cell of its timing view
$(TOP)/synth.key: FORCE
	$(call content_key,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(BUILD)/lib/kit.tcl $(TOP_CHAN_LIB),$(SYNTH_VERSION))

$(TOP)/synth/gcu.v: $(TOP)/synth.key $(BUILD)/lib/kit.tcl
	$(top_views)
	@mkdir -p $(TOP)/synth
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.txt
	$(call top_stage,1_synth,SYNTH_EXTRA_LIBERTY=$(TOP_CHAN_LIB) $(SYNTH) gcu $(TOP)/synth/files.txt constraints/gcu_func.sdc $(TOP)/synth $(THREADS) '$(TOP_KEPT)')
	@grep -h "FLOW-040" $(TOP)/logs/1_synth.log || true

# Floorplan, partitions, banks, pins, taps and scan flops
$(TOP)/floorplan.key: $(TOP)/synth/gcu.v FORCE
	$(call content_key,$< flow/gcu/floorplan.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.key
	$(top_views)
	$(call top_stage,2_floorplan,$(TOP_ENV) $(PNR) flow/gcu/floorplan.tcl)

# Power grid
$(TOP)/pdn.key: $(TOP)/2_floorplan.odb FORCE
	$(call content_key,$< flow/gcu/pdn.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/3_pdn.odb: $(TOP)/pdn.key
	$(call top_stage,3_pdn,$(TOP_ENV) $(PNR) flow/gcu/pdn.tcl)

# Port buffers, scan chains and placement
$(TOP)/place.key: $(TOP)/3_pdn.odb FORCE
	$(call content_key,$< flow/gcu/place.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/4_place.odb $(TOP)/4_place.def &: $(TOP)/place.key
	$(call top_stage,4_place,$(TOP_ENV) $(PNR) flow/gcu/place.tcl)

# Clock trunk, taps and trees
$(TOP)/cts.key: $(TOP)/4_place.odb FORCE
	$(call content_key,$< flow/gcu/cts.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/5_cts.odb: $(TOP)/cts.key
	$(call top_stage,5_cts,$(TOP_ENV) $(PNR) flow/gcu/cts.tcl)

# Layout picture
$(TOP)/4_place.png: $(TOP)/4_place.def flow/gcu/picture.tcl
	$(call top_stage,4_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHAN_LEF=$(TOP_CHAN_LEF) openroad -exit -no_splash -threads $(THREADS) flow/gcu/picture.tcl)
