# ============================================================================
# library.mk
# Committed cell lists against a fresh set-up
# ============================================================================

LIBRARY_CELLS ?= flow/common/cells
LIBRARY_CHECK := $(TECH_DIR)/check

# The set-up runs again into a folder of its own, and every committed list
# must equal the new one line for line, with no list missing or extra.
.PHONY: check-library check-library-case
check-library:
	rm -rf $(LIBRARY_CHECK)
	FLOW_HOME=$(FLOW_HOME) tclsh tools/setup_tech.tcl $(LIBRARY_CHECK)
	diff -r -x "tech.*" $(LIBRARY_CELLS) $(LIBRARY_CHECK)
	@echo "check-library: $(LIBRARY_CELLS) equals a fresh set-up"

# The bad case drops the kit's ICG* from the don't-use list, which would
# loosen the kit: the check must fail and name that line.
check-library-case:
	@mkdir -p $(TECH_DIR)
	if $(MAKE) --no-print-directory check-library LIBRARY_CELLS=tests/cases/library_bad \
	     > $(TECH_DIR)/library_bad.log 2>&1; then \
	  echo "check-library-case: the bad cell lists were accepted"; exit 1; \
	fi
	grep -E '^> ICG\* +kit$$' $(TECH_DIR)/library_bad.log
	@echo "check-library-case: the bad cell lists were rejected"
