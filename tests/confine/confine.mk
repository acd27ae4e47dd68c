# RTL CONFINEMENT OF RELEASE 1.3
# The identity check compares every RTL file with its release 1.2 digest
# and takes the release patch back in a scratch copy. The proof shows each
# changed unit equal to its 1.2 version, rebuilt by the reverse patch, by
# induction over cycles under the unit's rule on its inputs.
CONFINE_DIR := build/confine
CONFINE_SECONDS ?= 300
RTL_IDENTITY := python3 tests/confine/rtl_identity.py
CONFINE_PROOF := python3 tests/confine/confine_proof.py --seconds $(CONFINE_SECONDS)
CLEAN_DIRS += $(CONFINE_DIR)

.PHONY: rtl-identity rtl-identity-seeded confine-proof confine-proof-seeded

rtl-identity:
	$(RTL_IDENTITY) --work $(CONFINE_DIR)/identity

# Each case edits one file of a scratch checkout, named on its second line,
# and names on its first line the text of the FAIL line it must give.
IDENTITY_CASES := $(wildcard tests/cases/rtl_identity_*.sed)

rtl-identity-seeded:
	test -n "$(IDENTITY_CASES)" || { echo "rtl-identity-seeded: no case found" >&2; exit 1; }
	for case in $(IDENTITY_CASES); do \
		name=$$(basename $$case .sed); \
		expected=$$(sed -n '1s/^# fails: //p' $$case); \
		edited=$$(sed -n '2s/^# file: //p' $$case); \
		test -n "$$expected" -a -n "$$edited" || { echo "$$case: the first two lines name no failure or file" >&2; exit 1; }; \
		copy=$(CONFINE_DIR)/identity-seeded/$$name; \
		rm -rf $$copy; \
		mkdir -p $$copy; \
		cp -r design.json rtl eco $$copy/ || exit 1; \
		test -f $$copy/$$edited || { echo "$$name: $$edited is not in the checkout" >&2; exit 1; }; \
		sed -i -f $$case $$copy/$$edited; \
		if cmp -s $$edited $$copy/$$edited; then echo "$$name: the edit changed nothing" >&2; exit 1; fi; \
		if $(RTL_IDENTITY) --root $$copy --work $$copy/work > $$copy/out.txt 2>&1; then \
			cat $$copy/out.txt; echo "$$name: the check passed" >&2; exit 1; fi; \
		grep -F "FAIL " $$copy/out.txt | grep -F "$$expected" \
			|| { cat $$copy/out.txt; echo "$$name: no failure '$$expected'" >&2; exit 1; }; \
		grep '^RTL IDENTITY FAIL' $$copy/out.txt \
			|| { cat $$copy/out.txt; echo "$$name: no verdict line" >&2; exit 1; }; \
	done
	@echo "rtl-identity-seeded: $(words $(IDENTITY_CASES)) cases failed as expected"

confine-proof:
	$(CONFINE_PROOF) --work $(CONFINE_DIR)/proof

# Each seeded patch changes one line of a scratch copy of the 1.3 RTL. The
# proof of the unit that it touches must find a difference, and the proofs
# of the other units must still pass.
CONFINE_PATCHES := $(wildcard tests/cases/confine_proof_*.patch)

confine-proof-seeded:
	test -n "$(CONFINE_PATCHES)" || { echo "confine-proof-seeded: no patch found" >&2; exit 1; }
	mkdir -p $(CONFINE_DIR)/proof-seeded
	for patch in $(CONFINE_PATCHES); do \
		name=$$(basename $$patch .patch); \
		unit=$$(sed -n 's#^+++ b/rtl/\(.*\)\.sv$$#\1#p' $$patch); \
		test -n "$$unit" || { echo "$$patch: names no RTL file" >&2; exit 1; }; \
		out=$(CONFINE_DIR)/proof-seeded/$$name.txt; \
		$(CONFINE_PROOF) --patch $$patch --expect-fail --work $(CONFINE_DIR)/proof-seeded/$$name > $$out 2>&1 \
			|| { cat $$out; echo "$$name: the seeded change was not caught in $$unit, or another unit failed" >&2; exit 1; }; \
		grep "^caught $$unit:" $$out || { cat $$out; echo "$$name: no failure of $$unit" >&2; exit 1; }; \
	done
	@echo "confine-proof-seeded: $(words $(CONFINE_PATCHES)) seeded changes caught, each in its own unit"
