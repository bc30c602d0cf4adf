# The weight table's reset on release 2.1's RTL, through an rst_n pulse with scan_mode high and no clk edge
# inside it: weight entry 5 committed as 0 before the pulse must be 45 again in the full 1920 x 1080 frame
# after it, which the scaled lines that follow show. The run must exit 0 and end with BENCH PASS.
WEIGHT_RESET_BUILD = build/weight_reset
WEIGHT_RESET_PERIOD_NS = 7.407
WEIGHT_RESET_APB_PERIOD_NS = 20.0
WEIGHT_RESET_BENCH = tests/weight_reset/weight_reset_tb.sv
WEIGHT_RESET_RTL = $(V21_RTL_FILES)
WEIGHT_RESET_SPOIL = tests/cases/weight_reset_bad/ltm_regs.sed
WEIGHT_RESET_SIM = $(POPPY) sim --threads 1 --build-threads 1 --top weight_reset_tb --timescale 1ns/1ps -nospecify \
	-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS) $(WEIGHT_RESET_BENCH) \
	+period_ns=$(WEIGHT_RESET_PERIOD_NS) +apb_period_ns=$(WEIGHT_RESET_APB_PERIOD_NS)

.PHONY: weight-reset weight-reset-bad

weight-reset: $(WEIGHT_RESET_RTL) $(WEIGHT_RESET_BENCH) $(BENCH_MODELS)
	mkdir -p $(WEIGHT_RESET_BUILD)
	$(WEIGHT_RESET_SIM) $(WEIGHT_RESET_RTL) > $(WEIGHT_RESET_BUILD)/rtl.log 2>&1 \
		|| { tail -20 $(WEIGHT_RESET_BUILD)/rtl.log; exit 1; }
	grep "^refresh\|^scaled\|^[0-9]* cycles" $(WEIGHT_RESET_BUILD)/rtl.log
	tail -n 1 $(WEIGHT_RESET_BUILD)/rtl.log | grep -x "BENCH PASS" || { tail -20 $(WEIGHT_RESET_BUILD)/rtl.log; exit 1; }

# The same run on a copy whose weight entry 5 has lost the reset of its active value must fail: the light
# cells keep luma 640 in the grid, and the centre of each leaves the scaled lines at gain 1.5 (160 becomes
# 240). The spoil must take out exactly the two lines of the shared register and add the entry's own.
weight-reset-bad: $(WEIGHT_RESET_RTL) $(WEIGHT_RESET_BENCH) $(BENCH_MODELS) $(WEIGHT_RESET_SPOIL)
	mkdir -p $(WEIGHT_RESET_BUILD)/bad
	sed -f $(WEIGHT_RESET_SPOIL) $(V21_RTL)/ltm_regs.sv > $(WEIGHT_RESET_BUILD)/bad/ltm_regs.sv
	! diff $(V21_RTL)/ltm_regs.sv $(WEIGHT_RESET_BUILD)/bad/ltm_regs.sv > $(WEIGHT_RESET_BUILD)/bad/ltm_regs.diff
	test "$$(grep '^<' $(WEIGHT_RESET_BUILD)/bad/ltm_regs.diff | tr -s ' ')" = \
		"$$(printf '< active_value <= VALUE_RESET;\n< active_value <= shadow_value;')"
	test $$(grep -c '^>' $(WEIGHT_RESET_BUILD)/bad/ltm_regs.diff) -eq 14
	grep -qx '>     if (k == 5) begin : lost_reset' $(WEIGHT_RESET_BUILD)/bad/ltm_regs.diff
	test $$(grep -c 'always_ff @(posedge weight_active_clk) begin' $(WEIGHT_RESET_BUILD)/bad/ltm_regs.sv) -eq 1
	! $(WEIGHT_RESET_SIM) $(WEIGHT_RESET_BUILD)/bad/ltm_regs.sv $(filter-out %/ltm_regs.sv,$(WEIGHT_RESET_RTL)) \
		> $(WEIGHT_RESET_BUILD)/bad.log 2>&1
	! grep -q "BENCH PASS" $(WEIGHT_RESET_BUILD)/bad.log
	grep -q "^FATAL: .*BENCH FAIL: stopped after [0-9]* errors" $(WEIGHT_RESET_BUILD)/bad.log
	grep -m 1 "scaled frame pixel (88, 0): data 0f00f00f0 sof 0 eol 0, expected 0a00a00a0" $(WEIGHT_RESET_BUILD)/bad.log
	@echo "the copy whose weight entry 5 keeps its committed value through the rst_n pulse fails on the scaled lines"
