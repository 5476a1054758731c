# Release 1.1 on both levels: the partition's views after its ECO, the top's
# GDS merged again with it, and the own checks on the ECO'd layouts

ECO_TOP := $(BUILD)/gcu_eco
ECO_TOP_BASE := $(BUILD)/gcu
ECO_CHAN_ENV := RESULT_DIR=$(ECO_CHAN) NETLIST=$(ECO_CHAN)/synth/gcu_chan.v
ECO_CHAN_VIEWS := $(ECO_CHAN)/views/gcu_chan.lef $(foreach corner,SS TT FF,$(ECO_CHAN)/views/gcu_chan_$(corner).lib)

.PHONY: views-chan-eco gds-top-eco final-top-eco checks-eco checks-eco-fault

# Abstract and one timing view a corner of the ECO'd partition, each corner in
# a session of its own, as for release 1.0
views-chan-eco: $(ECO_CHAN_VIEWS)

$(ECO_CHAN)/views.key: $(ECO_CHAN)/final/gcu_chan.odb FORCE
	$(call content_key,$< $(ECO_CHAN)/final/gcu_chan_SS.spef flow/gcu_chan/views.tcl $(CHAN_COMMON),$(PNR_VERSION))

$(ECO_CHAN_VIEWS) &: $(ECO_CHAN)/views.key
	$(call level_stage,$(ECO_CHAN),views_SS,$(ECO_CHAN_ENV) CORNER=SS $(PNR) flow/gcu_chan/views.tcl)
	$(call level_stage,$(ECO_CHAN),views_TT,$(ECO_CHAN_ENV) CORNER=TT $(PNR) flow/gcu_chan/views.tcl)
	$(call level_stage,$(ECO_CHAN),views_FF,$(ECO_CHAN_ENV) CORNER=FF $(PNR) flow/gcu_chan/views.tcl)

# The top's own layout is release 1.0's. Only its GDS takes the new partition.
gds-top-eco: $(ECO_TOP)/final/gcu.gds
final-top-eco: $(ECO_TOP)/final/gcu.gds

$(ECO_TOP)/final/gcu.gds: $(ECO_TOP_BASE)/final/gcu.def $(ECO_CHAN)/final/gcu_chan.gds $(ECO_CHAN)/views/gcu_chan.lef flow/gcu/gds.py $(BUILD)/lib/kit.tcl
	@mkdir -p $(ECO_TOP)/final
	$(call level_stage,$(ECO_TOP),9_gds,klayout -zz -rd DESIGN=gcu -rd DEF=$< -rd OUT=$@ \
		-rd TECH=$(TOP_KIT)/KLayout/asap7.lyt \
		-rd LEFS="$$(tclsh <<< 'source $(BUILD)/lib/kit.tcl; puts [concat $$kit_tech_lef $$kit_cell_lef $$kit_macro_lef]') $(ECO_CHAN)/views/gcu_chan.lef" \
		-rd CELLS="$(TOP_GDS_CELLS)" -rd BLOCKS=$(ECO_CHAN)/final/gcu_chan.gds -rd ALLOW_EMPTY='fakeregfile_.*' \
		-r flow/gcu/gds.py)
	@grep "^gds:" $(ECO_TOP)/logs/9_gds.log

# Hand-off views of release 1.1: the ECO'd partition, and the 1.0 top, whose
# own layout is unchanged, with the new partition's views and GDS
ECO_TOP_ENV := RESULT_DIR=$(ECO_TOP) NETLIST=$(ECO_TOP_BASE)/synth/gcu.v \
	CHAN_LEF=$(ECO_CHAN)/views/gcu_chan.lef CHAN_LIB=$(ECO_CHAN)/views/gcu_chan_SS.lib
ECO_VIEW_VARS := VIEWS=$(BUILD)/views_eco VIEW_CHAN_DIR=$(ECO_CHAN) VIEW_CHAN_ENV='$(ECO_CHAN_ENV)' \
	VIEW_TOP_DIR=$(ECO_TOP) VIEW_TOP_ENV='$(ECO_TOP_ENV)' VIEW_TOP_CHAN_VIEWS='$(ECO_CHAN_VIEWS)'
ECO_TOP_LINKED := $(foreach name,gcu.odb gcu.def gcu.v gcu_SS.spef gcu_TT.spef gcu_FF.spef,$(ECO_TOP)/final/$(name))

.PHONY: views-eco check-models-eco
views-eco: $(ECO_TOP_LINKED) $(ECO_CHAN_VIEWS)
	@$(MAKE) --no-print-directory views $(ECO_VIEW_VARS)

check-models-eco: views-eco
	@$(MAKE) --no-print-directory check-models $(ECO_VIEW_VARS)

# Link the top's 1.0 layout into the release 1.1 folder
$(ECO_TOP_LINKED): $(ECO_TOP)/final/%: $(ECO_TOP_BASE)/final/%
	@mkdir -p $(dir $@)
	ln -sf $(abspath $<) $@

# The own checks on the layouts as shipped: the ECO'd partition inside the
# 1.0 top. Placement was not redone, so the placed layouts stay release 1.0's.
ECO_CHECK_VARS := CHECKS=$(BUILD)/checks_eco \
	CHECK_CHAN_NETLIST=$(ECO_CHAN)/final/gcu_chan.v CHECK_CHAN_DEF=$(ECO_CHAN)/final/gcu_chan.def \
	CHECK_CHAN_SPEF_SS=$(ECO_CHAN)/final/gcu_chan_SS.spef CHECK_CHAN_SPEF_TT=$(ECO_CHAN)/final/gcu_chan_TT.spef \
	CHECK_CHAN_SPEF_FF=$(ECO_CHAN)/final/gcu_chan_FF.spef CHECK_CHAN_SYNTH=$(ECO_CHAN)/synth/gcu_chan.v \
	CHECK_CHAN_LEF=$(ECO_CHAN)/views/gcu_chan.lef CHECK_CHAN_DESIGN=designs/gcu_chan_eco.json CHECK_TOP_DESIGN=design_eco.json \
	CHECK_OFF_CHAIN_FLOP='u_rsp*taken_ahead*' \
	CHECK_CHAN_UNIT_ARGS='--chan-base-netlist $(ECO_BASE)/synth/gcu_chan.v --chan-eco-plan $(ECO_CHAN)/plan/plan.txt'

checks-eco:
	@$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

checks-eco-fault:
	@$(MAKE) --no-print-directory checks-fault $(ECO_CHECK_VARS)

# Threshold-voltage shares of the resynthesized and the ECO'd partition
.PHONY: vt-chan-eco
vt-chan-eco: $(ECO_CHAN)/synth/gcu_chan.v $(ECO_BASE)/4_place.def $(ECO_CHAN)/final/gcu_chan.def
	set -o pipefail; tclsh scripts/vt_report.tcl $^ | tee $(ECO_CHAN)/reports/vt.txt

# The committed except list of the partition's ECO configuration must be the
# one that this run's ECO log gives, or the frozen check judges another ECO
.PHONY: check-eco-except
check-eco-except: $(ECO_CHAN)/final/gcu_chan.def
	@python3 scripts/eco_except.py $(ECO_CHAN)/reports/eco_cells.txt > $(ECO_CHAN)/reports/except.toml
	@sed -n '/^except = \[/,/^\]/p' signoff/gcu_chan_eco.toml > $(ECO_CHAN)/reports/except.committed
	@if diff -q $(ECO_CHAN)/reports/except.toml $(ECO_CHAN)/reports/except.committed > /dev/null; then \
	    echo "eco: the committed except list equals this run's ECO log ($$(grep -c '^    \"' $(ECO_CHAN)/reports/except.toml) names)"; \
	else \
	    diff $(ECO_CHAN)/reports/except.committed $(ECO_CHAN)/reports/except.toml | head -20; \
	    echo "eco: the committed except list differs from this run's ECO log"; exit 1; \
	fi
