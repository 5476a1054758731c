# Cells per unit of both levels

# After the partition's ECO, the netlist that it started from and its plan
# name the cells that the new netlist does not
CHECK_CHAN_UNIT_ARGS ?=
UNIT_CELLS = python3 scripts/unit_cells.py --chan-netlist $(1) --chan-def $(2) --top-netlist $(3) --top-def $(4) --out $(5) $(CHECK_CHAN_UNIT_ARGS)

.PHONY: unit-cells unit-cells-fault

# Runs with the other own checks
CHECK_TARGETS += unit-cells

unit-cells:
	$(call check_start,$(CHECKS)/unit_cells)
	$(call check_step,cells by unit,$(CHECKS)/unit_cells/unit_cells.log,$(call UNIT_CELLS,$(CHECK_CHAN_SYNTH),$(CHECK_CHAN_DEF),$(CHECK_TOP_SYNTH),$(CHECK_TOP_DEF),$(CHECKS)/unit_cells),^size: cells by unit written to)
	$(call check_verdict,$(CHECKS)/unit_cells,cells by unit)

# The element queue renamed in a copy of the partition's netlist, so that its
# cells belong to no known unit
unit-cells-fault:
	$(call check_start,$(CHECKS)/unit_cells_fault)
	$(call check_inputs,$(CHECK_CHAN_SYNTH))
	@sed 's/^  chan_eq u_eq (/  chan_eq u_pad (/' $(CHECK_CHAN_SYNTH) > $(CHECKS)/unit_cells_fault/renamed.v
	@grep -q '^  chan_eq u_pad (' $(CHECKS)/unit_cells_fault/renamed.v || { echo "check: no element queue to rename in $(CHECK_CHAN_SYNTH)"; exit 1; }
	@echo "fault: renamed u_eq to u_pad in $(CHECKS)/unit_cells_fault/renamed.v"
	$(call check_step,cells by unit of the renamed netlist,$(CHECKS)/unit_cells_fault/unit_cells.log,$(call UNIT_CELLS,$(CHECKS)/unit_cells_fault/renamed.v,$(CHECK_CHAN_DEF),$(CHECK_TOP_SYNTH),$(CHECK_TOP_DEF),$(CHECKS)/unit_cells_fault),^size: cells by unit written to)
	$(call check_rejected,$(CHECKS)/unit_cells_fault,cells by unit,^size: FAILED: .*belongs to no unit)
