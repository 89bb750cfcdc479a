# Pin proofs of the release changes
#
#   make pin-proofs               every proof below
#   make pin-proof-NAME           one of them
#
# Each proof builds a miter, tests/pin_proof_NAME.sv, of an earlier release's
# module and the same module in rtl/, and proves with scripts/pin_proof.sh
# that no output differs under the interface's rules, which the miter's header
# states. band and port take release 1.0 (tests/release_1_0, written by
# scripts/release_reference.sh). band is the top's port band with its command
# FIFO against the band with one command register per lane, and port is the
# partition's port controller with its FIFO credits against the controller
# without them while no channel of the port is behind. port13 takes release
# 1.2's port controller (tests/release_1_2, written by
# tests/release_1_2/write_reference.sh) and shows that release 1.3 changes its
# order only while a channel of the port is behind. A counterexample, an
# undecided proof or a time-out fails the target.

PIN_PROOFS    = band port port13
PIN_PROOF_DIR ?= $(BUILD)/pin_proofs

.PHONY: pin-proofs $(addprefix pin-proof-,$(PIN_PROOFS))

pin-proofs: $(addprefix pin-proof-,$(PIN_PROOFS))

$(addprefix pin-proof-,$(PIN_PROOFS)): pin-proof-%:
	PROOF_SECONDS=$(PROOF_SECONDS) $(PROJECT_ROOT)/scripts/pin_proof.sh $* $(PIN_PROOF_DIR)/$*
