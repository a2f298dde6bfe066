# functional eco: a copy of the checkout with every eco/NN-*.patch applied in order

ECO_TREE ?= $(BUILD_DIR)/eco/tree
ECO_PATCHES = $(sort $(wildcard $(CURDIR)/eco/[0-9][0-9]-*.patch))

.PHONY: eco-tree
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | tar --null -T - -cf $(ECO_TREE).tar
	tar -xf $(ECO_TREE).tar -C $(ECO_TREE)
	rm $(ECO_TREE).tar

# no fuzz, so a patch that no longer fits the base stops the target
	@for patch in $(ECO_PATCHES); do \
		echo "eco-tree: $$(basename $$patch)"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_TREE) -i $$patch || \
			{ echo "eco-tree: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@echo "eco-tree: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE)"
