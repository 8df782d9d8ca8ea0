# Sequence-wrap ECO: the frozen sources, copied and patched

ECO_TREE := $(BUILD)/eco/tree
eco_patches := eco/seq_wrap.patch
eco_copied := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*/*.sv))

# The copy is made again whenever a patch or a frozen source changes. Later
# stages stamp the content of what they read, so a fresh copy with the same
# content redoes nothing.
$(ECO_TREE)/applied: $(eco_patches) $(eco_copied)
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@cp --parents $(eco_copied) $(ECO_TREE)/
	@for patch in $(eco_patches); do \
	  patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/applied
