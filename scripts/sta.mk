STA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STA_BUILD := $(STA_ROOT)/build/sta
PYTHON ?= python3

# sign-off output folders of the two levels
FLAT_TOP ?= $(STA_ROOT)/build/signoff/sesheke_laf
FLAT_PARTITION ?= $(STA_ROOT)/build/signoff/link_partition
STA_VIEWS ?= $(STA_ROOT)/build/link_partition/views

FLAT_CASES := $(STA_ROOT)/tests/cases/flat_timing
CLOCK_CASES := $(STA_ROOT)/tests/cases/clock_report
SLEW_CASES := $(STA_ROOT)/tests/cases/clock_slew

.PHONY: flat-timing flat-timing-link_partition flat-timing-cases
.PHONY: clock-report-link_partition clock-report-sesheke_laf clock-report-flat clock-report-cases
.PHONY: clock-slew-link_partition clock-slew-sesheke_laf clock-slew-flat clock-slew-cases

flat-timing:
	$(PYTHON) $(STA_ROOT)/scripts/flat_timing.py --top $(FLAT_TOP) --partition $(FLAT_PARTITION) \
		--work $(STA_BUILD)/flat_timing

flat-timing-link_partition:
	$(PYTHON) $(STA_ROOT)/scripts/flat_timing.py --alone --partition $(FLAT_PARTITION) \
		--work $(STA_BUILD)/flat_timing_link_partition

clock-report-link_partition:
	$(PYTHON) $(STA_ROOT)/scripts/clock_report.py partition --partition $(FLAT_PARTITION) \
		--work $(STA_BUILD)/clock_link_partition

clock-report-sesheke_laf:
	$(PYTHON) $(STA_ROOT)/scripts/clock_report.py views --top $(FLAT_TOP) --views $(STA_VIEWS) \
		--work $(STA_BUILD)/clock_sesheke_laf

clock-report-flat:
	$(PYTHON) $(STA_ROOT)/scripts/clock_report.py flat --top $(FLAT_TOP) --partition $(FLAT_PARTITION) \
		--work $(STA_BUILD)/clock_flat

clock-slew-link_partition:
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py link_partition --partition $(FLAT_PARTITION) \
		--work $(STA_BUILD)/clock_slew_link_partition

clock-slew-sesheke_laf:
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py sesheke_laf --top $(FLAT_TOP) --views $(STA_VIEWS) \
		--work $(STA_BUILD)/clock_slew_sesheke_laf

clock-slew-flat:
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py flat --top $(FLAT_TOP) --partition $(FLAT_PARTITION) \
		--work $(STA_BUILD)/clock_slew_flat

# The small hierarchy in tests/cases/flat_timing holds two partition
# instances, so that the partition's SPEF is read under each path. Every bad
# case must fail with the text given.
flat-timing-cases:
	$(PYTHON) $(STA_ROOT)/scripts/flat_timing.py --top $(FLAT_CASES)/top --partition $(FLAT_CASES)/partition \
		--sdc $(FLAT_CASES)/sesheke_laf.sdc --work $(STA_BUILD)/cases/flat_good
	$(PYTHON) $(STA_ROOT)/scripts/flat_timing.py --top $(FLAT_CASES)/top --partition $(FLAT_CASES)/wrong_path \
		--sdc $(FLAT_CASES)/sesheke_laf.sdc --work $(STA_BUILD)/cases/flat_wrong_path \
		--expect-fail "loaded nets have no parasitics"
	CASE_PERIOD=0.6 $(PYTHON) $(STA_ROOT)/scripts/flat_timing.py --top $(FLAT_CASES)/top \
		--partition $(FLAT_CASES)/partition --sdc $(FLAT_CASES)/sesheke_laf.sdc \
		--work $(STA_BUILD)/cases/flat_short_period --expect-fail "negative setup slack"
	$(PYTHON) $(STA_ROOT)/scripts/flat_timing.py --top $(FLAT_CASES)/top --partition $(FLAT_CASES)/top \
		--sdc $(FLAT_CASES)/sesheke_laf.sdc --work $(STA_BUILD)/cases/flat_unlinked \
		--modes func --corners slow --expect-fail "does not link"
	$(PYTHON) $(STA_ROOT)/scripts/flat_timing.py --top $(FLAT_CASES)/no_such_top --partition $(FLAT_CASES)/partition \
		--sdc $(FLAT_CASES)/sesheke_laf.sdc --work $(STA_BUILD)/cases/flat_missing \
		--modes func --corners slow --expect-fail "missing"

clock-report-cases:
	$(PYTHON) $(STA_ROOT)/scripts/clock_report.py partition --partition $(FLAT_CASES)/partition \
		--sdc $(CLOCK_CASES)/link_partition.sdc --work $(STA_BUILD)/cases/clock_good
	$(PYTHON) $(STA_ROOT)/scripts/clock_report.py flat --top $(FLAT_CASES)/top --partition $(FLAT_CASES)/partition \
		--sdc $(FLAT_CASES)/sesheke_laf.sdc --clocks core_clk --work $(STA_BUILD)/cases/clock_flat
	$(PYTHON) $(STA_ROOT)/scripts/clock_report.py partition --partition $(CLOCK_CASES)/late_register \
		--sdc $(CLOCK_CASES)/link_partition.sdc --work $(STA_BUILD)/cases/clock_late_register \
		--expect-fail "lie beyond their limit"
	$(PYTHON) $(STA_ROOT)/scripts/clock_report.py partition --partition $(CLOCK_CASES)/no_such_partition \
		--work $(STA_BUILD)/cases/clock_missing --corners typ --expect-fail "missing"

# The leaf net of the bad case runs long to one register. Its limit is 160 ps,
# not the design's 220, so the case also shows that the limit comes from the
# constraints.
clock-slew-cases:
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py link_partition --partition $(SLEW_CASES)/good \
		--sdc $(SLEW_CASES)/link_partition.sdc --work $(STA_BUILD)/cases/slew_good
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py flat --top $(FLAT_CASES)/top --partition $(FLAT_CASES)/partition \
		--sdc $(SLEW_CASES)/sesheke_laf.sdc --work $(STA_BUILD)/cases/slew_flat
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py link_partition --partition $(SLEW_CASES)/long_leaf \
		--sdc $(SLEW_CASES)/link_partition.sdc --work $(STA_BUILD)/cases/slew_long_leaf \
		--expect-fail "over their clock-path max transition"
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py link_partition --partition $(SLEW_CASES)/good \
		--sdc $(SLEW_CASES)/no_limit.sdc --work $(STA_BUILD)/cases/slew_no_limit \
		--modes func --corners typ --expect-fail "sets no clock-path max transition"
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py link_partition --partition $(SLEW_CASES)/good \
		--sdc $(SLEW_CASES)/ideal_clock.sdc --work $(STA_BUILD)/cases/slew_ideal_clock \
		--modes func --corners typ --expect-fail "ideal clock"
	$(PYTHON) $(STA_ROOT)/scripts/clock_slew.py link_partition --partition $(SLEW_CASES)/no_such_partition \
		--sdc $(SLEW_CASES)/link_partition.sdc --work $(STA_BUILD)/cases/slew_missing \
		--modes func --corners typ --expect-fail "missing"
