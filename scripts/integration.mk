# Measured figures of the integration notes

SHELL := /bin/bash

INTEGRATION_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
INTEGRATION_PROJECT := $(abspath $(dir $(INTEGRATION_MK))/..)
INTEGRATION_BUILD   ?= $(or $(BUILD),build)
INTEGRATION_WORK    := $(INTEGRATION_PROJECT)/build/integration
INTEGRATION_CASES   := $(sort $(wildcard $(INTEGRATION_PROJECT)/tests/cases/integration_*.sed))
INTEGRATION_FIGURES := python3 $(INTEGRATION_PROJECT)/scripts/integration_figures.py

.PHONY: integration-figures integration-figures-case integration-figures-case-one

integration-figures:
	$(INTEGRATION_FIGURES) $(INTEGRATION_BUILD)

# Bad inputs
# Each case edits one file of the build with sed. Its header names the file
# and the words that the script's FAIL line must hold.
integration-figures-case:
	@[ -n "$(INTEGRATION_CASES)" ] || { echo "integration-figures-case: no case in tests/cases"; exit 1; }
	@failed=0; \
	for case in $(INTEGRATION_CASES); do \
	  $(MAKE) --no-print-directory -f $(INTEGRATION_MK) integration-figures-case-one \
	    INTEGRATION_BUILD=$(abspath $(INTEGRATION_BUILD)) CASE_SCRIPT=$$case || failed=$$((failed + 1)); \
	done; \
	echo "integration-figures-case: $(words $(INTEGRATION_CASES)) cases, $$failed not failing as they must"; \
	[ $$failed -eq 0 ]

# One case, from integration-figures-case
# The case folder links to the build's own files and folders, and only the
# folders on the way to the edited file are made anew, so the build itself is
# never written to.
CASE_NAME   = $(basename $(notdir $(CASE_SCRIPT)))
CASE_FOLDER = $(INTEGRATION_WORK)/$(CASE_NAME)

integration-figures-case-one:
	@file=$$(sed -n 's/^# file: //p' $(CASE_SCRIPT)); \
	expect=$$(sed -n 's/^# expect: //p' $(CASE_SCRIPT)); \
	[ -n "$$file" ] && [ -n "$$expect" ] || { echo "integration-figures-case: $(CASE_NAME) lacks a file or expect line"; exit 1; }; \
	[ -f $(INTEGRATION_BUILD)/$$file ] || { echo "integration-figures-case: $(INTEGRATION_BUILD)/$$file is missing"; exit 1; }; \
	rm -rf $(CASE_FOLDER) && mkdir -p $(CASE_FOLDER); \
	ln -s $(INTEGRATION_BUILD)/* $(CASE_FOLDER)/; \
	path=; \
	for part in $$(dirname $$file | tr / ' '); do \
	  path=$$path/$$part; \
	  rm $(CASE_FOLDER)$$path && mkdir $(CASE_FOLDER)$$path; \
	  ln -s $(INTEGRATION_BUILD)$$path/* $(CASE_FOLDER)$$path/; \
	done; \
	rm $(CASE_FOLDER)/$$file; \
	sed -f $(CASE_SCRIPT) $(INTEGRATION_BUILD)/$$file > $(CASE_FOLDER)/$$file; \
	if cmp -s $(INTEGRATION_BUILD)/$$file $(CASE_FOLDER)/$$file; then \
	  echo "integration-figures-case: $(CASE_NAME) changes nothing in $$file"; exit 1; \
	fi; \
	if $(INTEGRATION_FIGURES) $(CASE_FOLDER) > $(CASE_FOLDER).log 2>&1; then \
	  echo "integration-figures-case: $(CASE_NAME) printed its figures, and must fail"; exit 1; \
	fi; \
	grep "^integration-figures: FAIL .*$$expect" $(CASE_FOLDER).log || \
	  { cat $(CASE_FOLDER).log; echo "integration-figures-case: $(CASE_NAME) failed without naming $$expect"; exit 1; }; \
	echo "integration-figures-case: $(CASE_NAME) fails as it must"
