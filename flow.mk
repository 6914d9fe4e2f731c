LAF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(LAF_ROOT)/build
FLOW := $(LAF_ROOT)/flow

# Runs repeat exactly only at a fixed thread count, so every OpenROAD step gets eight.
NUM_CORES := 8

# 1 routes the partition's long nets under a spacing rule, as the layer RC
# trials of runs 38 and 39 did
LONG_NET_RULE ?= 0

PYTHON ?= python3
ORFS_RESULTS = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LAF_ROOT)/designs/$(1).json)

RTL.link_partition ?= $(addprefix $(LAF_ROOT)/,$(call design_files,link_partition))
# The top is synthesized against a black box of the partition cut from its
# RTL, so that it need not wait for the placed partition. Read whole, the
# black-boxed partition passes a generate block's local parameter to each
# instance as a parameter, and elaboration stops.
PARTITION_UNITS = $(addprefix rtl/,$(addsuffix .sv,phase_tracker frame_aligner delay_line frame_store partition_regs link_partition))
PARTITION_STUB = $(BUILD)/sesheke_laf/link_partition_stub.v
RTL.sesheke_laf ?= $(addprefix $(LAF_ROOT)/,$(filter-out $(PARTITION_UNITS),$(call design_files,sesheke_laf))) $(PARTITION_STUB)
SDC.link_partition ?= $(LAF_ROOT)/constraints/link_partition.sdc
SDC.sesheke_laf ?= $(LAF_ROOT)/constraints/sesheke_laf.sdc

# A second argument names another configuration of the level: the stages from
# the clock tree on read finish.mk, which adds their settings to config.mk.
# The stock makefile's goals run in turn, even under make -j.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW)/$(1)/$(or $(2),config).mk WORK_HOME=$(BUILD)/$(1) \
	LAF_ROOT=$(LAF_ROOT) NUM_CORES=$(NUM_CORES) LONG_NET_RULE=$(LONG_NET_RULE) \
	VERILOG_FILES="$(RTL.$(1))" SDC_FILE=$(SDC.$(1)) $(ORFS_VARS.$(1)) $(ORFS_EXTRA)

# layout report for the floorplan check, from a session of its own
report = rm -f $(BUILD)/$(1)/reports/$(2).json && mkdir -p $(BUILD)/$(1)/reports && \
	$(call orfs,$(1)) run RUN_SCRIPT=$(FLOW)/lib/report.tcl RUN_LOG_NAME_STEM=report_$(2) \
		REPORT_STAGE=$(2) REPORT_DB=$(call ORFS_RESULTS,$(1))/$(3) REPORT_FILE=$(BUILD)/$(1)/reports/$(2).json

picture = QT_QPA_PLATFORM=offscreen PICTURE_DB=$(call ORFS_RESULTS,$(1))/$(2) \
	PICTURE_PNG=$(BUILD)/$(1)/reports/$(3).png openroad -exit -no_init $(FLOW)/lib/picture.tcl > /dev/null

# the top's strip, placed and under the global routes' congestion
strip_picture = QT_QPA_PLATFORM=offscreen LAF_ROOT=$(LAF_ROOT) PICTURE_VIEW=$(2) \
	PICTURE_DB=$(call ORFS_RESULTS,sesheke_laf)/$(1) PICTURE_PNG=$(BUILD)/sesheke_laf/reports/strip_$(2).png \
	openroad -gui -exit -no_init $(FLOW)/lib/strip_picture.tcl > $(BUILD)/sesheke_laf/reports/strip_$(2).log 2>&1 \
	|| { tail -5 $(BUILD)/sesheke_laf/reports/strip_$(2).log; exit 1; }

SLOW_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

TOOLS_VERSION = $(shell openroad -version 2>/dev/null | head -1; yosys -V 2>/dev/null)
TECH_FILES = $(sort $(wildcard $(FLOW)/tech/*))
STAGE_LIBRARY = $(addprefix $(FLOW)/lib/,setup.tcl laf.tcl scan.tcl tracks.tcl)

FLOORPLAN_SCRIPTS = floorplan.tcl macros.tcl pdn.tcl rows.tcl

PARTITION_VIEWS = $(addprefix $(BUILD)/link_partition/views/link_partition,.lef _slow.lib _typ.lib _fast.lib)

# A stage reruns only when the hash of its inputs changes. The key file is
# rewritten only then, so its date moves with the content and not with a
# checkout or a touch.
define write_key
	@mkdir -p $(dir $@)
	@{ $(foreach f,$(1),echo '$(patsubst $(LAF_ROOT)/%,%,$(f))' && cat '$(f)' &&) echo '$(2)'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
$(BUILD)/$(1)/keys/synth.key: $(2) FORCE
	$$(call write_key,$$(LAF_ROOT)/designs/$(1).json $$(RTL.$(1)) $$(SDC.$(1)) \
		$$(FLOW)/common.mk $$(FLOW)/$(1)/config.mk $$(FLOW)/lib/synth.tcl $$(TECH_FILES) $$(SYNTH_INPUTS.$(1)),$$(TOOLS_VERSION))

# The floorplan is keyed on the netlist that synthesis wrote, so that an RTL
# change that leaves it as it was (an assertion) reruns synthesis alone.
$(BUILD)/$(1)/keys/floorplan.key: $(BUILD)/$(1)/synth.done $(BUILD)/$(1)/outline.mk $(4) FORCE
	$$(call write_key,$(BUILD)/$(1)/synth.v $$(SDC.$(1)) $$(FLOW)/common.mk $$(FLOW)/$(1)/config.mk $$(TECH_FILES) \
		$$(SYNTH_INPUTS.$(1)) $(BUILD)/$(1)/outline.mk $(4) $$(STAGE_LIBRARY) \
		$$(addprefix $$(FLOW)/$(1)/,$$(FLOORPLAN_SCRIPTS)),floorplan $$(TOOLS_VERSION))

$(BUILD)/$(1)/keys/globalplace.key: $(BUILD)/$(1)/keys/floorplan.key FORCE
	$$(call write_key,$$< $$(sort $$(wildcard $$(FLOW)/$(1)/place*.tcl)),globalplace)

$(BUILD)/$(1)/keys/place.key: $(BUILD)/$(1)/keys/globalplace.key FORCE
	$$(call write_key,$$< $$(FLOW)/lib/place_repair.tcl,place)

$(BUILD)/$(1)/synth.done: $(BUILD)/$(1)/keys/synth.key
	$$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	$$(PYTHON) $$(FLOW)/lib/cell_count.py $$(call ORFS_RESULTS,$(1))/1_2_yosys.v \
		$$(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base/synth_stat.txt > $$(BUILD)/$(1)/synth_cells.txt
	cp $$(call ORFS_RESULTS,$(1))/1_2_yosys.v $$(BUILD)/$(1)/synth.v
	cp $$< $$@

$(BUILD)/$(1)/outline.mk: $(BUILD)/$(1)/synth.done $(FLOW)/lib/outline.py $(3)
	$$(PYTHON) $$(FLOW)/lib/outline.py $(1) $(3) > $$@.new
	mv $$@.new $$@

$(BUILD)/$(1)/floorplan.done: $(BUILD)/$(1)/keys/floorplan.key | $(BUILD)/$(1)/synth.done
	$$(call orfs,$(1)) do-floorplan
	$$(call report,$(1),floorplan,2_floorplan.odb)
	cp $$< $$@

$(BUILD)/$(1)/globalplace.done: $(BUILD)/$(1)/keys/globalplace.key $(BUILD)/$(1)/floorplan.done
	$$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$$(call report,$(1),globalplace,3_3_place_gp.odb)
	mkdir -p $$(BUILD)/$(1)/ci
	cp $$(call ORFS_RESULTS,$(1))/3_3_place_gp.odb $$(BUILD)/$(1)/ci/3_3_place_gp.odb
	cp $$< $$@

$(BUILD)/$(1)/place.done: $(BUILD)/$(1)/keys/place.key $(BUILD)/$(1)/globalplace.done
	$$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$(call report,$(1),placed,3_place.odb)
	$$(call picture,$(1),3_place.odb,placed)
	cp $$(call ORFS_RESULTS,$(1))/3_place.odb $$(BUILD)/$(1)/placed.odb
	cp $$< $$@

.PHONY: synth-$(1) floorplan-$(1) globalplace-$(1) place-$(1) check-$(1) check-globalplace-$(1) congestion-$(1)
synth-$(1): $(BUILD)/$(1)/synth.done
floorplan-$(1): $(BUILD)/$(1)/floorplan.done
globalplace-$(1): $(BUILD)/$(1)/globalplace.done
place-$(1): $(BUILD)/$(1)/place.done

check-globalplace-$(1): $(BUILD)/$(1)/globalplace.done
	$$(PYTHON) $$(LAF_ROOT)/scripts/check_floorplan.py $(1) \
		$$(BUILD)/$(1)/reports/floorplan.json $$(BUILD)/$(1)/reports/globalplace.json

congestion-$(1): $(BUILD)/$(1)/place.done
	$$(call orfs,$(1)) run RUN_SCRIPT=$$(FLOW)/lib/congestion.tcl RUN_LOG_NAME_STEM=congestion \
		REPORT_DB=$$(call ORFS_RESULTS,$(1))/3_place.odb CONGESTION_FILE=$$(BUILD)/$(1)/reports/congestion.rpt

check-$(1): $(BUILD)/$(1)/place.done
	$$(PYTHON) $$(LAF_ROOT)/scripts/check_floorplan.py $(1) \
		$$(BUILD)/$(1)/reports/floorplan.json $$(BUILD)/$(1)/reports/placed.json
endef

$(eval $(call level_rules,link_partition,,$(BUILD)/link_partition/synth_cells.txt,))
# the views that the top reads; another set may be named for a trial
TOP_VIEWS ?= $(PARTITION_VIEWS)
# Synthesis writes the database that the floorplan starts from, with the
# partition's LEF in it, so a new LEF reruns synthesis too.
SYNTH_INPUTS.sesheke_laf = $(firstword $(TOP_VIEWS))
ORFS_VARS.sesheke_laf = PARTITION_VIEWS=$(basename $(firstword $(TOP_VIEWS)))
$(eval $(call level_rules,sesheke_laf,$(PARTITION_STUB) $(SYNTH_INPUTS.sesheke_laf),$(firstword $(TOP_VIEWS)),$(TOP_VIEWS)))

.PHONY: strip-pictures
strip-pictures: $(BUILD)/sesheke_laf/globalroute.done
	$(call strip_picture,3_place.odb,placed)
	$(call strip_picture,5_1_grt.odb,congestion)

$(PARTITION_STUB): $(RTL.link_partition)
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -lib $(SLOW_CELL_LIBS); \
		read_slang -D SYNTHESIS $(RTL.link_partition) --top link_partition; \
		blackbox link_partition; setattr -mod -unset top -unset src =link_partition; \
		select =link_partition; write_verilog -blackboxes -selected $@"

$(BUILD)/link_partition/synth_cells.txt: $(BUILD)/link_partition/synth.done ;

# cells, flip-flops, area and the largest cones per unit of the partition
.PHONY: unit-area
unit-area: $(BUILD)/link_partition/synth.done
	$(PYTHON) $(FLOW)/lib/unit_area.py $(BUILD)/link_partition/synth.v \
		$(BUILD)/link_partition/reports/ihp-sg13g2/link_partition/base/synth_stat.txt

# partition hand-off views for the top, from the routed partition: LEF and
# a timing view per corner, each corner in an OpenROAD session of its own,
# since with several loaded the fast view gets the slow clock-to-output;
# with them the netlist, the extraction per corner and the constraints
$(BUILD)/link_partition/keys/views.key: $(BUILD)/link_partition/keys/eco.key FORCE
	$(call write_key,$< $(FLOW)/lib/abstract.tcl,views)

$(PARTITION_VIEWS) &: $(BUILD)/link_partition/keys/views.key $(BUILD)/link_partition/eco.done
	mkdir -p $(BUILD)/link_partition/views
	for corner in slow typ fast; do \
		$(call orfs,link_partition,finish) run RUN_SCRIPT=$(FLOW)/lib/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
			VIEW_CORNER=$$corner VIEW_DB=$(call ORFS_RESULTS,link_partition)/6_final.odb \
			VIEW_SPEF=$(call ORFS_RESULTS,link_partition)/6_final_$$corner.spef \
			VIEW_DIR=$(BUILD)/link_partition/views SDC_FOR_VIEWS=1 || exit 1; \
		cp $(call ORFS_RESULTS,link_partition)/6_final_$$corner.spef $(BUILD)/link_partition/views/link_partition_$$corner.spef; \
	done
	cp $(call ORFS_RESULTS,link_partition)/6_final.v $(BUILD)/link_partition/views/link_partition.v
	cp $(SDC.link_partition) $(BUILD)/link_partition/views/link_partition.sdc

.PHONY: views-link_partition
views-link_partition: $(PARTITION_VIEWS)

# timing report of a stage, both corners, from a session of its own
timing = $(call orfs,$(1),finish) run RUN_SCRIPT=$(FLOW)/lib/timing.tcl RUN_LOG_NAME_STEM=timing_$(2) \
	REPORT_DB=$(call ORFS_RESULTS,$(1))/$(3) REPORT_PARASITICS=$(4) REPORT_FILE=$(BUILD)/$(1)/reports/timing_$(2).rpt

# Sign-off takes the slow and fast corners' capacitance as the nominal
# extraction's times 1.12 and 0.88; the flow's own timing after routing does too.
SPEF_SCALES = slow 1.12 fast 0.88
scale_spef = $(PYTHON) $(FLOW)/lib/scale_spef.py $(1).spef 1.12 $(1)_slow.spef && \
	$(PYTHON) $(FLOW)/lib/scale_spef.py $(1).spef 0.88 $(1)_fast.spef && \
	$(PYTHON) $(FLOW)/lib/scale_spef.py $(1).spef 1.0 $(1)_typ.spef

# The level's GDS as sign-off and the top read it: the stock merge adds the
# partition's copy of each kit and via cell to the one it has, so gds.py
# keeps one copy once it has seen that the two are equal.
final_gds = $(HANDOFF_PYTHON) $(FLOW)/handoff/gds.py $(2) $(3) $(1) \
	$(HANDOFF_SIZE.$(1)) --allow-empty '$(HANDOFF_ALLOW_EMPTY)' \
	$(if $(FINAL_INPUTS.$(1)),--block link_partition=$(FINAL_INPUTS.$(1)):4)

# clock tree, routing and finishing, each stage keyed like those before it
# The final stage writes the routed layout (routed.*), and the ECO stage
# (eco.mk) the layout that sign-off reads (final.*).
define finish_rules
$(BUILD)/$(1)/keys/cts.key: $(BUILD)/$(1)/keys/place.key FORCE
	$$(call write_key,$$< $$(FLOW)/$(1)/finish.mk $$(FLOW)/$(1)/cts.tcl $$(FLOW)/$(1)/cts_repair.tcl $$(FLOW)/lib/timing.tcl \
		$$(FLOW)/lib/clock_buffers.tcl,cts)

$(BUILD)/$(1)/keys/globalroute.key: $(BUILD)/$(1)/keys/cts.key FORCE
	$$(call write_key,$$< $$(FLOW)/$(1)/global_route.tcl $$(wildcard $$(FLOW)/$(1)/global_route_post.tcl) \
		$$(FLOW)/lib/grt_unhold.tcl $$(FLOW)/lib/clock_slew_report.tcl $$(FLOW)/lib/long_nets.tcl \
		$$(wildcard $$(FLOW)/$(1)/long_net_route.tcl),globalroute $$(LONG_NET_RULE))

$(BUILD)/$(1)/keys/route.key: $(BUILD)/$(1)/keys/globalroute.key FORCE
	$$(call write_key,$$< $$(FLOW)/lib/scale_spef.py $$(FLOW)/lib/cut_spacing.tcl,route)

$(BUILD)/$(1)/keys/final.key: $(BUILD)/$(1)/keys/route.key $(FINAL_INPUTS.$(1)) FORCE
	$$(call write_key,$$< $(FINAL_INPUTS.$(1)),final)

$(BUILD)/$(1)/cts.done: $(BUILD)/$(1)/keys/cts.key $(BUILD)/$(1)/place.done
	$$(call orfs,$(1),finish) do-cts
	$$(call timing,$(1),cts,4_cts.odb,placement)
	QT_QPA_PLATFORM=offscreen $$(call orfs,$(1),finish) run RUN_SCRIPT=$$(FLOW)/lib/clock_picture.tcl RUN_LOG_NAME_STEM=clock_picture \
		OR_ARGS=-gui PICTURE_DB=$$(call ORFS_RESULTS,$(1))/4_cts.odb PICTURE_PNG=$$(BUILD)/$(1)/reports/clock_tree.png
	cp $$< $$@

$(BUILD)/$(1)/globalroute.done: $(BUILD)/$(1)/keys/globalroute.key $(BUILD)/$(1)/cts.done
	$$(call orfs,$(1),finish) do-5_1_grt
	$$(call timing,$(1),globalroute,5_1_grt.odb,global_routing)
	cp $$< $$@

# detailed route
$(BUILD)/$(1)/route.done: $(BUILD)/$(1)/keys/route.key $(BUILD)/$(1)/globalroute.done
	$$(call orfs,$(1),finish) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$< $$@

$(BUILD)/$(1)/final.done: $(BUILD)/$(1)/keys/final.key $(BUILD)/$(1)/route.done
	$$(call orfs,$(1),finish) do-finish do-gds
	$$(call scale_spef,$$(call ORFS_RESULTS,$(1))/6_final)
	$$(call timing,$(1),final,6_final.odb,$$(call ORFS_RESULTS,$(1))/6_final)
	$$(call picture,$(1),6_final.odb,final)
	cp $$(call ORFS_RESULTS,$(1))/6_final.odb $$(BUILD)/$(1)/routed.odb
	cp $$(call ORFS_RESULTS,$(1))/6_final.sdc $$(BUILD)/$(1)/routed.sdc
	$$(call final_gds,$(1),$$(call ORFS_RESULTS,$(1))/6_final.gds,$$(BUILD)/$(1)/routed.gds)
	cp $$< $$@

# cells under the global routes' congestion
congestion-picture-$(1): $(BUILD)/$(1)/globalroute.done
	QT_QPA_PLATFORM=offscreen LAF_ROOT=$$(LAF_ROOT) PICTURE_DB=$$(call ORFS_RESULTS,$(1))/5_1_grt.odb \
		PICTURE_PNG=$$(BUILD)/$(1)/reports/congestion.png openroad -gui -exit -no_init $$(FLOW)/lib/congestion_picture.tcl \
		> $$(BUILD)/$(1)/reports/congestion_picture.log 2>&1 || { tail -5 $$(BUILD)/$(1)/reports/congestion_picture.log; exit 1; }

.PHONY: cts-$(1) globalroute-$(1) route-$(1) final-$(1) congestion-picture-$(1)
cts-$(1): $(BUILD)/$(1)/cts.done
globalroute-$(1): $(BUILD)/$(1)/globalroute.done
route-$(1): $(BUILD)/$(1)/route.done
final-$(1): $(BUILD)/$(1)/final.done
endef

# The top merges the partition's layout as sign-off read it into its GDS.
FINAL_INPUTS.sesheke_laf = $(BUILD)/link_partition/final.gds
$(BUILD)/link_partition/final.gds: $(BUILD)/link_partition/eco.done ;

$(eval $(call finish_rules,link_partition))
$(eval $(call finish_rules,sesheke_laf))

# continuous integration: partition to global placement with its checks
.PHONY: ci-flow
ci-flow: ORFS_EXTRA = SKIP_REPORT_METRICS=1
ci-flow: check-globalplace-link_partition

# the partition's floorplan check as continuous integration runs it
.PHONY: check-floorplan
check-floorplan: check-globalplace-link_partition

# each bad case must fail on its own rule
.PHONY: check-floorplan-catch
check-floorplan-catch:
	@mkdir -p $(BUILD)/link_partition
	@for case in $(sort $(wildcard $(LAF_ROOT)/tests/cases/floorplan/*/)); do \
		level=$$(sed -n 1p $$case/expect); rule=$$(sed -n 2p $$case/expect); \
		$(PYTHON) $(LAF_ROOT)/scripts/check_floorplan.py $$level $$case/floorplan.json $$case/placed.json \
			> $(BUILD)/link_partition/floorplan_case.log; status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^FAIL  $$rule:" $(BUILD)/link_partition/floorplan_case.log; then \
			echo "$$case: exit $$status, no failure of $$rule"; exit 1; \
		fi; \
		echo "$$case: fails on $$rule as it must"; \
	done
