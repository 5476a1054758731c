# Kit library and content keys

LIB_DIR := $(BUILD)/lib

.PHONY: lib FORCE
FORCE:

# Rewrite a key file only when the content of its inputs or the output of a
# version command changes. Stages depend on keys, so make reruns a stage on
# content and not on dates.
define content_key
	@mkdir -p $(dir $@)
	@{ $(2); sha256sum $(1); } 2>&1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key: $@ changed"; fi
endef

lib: $(LIB_DIR)/kit.tcl

$(LIB_DIR).key: FORCE
	$(call content_key,scripts/kitlib.tcl,echo $(FLOW_HOME))

$(LIB_DIR)/kit.tcl: $(LIB_DIR).key
	tclsh scripts/kitlib.tcl $(LIB_DIR)

# The Vt report on a netlist and a layout with an SLVT cell each, which it
# must reject for that cell and not for another reason
.PHONY: check-vt-fault
check-vt-fault: $(LIB_DIR)/kit.tcl
	@for fault in tests/cases/vt_slvt.v tests/cases/vt_slvt.def; do \
		if tclsh scripts/vt_report.tcl $$fault > $(LIB_DIR)/vt_fault.log 2>&1; then \
			cat $(LIB_DIR)/vt_fault.log; echo "vt: $$fault passed, so the report is broken"; exit 1; \
		fi; \
		grep "^vt: FAILED.*SLVT\|^vt: FAILED.*_SL\b" $(LIB_DIR)/vt_fault.log \
			|| { cat $(LIB_DIR)/vt_fault.log; echo "vt: $$fault failed, but not on its SLVT cell"; exit 1; }; \
		echo "vt: $$fault was rejected, as it must be"; \
	done

# Run a stage with its log and time: folder, stage, command, and the word
# that the progress lines begin with
define level_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "$(or $(4),flow): $(2) started"
	@start=$$(date +%s); \
	$(3) > $(1)/logs/$(2).log 2>&1 || { tail -n 40 $(1)/logs/$(2).log; exit 1; }; \
	echo "$$(( $$(date +%s) - start ))" > $(1)/reports/$(2).seconds; \
	echo "$(or $(4),flow): $(2) done in $$(cat $(1)/reports/$(2).seconds) s"
endef
