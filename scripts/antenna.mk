ANTENNA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_BUILD := $(ANTENNA_ROOT)/build/antenna
ANTENNA_CASES := $(ANTENNA_ROOT)/tests/cases/antenna
ANTENNA_LIMIT ?= 220
ANTENNA_TIMEOUT ?= 5400
PYTHON ?= python3

# the case generator needs the klayout module
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: antenna-strict-link_partition antenna-strict-sesheke_laf antenna-strict-cases

# phony targets skip pattern rules, so each level gets its own
define antenna_level
antenna-strict-$(1):
	$$(PYTHON) $$(ANTENNA_ROOT)/scripts/antenna_strict.py $$(ANTENNA_ROOT)/build/$(1)/final.gds --top $(1) \
		--limit $$(ANTENNA_LIMIT) --timeout $$(ANTENNA_TIMEOUT) --work $$(ANTENNA_BUILD)/$(1)
endef

$(eval $(call antenna_level,link_partition))
$(eval $(call antenna_level,sesheke_laf))

# Each line of the expect file names a generated layout and the text that the
# check must fail with, or "pass".
antenna-strict-cases:
	@rm -rf $(ANTENNA_BUILD)/cases
	@mkdir -p $(ANTENNA_BUILD)/cases
	$(ANTENNA_PYTHON) $(ANTENNA_CASES)/make_cases.py $(ANTENNA_BUILD)/cases/layouts
	@cd $(ANTENNA_ROOT) && while read -r case text; do \
		work=$(ANTENNA_BUILD)/cases/$${case%.gds}; \
		if [ "$$text" = pass ]; then \
			$(PYTHON) scripts/antenna_strict.py $(ANTENNA_BUILD)/cases/layouts/$$case --work $$work > $$work.log 2>&1; \
		else \
			$(PYTHON) scripts/antenna_strict.py $(ANTENNA_BUILD)/cases/layouts/$$case --work $$work \
				--expect-fail "$$text" > $$work.log 2>&1; \
		fi; \
		if [ $$? -eq 0 ]; then \
			echo "pass  $$case: $$text"; \
		else \
			echo "FAIL  $$case: expected $$text, see $$work.log"; \
			echo x >> $(ANTENNA_BUILD)/cases/failed; \
		fi; \
	done < $(ANTENNA_CASES)/expect
	@# a deck that is already strict must not pass through the edits unchanged
	@$(PYTHON) $(ANTENNA_ROOT)/scripts/antenna_strict.py $(ANTENNA_BUILD)/cases/layouts/no_diode.gds \
		--deck $(ANTENNA_BUILD)/cases/no_diode/antenna_strict.drc --work $(ANTENNA_BUILD)/cases/edited_deck \
		--expect-fail "made 0 changes" > $(ANTENNA_BUILD)/cases/edited_deck.log 2>&1 \
		&& echo "pass  edited deck: made 0 changes" \
		|| { echo "FAIL  edited deck: expected made 0 changes, see $(ANTENNA_BUILD)/cases/edited_deck.log"; \
			echo x >> $(ANTENNA_BUILD)/cases/failed; }
	@test ! -e $(ANTENNA_BUILD)/cases/failed
