HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BUILD := $(HANDOFF_ROOT)/build/handoff
HANDOFF_FLOW := $(HANDOFF_ROOT)/flow/handoff
PYTHON ?= python3
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

# The views are written from each level's final database and GDS alone, and
# never from a stage target, so that a changed key can't start a layout run.
handoff_db = $(HANDOFF_ROOT)/build/$(1)/final.odb
handoff_gds = $(HANDOFF_ROOT)/build/$(1)/final.gds

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift

# Liberty by corner; the top reads the partition's own view
HANDOFF_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
HANDOFF_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
HANDOFF_LIBS.slow = $(HANDOFF_CELLS)_slow_1p08V_125C.lib $(HANDOFF_SRAM)_slow_1p08V_125C.lib
HANDOFF_LIBS.typ = $(HANDOFF_CELLS)_typ_1p20V_25C.lib $(HANDOFF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS.fast = $(HANDOFF_CELLS)_fast_1p32V_m40C.lib $(HANDOFF_SRAM)_fast_1p32V_m55C.lib
handoff_blocks.sesheke_laf = $(HANDOFF_BUILD)/link_partition/link_partition_$(1).lib
handoff_libs = $(HANDOFF_LIBS.$(2)) $(call handoff_blocks.$(1),$(2))

# capacitance on the nominal extraction, as sign-off scales it
HANDOFF_SCALE.slow = 1.12
HANDOFF_SCALE.typ = 1.0
HANDOFF_SCALE.fast = 0.88

# the outline that flow/lib/outline.py gave the floorplan, which the GDS must measure
outline_size = $(shell awk '$$1 == "export" && $$2 == "DIE_AREA" {print $$6, $$7}' $(BUILD)/$(1)/outline.mk)
HANDOFF_SIZE.link_partition = $(call outline_size,link_partition)
HANDOFF_SIZE.sesheke_laf = $(call outline_size,sesheke_laf)
# the SRAM's GDS holds empty cells, which the flow's merge allows too
HANDOFF_ALLOW_EMPTY = RM_IHPSG13_2P_BITKIT_16x2_.*
HANDOFF_BLOCK_GDS.sesheke_laf = $(HANDOFF_BUILD)/link_partition/link_partition.gds
HANDOFF_LEF_BLOCKS.sesheke_laf = $(HANDOFF_BUILD)/link_partition/link_partition.lef

handoff_session = openroad -no_init -exit $(HANDOFF_FLOW)/$(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

.PHONY: handoff handoff-link_partition handoff-sesheke_laf

define handoff_level
handoff-$(1): $(addprefix $(HANDOFF_BUILD)/$(1)/$(1),.gds .lef .v .pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# the top's GDS holds the four partitions
$(HANDOFF_BUILD)/$(1)/$(1).gds: $(call handoff_gds,$(1)) $(HANDOFF_FLOW)/gds.py $(HANDOFF_BLOCK_GDS.$(1))
	mkdir -p $$(dir $$@)
	$$(HANDOFF_PYTHON) $$(HANDOFF_FLOW)/gds.py $$< $$@.new $(1) $$(HANDOFF_SIZE.$(1)) \
		--allow-empty '$$(HANDOFF_ALLOW_EMPTY)' $(if $(HANDOFF_BLOCK_GDS.$(1)),--block link_partition=$(HANDOFF_BLOCK_GDS.$(1)):4) \
		> $$(basename $$@).gds.log 2>&1 \
		|| { cat $$(basename $$@).gds.log; exit 1; }
	mv $$@.new $$@

# netlists, nominal extraction and the abstract in one session
$(addprefix $(HANDOFF_BUILD)/$(1)/$(1),.v .pg.v .spef .abstract.lef) &: $(call handoff_db,$(1)) $(HANDOFF_FLOW)/layout.tcl
	mkdir -p $$(dir $$@)
	HANDOFF_DB=$$< HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) RCX_RULES=$$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
		$$(call handoff_session,layout.tcl,$(HANDOFF_BUILD)/$(1)/layout.log)

# the antenna table comes with the LEF, so that the document tables can wait for it
$(addprefix $(HANDOFF_BUILD)/$(1)/,$(1).lef antenna.txt) &: $(HANDOFF_BUILD)/$(1)/$(1).abstract.lef $(call handoff_db,$(1)) \
		$(HANDOFF_FLOW)/antenna.py $(HANDOFF_LEF_BLOCKS.$(1))
	openroad -python -no_init $$(HANDOFF_FLOW)/antenna.py $(call handoff_db,$(1)) $$< $(HANDOFF_BUILD)/$(1)/$(1).lef.new \
		$(HANDOFF_BUILD)/$(1)/antenna.txt $(HANDOFF_LEF_BLOCKS.$(1)) > $(HANDOFF_BUILD)/$(1)/antenna.log 2>&1 \
		|| { tail -20 $(HANDOFF_BUILD)/$(1)/antenna.log; exit 1; }
	mv $(HANDOFF_BUILD)/$(1)/$(1).lef.new $(HANDOFF_BUILD)/$(1)/$(1).lef

$(HANDOFF_BUILD)/$(1)/$(1)_%.spef: $(HANDOFF_BUILD)/$(1)/$(1).spef $(HANDOFF_ROOT)/flow/lib/scale_spef.py
	$$(PYTHON) $$(HANDOFF_ROOT)/flow/lib/scale_spef.py $$< $$(HANDOFF_SCALE.$$*) $$@

# one corner a session, from the constraints without the inputs' driving cell
$(HANDOFF_BUILD)/$(1)/$(1)_%.lib: $(HANDOFF_BUILD)/$(1)/$(1)_%.spef $(call handoff_db,$(1)) \
		$(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_FLOW)/timing.tcl $(call handoff_blocks.$(1),%)
	SDC_FOR_VIEWS=1 HANDOFF_CORNER=$$* HANDOFF_LIBS="$$(call handoff_libs,$(1),$$*)" HANDOFF_DB=$(call handoff_db,$(1)) \
		HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc HANDOFF_SPEF=$$< HANDOFF_OUT=$$@.new \
		$$(call handoff_session,timing.tcl,$$(basename $$@).log)
	mv $$@.new $$@

# each mode's constraints as sign-off reads them, at the slow corner
$(HANDOFF_BUILD)/$(1)/$(1)_%.sdc: $(HANDOFF_BUILD)/$(1)/$(1)_slow.spef $(call handoff_db,$(1)) \
		$(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_FLOW)/sdc.tcl $(call handoff_blocks.$(1),slow)
	HANDOFF_MODE=$$* HANDOFF_LIBS="$$(call handoff_libs,$(1),slow)" HANDOFF_DB=$(call handoff_db,$(1)) \
		HANDOFF_SDC=$(HANDOFF_ROOT)/constraints/$(1).sdc HANDOFF_SPEF=$$< HANDOFF_OUT=$$@.new \
		$$(call handoff_session,sdc.tcl,$$(basename $$@).log)
	mv $$@.new $$@
endef

$(eval $(call handoff_level,link_partition))
$(eval $(call handoff_level,sesheke_laf))

handoff: handoff-link_partition handoff-sesheke_laf handoff-tables

# Tables of the integration notes and the plan's clock figures, from the
# project's clock report on sign-off's extraction of each level, sign-off's
# own results and the views above. The generator refuses sign-off results of
# another layout.
HANDOFF_DOC = $(HANDOFF_BUILD)/doc
HANDOFF_CLOCK_JOBS ?= 3
HANDOFF_CLOCK_SCRIPTS = $(addprefix $(HANDOFF_ROOT)/scripts/,clock_report.py clock_report.tcl flat_timing.py flat_timing.tcl)
HANDOFF_CLOCK_LEVEL.link_partition = partition --partition $(HANDOFF_ROOT)/build/signoff/link_partition
HANDOFF_CLOCK_LEVEL.sesheke_laf = views --top $(HANDOFF_ROOT)/build/signoff/sesheke_laf \
	--views $(HANDOFF_ROOT)/build/link_partition/views
HANDOFF_CLOCK_VIEWS.sesheke_laf = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/build/link_partition/views/link_partition_$(corner).lib)

define handoff_clock_report
$(HANDOFF_DOC)/$(1)/clock_report.rpt: $(HANDOFF_ROOT)/build/signoff/$(1)/report.json $(HANDOFF_CLOCK_SCRIPTS) \
		$(HANDOFF_ROOT)/constraints/$(1).sdc $(HANDOFF_CLOCK_VIEWS.$(1))
	mkdir -p $(HANDOFF_DOC)/$(1)
	$$(PYTHON) $$(HANDOFF_ROOT)/scripts/clock_report.py $(HANDOFF_CLOCK_LEVEL.$(1)) --work $(HANDOFF_DOC)/$(1) \
		--jobs $$(HANDOFF_CLOCK_JOBS) > $(HANDOFF_DOC)/$(1).log 2>&1 \
		|| { rm -f $$@; tail -5 $(HANDOFF_DOC)/$(1).log; exit 1; }
endef

$(eval $(call handoff_clock_report,link_partition))
$(eval $(call handoff_clock_report,sesheke_laf))

HANDOFF_TABLES = $(addprefix $(HANDOFF_DOC)/,integration_tables.inc plan_clocks.inc)
handoff_table_inputs = $(HANDOFF_DOC)/$(1)/clock_report.rpt $(HANDOFF_BUILD)/$(1)/antenna.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/$(1)_$(corner).lib) \
	$(HANDOFF_ROOT)/build/signoff/$(1)/report.json $(HANDOFF_ROOT)/signoff/$(1).limits.toml \
	$(foreach rail,VDD VSS,$(addprefix $(HANDOFF_ROOT)/build/signoff/$(1)/ir/$(rail),.log .voltage.csv)) \
	$(HANDOFF_ROOT)/build/$(1)/reports/placed.json
HANDOFF_TABLE_INPUTS = $(HANDOFF_FLOW)/doc_tables.py $(HANDOFF_BUILD)/sesheke_laf/sesheke_laf.lef \
	$(call handoff_table_inputs,link_partition) $(call handoff_table_inputs,sesheke_laf)
doc_tables = $(PYTHON) $(HANDOFF_FLOW)/doc_tables.py --root $(HANDOFF_ROOT) $(if $(HANDOFF_RUN),--run $(HANDOFF_RUN)) \
	--integration $(word 1,$(HANDOFF_TABLES)) --plan $(word 2,$(HANDOFF_TABLES))

.PHONY: handoff-tables handoff-doc
handoff-tables: $(HANDOFF_TABLES)

$(HANDOFF_TABLES) &: $(HANDOFF_TABLE_INPUTS)
	$(doc_tables)

# The copies in doc/ name the run that built the layouts, which only the
# caller knows.
ifneq ($(filter handoff-doc,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RUN),)
$(error handoff-doc: name the run that built the layouts in build/, as in make handoff-doc HANDOFF_RUN=32)
endif
endif

handoff-doc: $(HANDOFF_TABLE_INPUTS)
	$(doc_tables)
	cp $(word 1,$(HANDOFF_TABLES)) $(HANDOFF_ROOT)/doc/integration_tables.inc
	cp $(word 2,$(HANDOFF_TABLES)) $(HANDOFF_ROOT)/doc/plan_clocks.inc

# Each level's slow timing model against its own layout at a few ports, with
# and without the derates of its SDC, each port timed against its own clock.
HANDOFF_COMPARE_PORTS.link_partition = sample_in[0] core_clk xing_phase[0] core_clk reg_addr[0] core_clk \
	reg_wdata[0] core_clk scan_in[0] core_clk frame_bits[0] core_clk frame_status[0] core_clk \
	reg_rdata[0] core_clk reg_ack core_clk scan_out[0] core_clk
HANDOFF_COMPARE_PORTS.sesheke_laf = phy_sample[0] core_clk bx_strobe core_clk cal_start core_clk \
	haddr[2] hclk hwdata[0] hclk scan_in[0] core_clk map_bits[0] core_clk map_status[0] core_clk \
	cal_trigger core_clk hrdata[0] hclk hreadyout hclk scan_out[0] core_clk

.PHONY: handoff-compare handoff-compare-link_partition handoff-compare-sesheke_laf

define handoff_compare
handoff-compare-$(1): $(HANDOFF_BUILD)/$(1)/compare.rpt

$(HANDOFF_BUILD)/$(1)/compare.rpt: $(addprefix $(HANDOFF_BUILD)/$(1)/$(1),_slow.lib _slow.spef .v _func.sdc) \
		$(call handoff_db,$(1)) $(HANDOFF_FLOW)/compare.tcl $(HANDOFF_FLOW)/compare.py $(call handoff_blocks.$(1),slow)
	mkdir -p $(HANDOFF_BUILD)/$(1)/compare
	for derate in 1 0; do \
		COMPARE_DERATE=$$$$derate COMPARE_DB=$(call handoff_db,$(1)) COMPARE_SPEF=$(HANDOFF_BUILD)/$(1)/$(1)_slow.spef \
			$$(call handoff_compare_env,$(1)) COMPARE_OUT=$(HANDOFF_BUILD)/$(1)/compare/flat_$$$$derate.txt \
			openroad -no_init -exit $$(HANDOFF_FLOW)/compare.tcl > $(HANDOFF_BUILD)/$(1)/compare/flat_$$$$derate.log 2>&1 \
			|| { tail -5 $(HANDOFF_BUILD)/$(1)/compare/flat_$$$$derate.log; exit 1; }; \
	done
	COMPARE_DERATE=1 COMPARE_MODEL=$(HANDOFF_BUILD)/$(1)/$(1)_slow.lib COMPARE_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1).v \
		$$(call handoff_compare_env,$(1)) COMPARE_OUT=$(HANDOFF_BUILD)/$(1)/compare/model.txt \
		sta -no_init -exit $$(HANDOFF_FLOW)/compare.tcl > $(HANDOFF_BUILD)/$(1)/compare/model.log 2>&1 \
		|| { tail -5 $(HANDOFF_BUILD)/$(1)/compare/model.log; exit 1; }
	$$(PYTHON) $$(HANDOFF_FLOW)/compare.py $(addprefix $(HANDOFF_BUILD)/$(1)/compare/,flat_1.txt flat_0.txt model.txt) $$@
endef

handoff_compare_env = COMPARE_LEVEL=$(1) COMPARE_LIBS="$(call handoff_libs,$(1),slow)" \
	COMPARE_SDC=$(HANDOFF_BUILD)/$(1)/$(1)_func.sdc COMPARE_PORTS="$(HANDOFF_COMPARE_PORTS.$(1))"

$(eval $(call handoff_compare,link_partition))
$(eval $(call handoff_compare,sesheke_laf))

handoff-compare: handoff-compare-link_partition handoff-compare-sesheke_laf

# cases of the hand-off checks, on small generated layouts
HANDOFF_CASES := $(HANDOFF_ROOT)/tests/cases/handoff
handoff_case_dir = $(HANDOFF_BUILD)/cases

# A case passes when its command fails with the expected text, or passes
# where the text is "pass".
define handoff_expect
	@if { $(2); } > $(handoff_case_dir)/$(1).log 2>&1; then status=pass; else status=fail; fi; \
	if [ "$(3)" = pass ]; then \
		if [ $$status = pass ]; then echo "pass  $(1): passes"; else echo "FAIL  $(1): fails, see $(handoff_case_dir)/$(1).log"; exit 1; fi; \
	elif [ $$status = pass ]; then \
		echo "FAIL  $(1): passes, but must fail with '$(3)'"; exit 1; \
	elif ! grep -qF -- "$(3)" $(handoff_case_dir)/$(1).log; then \
		echo "FAIL  $(1): fails without '$(3)', see $(handoff_case_dir)/$(1).log"; exit 1; \
	else \
		echo "pass  $(1): fails with '$(3)'"; \
	fi
endef

# A listed miss is a bad input that the check still passes. It is reported
# on every run and does not stop the others.
define handoff_miss
	@if { $(2); } > $(handoff_case_dir)/$(1).log 2>&1; then \
		echo "miss  $(1): passes, though it must fail with '$(3)'"; \
	elif grep -qF -- "$(3)" $(handoff_case_dir)/$(1).log; then \
		echo "pass  $(1): fails with '$(3)', so it leaves the list of misses"; \
	else \
		echo "FAIL  $(1): fails without '$(3)', see $(handoff_case_dir)/$(1).log"; exit 1; \
	fi
endef

handoff_gds = $(HANDOFF_PYTHON) $(HANDOFF_FLOW)/gds.py $(handoff_case_dir)/gds/$(1).gds $(handoff_case_dir)/$(1).out.gds top
handoff_gds_case = $(call handoff_gds,$(1)) $(or $(2),50 20) --block block=$(handoff_case_dir)/gds/block.gds:4
handoff_antenna_case = openroad -python -no_init $(HANDOFF_FLOW)/antenna.py $(handoff_case_dir)/antenna/$(1) \
	$(handoff_case_dir)/antenna/$(2) $(handoff_case_dir)/$(4).lef $(handoff_case_dir)/$(4).txt $(handoff_case_dir)/antenna/$(3)

.PHONY: handoff-cases

handoff-cases:
	@rm -rf $(handoff_case_dir)
	@mkdir -p $(handoff_case_dir)
	$(HANDOFF_PYTHON) $(HANDOFF_CASES)/make_gds_cases.py $(handoff_case_dir)/gds
	openroad -python -no_init $(HANDOFF_CASES)/make_antenna_cases.py $(handoff_case_dir)/antenna \
		> $(handoff_case_dir)/antenna.log 2>&1 || { tail -5 $(handoff_case_dir)/antenna.log; exit 1; }

	@# the top's GDS
	$(call handoff_expect,gds_good,$(call handoff_gds_case,good),pass)
	$(call handoff_expect,gds_good_output,$(HANDOFF_PYTHON) $(HANDOFF_CASES)/same_cells.py $(handoff_case_dir)/good.out.gds \
		$(handoff_case_dir)/gds/block.gds,pass)
	$(call handoff_expect,gds_single,$(call handoff_gds_case,single),pass)
	$(call handoff_expect,gds_placed_three,$(call handoff_gds_case,placed_three),block placed 3 times in top)
	$(call handoff_expect,gds_block_differs,$(call handoff_gds_case,block_differs),block differs from)
	$(call handoff_expect,gds_tripled,$(call handoff_gds_case,tripled),library_cell differs from its block's copy beyond a repeat)
	$(call handoff_expect,gds_empty_cell,$(call handoff_gds_case,empty_cell),1 empty cells: spare_cell)
	$(call handoff_expect,gds_empty_allowed,$(call handoff_gds_case,empty_cell) --allow-empty 'spare_.*',pass)
	$(call handoff_expect,gds_two_tops,$(call handoff_gds_case,two_tops),top cells)
	$(call handoff_expect,gds_size,$(call handoff_gds_case,good,60 20),top measures 50.000 x 20.000 um)
	$(call handoff_expect,gds_no_block,$(call handoff_gds,good) 50 20 --block absent=$(handoff_case_dir)/gds/block.gds:4,no cell absent)
	$(call handoff_expect,gds_no_block_gds,$(call handoff_gds,good) 50 20 --block block=$(handoff_case_dir)/gds/absent.gds:4,Unable to open file)
	$(call handoff_miss,gds_block_moved,$(call handoff_gds_case,block_moved),block differs from)

	@# antenna values of the abstract
	$(call handoff_expect,antenna_good,$(call handoff_antenna_case,case_top.odb,abstract.lef,sub_block.lef,antenna_good) \
		&& grep -q 'ANTENNAGATEAREA 0.7132' $(handoff_case_dir)/antenna_good.lef,pass)
	$(call handoff_expect,antenna_pin_missing,$(call handoff_antenna_case,case_top.odb,abstract_short.lef,sub_block.lef,antenna_pin_missing),1 of 2 signal pins found)
	$(call handoff_expect,antenna_bare_macro,$(call handoff_antenna_case,case_top.odb,abstract.lef,sub_block_bare.lef,antenna_bare_macro),sub_block/data_in has no antenna values)
	$(call handoff_expect,antenna_no_database,$(call handoff_antenna_case,absent.odb,abstract.lef,sub_block.lef,antenna_no_database),iostream error)
