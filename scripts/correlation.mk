CORRELATION_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CORRELATION_BUILD := $(CORRELATION_ROOT)/build/corr
CORRELATION_CASES := $(CORRELATION_ROOT)/tests/cases
BUILD ?= $(CORRELATION_ROOT)/build
PYTHON ?= python3

# databases of a level, or of the folder in CORRELATION_DIR (3_place.odb, 4_cts.odb, 6_final.odb, 6_final.spef)
correlation_dir = $(or $(CORRELATION_DIR),$(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base)

CORRELATION_LAYER_RC = $(CORRELATION_ROOT)/flow/tech/layer_rc.tcl
CORRELATION_TECH_MK = $(CORRELATION_ROOT)/flow/tech/tech.mk
CORRELATION_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# the top reads each partition through its timing view
CORRELATION_LIBS.sesheke_laf ?= $(BUILD)/link_partition/views/link_partition_slow.lib
correlation_libs = $(CORRELATION_SLOW_LIBS) $(CORRELATION_LIBS.$(1))

# the table's corners and the factor on the nominal extraction that sign-off gives each
CORRELATION_CORNERS = typical=1.0 slow=1.12 fast=0.88
CORRELATION_SLOW_SCALE = 1.12

correlation_session = LAF_ROOT=$(CORRELATION_ROOT) SLOW_LIB_FILES="$(call correlation_libs,$(1))" \
	LAYER_PARASITICS_FILE=$(CORRELATION_LAYER_RC) LEVEL_SDC_FILE=$(CORRELATION_ROOT)/constraints/$(1).sdc \
	openroad -no_init -exit

correlation_require = @for file in $(1); do \
	if [ ! -f $$file ]; then echo "FAIL: no $$file"; exit 1; fi; \
	done

.PHONY: rc-correlation-link_partition rc-correlation-sesheke_laf
.PHONY: stage-margins-link_partition stage-margins-sesheke_laf
.PHONY: rc-correlation-cases stage-margins-cases correlation-cases

define correlation_rules
rc-correlation-$(1):
	$$(call correlation_require,$(call correlation_dir,$(1))/6_final.odb $(call correlation_dir,$(1))/6_final.spef \
		$$(CORRELATION_LAYER_RC))
	mkdir -p $$(CORRELATION_BUILD)/$(1)
	CORRELATION_DB=$(call correlation_dir,$(1))/6_final.odb CORRELATION_WIRES=$$(CORRELATION_BUILD)/$(1)/wires.txt \
		openroad -no_init -exit $$(CORRELATION_ROOT)/scripts/rc_correlation.tcl \
		> $$(CORRELATION_BUILD)/$(1)/rc_correlation.log 2>&1 \
		|| { tail -5 $$(CORRELATION_BUILD)/$(1)/rc_correlation.log; exit 1; }
	$$(PYTHON) $$(CORRELATION_ROOT)/scripts/rc_correlation.py $(1) $$(CORRELATION_BUILD)/$(1)/wires.txt \
		$(call correlation_dir,$(1))/6_final.spef $$(CORRELATION_LAYER_RC) \
		$$(addprefix --corner ,$$(CORRELATION_CORNERS)) --report $$(CORRELATION_BUILD)/$(1)/rc_correlation.rpt

stage-margins-$(1):
	$$(call correlation_require,$(addprefix $(call correlation_dir,$(1))/,3_place.odb 4_cts.odb 6_final.odb 6_final.spef) \
		$(call correlation_libs,$(1)) $$(CORRELATION_LAYER_RC) $$(CORRELATION_TECH_MK))
	mkdir -p $$(CORRELATION_BUILD)/$(1)
	$$(PYTHON) $$(CORRELATION_ROOT)/flow/lib/scale_spef.py $(call correlation_dir,$(1))/6_final.spef \
		$$(CORRELATION_SLOW_SCALE) $$(CORRELATION_BUILD)/$(1)/6_final_slow.spef
	for step in place:3_place cts:4_cts route:6_final; do \
		stage=$$$${step%%:*}; \
		STAGE_NAME=$$$$stage STAGE_DB=$(call correlation_dir,$(1))/$$$${step#*:}.odb \
			STAGE_SPEF=$$(CORRELATION_BUILD)/$(1)/6_final_slow.spef \
			STAGE_SLACKS=$$(CORRELATION_BUILD)/$(1)/slacks_$$$$stage.txt \
			$$(call correlation_session,$(1)) $$(CORRELATION_ROOT)/scripts/stage_margins.tcl \
			> $$(CORRELATION_BUILD)/$(1)/stage_$$$$stage.log 2>&1 \
			|| { tail -5 $$(CORRELATION_BUILD)/$(1)/stage_$$$$stage.log; exit 1; }; \
	done
	$$(PYTHON) $$(CORRELATION_ROOT)/scripts/stage_margins.py $(1) \
		$$(addprefix $$(CORRELATION_BUILD)/$(1)/slacks_,place.txt cts.txt route.txt) $$(CORRELATION_TECH_MK) \
		--route-log $$(CORRELATION_BUILD)/$(1)/stage_route.log --report $$(CORRELATION_BUILD)/$(1)/stage_margins.rpt
endef

$(eval $(call correlation_rules,link_partition))
$(eval $(call correlation_rules,sesheke_laf))

# A case passes when its command fails with the expected text, or passes where
# the text is "pass".
define correlation_expect
	@mkdir -p $(CORRELATION_BUILD)/cases
	@if $(2) > $(CORRELATION_BUILD)/cases/$(1).log 2>&1; then status=pass; else status=fail; fi; \
	if [ "$(3)" = pass ]; then \
		if [ $$status = pass ]; then echo "pass  $(1): passes"; else echo "FAIL  $(1): fails, see $(CORRELATION_BUILD)/cases/$(1).log"; exit 1; fi; \
	elif [ $$status = pass ]; then \
		echo "FAIL  $(1): passes, but must fail with '$(3)'"; exit 1; \
	elif ! grep -qF -- "$(3)" $(CORRELATION_BUILD)/cases/$(1).log; then \
		echo "FAIL  $(1): fails without '$(3)', see $(CORRELATION_BUILD)/cases/$(1).log"; exit 1; \
	else \
		echo "pass  $(1): fails with '$(3)'"; \
	fi
endef

rc_case = $(PYTHON) $(CORRELATION_ROOT)/scripts/rc_correlation.py case $(CORRELATION_CASES)/rc_correlation/$(1) $(2) \
	$(CORRELATION_LAYER_RC) $(addprefix --corner ,$(CORRELATION_CORNERS)) --report $(CORRELATION_BUILD)/cases/$(3).rpt
rc_cases = $(CORRELATION_CASES)/rc_correlation

# good.spef follows the layer table: after a change to the table, write it
# again with tests/cases/rc_correlation/good_spef.py wires.txt LAYER_TABLE
rc-correlation-cases:
	@mkdir -p $(CORRELATION_BUILD)/cases
	@$(PYTHON) $(CORRELATION_ROOT)/flow/lib/scale_spef.py $(rc_cases)/good.spef 1.25 $(CORRELATION_BUILD)/cases/scaled.spef > /dev/null
	$(call correlation_expect,rc_good,$(call rc_case,wires.txt,$(rc_cases)/good.spef,rc_good),pass)
	$(call correlation_expect,rc_scaled,$(call rc_case,wires.txt,$(CORRELATION_BUILD)/cases/scaled.spef,rc_scaled),FAIL case typical: 0.0% of 10 nets)
	$(call correlation_expect,rc_unextracted,$(call rc_case,wires.txt,$(rc_cases)/unextracted.spef,rc_unextracted),routed nets are not in)
	$(call correlation_expect,rc_short,$(call rc_case,short_wires.txt,$(rc_cases)/good.spef,rc_short),no routed net over 100 um)
	$(call correlation_expect,rc_level_table,$(PYTHON) $(CORRELATION_ROOT)/scripts/rc_correlation.py case $(rc_cases)/wires.txt \
		$(rc_cases)/good.spef $(rc_cases)/level_table.tcl --corner typical=1.0 --report $(CORRELATION_BUILD)/cases/rc_level_table.rpt,FAIL case typical: 0.0% of 10 nets)
	$(call correlation_expect,rc_no_spef,$(call rc_case,wires.txt,$(rc_cases)/absent.spef,rc_no_spef),No such file)
	$(call correlation_expect,rc_no_database,CORRELATION_DB=$(rc_cases)/absent.odb CORRELATION_WIRES=$(CORRELATION_BUILD)/cases/absent.txt \
		openroad -no_init -exit $(CORRELATION_ROOT)/scripts/rc_correlation.tcl,does not exist)

margin_cases = $(CORRELATION_CASES)/stage_margins
margin_case = $(PYTHON) $(CORRELATION_ROOT)/scripts/stage_margins.py case $(margin_cases)/place.txt $(margin_cases)/cts.txt \
	$(margin_cases)/$(1) $(margin_cases)/tech.mk --report $(CORRELATION_BUILD)/cases/$(2).rpt

stage-margins-cases:
	$(call correlation_expect,margins_good,$(call margin_case,route.txt,margins_good),pass)
	$(call correlation_expect,margins_doctored,$(call margin_case,route_doctored.txt,margins_doctored),FAIL case place: 1 endpoints met)
	$(call correlation_expect,margins_missing,$(call margin_case,route_missing.txt,margins_missing),1 are missing or unconstrained)
	$(call correlation_expect,margins_garbled,$(call margin_case,route_garbled.txt,margins_garbled),not an endpoint and a slack)
	$(call correlation_expect,margins_spef_log,$(call margin_case,route.txt,margins_spef_log) --route-log $(margin_cases)/route_spef.log,SPEF lines not read)
	$(call correlation_expect,margins_no_database,STAGE_NAME=place STAGE_DB=$(margin_cases)/absent.odb \
		STAGE_SLACKS=$(CORRELATION_BUILD)/cases/absent.txt $(call correlation_session,link_partition) \
		$(CORRELATION_ROOT)/scripts/stage_margins.tcl,does not exist)

correlation-cases: rc-correlation-cases stage-margins-cases
