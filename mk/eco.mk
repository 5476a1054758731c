# Functional ECO of the channel partition

ECO_PATCHES ?= $(RELEASE_1_1_PATCHES)
ECO_SRC := $(BUILD)/eco/src
ECO_CHAN := $(BUILD)/gcu_chan_eco
ECO_BASE := $(BUILD)/gcu_chan
ECO_CHAN_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(CHAN_RTL))
ECO_SCRIPTS := flow/gcu_chan/eco_patch.tcl flow/gcu_chan/eco_edit.tcl flow/gcu_chan/eco_dump.tcl flow/gcu_chan/eco_plan.py
ECO_ENV = RESULT_DIR=$(ECO_CHAN) BASE_DIR=$(ECO_BASE) NETLIST=$(ECO_CHAN)/synth/gcu_chan.v REPAIR_HOOK=$(PNR_ECO_HOOK)

.PHONY: eco-src synth-chan-eco eco-chan-patch final-chan-eco

eco-src: $(ECO_SRC)/applied.txt
synth-chan-eco: $(ECO_CHAN)/synth/gcu_chan.v
eco-chan-patch: $(ECO_CHAN)/final/gcu_chan.def
final-chan-eco: $(ECO_CHAN)/final/gcu_chan.def $(ECO_CHAN)/final/gcu_chan.gds $(ECO_CHAN)/8_final.png $(ECO_CHAN)/reports/modes.txt

# Run a stage of the ECO with its log and time
eco_stage = $(call level_stage,$(ECO_CHAN),$(1),$(2),eco)

# Patched sources of release 1.1
$(ECO_SRC).key: FORCE
	$(call content_key,$(shell find rtl tb -type f | sort) $(ECO_PATCHES),echo $(ECO_PATCHES))

$(ECO_SRC)/applied.txt: $(ECO_SRC).key
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# Synthesis of the patched partition, with the script and settings of 1.0
$(ECO_CHAN)/synth.key: $(ECO_SRC)/applied.txt FORCE
	$(call content_key,$(ECO_CHAN_RTL) $(SYNTH_SCRIPT) $(CHAN_SDC) $(BUILD)/lib/kit.tcl,$(SYNTH_VERSION))

$(ECO_CHAN)/synth/gcu_chan.v: $(ECO_CHAN)/synth.key $(BUILD)/lib/kit.tcl
	@mkdir -p $(ECO_CHAN)/synth
	@printf '%s\n' $(ECO_CHAN_RTL) > $(ECO_CHAN)/synth/files.txt
	$(call eco_stage,1_synth,$(SYNTH) gcu_chan $(ECO_CHAN)/synth/files.txt constraints/gcu_chan_func.sdc $(ECO_CHAN)/synth $(THREADS) '$(CHAN_KEPT)')

# The patch on the signed-off database: compare the two synthesized
# netlists, bring the changed cones in, place, repair and route them
$(ECO_CHAN)/patch.key: $(ECO_CHAN)/synth/gcu_chan.v $(ECO_BASE)/final/gcu_chan.odb FORCE
	$(call content_key,$^ $(ECO_BASE)/synth/gcu_chan.v $(ECO_SCRIPTS) $(PNR_ECO_HOOK) $(CHAN_COMMON),$(PNR_VERSION))

$(ECO_CHAN)/7_eco.odb: $(ECO_CHAN)/patch.key
	@mkdir -p $(ECO_CHAN)/plan
	$(call eco_stage,2_dump_base,DATABASE=$(ECO_BASE)/final/gcu_chan.odb OUT=$(ECO_CHAN)/plan/base.net $(PNR) flow/gcu_chan/eco_dump.tcl)
	$(call eco_stage,2_dump_old,NETLIST=$(ECO_BASE)/synth/gcu_chan.v OUT=$(ECO_CHAN)/plan/old.net $(PNR) flow/gcu_chan/eco_dump.tcl)
	$(call eco_stage,2_dump_new,NETLIST=$(ECO_CHAN)/synth/gcu_chan.v OUT=$(ECO_CHAN)/plan/new.net $(PNR) flow/gcu_chan/eco_dump.tcl)
	$(call eco_stage,3_plan,python3 flow/gcu_chan/eco_plan.py $(ECO_CHAN)/plan/old.net $(ECO_CHAN)/plan/new.net $(ECO_CHAN)/plan/base.net $(ECO_CHAN)/plan)
	@grep "^eco:" $(ECO_CHAN)/logs/3_plan.log
	$(call eco_stage,7_eco,$(ECO_ENV) PLAN=$(ECO_CHAN)/plan/plan.txt $(PNR) flow/gcu_chan/eco_patch.tcl)
	@grep "^eco: \(cells\|[0-9]* router\)\|^flow: eco_" $(ECO_CHAN)/logs/7_eco.log

# Final layout, netlist and parasitics, by the 1.0 final stage
ECO_SPEF := $(foreach corner,SS TT FF,$(ECO_CHAN)/final/gcu_chan_$(corner).spef)
$(ECO_CHAN)/finish.key: $(ECO_CHAN)/7_eco.odb FORCE
	$(call content_key,$< flow/gcu_chan/finish.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(ECO_CHAN)/final/gcu_chan.def $(ECO_CHAN)/final/gcu_chan.odb $(ECO_CHAN)/final/gcu_chan.v $(ECO_SPEF) &: $(ECO_CHAN)/finish.key
	$(call eco_stage,8_final,$(ECO_ENV) $(PNR) flow/gcu_chan/finish.tcl)

# Hold and setup of both modes at SS and FF, before and after the ECO
eco_mode = $(call eco_stage,modes_$(3)_$(1)_$(2),MODE=$(1) CORNER=$(2) STAGE=$(3) DATABASE=$(4)/final/gcu_chan.odb SPEF=$(4)/final/gcu_chan_$(2).spef OUT=$(ECO_CHAN)/reports/modes.txt.new RESULT_DIR=$(ECO_CHAN) $(PNR) flow/gcu_chan/eco_modes.tcl)

$(ECO_CHAN)/reports/modes.txt: $(ECO_CHAN)/final/gcu_chan.def flow/gcu_chan/eco_modes.tcl
	@mkdir -p $(ECO_CHAN)/reports
	@printf "%-6s %-6s %-6s %12s %12s %12s %12s\n" stage mode corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps > $@.new
	$(call eco_mode,func,SS,1.0,$(ECO_BASE))
	$(call eco_mode,func,FF,1.0,$(ECO_BASE))
	$(call eco_mode,shift,SS,1.0,$(ECO_BASE))
	$(call eco_mode,shift,FF,1.0,$(ECO_BASE))
	$(call eco_mode,func,SS,eco,$(ECO_CHAN))
	$(call eco_mode,func,FF,eco,$(ECO_CHAN))
	$(call eco_mode,shift,SS,eco,$(ECO_CHAN))
	$(call eco_mode,shift,FF,eco,$(ECO_CHAN))
	@mv $@.new $@
	@cat $@

# GDS and picture, as for 1.0
$(ECO_CHAN)/final/gcu_chan.gds: $(ECO_CHAN)/final/gcu_chan.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO_CHAN)/final/klayout.lyt --reference-dir $(ECO_CHAN)/final \
		--lef-files $$(ls $(BUILD)/lib/lef/*tech*.lef) $$(ls $(BUILD)/lib/lef/*.lef | grep -v tech)
	$(call eco_stage,9_gds,GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=gcu_chan \
		-rd in_def=$< -rd in_files="$(CHAN_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(ECO_CHAN)/final/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	@grep "ERROR\|WARNING" $(ECO_CHAN)/logs/9_gds.log || true

$(ECO_CHAN)/8_final.png: $(ECO_CHAN)/final/gcu_chan.def flow/common/picture.tcl
	$(call eco_stage,8_picture,QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit -no_splash -threads $(THREADS) flow/common/picture.tcl)
