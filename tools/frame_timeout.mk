# The frame time-out on the released RTL with 1080p30 line timing at the 135 MHz grade's period (lines of
# 1,920 pixels and 2,080 blanking cycles, frames of 1920 x 8): FRAME_TIMEOUT at its reset value ends the frame
# in the blanking after line 0, and at 2,704 the frame passes whole. Each run must exit 0 and end with its
# PASS line.
FRAME_TIMEOUT_BUILD = build/frame_timeout
FRAME_TIMEOUT_PERIOD_NS = 7.407
FRAME_TIMEOUT_APB_PERIOD_NS = 20.0
FRAME_TIMEOUT_BENCH = tests/frame_timeout/frame_timeout_tb.sv
FRAME_TIMEOUT_RTL = $(COMMIT_ECO_RTL_FILES)
FRAME_TIMEOUT_CASES = reset_value programmed
FRAME_TIMEOUT_SIM = $(POPPY) sim --threads 1 --build-threads 1 --top frame_timeout_tb --timescale 1ns/1ps -nospecify \
	-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS) $(FRAME_TIMEOUT_BENCH) \
	$(FRAME_TIMEOUT_RTL) +period_ns=$(FRAME_TIMEOUT_PERIOD_NS) +apb_period_ns=$(FRAME_TIMEOUT_APB_PERIOD_NS)

.PHONY: frame-timeout frame-timeout-bad

frame-timeout: $(FRAME_TIMEOUT_RTL) $(FRAME_TIMEOUT_BENCH) $(BENCH_MODELS)
	mkdir -p $(FRAME_TIMEOUT_BUILD)
	for name in $(FRAME_TIMEOUT_CASES); do \
		log=$(FRAME_TIMEOUT_BUILD)/$$name.log; \
		$(FRAME_TIMEOUT_SIM) +test=$$name > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep "^time-out\|^refresh\|^at the end\|^FIGURE" $$log; \
		tail -n 1 $$log | grep -x "FRAME TIMEOUT PASS $$name" || { tail -20 $$log; exit 1; }; \
	done

# The programmed case without its FRAME_TIMEOUT write must fail: px_in_ready falls 2,048 idle cycles after
# line 0, irq rises, FRAME_TIMEOUT is set, and only line 0 comes out.
frame-timeout-bad: $(FRAME_TIMEOUT_RTL) $(FRAME_TIMEOUT_BENCH) $(BENCH_MODELS)
	mkdir -p $(FRAME_TIMEOUT_BUILD)
	! $(FRAME_TIMEOUT_SIM) +test=programmed +reset_timeout > $(FRAME_TIMEOUT_BUILD)/bad.log 2>&1
	! grep -q "PASS" $(FRAME_TIMEOUT_BUILD)/bad.log
	grep -q "^FATAL: .*FRAME TIMEOUT FAIL programmed: [0-9]* errors" $(FRAME_TIMEOUT_BUILD)/bad.log
	grep -m 1 "px_in_ready fell in a running frame at line 1, x 0, 2048 idle cycles after" $(FRAME_TIMEOUT_BUILD)/bad.log
	grep -m 1 "irq rose at [0-9.]* ns with every error event enabled" $(FRAME_TIMEOUT_BUILD)/bad.log
	grep -m 1 "IRQ_STATUS at the end is .* FRAME_TIMEOUT NO_SOF REFRESH_DONE )" $(FRAME_TIMEOUT_BUILD)/bad.log
	grep -m 1 "1920 output pixels, 15360 expected" $(FRAME_TIMEOUT_BUILD)/bad.log
	@echo "the programmed case with FRAME_TIMEOUT left at its reset value fails on the time-out after line 0"
