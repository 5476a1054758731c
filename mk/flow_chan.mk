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

.PHONY: synth-chan floorplan-chan pdn-chan place-chan check-chan check-chan-fault cts-chan

synth-chan: $(CHAN)/synth/gcu_chan.v
floorplan-chan: $(CHAN)/2_floorplan.odb
pdn-chan: $(CHAN)/3_pdn.odb
place-chan: $(CHAN)/4_place.def $(CHAN)/4_place.png check-chan
cts-chan: $(CHAN)/5_cts.odb

# Run a stage with its log and time
chan_stage = $(call level_stage,$(CHAN),$(1),$(2))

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

# Clock tree and timing repair at both corners
$(CHAN)/cts.key: $(CHAN)/4_place.odb FORCE
	$(call content_key,$< flow/gcu_chan/cts.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/5_cts.odb: $(CHAN)/cts.key
	$(call chan_stage,5_cts,$(CHAN_ENV) $(PNR) flow/gcu_chan/cts.tcl)

# Global route and repair on routed wires
$(CHAN)/groute.key: $(CHAN)/5_cts.odb FORCE
	$(call content_key,$< flow/gcu_chan/groute.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/6_groute.odb: $(CHAN)/groute.key
	$(call chan_stage,6_groute,$(CHAN_ENV) $(PNR) flow/gcu_chan/groute.tcl)

# Detailed route and fill
$(CHAN)/route.key: $(CHAN)/6_groute.odb FORCE
	$(call content_key,$< flow/gcu_chan/route.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/7_route.odb: $(CHAN)/route.key
	$(call chan_stage,7_route,$(CHAN_ENV) $(PNR) flow/gcu_chan/route.tcl)

# Hold repair on the routed wires
$(CHAN)/eco.key: $(CHAN)/7_route.odb FORCE
	$(call content_key,$< flow/gcu_chan/eco.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/7_eco.odb: $(CHAN)/eco.key
	$(call chan_stage,7_eco,$(CHAN_ENV) $(PNR) flow/gcu_chan/eco.tcl)

# Final layout, netlist and parasitics
CHAN_SPEF := $(foreach corner,SS TT FF,$(CHAN)/final/gcu_chan_$(corner).spef)
$(CHAN)/finish.key: $(CHAN)/7_eco.odb FORCE
	$(call content_key,$< flow/gcu_chan/finish.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/final/gcu_chan.def $(CHAN)/final/gcu_chan.odb $(CHAN)/final/gcu_chan.v $(CHAN_SPEF) &: $(CHAN)/finish.key
	$(call chan_stage,8_final,$(CHAN_ENV) $(PNR) flow/gcu_chan/finish.tcl)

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

# Views for the top: abstract and one timing view a corner, each corner in
# a session of its own, from the routed partition and its parasitics
.PHONY: views-chan
views-chan: $(CHAN)/views/gcu_chan.lef

$(CHAN)/views.key: $(CHAN)/final/gcu_chan.odb FORCE
	$(call content_key,$< $(CHAN)/final/gcu_chan_SS.spef flow/gcu_chan/views.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(CHAN)/views/gcu_chan.lef $(CHAN)/views/gcu_chan_SS.lib $(CHAN)/views/gcu_chan_TT.lib $(CHAN)/views/gcu_chan_FF.lib &: $(CHAN)/views.key
	$(call chan_stage,views_SS,$(CHAN_ENV) CORNER=SS $(PNR) flow/gcu_chan/views.tcl)
	$(call chan_stage,views_TT,$(CHAN_ENV) CORNER=TT $(PNR) flow/gcu_chan/views.tcl)
	$(call chan_stage,views_FF,$(CHAN_ENV) CORNER=FF $(PNR) flow/gcu_chan/views.tcl)

# GDS, merged by KLayout from the final DEF and the kit's cell layouts. The
# technology file is a run-time copy whose LEF paths count from the DEF's
# folder, or the GDS would lose its vias. The register files have no layout.
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
CHAN_GDS_CELLS = $(KIT_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
.PHONY: gds-chan
gds-chan: $(CHAN)/final/gcu_chan.gds

$(CHAN)/final/gcu_chan.gds: $(CHAN)/final/gcu_chan.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
		--output $(CHAN)/final/klayout.lyt --reference-dir $(CHAN)/final \
		--lef-files $$(ls $(BUILD)/lib/lef/*tech*.lef) $$(ls $(BUILD)/lib/lef/*.lef | grep -v tech)
	$(call chan_stage,9_gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=gcu_chan \
		-rd in_def=$< -rd in_files="$(CHAN_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(CHAN)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep "ERROR\|WARNING" $(CHAN)/logs/9_gds.log || true

# Picture of the routed partition
$(CHAN)/8_final.png: $(CHAN)/final/gcu_chan.def flow/common/picture.tcl
	$(call chan_stage,8_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl)

# Every file that sign-off and the top read
.PHONY: route-chan eco-chan final-chan
route-chan: $(CHAN)/7_route.odb
eco-chan: $(CHAN)/7_eco.odb
final-chan: $(CHAN)/final/gcu_chan.def $(CHAN)/final/gcu_chan.gds $(CHAN)/views/gcu_chan.lef $(CHAN)/8_final.png check-chan

# Equivalence of the placed netlist, scan held off, with the RTL
.PHONY: equiv-chan
equiv-chan: $(CHAN)/4_place.v
	$(call chan_stage,5_equiv,$(EQUIV_RUN) gcu_chan $(CHAN)/synth/files.txt $< $(CHAN)/synth/stages $(CHAN)/equiv $(THREADS) core_clk scan_en scan_out)
	@grep "^equiv:" $(CHAN)/logs/5_equiv.log

# Threshold-voltage shares of the synthesized, placed and routed partition
.PHONY: vt-chan
vt-chan: $(CHAN)/synth/gcu_chan.v $(CHAN)/4_place.def $(CHAN)/final/gcu_chan.def
	set -o pipefail; tclsh scripts/vt_report.tcl $^ | tee $(CHAN)/reports/vt.txt
