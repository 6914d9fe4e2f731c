CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD := $(CHECKS_ROOT)/build/scanchk
PYTHON ?= python3

# the routed database once there is one, else the placed one
checked_db = $(or $(firstword $(wildcard \
	$(CHECKS_ROOT)/build/$(1)/results/ihp-sg13g2/$(1)/base/6_final.odb \
	$(CHECKS_ROOT)/build/$(1)/placed.odb \
	$(CHECKS_ROOT)/build/$(1)/results/ihp-sg13g2/$(1)/base/3_place.odb)),no-database-$(1))

.PHONY: scan-shift-link_partition scan-shift-sesheke_laf xcheck-link_partition xcheck-sesheke_laf check-cases

no-database-%:
	@echo "no placed or final database for $*"
	@exit 1

# the flow may rewrite a database while it runs, so the check reads a copy
define checked_netlist
$(CHECKS_BUILD)/$(1).v: $(call checked_db,$(1))
	mkdir -p $(CHECKS_BUILD)
	cp $$< $(CHECKS_BUILD)/$(1).odb
	printf 'read_db %s\nwrite_verilog %s\n' $(CHECKS_BUILD)/$(1).odb $$@.new > $(CHECKS_BUILD)/$(1)_write.tcl
	openroad -no_init -exit $(CHECKS_BUILD)/$(1)_write.tcl > $(CHECKS_BUILD)/$(1)_write.log 2>&1
	mv $$@.new $$@
endef

$(eval $(call checked_netlist,link_partition))
$(eval $(call checked_netlist,sesheke_laf))

scan-shift-link_partition: $(CHECKS_BUILD)/link_partition.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $< --work $(CHECKS_BUILD)/scan_link_partition

scan-shift-sesheke_laf: $(CHECKS_BUILD)/sesheke_laf.v $(CHECKS_BUILD)/link_partition.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $< --blackbox $(CHECKS_BUILD)/link_partition.v \
		--work $(CHECKS_BUILD)/scan_sesheke_laf

xcheck-link_partition: $(CHECKS_BUILD)/link_partition.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py $< --work $(CHECKS_BUILD)/xcheck_link_partition

xcheck-sesheke_laf: $(CHECKS_BUILD)/sesheke_laf.v $(CHECKS_BUILD)/link_partition.v
	$(PYTHON) $(CHECKS_ROOT)/scripts/reset_xcheck.py $< --include $(CHECKS_BUILD)/link_partition.v \
		--allow-unknown scan_out --work $(CHECKS_BUILD)/xcheck_sesheke_laf

# Each line of a folder's expect file names a case and the text that its
# check must fail with, or "pass" for the good netlist that it is cut from.
define run_cases
	@cd $(CHECKS_ROOT) && while read -r case text; do \
		work=$(CHECKS_BUILD)/cases/$(notdir $(1))_$${case%.v}; \
		mkdir -p $$work; \
		if [ "$$text" = pass ]; then \
			$(PYTHON) scripts/$(2) $(1)/$$case --work $$work > $$work.log 2>&1; \
		else \
			$(PYTHON) scripts/$(2) $(1)/$$case --work $$work --expect-fail "$$text" > $$work.log 2>&1; \
		fi; \
		if [ $$? -eq 0 ]; then \
			echo "pass  $(1)/$$case: $$text"; \
		else \
			echo "FAIL  $(1)/$$case: expected $$text, see $$work.log"; \
			echo x >> $(CHECKS_BUILD)/cases/failed; \
		fi; \
	done < $(1)/expect
endef

check-cases:
	@rm -f $(CHECKS_BUILD)/cases/failed
	@mkdir -p $(CHECKS_BUILD)/cases
	$(call run_cases,tests/cases/scan,scan_shift.py)
	$(call run_cases,tests/cases/xcheck,reset_xcheck.py)
	@test ! -e $(CHECKS_BUILD)/cases/failed
