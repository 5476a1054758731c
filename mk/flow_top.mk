# Top-level flow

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

# Partition views and layout, as the partition flow writes them. The slow
# view is named, and the views of the other corners stand beside it.
TOP_CHAN_LEF ?= $(BUILD)/gcu_chan/views/gcu_chan.lef
TOP_CHAN_LIB ?= $(BUILD)/gcu_chan/views/gcu_chan_SS.lib
TOP_CHAN_GDS ?= $(BUILD)/gcu_chan/final/gcu_chan.gds
TOP_CHAN_VIEWS := $(TOP_CHAN_LEF) $(foreach corner,SS TT FF,$(subst _SS.lib,_$(corner).lib,$(TOP_CHAN_LIB)))

TOP_COMMON := flow/gcu/setup.tcl flow/gcu/scan.tcl $(wildcard flow/common/*.tcl) $(TOP_SDC) $(BUILD)/lib/kit.tcl $(TOP_CHAN_VIEWS)
TOP_ENV := RESULT_DIR=$(TOP) NETLIST=$(TOP)/synth/gcu.v CHAN_LEF=$(TOP_CHAN_LEF) CHAN_LIB=$(TOP_CHAN_LIB)
TOP_FINAL := $(foreach name,gcu.def gcu.odb gcu.v gcu_SS.spef gcu_TT.spef gcu_FF.spef,$(TOP)/final/$(name))

# Kit layouts for the GDS merge. The register files have none.
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_GDS_CELLS := $(TOP_KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds

.PHONY: synth-top floorplan-top pdn-top place-top cts-top groute-top route-top eco-top gds-top final-top

synth-top: $(TOP)/synth/gcu.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.def $(TOP)/4_place.png
cts-top: $(TOP)/5_cts.odb
groute-top: $(TOP)/6_groute.odb
route-top: $(TOP)/7_route.odb
eco-top: $(TOP)/7_eco.odb
gds-top: $(TOP)/final/gcu.gds
final-top: $(TOP_FINAL) $(TOP)/final/gcu.gds $(TOP)/final/gcu.png signoff/gcu_power.toml

# Run a stage with its log and time
top_stage = $(call level_stage,$(TOP),$(1),$(2))

# Stop plainly when a partition view is missing
define top_views
	@for view in $(TOP_CHAN_VIEWS); do \
	    test -f $$view || { echo "flow: no partition view $$view; build the partition's views, or give TOP_CHAN_LEF and TOP_CHAN_LIB"; exit 1; }; \
	done
endef

# Synthesis, with the partition as a cell of its timing view
$(TOP)/synth.key: $(TOP_CHAN_VIEWS) FORCE
	$(top_views)
	$(call content_key,$(TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(BUILD)/lib/kit.tcl $(TOP_CHAN_LIB),$(SYNTH_VERSION))

$(TOP)/synth/gcu.v: $(TOP)/synth.key $(BUILD)/lib/kit.tcl
	@mkdir -p $(TOP)/synth
	@printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.txt
	$(call top_stage,1_synth,SYNTH_EXTRA_LIBERTY=$(TOP_CHAN_LIB) $(SYNTH) gcu $(TOP)/synth/files.txt constraints/gcu_func.sdc $(TOP)/synth $(THREADS) '$(TOP_KEPT)')
	@grep -h "FLOW-040" $(TOP)/logs/1_synth.log || true

# Floorplan, partitions, banks, regions, pins, taps and scan flops
$(TOP)/floorplan.key: $(TOP)/synth/gcu.v $(TOP_CHAN_VIEWS) FORCE
	$(call content_key,$< flow/gcu/floorplan.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.key
	$(call top_stage,2_floorplan,$(TOP_ENV) $(PNR) flow/gcu/floorplan.tcl)

# Power grid
$(TOP)/pdn.key: $(TOP)/2_floorplan.odb FORCE
	$(call content_key,$< flow/gcu/pdn.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/3_pdn.odb: $(TOP)/pdn.key
	$(call top_stage,3_pdn,$(TOP_ENV) $(PNR) flow/gcu/pdn.tcl)

# Sign-off power sources from the mesh's feed points
signoff/gcu_power.toml: $(TOP)/3_pdn.odb flow/gcu/power_sources.tcl
	tclsh flow/gcu/power_sources.tcl $(TOP)/feed_points.txt $@

# Port buffers, scan chains and placement
$(TOP)/place.key: $(TOP)/3_pdn.odb FORCE
	$(call content_key,$< flow/gcu/place.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/4_place.odb $(TOP)/4_place.def &: $(TOP)/place.key
	$(call top_stage,4_place,$(TOP_ENV) $(PNR) flow/gcu/place.tcl)

# Clock trunk, taps, trees and repair at both corners
$(TOP)/cts.key: $(TOP)/4_place.odb FORCE
	$(call content_key,$< flow/gcu/cts.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/5_cts.odb: $(TOP)/cts.key
	$(call top_stage,5_cts,$(TOP_ENV) $(PNR) flow/gcu/cts.tcl)

# Global route and repair on routed wires
$(TOP)/groute.key: $(TOP)/5_cts.odb FORCE
	$(call content_key,$< flow/gcu/groute.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/6_groute.odb: $(TOP)/groute.key
	$(call top_stage,6_groute,$(TOP_ENV) $(PNR) flow/gcu/groute.tcl)

# Detailed route and fill
$(TOP)/route.key: $(TOP)/6_groute.odb FORCE
	$(call content_key,$< flow/gcu/route.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/7_route.odb: $(TOP)/route.key
	$(call top_stage,7_route,$(TOP_ENV) $(PNR) flow/gcu/route.tcl)

# Hold repair in shift mode on the routed database
$(TOP)/eco.key: $(TOP)/7_route.odb FORCE
	$(call content_key,$< flow/gcu/eco.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP)/7_eco.odb: $(TOP)/eco.key
	$(call top_stage,7_eco,$(TOP_ENV) $(PNR) flow/gcu/eco.tcl)

# Final layout, netlist and parasitics
$(TOP)/finish.key: $(TOP)/7_eco.odb FORCE
	$(call content_key,$< flow/gcu/finish.tcl $(TOP_COMMON),$(PNR_VERSION))

$(TOP_FINAL) &: $(TOP)/finish.key
	$(call top_stage,8_final,$(TOP_ENV) $(PNR) flow/gcu/finish.tcl)

# GDS, merged by KLayout from the final DEF, the kit's cell layouts and the
# partition's layout
$(TOP)/final/gcu.gds: $(TOP)/final/gcu.def $(TOP_CHAN_GDS) flow/gcu/gds.py $(BUILD)/lib/kit.tcl
	$(call top_stage,9_gds,klayout -zz -rd DESIGN=gcu -rd DEF=$< -rd OUT=$@ \
		-rd TECH=$(TOP_KIT)/KLayout/asap7.lyt \
		-rd LEFS="$$(tclsh <<< 'source $(BUILD)/lib/kit.tcl; puts [concat $$kit_tech_lef $$kit_cell_lef $$kit_macro_lef]') $(TOP_CHAN_LEF)" \
		-rd CELLS="$(TOP_GDS_CELLS)" -rd BLOCKS=$(TOP_CHAN_GDS) -rd ALLOW_EMPTY='fakeregfile_.*' \
		-r flow/gcu/gds.py)
	@grep "^gds:" $(TOP)/logs/9_gds.log

# Layout pictures
$(TOP)/4_place.png: $(TOP)/4_place.def flow/gcu/picture.tcl
	$(call top_stage,4_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHAN_LEF=$(TOP_CHAN_LEF) openroad -exit -no_splash -threads $(THREADS) flow/gcu/picture.tcl)

$(TOP)/final/gcu.png: $(TOP)/final/gcu.def flow/gcu/picture.tcl
	$(call top_stage,8_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHAN_LEF=$(TOP_CHAN_LEF) openroad -exit -no_splash -threads $(THREADS) flow/gcu/picture.tcl)
