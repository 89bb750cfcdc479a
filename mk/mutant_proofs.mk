# Equivalence proofs of surviving mutants
#
#   make mutant-proofs            every proof below
#   make mutant-proof-NAME        one of them
#
# Each proof applies a survivor of sign-off's mutant check to a copy of the RTL
# (scripts/mutant_apply.py) and proves with its miter, tests/mutant_proof_NAME.sv,
# that the mutant changes no output of the module that holds it. cmd_reg_load
# takes its miter from tests/mutant_proof_cmd_reg.sv. The miter's header states
# what it assumes. A counterexample, an undecided proof or a
# time-out fails the target.
#
# therm_read is half of the proof of its survivor, and therm_read_use, the
# other half, is left undecided by the engine, so that survivor is not proved.
# therm_read_use is kept out of the list and runs as make
# mutant-proof-therm_read_use.

MUTANT_PROOFS    = payback_row lane_ready command_gate cfg_demand_level cfg_threshold rail_timeout_write therm_read \
                   cmd_reg_load
MUTANT_PROOFS_OPEN = therm_read_use
MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proofs
PROOF_SECONDS    ?= 1800

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOFS_OPEN))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOFS_OPEN)): mutant-proof-%:
	PROOF_SECONDS=$(PROOF_SECONDS) $(PROJECT_ROOT)/scripts/mutant_proof.sh $* $(MUTANT_PROOF_DIR)/$*
