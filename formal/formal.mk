# mutant equivalence and lone-offer proofs, included from the main Makefile
FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 1200
FORMAL_CASES := m91_lane_compare m103_arc_compare m12_egress_gate
FORMAL_OPEN := m2_request_bit m109_request_valid

.PHONY: formal-mutants formal-mutants-bad formal-mutants-open formal-lone-offer formal-lone-offer-bad

# every case runs, one solver at a time, and any case not proved fails the target
formal-mutants:
	@status=0; for c in $(FORMAL_CASES); do \
	  FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/mutants/prove formal/mutants/$$c $(FORMAL_DIR)/$$c || status=1; \
	done; exit $$status

formal-mutant-%:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/mutants/prove formal/mutants/$* $(FORMAL_DIR)/$*

formal-mutants-bad:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) tests/cases/formal_mutants_bad/run $(FORMAL_DIR)/bad

# cases not closed: m2 passes only under assumptions of its bank proof that no proof covers (the times of far
# records read back from the record memory, the times of the lanes' results, and one lane per side); m109 is
# caught by the bench and not equivalent
formal-mutants-open:
	@status=0; for c in $(FORMAL_OPEN); do \
	  FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/mutants/prove formal/mutants/$$c $(FORMAL_DIR)/$$c || status=1; \
	done; exit $$status

# the crossbar's grant rule at three and five lanes, and the wheel bank's lone offer and registered readiness.
# Each failing case must end in a counterexample: a low request that reads the next lane's bank bit, a lone offer
# shown to both sides, and a readiness that a flush leaves standing
formal-lone-offer:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/lone_offer/run $(FORMAL_DIR)/lone_offer

formal-lone-offer-bad:
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/lone_offer/run $(FORMAL_DIR)/lone_offer_bad/wrong_lane \
	  rtl/evq_crossbar.sv tests/cases/formal_lone_offer_bad/wrong_lane.sed; \
	  test $$? -eq 1
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/lone_offer/run $(FORMAL_DIR)/lone_offer_bad/both_sides \
	  rtl/evq_wheel_bank.sv tests/cases/formal_lone_offer_bad/both_sides.sed offer; \
	  test $$? -eq 1
	FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) formal/lone_offer/run $(FORMAL_DIR)/lone_offer_bad/flush_kept \
	  rtl/evq_wheel_bank.sv tests/cases/formal_lone_offer_bad/flush_kept.sed ready; \
	  test $$? -eq 1
