# Bench runs with a macro model whose read data do not hold across writes

READ_HOLD_MACRO ?= fakeram7_64x256
READ_HOLD_MODEL ?= tests/read_hold/$(READ_HOLD_MACRO)_unknown.v
READ_HOLD_MODELS = $(filter-out %/$(READ_HOLD_MACRO).v,$(wildcard rtl/models/*.v)) $(READ_HOLD_MODEL)
READ_HOLD_DIR = $(RESULTS_DIR)/read_hold

# Names the source of each beat in the log, and can be left out with READ_HOLD_PROBE=
READ_HOLD_PROBE ?= tests/read_hold/read_hold_probe.sv

.PHONY: read-hold

# MACRO_MODELS given on the command line wins over this, so the same runs can be made with the normal models.
read-hold: MACRO_MODELS = $(READ_HOLD_MODELS)

# Every run of the design's bench is made. A run passes only when it exits 0 and its last bench line is BENCH PASS.
read-hold:
	@mkdir -p $(READ_HOLD_DIR)
	@echo "read hold, part $(PART), models $(MACRO_MODELS)"
	@passed=0; \
	failed=0; \
	runs=$$(python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]'); \
	[[ -n "$$runs" ]] || { echo "FAIL no bench runs in $(DESIGN_JSON)"; exit 1; }; \
	while read -r run; do \
		log=$(READ_HOLD_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' ',=').log; \
		status=0; \
		$(call simulate,$(READ_HOLD_PROBE) $$run,$$log) || status=$$?; \
		if [[ $$status -eq 0 && "$$(grep '^BENCH' $$log | tail -1)" == "BENCH PASS" ]]; then \
			echo "pass $$run"; \
			passed=$$((passed + 1)); \
		elif grep -q -m 1 '^BENCH FAIL' $$log; then \
			echo "FAIL $$run: $$(grep -m 1 '^BENCH FAIL' $$log)"; \
			grep -m 1 '^READ HOLD first unknown' $$log | sed 's/^/     /' || true; \
			failed=$$((failed + 1)); \
		elif [[ $$status -ne 0 ]] && grep -q -m 1 -i 'error' $$log; then \
			echo "FAIL $$run: exit $$status, $$(grep -m 1 -i 'error' $$log)"; \
			failed=$$((failed + 1)); \
		else \
			echo "FAIL $$run: no verdict (exit $$status), see $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done <<< "$$runs"; \
	echo "read hold: $$passed passed, $$failed failed"; \
	[[ $$failed -eq 0 ]]
