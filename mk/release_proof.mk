# Release 1.2 confinement proof
#
#   make release-proof                         release 1.2's top against release 1.1's
#   make release-proof RELEASE_GATE=flush      the bad input with the flush left active
#   make release-proof RELEASE_GATE=timeout    the bad input with the drain time-out left at 4360
#   make release-proof RELEASE_GATE=isolate    the bad input with the sequencer's ISOLATE changes left in
#
# The proof checks that release 1.2 changes the top only through the new flush,
# the drain time-out and the sequencer's two changes in ISOLATE from the review
# of the lost rail. The reference is release 1.1's top RTL in
# tests/release_1_1, written by scripts/release_1_1_reference.sh. The gate is
# the top's RTL in RELEASE_RTL (rtl/ by default) copied by
# scripts/release_gate.sh, which ties the slices' ctl_flush and the
# allocator's flush to 0, sets DRAIN_TIMEOUT in rtm_top.sv back to 4096, and in
# rtm_powerseq.sv ties rail_fell to 0 and releases the partition reset in
# ISOLATE as release 1.1 did. It also ties the allocator's input from the
# partitions' tok_behind to 0 in every variant, since release 1.5 serves
# partitions that are behind first; the proof then shows that this input
# and its path are the only other change.
# Both tops are read into generic gates with the partition as a box of the
# same instance names, and the equivalence checker compares them register by
# register from any state in which paired registers agree, at every output of
# the top and every input pin of the eight partitions. The partition's outputs
# are free and shared by the two tops. Every input is free, scan and test mode
# included, and no reset is assumed.
#
# The proof assumes that rtm_part is the same in both releases, and it trusts
# the reading into gates, which sweeps registers that stay constant or that
# nothing reads from both tops alike. Release 1.2's flush registers in the
# slices and the allocator are swept there, because their inputs are tied to
# 0. Glitches on the clocks and the resets are not looked at. A difference, an
# undecided proof, a time-out, a missing file or an edit of
# scripts/release_gate.sh that does not apply fails the target. Seen to fail
# on the drain time-out left at 4360 and on the ISOLATE changes left in, both
# reported as not equivalent, and on the flush left active, which the checker
# leaves undecided because the flush registers then have no partner.

RELEASE_GATE          ?= proof
RELEASE_PROOF_DIR     ?= $(BUILD)/release_proof
RELEASE_PROOF_THREADS ?= 3
RELEASE_RTL           ?= $(PROJECT_ROOT)/rtl

include tools/release_proof.mk

.PHONY: release-proof

release-proof:
	@echo "release-proof: top from $(RELEASE_RTL), $(RELEASE_GATE) gate, against release 1.1"
	$(call run_release_proof,$(RELEASE_GATE),$(RELEASE_PROOF_DIR)/$(RELEASE_GATE),$(RELEASE_RTL))
