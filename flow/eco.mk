# ECO on the routed layout
# It reads the layout that the final stage wrote (ECO_INPUT) with sign-off's
# own extraction of it, and writes ECO_OUTPUT, which sign-off reads. A layout
# with no violation in that extraction passes unchanged.

ECO_CORES ?= $(NUM_CORES)
ECO_MODE ?= func
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 0.03
ECO_HOLD_MARGIN ?= 0.03
ECO_AGREEMENT ?= 0.050
ECO_DIODE_CELLS ?= sg13g2_antennanp
ECO_HALO ?= 5
ECO_ROUTE_ITERATIONS ?= 64
ECO_SIZE_CELLS ?= sg13g2_buf_16

# Antenna repair after the ECO's route, in rounds until no antenna net is
# left. At the top, run 35's round rerouted 68 nets and left one of them
# (a calibration net of 285 against a ratio of 200) with none to mend it.
ECO_ANTENNA_ROUNDS.link_partition ?= 3
ECO_ANTENNA_ROUNDS.sesheke_laf ?= 3
ECO_REPAIRS.link_partition ?= electrical setup hold
ECO_REPAIRS.sesheke_laf ?= electrical setup hold

# The stage reads the routed layout and writes its own beside it. The keyed
# stage (eco.done) takes that result as the layout that sign-off reads when
# its check round passes, and the routed one otherwise.
ECO_INPUT.link_partition ?= $(BUILD)/link_partition/routed
ECO_INPUT.sesheke_laf ?= $(BUILD)/sesheke_laf/routed
ECO_OUTPUT.link_partition ?= $(BUILD)/eco/link_partition/final
ECO_OUTPUT.sesheke_laf ?= $(BUILD)/eco/sesheke_laf/final
ECO_WORK.link_partition ?= $(BUILD)/eco/link_partition
ECO_WORK.sesheke_laf ?= $(BUILD)/eco/sesheke_laf

ECO_RESULTS = $(ECO_WORK.$(1))/results/ihp-sg13g2/$(1)/eco

# Sign-off reads the layout that [files] names. Its configuration is copied
# with those two lines pointed at the layout to judge, so that the level's
# own configuration keeps naming the signed-off files.
eco_config = sed -e '/^\[files\]/,/^\[/{s|^odb = .*|odb = "$(patsubst $(LAF_ROOT)/%,%,$(2)).odb"|;s|^gds = .*|gds = "$(patsubst $(LAF_ROOT)/%,%,$(2)).gds"|}' \
	$(LAF_ROOT)/signoff/$(1).toml > $(3)/$(1).toml

# Slack, electrical limits and the extraction, all from the same sessions.
eco_signoff = $(call eco_config,$(1),$(2),$(3)) && rm -rf $(3)/signoff && \
	start=$$(date +%s) && \
	{ signoff run $(3)/$(1).toml --only $(4) -j $(ECO_CORES) --out $(3)/signoff > $(3)/signoff.log 2>&1 || true; } && \
	echo "signoff $(4) $$(( $$(date +%s) - start )) s" >> $(5) && \
	ls $(3)/signoff/parasitics/*.spef > /dev/null

eco_orfs = $(call orfs,$(1),finish) WORK_HOME=$(ECO_WORK.$(1)) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES)

define eco_rules
$(BUILD)/$(1)/keys/eco.key: $(BUILD)/$(1)/keys/final.key FORCE
	$$(call write_key,$$< $$(FLOW)/lib/eco.tcl $$(FLOW)/lib/eco_compare.py $$(FLOW)/eco.mk $$(LAF_ROOT)/signoff/$(1).toml,eco $$(ECO_REPAIRS.$(1)))

# A failed round stops nothing: the routed layout stands, and eco.status
# carries the failure into the table of make signoff. Where the round changed
# the layout, its databases and extraction take the final stage's place, so
# that the partition's views and the own checks read what sign-off reads.
$(BUILD)/$(1)/eco.done: $(BUILD)/$(1)/keys/eco.key $(BUILD)/$(1)/final.done
	rm -f $(ECO_OUTPUT.$(1)).odb $(ECO_OUTPUT.$(1)).gds
	mkdir -p $(dir $(ECO_OUTPUT.$(1)))
	if $$(MAKE) --no-print-directory eco-round-$(1) > $(BUILD)/$(1)/eco.log 2>&1; then \
		if [ -f $(call ECO_RESULTS,$(1))/6_final.odb ]; then \
			cp $(call ECO_RESULTS,$(1))/6_final.* $(call ECO_RESULTS,$(1))/6_final_*.spef $(call ORFS_RESULTS,$(1))/; \
			echo "pass: the ECO mended the routed layout (build/$(1)/eco.log)"; \
		else \
			echo "pass: the ECO changed nothing, the routed layout stands"; \
		fi; \
		cp $(ECO_OUTPUT.$(1)).odb $(BUILD)/$(1)/final.odb; \
		cp $(ECO_OUTPUT.$(1)).gds $(BUILD)/$(1)/final.gds; \
	else \
		echo "fail: the round failed, the routed layout stands (build/$(1)/eco.log)"; \
		cp $(BUILD)/$(1)/routed.odb $(BUILD)/$(1)/final.odb; \
		cp $(BUILD)/$(1)/routed.gds $(BUILD)/$(1)/final.gds; \
	fi > $(BUILD)/$(1)/eco.status
	cat $(BUILD)/$(1)/eco.status
	cp $$< $$@

# one round on whatever ECO_INPUT holds, with no dependency on the stages
# before it, so that it can also run on a copy of a layout
.PHONY: eco-$(1) eco-round-$(1)
eco-$(1): $(BUILD)/$(1)/eco.done

eco-round-$(1):
	rm -rf $(ECO_WORK.$(1))/round $(ECO_WORK.$(1))/check $(call ECO_RESULTS,$(1))
	mkdir -p $(ECO_WORK.$(1))/round $(ECO_WORK.$(1))/check $(call ECO_RESULTS,$(1))
	rm -f $(ECO_WORK.$(1))/times.txt
	$$(call eco_signoff,$(1),$(ECO_INPUT.$(1)),$(ECO_WORK.$(1))/round,parasitics,$(ECO_WORK.$(1))/times.txt)
	start=$$$$(date +%s) && \
	$$(call eco_orfs,$(1)) run RUN_SCRIPT=$$(FLOW)/lib/eco.tcl RUN_LOG_NAME_STEM=eco_check \
		ECO_INPUT_DB=$(ECO_INPUT.$(1)).odb ECO_DIR=$(ECO_WORK.$(1))/round ECO_PASS=check ECO_MODE=$(ECO_MODE) \
		> $(ECO_WORK.$(1))/round/eco_check.log 2>&1 && \
	echo "layout check $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_WORK.$(1))/times.txt && \
	start=$$$$(date +%s) && \
	$$(call eco_orfs,$(1)) run RUN_SCRIPT=$$(FLOW)/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_INPUT_DB=$(ECO_INPUT.$(1)).odb ECO_OUTPUT_DB=$(call ECO_RESULTS,$(1))/6_1_fill.odb \
		ECO_SPEF="$(ECO_WORK.$(1))/round/signoff/parasitics/CORNER_*.spef" ECO_DIR=$(ECO_WORK.$(1))/round ECO_PASS=repair \
		ECO_MODE=$(ECO_MODE) ECO_REPAIRS="$(ECO_REPAIRS.$(1))" \
		ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DIODE_CELLS="$(ECO_DIODE_CELLS)" \
		ECO_HALO=$(ECO_HALO) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_SIZE_CELLS="$(ECO_SIZE_CELLS)" \
		SPEF_SCALES="$(SPEF_SCALES)" PYTHON_BIN=$(PYTHON) > $(ECO_WORK.$(1))/round/eco.log 2>&1; \
	status=$$$$?; echo "eco $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_WORK.$(1))/times.txt; \
	grep -E 'FLW-095|ERROR' $(ECO_WORK.$(1))/round/eco.log; test $$$$status -eq 0
	@if [ ! -f $(call ECO_RESULTS,$(1))/6_1_fill.odb ]; then \
		echo "$(1): the ECO changed nothing (round/eco.log), the layout passes unchanged"; \
		cp $(ECO_INPUT.$(1)).odb $(ECO_OUTPUT.$(1)).odb.new && mv $(ECO_OUTPUT.$(1)).odb.new $(ECO_OUTPUT.$(1)).odb; \
		cp $(ECO_INPUT.$(1)).gds $(ECO_OUTPUT.$(1)).gds.new && mv $(ECO_OUTPUT.$(1)).gds.new $(ECO_OUTPUT.$(1)).gds; \
		exit 0; \
	fi; \
	set -e; \
	for round in $$$$(seq 1 $(ECO_ANTENNA_ROUNDS.$(1))); do \
		tail -1 $(ECO_WORK.$(1))/round/route.txt | grep -q ' antennas 0$$$$' && break; \
		start=$$$$(date +%s); \
		$$(call eco_orfs,$(1)) run RUN_SCRIPT=$$(FLOW)/lib/eco.tcl RUN_LOG_NAME_STEM=eco_antenna_$$$$round \
			ECO_INPUT_DB=$(call ECO_RESULTS,$(1))/6_1_fill.odb ECO_OUTPUT_DB=$(call ECO_RESULTS,$(1))/6_1_fill_antenna.odb \
			ECO_DIR=$(ECO_WORK.$(1))/round ECO_PASS=antenna ECO_MODE=$(ECO_MODE) ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
			> $(ECO_WORK.$(1))/round/eco_antenna_$$$$round.log 2>&1; \
		mv $(call ECO_RESULTS,$(1))/6_1_fill_antenna.odb $(call ECO_RESULTS,$(1))/6_1_fill.odb; \
		echo "antenna $$$$round $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_WORK.$(1))/times.txt; \
	done; \
	start=$$$$(date +%s); \
	cp $(ECO_INPUT.$(1)).sdc $(call ECO_RESULTS,$(1))/6_1_fill.sdc; \
	$$(call eco_orfs,$(1)) do-6_report do-gds > $(ECO_WORK.$(1))/round/finish.log 2>&1; \
	$$(call scale_spef,$(call ECO_RESULTS,$(1))/6_final) >> $(ECO_WORK.$(1))/round/finish.log; \
	echo "finish $$$$(( $$$$(date +%s) - start )) s" >> $(ECO_WORK.$(1))/times.txt; \
	cp $(call ECO_RESULTS,$(1))/6_final.odb $(ECO_OUTPUT.$(1)).odb.new && mv $(ECO_OUTPUT.$(1)).odb.new $(ECO_OUTPUT.$(1)).odb; \
	$$(call final_gds,$(1),$(call ECO_RESULTS,$(1))/6_final.gds,$(ECO_OUTPUT.$(1)).gds.new) && mv $(ECO_OUTPUT.$(1)).gds.new $(ECO_OUTPUT.$(1)).gds; \
	$$(call eco_check,$(1))

.PHONY: eco-check-$(1)
eco-check-$(1):
	$$(call eco_check,$(1))
endef

# check round: sign-off's extraction and timing of the result
eco_check = $(call eco_signoff,$(1),$(ECO_OUTPUT.$(1)),$(ECO_WORK.$(1))/check,parasitics$(comma)slack$(comma)electrical$(comma)routing$(comma)antenna,$(ECO_WORK.$(1))/times.txt) && \
	$(PYTHON) $(FLOW)/lib/eco_compare.py $(ECO_WORK.$(1))/round/figures.txt $(ECO_WORK.$(1))/check/signoff/report.json \
		$(ECO_AGREEMENT) $(ECO_WORK.$(1))/round/route.txt | tee $(ECO_WORK.$(1))/check/agreement.txt; test $${PIPESTATUS[0]} -eq 0

comma := ,

$(foreach level,link_partition sesheke_laf,$(eval $(call eco_rules,$(level))))

# Each line of the cases' expect file names a round's figures, sign-off's
# report and the routes, the exit status that the comparison must end with,
# and a text that it must print.
ECO_CASES = tests/cases/eco_compare

.PHONY: eco-compare-cases
eco-compare-cases:
	@failed=0; \
	while read -r figures report routes status text; do \
		output=$$($(PYTHON) $(FLOW)/lib/eco_compare.py $(ECO_CASES)/$$figures $(ECO_CASES)/$$report 0.050 \
			$(ECO_CASES)/$$routes 2>&1); \
		got=$$?; \
		if [ $$got -eq $$status ] && grep -qF -- "$$text" <<< "$$output"; then \
			echo "pass  $$figures $$report $$routes: exit $$got, $$text"; \
		else \
			echo "FAIL  $$figures $$report $$routes: exit $$got, expected $$status and '$$text', got:"; \
			sed 's/^/      /' <<< "$$output"; \
			failed=$$((failed + 1)); \
		fi; \
	done < $(ECO_CASES)/expect; \
	test $$failed -eq 0
