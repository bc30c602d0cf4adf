# The RTL assertions and bench checks that the design review counts on must fail a bench run on a spoiled copy
# of the RTL. The simulator evaluates the assertions as sign-off's bench does, which builds without --no-assert.
ASSERTION_BUILD = build/assertions
ASSERTION_CASES = eco/tests/cases/review_assertions_bad
ASSERTION_SIM = $(POPPY) sim --top bauxite_ltm_tb --timescale 1ns/1ps -nospecify \
	-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS) tb/bauxite_ltm_tb.sv
ASSERTION_SPOILS = 9

.PHONY: review-assertions-bad

# Each line of spoils.txt names a sed script, the RTL file that it spoils, the run that reaches the fault
# and the message that the run must fail with: an assertion's, or the bench's own for a pixel mismatch, which
# ends the run with BENCH FAIL and a zero exit code.
review-assertions-bad: $(RTL_FILES) tb/bauxite_ltm_tb.sv $(BENCH_MODELS) $(ASSERTION_CASES)/spoils.txt
	rm -rf $(ASSERTION_BUILD)
	mkdir -p $(ASSERTION_BUILD)
	set -f; spoils=0; while read -r name file plusargs message; do \
		case "$$name" in ""|"#"*) continue ;; esac; \
		spoils=$$((spoils + 1)); \
		mkdir -p $(ASSERTION_BUILD)/$$name; \
		copy=$(ASSERTION_BUILD)/$$name/$$(basename $$file); \
		others=$$(echo $(RTL_FILES) | tr " " "\n" | grep -vx $$file); \
		sed -f $(ASSERTION_CASES)/$$name.sed $$file > $$copy; \
		test $$(diff $$file $$copy | grep -c "^<") -eq 1 || { echo "$$name: the spoil did not change one line"; exit 1; }; \
		log=$(ASSERTION_BUILD)/$$name/run.log; \
		if $(ASSERTION_SIM) $$copy $$others $$plusargs > $$log 2>&1 && grep -qx "BENCH PASS" $$log; then \
			echo "$$name: the run passed"; exit 1; \
		fi; \
		grep -q "$$message" $$log || { echo "$$name: not the expected message"; tail -20 $$log; exit 1; }; \
		echo "$$name: $$(grep -m 1 "$$message" $$log)"; \
	done < $(ASSERTION_CASES)/spoils.txt; \
	test $$spoils -eq $(ASSERTION_SPOILS) || { echo "$$spoils spoils run, $(ASSERTION_SPOILS) expected"; exit 1; }
	@echo "every spoiled RTL copy fails its run with the expected message"
