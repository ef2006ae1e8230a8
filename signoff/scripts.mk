# ============================================================================
# scripts.mk : sign-off checks of the project's own scripts
# ============================================================================

OUTLINE_DEF ?= $(BUILD)/layout/final.def

.PHONY: outline-check outline-check-test

# The DEF is read as it stands and is not a prerequisite, so that the check
# never starts a layout.
outline-check:
	test -f $(OUTLINE_DEF) || { echo "outline check: no $(OUTLINE_DEF)"; exit 1; }
	python3 scripts/outline_check.py $(OUTLINE_DEF)

outline-check-test:
	test -f $(OUTLINE_DEF) || { echo "outline check: no $(OUTLINE_DEF)"; exit 1; }
	FINAL_DEF=$(OUTLINE_DEF) python3 -m unittest discover -s tests -p "test_outline_check.py"
