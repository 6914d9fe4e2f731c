FORMAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FORMAL_BUILD := $(FORMAL_ROOT)/build/formal
PYTHON ?= python3

# Each task of the miter ends with the given result, and a failing task fails
# on the named assertion, not on an induction helper.
MUTANT_PROOFS := m0:PASS m29:PASS m101:PASS bad_tag:FAIL:tag_equal a3:FAIL:tag_equal_with_frame no_reload:FAIL:locked_equal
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
