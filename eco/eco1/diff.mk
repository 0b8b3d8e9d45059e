# Register difference of the functional ECO

ECO1_DIFF_DIR ?= build/eco1/diff
ECO1_DIFF_GOLD ?= build/tme/synth.v
ECO1_DIFF_GATE ?= build/eco1/synth/synth.v
ECO1_DIFF_EXPECTED ?= eco/eco1/expected_diff.txt
ECO1_DIFF_SCRIPTS = eco/eco1/register_diff.sh eco/eco1/register_diff.tcl

.PHONY: eco1_diff eco1_diff-bad

# Prove the release and patched netlists against each other register by register
eco1_diff: $(ECO1_DIFF_GOLD) $(ECO1_DIFF_GATE) $(ECO1_DIFF_EXPECTED) $(ECO1_DIFF_SCRIPTS)
	@bash eco/eco1/register_diff.sh $(ECO1_DIFF_GOLD) $(ECO1_DIFF_GATE) $(ECO1_DIFF_EXPECTED) $(ECO1_DIFF_DIR)/eco1

# Run the proof on two bad inputs, each of which must fail it
# The first leaves issue_op[168] out of the expected list, and the second compares the release netlist with itself.
eco1_diff-bad: $(ECO1_DIFF_GOLD) $(ECO1_DIFF_EXPECTED) $(ECO1_DIFF_SCRIPTS)
	@mkdir -p $(ECO1_DIFF_DIR)
	@grep -vxF 'issue_op[168]' $(ECO1_DIFF_EXPECTED) > $(ECO1_DIFF_DIR)/expected_without_one.txt
	@failed=""; \
	echo "eco1_diff-bad: expected list without issue_op[168], log in $(ECO1_DIFF_DIR)/without_one.log"; \
	bash eco/eco1/register_diff.sh $(ECO1_DIFF_GOLD) $(ECO1_DIFF_GATE) $(ECO1_DIFF_DIR)/expected_without_one.txt \
	  $(ECO1_DIFF_DIR)/without_one > $(ECO1_DIFF_DIR)/without_one.log 2>&1 && failed="$$failed without_one"; \
	grep -E '^(UNEXPECTED|EXPECTED BUT EQUAL|UNDECIDED)' $(ECO1_DIFF_DIR)/without_one.log; \
	tail -n 1 $(ECO1_DIFF_DIR)/without_one.log; \
	tail -n 1 $(ECO1_DIFF_DIR)/without_one.log \
	  | grep -qxF 'REGISTER DIFF FAIL: 32 differ; 1 differ unexpectedly (issue_op[168])' || failed="$$failed without_one"; \
	echo "eco1_diff-bad: release netlist against itself, log in $(ECO1_DIFF_DIR)/release_twice.log"; \
	bash eco/eco1/register_diff.sh $(ECO1_DIFF_GOLD) $(ECO1_DIFF_GOLD) $(ECO1_DIFF_EXPECTED) \
	  $(ECO1_DIFF_DIR)/release_twice > $(ECO1_DIFF_DIR)/release_twice.log 2>&1 && failed="$$failed release_twice"; \
	grep -E '^(UNEXPECTED|UNDECIDED|DIFF)' $(ECO1_DIFF_DIR)/release_twice.log; \
	tail -n 1 $(ECO1_DIFF_DIR)/release_twice.log; \
	tail -n 1 $(ECO1_DIFF_DIR)/release_twice.log \
	  | grep -q '^REGISTER DIFF FAIL: 0 differ; 32 expected to differ are equal (' || failed="$$failed release_twice"; \
	if [ -n "$$failed" ]; then echo "eco1_diff-bad: FAILED, the proof did not fail as it must on:$$failed"; exit 1; fi; \
	echo "eco1_diff-bad: passed, the proof failed on both bad inputs"
