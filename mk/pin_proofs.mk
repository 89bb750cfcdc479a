# Pin proofs of release 1.1
#
#   make pin-proofs               both proofs below
#   make pin-proof-NAME           one of them
#
# Each proof builds a miter, tests/pin_proof_NAME.sv, of a release 1.0 module
# (tests/release_1_0, written by scripts/release_reference.sh) and the same
# module in rtl/, and proves with scripts/pin_proof.sh that no output differs
# under the interface's rules, which the miter's header states. band is the
# top's port band with its command FIFO against the band with one command
# register per lane, and port is the partition's port controller with its
# FIFO credits against the controller without them. A counterexample, an
# undecided proof or a time-out fails the target.

PIN_PROOFS    = band port
PIN_PROOF_DIR ?= $(BUILD)/pin_proofs

.PHONY: pin-proofs $(addprefix pin-proof-,$(PIN_PROOFS))

pin-proofs: $(addprefix pin-proof-,$(PIN_PROOFS))

$(addprefix pin-proof-,$(PIN_PROOFS)): pin-proof-%:
	PROOF_SECONDS=$(PROOF_SECONDS) $(PROJECT_ROOT)/scripts/pin_proof.sh $* $(PIN_PROOF_DIR)/$*
