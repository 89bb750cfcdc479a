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
# therm_read_whole proves the partition's therm_read survivor alone, with the
# mutated scheduler fed by its own map. therm_read and therm_read_use prove
# it in two parts: the first compares the schedulers fed the original map's
# data, and the second shows that the mutated scheduler reads the map's data
# only in a visit's decision.

MUTANT_PROOFS    = payback_row lane_ready command_gate cfg_demand_level cfg_threshold rail_timeout_write therm_read \
                   therm_read_use therm_read_whole cmd_reg_load
MUTANT_PROOF_DIR ?= $(BUILD)/mutant_proofs
PROOF_SECONDS    ?= 1800

.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	PROOF_SECONDS=$(PROOF_SECONDS) $(PROJECT_ROOT)/scripts/mutant_proof.sh $* $(MUTANT_PROOF_DIR)/$*
