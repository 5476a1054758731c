# Channel partition of release 1.2
#
# The patched sources built anew inside release 1.0's outline, pins and
# register-file places, with the constraints and settings of release 1.2.
# Stages that release 1.2 does not change run release 1.0's scripts with the
# settings of 1.2.

CHAN12 := $(BUILD)/gcu_chan_1_2
CHAN12_SDC := $(wildcard constraints/release_1_2/gcu_chan_*.sdc)
CHAN12_COMMON := $(PNR_HOLD_HOOK) flow/gcu_chan_1_2/setup.tcl flow/common_1_2/repair.tcl flow/common_1_2/stage.tcl $(CHAN12_SDC) $(CHAN_COMMON)
CHAN12_ENV := RESULT_DIR=$(CHAN12) NETLIST=$(CHAN12)/synth/gcu_chan.v REPAIR_HOOK=$(PNR_HOLD_HOOK)
CHAN12_RUN = $(CHAN12_ENV) SETUP=flow/gcu_chan_1_2/setup.tcl STAGE_SCRIPT=flow/gcu_chan/$(1).tcl $(PNR) flow/common_1_2/stage.tcl

.PHONY: synth-chan-1.2 place-chan-1.2 route-chan-1.2 final-chan-1.2 views-chan-1.2

synth-chan-1.2: $(CHAN12)/synth/gcu_chan.v
place-chan-1.2: $(CHAN12)/4_place.def
route-chan-1.2: $(CHAN12)/7_route.odb
final-chan-1.2: $(CHAN12)/final/gcu_chan.def $(CHAN12)/final/gcu_chan.gds $(CHAN12)/views/gcu_chan.lef $(CHAN12)/8_final.png
views-chan-1.2: $(CHAN12)/views/gcu_chan.lef

# Run a stage with its log and time
chan12_stage = $(call level_stage,$(CHAN12),$(1),$(2))

# Synthesis of the sources of release 1.2, with the script and settings of
# 1.0. Synthesis reads the setup budgets alone, which release 1.2 keeps.
$(CHAN12)/synth.key: $(SRC_1_2)/applied.txt FORCE
	$(call content_key,$(SRC_1_2_CHAN_RTL) $(SYNTH_SCRIPT) $(CHAN_SDC) $(BUILD)/lib/kit.tcl,$(SYNTH_VERSION))

$(CHAN12)/synth/gcu_chan.v: $(CHAN12)/synth.key $(BUILD)/lib/kit.tcl
	@mkdir -p $(CHAN12)/synth
	@printf '%s\n' $(SRC_1_2_CHAN_RTL) > $(CHAN12)/synth/files.txt
	$(call chan12_stage,1_synth,$(SYNTH) gcu_chan $(CHAN12)/synth/files.txt constraints/gcu_chan_func.sdc $(CHAN12)/synth $(THREADS) '$(CHAN_KEPT)')

# Outline, rows, pins and register files of release 1.0's final layout
$(CHAN12)/start.key: $(CHAN)/final/gcu_chan.odb FORCE
	$(call content_key,$< flow/common_1_2/start.tcl,$(PNR_VERSION))

$(CHAN12)/start/floorplan.def: $(CHAN12)/start.key
	@mkdir -p $(CHAN12)/start
	$(call chan12_stage,2_start,FROM=$(CHAN)/final/gcu_chan.odb OUT=$@ $(PNR) flow/common_1_2/start.tcl)

# Floorplan, taps and scan flops
$(CHAN12)/floorplan.key: $(CHAN12)/synth/gcu_chan.v $(CHAN12)/start/floorplan.def FORCE
	$(call content_key,$(CHAN12)/synth/gcu_chan.v $(CHAN12)/start/floorplan.def flow/gcu_chan_1_2/floorplan.tcl flow/common_1_2/pins.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/2_floorplan.odb: $(CHAN12)/floorplan.key
	$(call chan12_stage,2_floorplan,$(CHAN12_ENV) START_DEF=$(CHAN12)/start/floorplan.def $(PNR) flow/gcu_chan_1_2/floorplan.tcl)

# Power grid, placement, clock tree, global and detailed route as in 1.0
$(CHAN12)/pdn.key: $(CHAN12)/2_floorplan.odb FORCE
	$(call content_key,$< flow/gcu_chan/pdn.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/3_pdn.odb: $(CHAN12)/pdn.key
	$(call chan12_stage,3_pdn,$(call CHAN12_RUN,pdn))

$(CHAN12)/place.key: $(CHAN12)/3_pdn.odb FORCE
	$(call content_key,$< flow/gcu_chan/place.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/4_place.odb $(CHAN12)/4_place.def $(CHAN12)/4_place.v &: $(CHAN12)/place.key
	$(call chan12_stage,4_place,$(call CHAN12_RUN,place))

$(CHAN12)/cts.key: $(CHAN12)/4_place.odb FORCE
	$(call content_key,$< flow/gcu_chan/cts.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/5_cts.odb: $(CHAN12)/cts.key
	$(call chan12_stage,5_cts,$(call CHAN12_RUN,cts))

$(CHAN12)/groute.key: $(CHAN12)/5_cts.odb FORCE
	$(call content_key,$< flow/gcu_chan/groute.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/6_groute.odb: $(CHAN12)/groute.key
	$(call chan12_stage,6_groute,$(call CHAN12_RUN,groute))

$(CHAN12)/route.key: $(CHAN12)/6_groute.odb FORCE
	$(call content_key,$< flow/gcu_chan/route.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/7_route.odb: $(CHAN12)/route.key
	$(call chan12_stage,7_route,$(call CHAN12_RUN,route))

# RVT and power recovery and hold repair on the routed wires, func then shift
$(CHAN12)/eco_func.key: $(CHAN12)/7_route.odb FORCE
	$(call content_key,$< flow/gcu_chan_1_2/eco.tcl flow/common_1_2/vt.tcl flow/common_1_2/late_paths.tcl flow/common_1_2/power.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/7_eco_func.odb: $(CHAN12)/eco_func.key
	$(call chan12_stage,7_eco_func,$(CHAN12_ENV) MODE=func FROM=7_route TO=7_eco_func $(PNR) flow/gcu_chan_1_2/eco.tcl)

$(CHAN12)/eco.key: $(CHAN12)/7_eco_func.odb FORCE
	$(call content_key,$< flow/gcu_chan_1_2/eco.tcl flow/common_1_2/vt.tcl flow/common_1_2/late_paths.tcl flow/common_1_2/power.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/7_eco.odb: $(CHAN12)/eco.key
	$(call chan12_stage,7_eco_shift,$(CHAN12_ENV) MODE=shift FROM=7_eco_func TO=7_eco $(PNR) flow/gcu_chan_1_2/eco.tcl)

# Final layout, netlist and parasitics, and the views for the top
CHAN12_SPEF := $(foreach corner,SS TT FF,$(CHAN12)/final/gcu_chan_$(corner).spef)
$(CHAN12)/finish.key: $(CHAN12)/7_eco.odb FORCE
	$(call content_key,$< flow/gcu_chan/finish.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/final/gcu_chan.def $(CHAN12)/final/gcu_chan.odb $(CHAN12)/final/gcu_chan.v $(CHAN12_SPEF) &: $(CHAN12)/finish.key
	$(call chan12_stage,8_final,$(call CHAN12_RUN,finish))

$(CHAN12)/views.key: $(CHAN12)/final/gcu_chan.odb FORCE
	$(call content_key,$< $(CHAN12)/final/gcu_chan_SS.spef flow/gcu_chan/views.tcl $(CHAN12_COMMON),$(PNR_VERSION))

$(CHAN12)/views/gcu_chan.lef $(CHAN12)/views/gcu_chan_SS.lib $(CHAN12)/views/gcu_chan_TT.lib $(CHAN12)/views/gcu_chan_FF.lib &: $(CHAN12)/views.key
	$(call chan12_stage,views_SS,CORNER=SS $(call CHAN12_RUN,views))
	$(call chan12_stage,views_TT,CORNER=TT $(call CHAN12_RUN,views))
	$(call chan12_stage,views_FF,CORNER=FF $(call CHAN12_RUN,views))

# GDS and picture, as for 1.0
$(CHAN12)/final/gcu_chan.gds: $(CHAN12)/final/gcu_chan.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
		--output $(CHAN12)/final/klayout.lyt --reference-dir $(CHAN12)/final \
		--lef-files $$(ls $(BUILD)/lib/lef/*tech*.lef) $$(ls $(BUILD)/lib/lef/*.lef | grep -v tech)
	$(call chan12_stage,9_gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=gcu_chan \
		-rd in_def=$< -rd in_files="$(CHAN_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(CHAN12)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep "ERROR\|WARNING" $(CHAN12)/logs/9_gds.log || true

$(CHAN12)/8_final.png: $(CHAN12)/final/gcu_chan.def flow/common/picture.tcl
	$(call chan12_stage,8_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl)
