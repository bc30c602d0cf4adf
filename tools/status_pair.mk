# the register bus domain alone, with bist_done and bist_fail reaching STATUS on either side of an apb_pclk
# edge; release 2.2 must exit 0 and end with BENCH PASS
STATUS_PAIR_BUILD = build/status_pair
STATUS_PAIR_BENCH = tests/status_pair/status_pair_tb.sv
STATUS_PAIR_MODULES = ltm_apb_if.sv ltm_sync.sv ltm_reset_sync.sv ltm_clock_gate.sv
STATUS_PAIR_RTL ?= $(addprefix $(V22_RTL)/,$(STATUS_PAIR_MODULES))
STATUS_PAIR_BAD_RTL = $(addprefix $(V21_RTL)/,$(STATUS_PAIR_MODULES))
STATUS_PAIR_SIM = $(POPPY) sim --threads 1 --build-threads 1 --top status_pair_tb --timescale 1ns/1ps -nospecify \
	-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(STATUS_PAIR_BENCH)

.PHONY: status-pair status-pair-bad

status-pair: $(STATUS_PAIR_RTL) $(STATUS_PAIR_BENCH)
	mkdir -p $(STATUS_PAIR_BUILD)
	$(STATUS_PAIR_SIM) $(STATUS_PAIR_RTL) > $(STATUS_PAIR_BUILD)/status_pair.log 2>&1 \
		|| { tail -20 $(STATUS_PAIR_BUILD)/status_pair.log; exit 1; }
	grep "^status_pair:" $(STATUS_PAIR_BUILD)/status_pair.log
	tail -n 1 $(STATUS_PAIR_BUILD)/status_pair.log | grep -x "BENCH PASS" || { tail -20 $(STATUS_PAIR_BUILD)/status_pair.log; exit 1; }

# release 2.1 passes the two bits through independent synchronizer flops, so the split timing must give
# a read with BIST_DONE 1 and BIST_FAIL 0
status-pair-bad: $(STATUS_PAIR_BAD_RTL) $(STATUS_PAIR_BENCH)
	mkdir -p $(STATUS_PAIR_BUILD)
	! $(STATUS_PAIR_SIM) $(STATUS_PAIR_BAD_RTL) > $(STATUS_PAIR_BUILD)/bad.log 2>&1
	! grep -q "BENCH PASS" $(STATUS_PAIR_BUILD)/bad.log
	grep "^status_pair:" $(STATUS_PAIR_BUILD)/bad.log
	grep -m 1 "^FAIL .* \[split failing run, bist_done at 19.8 ns after an edge, bist_fail 0.4 ns later, rising, .*\]: STATUS BIST_DONE 1 BIST_FAIL 0, expected BIST_FAIL 1$$" \
		$(STATUS_PAIR_BUILD)/bad.log
	@echo "release 2.1 shows BIST_DONE 1 with BIST_FAIL 0 when an edge splits the pair, as expected"
