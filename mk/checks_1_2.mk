# Own checks on the layouts of release 1.2

CHECKS_1_2 := $(BUILD)/checks_1_2
CHECK_1_2_VARS = CHECKS=$(CHECKS_1_2) \
	CHECK_CHAN_NETLIST=$(CHAN12)/final/gcu_chan.v CHECK_CHAN_DEF=$(CHAN12)/final/gcu_chan.def \
	CHECK_TOP_NETLIST=$(TOP12)/final/gcu.v CHECK_TOP_DEF=$(TOP12)/final/gcu.def \
	CHECK_CHAN_SPEF_SS=$(CHAN12)/final/gcu_chan_SS.spef CHECK_CHAN_SPEF_TT=$(CHAN12)/final/gcu_chan_TT.spef \
	CHECK_CHAN_SPEF_FF=$(CHAN12)/final/gcu_chan_FF.spef CHECK_TOP_SPEF_SS=$(TOP12)/final/gcu_SS.spef \
	CHECK_TOP_SPEF_TT=$(TOP12)/final/gcu_TT.spef CHECK_TOP_SPEF_FF=$(TOP12)/final/gcu_FF.spef \
	CHECK_CHAN_PLACED_DEF=$(CHAN12)/4_place.def CHECK_TOP_PLACED_DEF=$(TOP12)/4_place.def \
	CHECK_CHAN_SYNTH=$(CHAN12)/synth/gcu_chan.v CHECK_TOP_SYNTH=$(TOP12)/synth/gcu.v \
	CHECK_CHAN_LEF=$(CHAN12)/views/gcu_chan.lef \
	CHECK_CHAN_DESIGN=designs/gcu_chan_1_2.json CHECK_TOP_DESIGN=designs/gcu_1_2.json

# Placed cells in all, four partitions and the top, against the figure that
# the analysis of release 1.1's cells expects, and the LVT cells of each
# level against release 1.0's (run record "Cells that the layouts of
# release 1.1 add")
CELL_BUDGET_1_2 := 194052
LVT_BUDGET_CHAN := 1676
LVT_BUDGET_TOP := 6100
cell_budget = tclsh scripts/cell_budget.tcl $(1) $(CHAN12)/views/gcu_chan.lef $(2) 4 $(CELL_BUDGET_1_2) $(LVT_BUDGET_CHAN) $(LVT_BUDGET_TOP)

.PHONY: checks-1.2 checks-1.2-fault cell-budget-1.2 cell-budget-1.2-fault

checks-1.2: cell-budget-1.2
	@$(MAKE) --no-print-directory checks $(CHECK_1_2_VARS)

checks-1.2-fault: cell-budget-1.2-fault
	@$(MAKE) --no-print-directory checks-fault $(CHECK_1_2_VARS)

cell-budget-1.2:
	$(call check_start,$(CHECKS_1_2)/cell_budget)
	$(call check_step,cell budget,$(CHECKS_1_2)/cell_budget/cell_budget.log,$(call cell_budget,$(CHAN12)/final/gcu_chan.def,$(TOP12)/final/gcu.def),^size: cell budget passed)
	$(call check_verdict,$(CHECKS_1_2)/cell_budget,cell budget)

# The partition with 2,000 of its RVT cells turned LVT, which the budget
# must reject
cell-budget-1.2-fault:
	$(call check_start,$(CHECKS_1_2)/cell_budget_fault)
	$(call check_inputs,$(CHAN12)/final/gcu_chan.def)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && turned < 2000 && /_ASAP7_75t_R / && !/TAPCELL|FILLER/ { sub(/_ASAP7_75t_R /, "_ASAP7_75t_L "); turned++ } { print }' \
	    $(CHAN12)/final/gcu_chan.def > $(CHECKS_1_2)/cell_budget_fault/gcu_chan.def
	@echo "fault: 2,000 RVT cells of the partition turned LVT in $(CHECKS_1_2)/cell_budget_fault/gcu_chan.def"
	$(call check_step,cell budget of the turned partition,$(CHECKS_1_2)/cell_budget_fault/cell_budget.log,$(call cell_budget,$(CHECKS_1_2)/cell_budget_fault/gcu_chan.def,$(TOP12)/final/gcu.def),^size: cell budget passed)
	$(call check_rejected,$(CHECKS_1_2)/cell_budget_fault,cell budget,^size: FAILED: .*LVT cells in the partition)
