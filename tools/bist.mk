# memory BIST on the routed netlist, with tb/bist_monitor.sv bound into the block and the macro models
BIST_BUILD = build/bist_final
BIST_NETLIST = $(BIST_BUILD)/routed.v
BIST_SIM = $(POPPY) sim --top bauxite_ltm_tb --timescale 1ns/1ps -nospecify $(SIM_MODELS) tb/bist_monitor.sv \
	+period_ns=$(BENCH_PERIOD_NS) +apb_period_ns=$(BENCH_APB_PERIOD_NS)
BIST_INPUTS = $(BIST_NETLIST) tb/bist_monitor.sv tb/bauxite_ltm_tb.sv $(BENCH_MODELS)

# each fault: macro instance, word, bit and stuck value, under the name that BIST_RESULT must give
BIST_FAULTS = GRID5 LINE0
BIST_FAULT_GRID5 = u_grid_bank[5] 300 40 0
BIST_FAULT_LINE0 = u_line_sram[0] 200 3 1
BIST_FAULT_RUNS = $(addprefix bist-fault-,$(BIST_FAULTS))

.PHONY: bist-routed bist-routed-faults bist-routed-bad $(BIST_FAULT_RUNS) $(BIST_BUILD)/routed.v

# The clock buffers are taken out as for the routed scan shift, because with zero-delay cell models a
# register behind more buffers would take its neighbour's new value. The copy is made again on every
# call, since FINAL_RESULTS may name another layout.
$(BIST_BUILD)/routed.v: $(FINAL_RESULTS)/6_final.v scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py unbuffer $< $@
	md5sum $< | tee $(@D)/netlist.md5

# clean run: the bench passes, every macro gets March C- on both backgrounds, and all ten pass
BIST_MARCH = up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) down(r0)

bist-routed: $(BIST_INPUTS)
	$(BIST_SIM) $(BIST_NETLIST) tb/bauxite_ltm_tb.sv +test=bist $(BIST_CLEAN_PLUSARGS) \
		> $(BIST_BUILD)/clean.log 2>&1 || (tail -20 $(BIST_BUILD)/clean.log; false)
	grep "^memory test done\|^BIST group\|^BIST bist_done\|^BIST BIST_RESULT\|^BIST failing" $(BIST_BUILD)/clean.log
	grep -qx "BENCH PASS" $(BIST_BUILD)/clean.log || (echo "the bench did not pass"; false)
	! grep "^macro model:" $(BIST_BUILD)/clean.log
	grep -qx "BIST failing macros: none" $(BIST_BUILD)/clean.log
	test $$(grep -c "^BIST [A-Z0-9]* \(solid\|checkerboard\) background: $(BIST_MARCH), " $(BIST_BUILD)/clean.log) -eq 20 \
		|| (echo "not every macro got the march on both backgrounds"; false)
	test $$(grep -c "^BIST [A-Z0-9]*: .*, 0 differing from the last write$$" $(BIST_BUILD)/clean.log) -eq 10 \
		|| (echo "not every macro was tested clean"; false)

# one run a fault: the bench passes, which includes its check of bist_fail, STATUS and BIST_RESULT,
# the stuck bit reached exactly one macro, and BIST_RESULT names exactly that macro
bist-routed-faults: $(BIST_FAULT_RUNS)

$(BIST_FAULT_RUNS): bist-fault-%: $(BIST_INPUTS)
	$(BIST_SIM) $(BIST_NETLIST) tb/bauxite_ltm_tb.sv +test=bist_fault "+macro_fault=$(word 1,$(BIST_FAULT_$*))" \
		+macro_fault_word=$(word 2,$(BIST_FAULT_$*)) +macro_fault_bit=$(word 3,$(BIST_FAULT_$*)) \
		+macro_fault_value=$(word 4,$(BIST_FAULT_$*)) > $(BIST_BUILD)/fault_$*.log 2>&1 \
		|| (tail -20 $(BIST_BUILD)/fault_$*.log; false)
	grep "^macro model:\|^memory test done\|^BIST $*:\|^BIST STATUS\|^BIST BIST_RESULT\|^BIST failing" $(BIST_BUILD)/fault_$*.log
	grep -qx "BENCH PASS" $(BIST_BUILD)/fault_$*.log || (echo "the bench did not pass"; false)
	test $$(grep -c "^macro model: .* stuck at [01]$$" $(BIST_BUILD)/fault_$*.log) -eq 1 \
		|| (echo "the stuck bit did not reach exactly one macro"; false)
	grep -qx "BIST failing macros: $*" $(BIST_BUILD)/fault_$*.log || (echo "BIST_RESULT does not name $* alone"; false)

# Both targets must fail on bad input: a clean run with a stuck bit in LINE1, a fault run on a copy of
# the netlist with the names of GRID5 and GRID6 swapped, and a fault list that gives GRID5's name to a
# stuck bit in GRID6.
BIST_BAD = $(BIST_BUILD)/bad
BIST_SUBMAKE = $(MAKE) --no-print-directory BIST_NETLIST=$(BIST_NETLIST)

bist-routed-bad: $(BIST_NETLIST)
	rm -rf $(BIST_BAD)
	mkdir -p $(BIST_BAD)/clean $(BIST_BAD)/swapped $(BIST_BAD)/misnamed
	! $(BIST_SUBMAKE) BIST_BUILD=$(BIST_BAD)/clean bist-routed "BIST_CLEAN_PLUSARGS=+macro_fault=u_line_sram[1]" \
		> $(BIST_BAD)/clean/make.log 2>&1
	grep -qx "BENCH FAIL" $(BIST_BAD)/clean/clean.log
	grep -x "BIST failing macros: LINE1" $(BIST_BAD)/clean/clean.log

	sed -e 's/^\( *RM_IHPSG13_1P_512x64_c2_bm_bist \\u_grid_bank\)\[5\]\(\.u_macro \)/\1[SWAP]\2/' \
		-e 's/^\( *RM_IHPSG13_1P_512x64_c2_bm_bist \\u_grid_bank\)\[6\]\(\.u_macro \)/\1[5]\2/' \
		-e 's/^\( *RM_IHPSG13_1P_512x64_c2_bm_bist \\u_grid_bank\)\[SWAP\]\(\.u_macro \)/\1[6]\2/' \
		$(BIST_NETLIST) > $(BIST_BAD)/swapped/swapped.v
	test $$(diff $(BIST_NETLIST) $(BIST_BAD)/swapped/swapped.v | grep -c "^<") -eq 2 || (echo "the names were not swapped"; false)
	! $(BIST_SUBMAKE) BIST_BUILD=$(BIST_BAD)/swapped BIST_NETLIST=$(BIST_BAD)/swapped/swapped.v bist-fault-GRID5 \
		> $(BIST_BAD)/swapped/make.log 2>&1
	grep -qx "BENCH FAIL" $(BIST_BAD)/swapped/fault_GRID5.log
	grep -x "BIST failing macros: GRID6" $(BIST_BAD)/swapped/fault_GRID5.log

	! $(BIST_SUBMAKE) BIST_BUILD=$(BIST_BAD)/misnamed bist-fault-GRID5 "BIST_FAULT_GRID5=u_grid_bank[6] 300 40 0" \
		> $(BIST_BAD)/misnamed/make.log 2>&1
	grep -qx "BENCH PASS" $(BIST_BAD)/misnamed/fault_GRID5.log
	grep -x "BIST_RESULT does not name GRID5 alone" $(BIST_BAD)/misnamed/make.log
	@echo "the clean run with a stuck bit, the swapped macros and the misnamed fault fail as expected"
