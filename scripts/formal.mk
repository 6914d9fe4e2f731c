FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD := $(FORMAL_ROOT)/build/formal
PYTHON ?= python3

# Each task of the miter ends with the given result, and a failing task fails
# on the named assertion, not on an induction helper.
MUTANT_PROOFS := m0:PASS m29:PASS m101:PASS bad_tag:FAIL:tag_equal a3:FAIL:tag_equal_with_frame no_reload:FAIL:locked_equal \
	pair3:FAIL:locked_equal quad0:FAIL:locked_equal
MUTANT_PROOF_TIMEOUT ?= 900

.PHONY: mutant-proofs

# sby reads the files of a task relative to the repository root
mutant-proofs:
	$(PYTHON) $(FORMAL_ROOT)/tests/formal/mutate.py --out $(FORMAL_BUILD)
	@cd $(FORMAL_ROOT) && rm -f $(FORMAL_BUILD)/failed && for proof in $(MUTANT_PROOFS); do \
		IFS=: read -r task expected assertion <<< "$$proof"; \
		log=$(FORMAL_BUILD)/$$task.log; \
		timeout $(MUTANT_PROOF_TIMEOUT) sby -f -d $(FORMAL_BUILD)/$$task tests/formal/mutants.sby $$task > $$log 2>&1; \
		rc=$$?; \
		status=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$$task/status 2>/dev/null); \
		status=$${status:-none}; \
		case $$expected:$$rc in PASS:0|FAIL:2) ;; *) status="$$status (rc $$rc)";; esac; \
		if [ -n "$$assertion" ] && ! grep -q "failed assertion link_miter\.$$assertion " $$log; then \
			status="$$status, not on $$assertion"; \
		fi; \
		if [ "$$status" = "$$expected" ]; then \
			echo "pass  $$task: $$status$${assertion:+ on $$assertion}"; \
		else \
			echo "FAIL  $$task: expected $$expected$${assertion:+ on $$assertion}, got $$status, see $$log"; \
			echo x >> $(FORMAL_BUILD)/failed; \
		fi; \
	done
	@test ! -e $(FORMAL_BUILD)/failed

# Every partition unit that changed after release 1.3 is proven equal to its
# release 1.3 version, which is read from that commit.
RELEASE_1_3 := a1dec23
RELEASE_1_3_RTL := $(FORMAL_BUILD)/release_1_3
EQUIVALENCE_UNITS := $(patsubst equiv_%.eqy,%,$(notdir $(wildcard $(FORMAL_ROOT)/tests/formal/equiv_*.eqy)))
EQUIVALENCE_TIMEOUT ?= 1200

.PHONY: release-1-3-rtl equivalence equivalence-catch

release-1-3-rtl:
	rm -rf $(RELEASE_1_3_RTL)
	mkdir -p $(RELEASE_1_3_RTL)
	cd $(FORMAL_ROOT) && files=$$(git ls-tree --name-only $(RELEASE_1_3) rtl/) && test -n "$$files" && \
		for file in $$files; do git show $(RELEASE_1_3):$$file > $(RELEASE_1_3_RTL)/$$(basename $$file) || exit 1; done

# a proof passes only on eqy's own PASS line
equivalence: release-1-3-rtl
	@test -n "$(EQUIVALENCE_UNITS)" || { echo "FAIL  no tests/formal/equiv_*.eqy"; exit 1; }
	@cd $(FORMAL_ROOT) && rm -f $(FORMAL_BUILD)/equiv_failed && for unit in $(EQUIVALENCE_UNITS); do \
		log=$(FORMAL_BUILD)/equiv_$$unit.log; \
		timeout $(EQUIVALENCE_TIMEOUT) eqy -j 4 -f -d $(FORMAL_BUILD)/equiv_$$unit tests/formal/equiv_$$unit.eqy > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -eq 0 ] && grep -q "DONE (PASS, rc=0)" $$log; then \
			echo "pass  $$unit equals release 1.3"; \
		else \
			echo "FAIL  $$unit: eqy rc $$rc, see $$log"; \
			echo x >> $(FORMAL_BUILD)/equiv_failed; \
		fi; \
	done
	@cd $(FORMAL_ROOT) && log=$(FORMAL_BUILD)/frame_kinds.log; \
		timeout $(EQUIVALENCE_TIMEOUT) sby -f -d $(FORMAL_BUILD)/frame_kinds tests/formal/aligner_frame_kinds.sby kinds > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -eq 0 ] && grep -q "DONE (PASS, rc=0)" $$log; then \
			echo "pass  the aligner makes only the delay line proof's three kinds of frame"; \
		else \
			echo "FAIL  frame kinds: sby rc $$rc, see $$log"; \
			echo x >> $(FORMAL_BUILD)/equiv_failed; \
		fi
	@test ! -e $(FORMAL_BUILD)/equiv_failed

# The same set-up must fail on a unit that differs: release 1.3's tracker
# against a copy with a hysteresis of 5.
equivalence-catch: release-1-3-rtl
	sed 's/HYSTERESIS = 8.d4;/HYSTERESIS = 8'"'"'d5;/' $(RELEASE_1_3_RTL)/phase_tracker.sv > $(FORMAL_BUILD)/phase_tracker_catch.sv
	! cmp -s $(RELEASE_1_3_RTL)/phase_tracker.sv $(FORMAL_BUILD)/phase_tracker_catch.sv
	@cd $(FORMAL_ROOT) && log=$(FORMAL_BUILD)/equiv_catch.log; \
		timeout $(EQUIVALENCE_TIMEOUT) eqy -j 4 -f -d $(FORMAL_BUILD)/equiv_catch tests/formal/catch_hysteresis.eqy > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -ne 0 ] && grep -q "DONE (FAIL" $$log; then \
			echo "pass  a tracker with another hysteresis is not equal (eqy rc $$rc)"; \
		else \
			echo "FAIL  the changed tracker was not caught: eqy rc $$rc, see $$log"; exit 1; \
		fi
	@# release 1.4's tracker with the tie rule's phase[1] stuck at 1, which the
	@# partition's mutant draw left alive, against release 1.3's
	sed "s/(totals\[1\] == totals\[0\] \&\& phase == 2'd3)/(totals[1] == totals[0] \&\& {1'b1, phase[0]} == 2'd3)/" \
		$(FORMAL_ROOT)/rtl/phase_tracker.sv > $(FORMAL_BUILD)/phase_tracker_tie.sv
	! cmp -s $(FORMAL_ROOT)/rtl/phase_tracker.sv $(FORMAL_BUILD)/phase_tracker_tie.sv
	sed 's#rtl/phase_tracker.sv#build/formal/phase_tracker_tie.sv#' $(FORMAL_ROOT)/tests/formal/equiv_phase_tracker.eqy \
		> $(FORMAL_BUILD)/catch_tie.eqy
	@cd $(FORMAL_ROOT) && log=$(FORMAL_BUILD)/equiv_catch_tie.log; \
		timeout $(EQUIVALENCE_TIMEOUT) eqy -j 4 -f -d $(FORMAL_BUILD)/equiv_catch_tie $(FORMAL_BUILD)/catch_tie.eqy > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -ne 0 ] && grep -q "DONE (FAIL" $$log; then \
			echo "pass  the tracker with its tie rule's mutant is not equal (eqy rc $$rc)"; \
		else \
			echo "FAIL  the tracker's tie mutant was not caught: eqy rc $$rc, see $$log"; exit 1; \
		fi
	@cd $(FORMAL_ROOT) && log=$(FORMAL_BUILD)/frame_kinds_catch.log; \
		timeout $(EQUIVALENCE_TIMEOUT) sby -f -d $(FORMAL_BUILD)/frame_kinds_catch tests/formal/aligner_frame_kinds.sby catch > $$log 2>&1; \
		rc=$$?; \
		if [ $$rc -eq 2 ] && grep -q "DONE (FAIL" $$log; then \
			echo "pass  the frame kinds without the test pattern fail (sby rc $$rc)"; \
		else \
			echo "FAIL  the frame kinds catch did not fail: sby rc $$rc, see $$log"; exit 1; \
		fi
