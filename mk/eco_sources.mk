# Patched copies of the sources
#
# Release 1.0's RTL and testbench in rtl/ and tb/ are frozen, so that make
# rebuilds its signed-off databases. Each later release is a copy of both
# with its patches from eco/ applied in order.

RELEASE_1_1_PATCHES := eco/rtl.patch eco/tb.patch
RELEASE_1_2_PATCHES := $(RELEASE_1_1_PATCHES) eco/rtl_1_2_chan.patch eco/rtl_1_2_top.patch eco/tb_1_2.patch \
	eco/tb_1_2_lane_stream.patch eco/tb_1_2_stride24.patch eco/tb_1_2_rate_floor.patch
SRC_1_2 := $(BUILD)/src_1_2
SRC_1_2_CHAN_RTL = $(patsubst rtl/%,$(SRC_1_2)/rtl/%,$(CHAN_RTL))
SRC_1_2_TOP_RTL = $(patsubst rtl/%,$(SRC_1_2)/rtl/%,$(TOP_RTL))

# Copy rtl/ and tb/ to folder $(1) and apply the patches $(2) in order. A
# patch that needs fuzz or leaves a reject stops the build.
define patched_copy
	@test -n "$(2)" || { echo "sources: no patch given for $(1)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)
	cp -a rtl tb $(1)/
	@for patch in $(2); do \
		echo "sources: applying $$patch"; \
		patch -d $(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch --dry-run < $$patch > /dev/null \
			|| { echo "sources: $$patch does not apply cleanly"; exit 1; }; \
		patch -d $(1) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@if find $(1) -name '*.rej' -o -name '*.orig' | grep .; then echo "sources: rejects left in $(1)"; exit 1; fi
	@printf '%s\n' $(2) > $(1)/applied.txt
endef

.PHONY: src-1.2

src-1.2: $(SRC_1_2)/applied.txt

# Release 1.2: release 1.1's patches, then the fixes of release 1.2
$(SRC_1_2).key: FORCE
	$(call content_key,$(shell find rtl tb -type f | sort) $(RELEASE_1_2_PATCHES),echo $(RELEASE_1_2_PATCHES))

$(SRC_1_2)/applied.txt: $(SRC_1_2).key
	$(call patched_copy,$(SRC_1_2),$(RELEASE_1_2_PATCHES))
