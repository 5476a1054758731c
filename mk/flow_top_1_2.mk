# Top level of release 1.2
#
# The top built anew on the views of the partition of release 1.2, with
# release 1.0's pins and the constraints and settings of release 1.2. Stages
# that release 1.2 does not change run release 1.0's scripts with the
# settings of 1.2.

TOP12 := $(BUILD)/gcu_1_2
TOP12_CHAN_LEF := $(CHAN12)/views/gcu_chan.lef
TOP12_CHAN_LIB := $(CHAN12)/views/gcu_chan_SS.lib
TOP12_CHAN_GDS := $(CHAN12)/final/gcu_chan.gds
TOP12_CHAN_VIEWS := $(TOP12_CHAN_LEF) $(foreach corner,SS TT FF,$(CHAN12)/views/gcu_chan_$(corner).lib)
TOP12_SDC := $(wildcard constraints/release_1_2/gcu_func.sdc constraints/release_1_2/gcu_shift.sdc)
TOP12_COMMON := $(PNR_HOLD_HOOK) flow/gcu_1_2/setup.tcl flow/gcu_1_2/bank_edges.tcl flow/common_1_2/repair.tcl flow/common_1_2/stage.tcl flow/gcu/setup.tcl flow/gcu/scan.tcl \
	$(wildcard flow/common/*.tcl) $(TOP12_SDC) $(TOP_SDC) $(BUILD)/lib/kit.tcl $(TOP12_CHAN_VIEWS)
TOP12_ENV := RESULT_DIR=$(TOP12) NETLIST=$(TOP12)/synth/gcu.v REPAIR_HOOK=$(PNR_HOLD_HOOK) CHAN_LEF=$(TOP12_CHAN_LEF) CHAN_LIB=$(TOP12_CHAN_LIB)
TOP12_RUN = $(TOP12_ENV) SETUP=flow/gcu_1_2/setup.tcl STAGE_SCRIPT=flow/gcu/$(1).tcl $(PNR) flow/common_1_2/stage.tcl
TOP12_FINAL := $(foreach name,gcu.def gcu.odb gcu.v gcu_SS.spef gcu_TT.spef gcu_FF.spef,$(TOP12)/final/$(name))

.PHONY: synth-top-1.2 place-top-1.2 route-top-1.2 final-top-1.2

synth-top-1.2: $(TOP12)/synth/gcu.v
place-top-1.2: $(TOP12)/4_place.def $(TOP12)/4_place.png
route-top-1.2: $(TOP12)/7_route.odb
final-top-1.2: $(TOP12_FINAL) $(TOP12)/final/gcu.gds $(TOP12)/final/gcu.png

# Run a stage with its log and time
top12_stage = $(call level_stage,$(TOP12),$(1),$(2))

# Synthesis with the partition as a cell of its timing view, with release
# 1.0's script and constraints, whose setup budgets release 1.2 keeps
$(TOP12)/synth.key: $(TOP12_CHAN_VIEWS) $(SRC_1_2)/applied.txt FORCE
	$(call content_key,$(SRC_1_2_TOP_RTL) $(SYNTH_SCRIPT) $(TOP_SDC) $(BUILD)/lib/kit.tcl $(TOP12_CHAN_LIB),$(SYNTH_VERSION))

$(TOP12)/synth/gcu.v: $(TOP12)/synth.key $(BUILD)/lib/kit.tcl
	@mkdir -p $(TOP12)/synth
	@printf '%s\n' $(SRC_1_2_TOP_RTL) > $(TOP12)/synth/files.txt
	$(call top12_stage,1_synth,SYNTH_EXTRA_LIBERTY=$(TOP12_CHAN_LIB) $(SYNTH) gcu $(TOP12)/synth/files.txt constraints/gcu_func.sdc $(TOP12)/synth $(THREADS) '$(TOP_KEPT)')

# Pins of release 1.0's final layout
$(TOP12)/start.key: $(TOP)/final/gcu.odb FORCE
	$(call content_key,$< flow/common_1_2/start.tcl,$(PNR_VERSION))

$(TOP12)/start/floorplan.def: $(TOP12)/start.key
	@mkdir -p $(TOP12)/start
	$(call top12_stage,2_start,FROM=$(TOP)/final/gcu.odb OUT=$@ $(PNR) flow/common_1_2/start.tcl)

# Floorplan of release 1.0, then its pins
$(TOP12)/floorplan.key: $(TOP12)/synth/gcu.v $(TOP12)/start/floorplan.def FORCE
	$(call content_key,$(TOP12)/synth/gcu.v $(TOP12)/start/floorplan.def flow/gcu/floorplan.tcl flow/gcu_1_2/pins.tcl flow/common_1_2/pins.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/2_floorplan.odb: $(TOP12)/floorplan.key
	$(call top12_stage,2_floorplan,$(call TOP12_RUN,floorplan))
	$(call top12_stage,2_pins,$(TOP12_ENV) START_DEF=$(TOP12)/start/floorplan.def $(PNR) flow/gcu_1_2/pins.tcl)

# Power grid, placement, clock tree, global and detailed route as in 1.0
$(TOP12)/pdn.key: $(TOP12)/2_floorplan.odb FORCE
	$(call content_key,$< flow/gcu/pdn.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/3_pdn.odb: $(TOP12)/pdn.key
	$(call top12_stage,3_pdn,$(call TOP12_RUN,pdn))

$(TOP12)/place.key: $(TOP12)/3_pdn.odb FORCE
	$(call content_key,$< flow/gcu/place.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/4_place.odb $(TOP12)/4_place.def &: $(TOP12)/place.key
	$(call top12_stage,4_place,$(call TOP12_RUN,place))

$(TOP12)/cts.key: $(TOP12)/4_place.odb FORCE
	$(call content_key,$< flow/gcu/cts.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/5_cts.odb: $(TOP12)/cts.key
	$(call top12_stage,5_cts,$(call TOP12_RUN,cts))

$(TOP12)/groute.key: $(TOP12)/5_cts.odb FORCE
	$(call content_key,$< flow/gcu/groute.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/6_groute.odb: $(TOP12)/groute.key
	$(call top12_stage,6_groute,$(call TOP12_RUN,groute))

$(TOP12)/route.key: $(TOP12)/6_groute.odb FORCE
	$(call content_key,$< flow/gcu/route.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/7_route.odb: $(TOP12)/route.key
	$(call top12_stage,7_route,$(call TOP12_RUN,route))

# RVT recovery and hold repair on the routed wires, func then shift
$(TOP12)/eco_func.key: $(TOP12)/7_route.odb FORCE
	$(call content_key,$< flow/gcu_1_2/eco.tcl flow/common_1_2/late_paths.tcl flow/common_1_2/vt.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/7_eco_func.odb: $(TOP12)/eco_func.key
	$(call top12_stage,7_eco_func,$(TOP12_ENV) MODE=func FROM=7_route TO=7_eco_func $(PNR) flow/gcu_1_2/eco.tcl)

$(TOP12)/eco_shift.key: $(TOP12)/7_eco_func.odb FORCE
	$(call content_key,$< flow/gcu_1_2/eco.tcl flow/common_1_2/late_paths.tcl flow/common_1_2/vt.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12)/7_eco_shift.odb: $(TOP12)/eco_shift.key
	$(call top12_stage,7_eco_shift,$(TOP12_ENV) MODE=shift FROM=7_eco_func TO=7_eco_shift $(PNR) flow/gcu_1_2/eco.tcl)

# Hold of the ends that the flat timing, partitions included, finds under
# the routed repair's margin, in both modes at SS and FF
TOP12_FLAT_MARGIN := 5
TOP12_SYNC_MARGIN := 15
TOP12_FLAT_RUNS := func_SS func_FF shift_SS shift_FF
TOP12_FLAT_HOLDS := $(foreach run,$(TOP12_FLAT_RUNS),$(TOP12)/flat/$(run).holds)
top12_flat = $(call top12_stage,7_flat_$(1)_$(2),MODE=$(1) CORNER=$(2) MARGIN=$(TOP12_FLAT_MARGIN) SYNC_MARGIN=$(TOP12_SYNC_MARGIN) TOP_NETLIST=$(TOP12)/flat/gcu.v \
	TOP_SPEF=$(TOP12)/reports/7_eco_shift.spef CHAN_NETLIST=$(CHAN12)/final/gcu_chan.v CHAN_SPEF=$(CHAN12)/final/gcu_chan_$(2).spef \
	OUT=$(TOP12)/flat/$(1)_$(2).holds $(PNR) flow/gcu_1_2/flat_holds.tcl)

$(TOP12)/eco.key: $(TOP12)/7_eco_shift.odb $(CHAN12)/final/gcu_chan.v $(CHAN12)/final/gcu_chan_SS.spef FORCE
	$(call content_key,$^ flow/gcu_1_2/netlist.tcl flow/gcu_1_2/flat_holds.tcl flow/gcu_1_2/eco_flat.tcl $(TOP12_COMMON),$(PNR_VERSION); echo margins $(TOP12_FLAT_MARGIN) $(TOP12_SYNC_MARGIN))

$(TOP12)/7_eco.odb: $(TOP12)/eco.key
	@mkdir -p $(TOP12)/flat
	$(call top12_stage,7_flat_netlist,$(TOP12_ENV) FROM=7_eco_shift OUT=$(TOP12)/flat/gcu.v $(PNR) flow/gcu_1_2/netlist.tcl)
	$(call top12_flat,func,SS)
	$(call top12_flat,func,FF)
	$(call top12_flat,shift,SS)
	$(call top12_flat,shift,FF)
	$(call top12_stage,7_eco_flat,$(TOP12_ENV) MARGIN=$(TOP12_FLAT_MARGIN) SYNC_MARGIN=$(TOP12_SYNC_MARGIN) HOLDS='$(TOP12_FLAT_HOLDS)' FROM=7_eco_shift TO=7_eco $(PNR) flow/gcu_1_2/eco_flat.tcl)

# Final layout, netlist and parasitics
$(TOP12)/finish.key: $(TOP12)/7_eco.odb FORCE
	$(call content_key,$< flow/gcu/finish.tcl $(TOP12_COMMON),$(PNR_VERSION))

$(TOP12_FINAL) &: $(TOP12)/finish.key
	$(call top12_stage,8_final,$(call TOP12_RUN,finish))

# GDS with the partition's layout, and pictures
$(TOP12)/final/gcu.gds: $(TOP12)/final/gcu.def $(TOP12_CHAN_GDS) flow/gcu/gds.py $(BUILD)/lib/kit.tcl
	$(call top12_stage,9_gds,klayout -zz -rd DESIGN=gcu -rd DEF=$< -rd OUT=$@ \
		-rd TECH=$(TOP_KIT)/KLayout/asap7.lyt \
		-rd LEFS="$$(tclsh <<< 'source $(BUILD)/lib/kit.tcl; puts [concat $$kit_tech_lef $$kit_cell_lef $$kit_macro_lef]') $(TOP12_CHAN_LEF)" \
		-rd CELLS="$(TOP_GDS_CELLS)" -rd BLOCKS=$(TOP12_CHAN_GDS) -rd ALLOW_EMPTY='fakeregfile_.*' \
		-r flow/gcu/gds.py)
	@grep "^gds:" $(TOP12)/logs/9_gds.log

$(TOP12)/4_place.png: $(TOP12)/4_place.def flow/gcu/picture.tcl
	$(call top12_stage,4_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHAN_LEF=$(TOP12_CHAN_LEF) openroad -exit -no_splash -threads $(THREADS) flow/gcu/picture.tcl)

$(TOP12)/final/gcu.png: $(TOP12)/final/gcu.def flow/gcu/picture.tcl
	$(call top12_stage,8_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ CHAN_LEF=$(TOP12_CHAN_LEF) openroad -exit -no_splash -threads $(THREADS) flow/gcu/picture.tcl)
