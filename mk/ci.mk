# -----------------------------------------------------------------------------
# ci.mk
# Continuous integration target and the flow gate's bad case
# -----------------------------------------------------------------------------
.PHONY: ci flow-gate flow-gate-cases listed-cases

ci:
	scripts/ci.sh

flow-gate:
	python3 scripts/flow_gate.py

# The first case holds an unlisted setup miss, the second a violation that
# only the ECO's route report holds, so the gate must fail on both
flow-gate-cases:
	@if python3 scripts/flow_gate.py --build tests/cases/flow_gate/build \
	    --pending tests/cases/flow_gate/pending lfc_quadrant > build/flow_gate_case.log 2>&1 ; then \
	  cat build/flow_gate_case.log ; echo "flow-gate-cases: FAIL (the gate passed a negative slack)" ; exit 1 ; \
	fi
	@grep -q "setup-func = -12.5: NOT LISTED" build/flow_gate_case.log
	@if python3 scripts/flow_gate.py --build tests/cases/flow_gate/eco \
	    --pending tests/cases/flow_gate/pending lfc_quadrant > build/flow_gate_eco_case.log 2>&1 ; then \
	  cat build/flow_gate_eco_case.log ; echo "flow-gate-cases: FAIL (the gate passed a violation of the ECO's route)" ; exit 1 ; \
	fi
	@grep -q "7_finish drc = 1: NOT LISTED" build/flow_gate_eco_case.log
	@echo "flow-gate-cases: PASS (the gate failed on the unlisted setup miss and on the ECO route's violation)"

# An unlisted failure of an own check must fail the gate, and so must a crash
listed-cases:
	@if python3 scripts/listed.py --pending tests/cases/listed/pending listed-case -- \
	    sh -c 'echo "FAIL die_aspect: aspect 1.70"; exit 1' > build/listed_case.log 2>&1 ; then \
	  cat build/listed_case.log ; echo "listed-cases: FAIL (an unlisted failure passed)" ; exit 1 ; fi
	@if python3 scripts/listed.py --pending tests/cases/listed/pending listed-case -- \
	    sh -c 'exit 2' >> build/listed_case.log 2>&1 ; then \
	  cat build/listed_case.log ; echo "listed-cases: FAIL (a crash passed)" ; exit 1 ; fi
	@echo "listed-cases: PASS (the gate failed on an unlisted failure and on a crash)"
