# GATED CLOCKS AS ENABLES
# Release 1.2 against release 1.1 at both levels, every clock gate of 1.2 read as an enable on
# the registers behind it. Each release's RTL is patched into a copy of its own here.
GATE_EQUIV_WORK    ?= build/gate_equiv
GATE_EQUIV_TIMEOUT ?= 900
GATE_EQUIV_BEFORE   = $(GATE_EQUIV_WORK)/release_1.1
GATE_EQUIV_AFTER    = $(GATE_EQUIV_WORK)/release_1.2
GATE_EQUIV_ARGS     = --reference $(GATE_EQUIV_BEFORE) --gated $(GATE_EQUIV_AFTER) --timeout $(GATE_EQUIV_TIMEOUT)

.PHONY: gate-equiv gate-equiv-selftest gate-equiv-trees

gate-equiv-trees:
	$(call patched_copy,$(GATE_EQUIV_BEFORE),$(filter %_rtl.patch,$(ECO_PATCHES)))
	$(call patched_copy,$(GATE_EQUIV_AFTER),$(filter %_rtl.patch,$(GATED_PATCHES)))

gate-equiv: gate-equiv-trees
	$(PYTHON) scripts/gate_equiv.py prove $(GATE_EQUIV_ARGS) --work $(GATE_EQUIV_WORK)/proof

# Each wrong variant of release 1.2 must fail the proof.
gate-equiv-selftest: gate-equiv-trees
	$(PYTHON) scripts/gate_equiv.py selftest $(GATE_EQUIV_ARGS) --work $(GATE_EQUIV_WORK)/selftest
