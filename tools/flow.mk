# Every command of synthesis, layout, simulation and equivalence that the Makefile runs; the rest of the project names none of them.
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
export OPENROAD_EXE ?= $(shell command -v laypnr)
export YOSYS_EXE ?= $(shell command -v yosys)

FLOW_THREADS ?= 8
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD)/orfs FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/bauxite_ltm/base
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SLOW_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIB)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Each stage depends on a digest of its source files' content, which is rewritten only when that content
# changes, so a fresh checkout's new file dates rebuild nothing that is still valid. Each make writes its
# own temporary file, so that makes that run side by side on one build folder never meet on it.
.PHONY: content-digest
.PRECIOUS: %.sha256
%.sha256: content-digest
	@mkdir -p $(@D)
	@{ sha256sum $(DIGEST_INPUTS_$(basename $(@F))); echo "$(DIGEST_TEXT_$(basename $(@F)))"; } > $@.new.$$$$; \
		if cmp -s $@ $@.new.$$$$; then rm $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

DIGESTS = $(FLOW_BUILD)/digests
ROUTE_DIGESTS = $(ROUTE_BUILD)/digests
DIGEST_INPUTS_synth = tools/synth.tcl constraints/flow.sdc $(RTL_FILES)
DIGEST_TEXT_synth = LANES=$(LANES)
DIGEST_INPUTS_floorplan = constraints/flow.sdc flow/config.mk flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/rows.tcl flow/pdn.tcl flow/taps.tcl
DIGEST_INPUTS_place = flow/scan_stitch.tcl
DIGEST_INPUTS_cts = flow/route.mk flow/clock_roots.tcl flow/cts_repair.tcl
DIGEST_TEXT_cts = $(CTS_ARGS_ROUTE)
DIGEST_INPUTS_grt = flow/route_layers.tcl
DIGEST_INPUTS_eco = flow/eco.tcl
DIGEST_TEXT_eco = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)

FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth/bauxite_ltm.v $(DIGESTS)/floorplan.sha256
PLACE_INPUTS = $(ORFS_RESULTS)/2_floorplan.odb $(DIGESTS)/place.sha256

# synthesis, with the cells of each unit counted
$(FLOW_BUILD)/synth/bauxite_ltm.v: $(DIGESTS)/synth.sha256
	rm -rf $(@D).new
	mkdir -p $(@D).new
	$(GATESYN) tools/synth.tcl $(@D).new constraints/flow.sdc $(LANES) $(RTL_FILES) > $(@D).new/synth.log 2>&1 \
		|| (tail -20 $(@D).new/synth.log; false)
	# a netlist equal to the one before it keeps that one's date, and so does the digest, so that no
	# later stage is redone
	if cmp -s $(@D).new/bauxite_ltm.v $@; then touch -r $@ $(@D).new/bauxite_ltm.v $<; fi
	rm -rf $(@D)
	mv $(@D).new $(@D)
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log
	cat $(@D)/unit_cells.txt

# floorplan, macros, supply grid and scan flops; each stage starts again only when its inputs change
$(ORFS_RESULTS)/2_floorplan.odb: $(FLOORPLAN_INPUTS)
	$(ORFS) clean_synth clean_floorplan clean_place
	$(ORFS) synth
	$(ORFS) do-floorplan

# placement: rough placement and scan stitching, placement, repair, detailed placement, repair with the real clock
$(ORFS_RESULTS)/3_6_place_repair_timing.odb: $(PLACE_INPUTS)
	$(ORFS) clean_place
	$(ORFS) do-place
	$(ORFS) do-3_6_place_repair_timing
	$(ORFS) all_defs

$(PLACED_DEF): $(ORFS_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb.def $@

# the placed design against the flow's faults, and timed in each sign-off mode
flow-checks: $(ORFS_RESULTS)/3_6_place_repair_timing.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl STAGE=3_6_place_repair_timing RUN_LOG_NAME_STEM=ci_checks

timing: $(ORFS_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(FLOW_BUILD)/timing
	for mode in func bist shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_modes.tcl MODE=$$mode STAGE=3_6_place_repair_timing \
			REPORT_DIR=$(FLOW_BUILD)/timing RUN_LOG_NAME_STEM=timing_$$mode | grep " wns " || exit 1; \
	done

# the placed netlist against the RTL; the checker refuses paths through links, so it works in the real folder
EQCHECK_DIR = $(realpath build)/flow/eqcheck
.PHONY: equivalence
equivalence: $(ORFS_RESULTS)/3_6_place_repair_timing.odb
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	rm -f $(ORFS_RESULTS)/3_6_place_repair_timing.odb.v
	$(ORFS) 3_6_place_repair_timing.odb.v
	python3 scripts/drop_ports.py $(ORFS_RESULTS)/3_6_place_repair_timing.odb.v $(EQCHECK_DIR)/in/net.v scan_out
	$(GATESYN) ref --top bauxite_ltm $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
		--findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	cp -r $(FLOW_BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml

# the flow's own checks must fail on the spoiled constraints of tests/cases/flow_checks_bad
flow-checks-bad: $(ORFS_RESULTS)/3_6_place_repair_timing.odb
	sed -f tests/cases/flow_checks_bad/sdc.sed constraints/flow.sdc > $(FLOW_BUILD)/flow_checks_bad.sdc
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl STAGE=3_6_place_repair_timing \
		FLOW_SDC=$(FLOW_BUILD)/flow_checks_bad.sdc RUN_LOG_NAME_STEM=ci_checks_bad > $(FLOW_BUILD)/flow_checks_bad.log 2>&1
	grep -q "constraints that match nothing" $(FLOW_BUILD)/flow_checks_bad.log
	grep -q "unconstrained endpoints" $(FLOW_BUILD)/flow_checks_bad.log
	@echo "the spoiled constraints fail as expected"

# clock tree, routing, fill and GDS, in a folder of their own that starts from the placement repair above.
# CTS_ARGS replaces the tree's variables of flow/route.mk, so they are repeated with the tool's bound on
# skew (0.15 ns, under 2% of the period).
# The flow is pinned to FLOW_CPUS, so that other work on the machine keeps the remaining cores.
ROUTE_BUILD = $(CURDIR)/build/route
ROUTE_RESULTS = $(ROUTE_BUILD)/orfs/results/ihp-sg13g2/bauxite_ltm/base
FLOW_CPUS ?= 0-7
ROUTE_ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/route.mk WORK_HOME=$(ROUTE_BUILD)/orfs FLOW_BUILD=$(FLOW_BUILD) \
	NUM_CORES=$(FLOW_THREADS) CTS_ARGS="$(CTS_ARGS_ROUTE)"
CTS_ARGS_ROUTE = -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none

$(ROUTE_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(@D)
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/3_place.sdc
	cp $< $@

# clock trees, with the repair after them
$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_RESULTS)/3_place.odb $(ROUTE_DIGESTS)/cts.sha256
	$(ROUTE_ORFS) clean_cts clean_route
	$(ROUTE_ORFS) do-cts
	$(ROUTE_ORFS) $(@F).def

# global route with its repair and antenna diodes
$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_RESULTS)/4_cts.odb $(ROUTE_DIGESTS)/grt.sha256
	$(ROUTE_ORFS) clean_route
	$(ROUTE_ORFS) do-5_1_grt
	$(ROUTE_ORFS) $(@F).def

# detailed route and fill cells
$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_RESULTS)/5_1_grt.odb
	rm -f $(ROUTE_RESULTS)/5_2_* $(ROUTE_RESULTS)/5_3_* $(ROUTE_RESULTS)/5_route.*
	$(ROUTE_ORFS) do-5_2_route
	$(ROUTE_ORFS) 5_2_route.odb.def
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ROUTE_ORFS) $(@F).def

# extraction, final reports, netlist and the GDS merged with the macros'
$(ROUTE_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/5_route.odb
	$(ROUTE_ORFS) do-finish
	$(ROUTE_ORFS) do-gds

# port buffers, setup and hold repaired on the routed design, as a stage of its own in the variant eco,
# on sign-off's extraction of the base variant at each corner; the final reports, netlist and GDS are
# then made again there
ECO_RESULTS = $(ROUTE_BUILD)/orfs/results/ihp-sg13g2/bauxite_ltm/eco
ECO_PARASITICS = $(ROUTE_BUILD)/base_parasitics
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.05

$(ECO_RESULTS)/6_final.gds: $(ROUTE_RESULTS)/6_final.gds $(ROUTE_DIGESTS)/eco.sha256
	rm -rf $(ECO_RESULTS) $(ROUTE_BUILD)/orfs/logs/ihp-sg13g2/bauxite_ltm/eco
	mkdir -p $(ECO_RESULTS) $(ROUTE_BUILD)/orfs/logs/ihp-sg13g2/bauxite_ltm/eco $(ROUTE_BUILD)/orfs/reports/ihp-sg13g2/bauxite_ltm/eco
	signoff run signoff/bauxite_ltm.toml --only parasitics -D route=$(ROUTE_BUILD) -D variant=base --out $(ECO_PARASITICS) \
		> $(ROUTE_BUILD)/base_parasitics.log
	test -s $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	cp $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ROUTE_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=$(ROUTE_RESULTS) \
		ECO_PARASITICS=$(ECO_PARASITICS)/parasitics ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ROUTE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(ROUTE_ORFS) FLOW_VARIANT=eco do-gds

# The layout that the views, the sign-off and the own checks read: release 1.3's, the ECO of
# tools/commit_eco.mk on release 1.2's layout of tools/slew_eco.mk.
FINAL_RESULTS = $(ROUTE_BUILD)/orfs/results/ihp-sg13g2/bauxite_ltm/commit_eco

# the workload run at each lane count, from a copy of the top with its LANES default changed, because the
# testbench may not override parameters
POPPY ?= poppy
LANES_SWEEP ?= 3 4 5 6
LANES_BUILD = build/lanes
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS = tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v
WORKLOAD_CASE = $(addprefix tests/cases/workload.,ops.hex in.hex out.hex)

.PRECIOUS: $(LANES_BUILD)/%/bauxite_ltm.sv $(LANES_BUILD)/%/workload.log $(LANES_BUILD)/%/heights.log

$(LANES_BUILD)/%/bauxite_ltm.sv: rtl/bauxite_ltm.sv
	mkdir -p $(@D)
	sed 's/^  parameter int LANES = [0-9]*$$/  parameter int LANES = $*/' $< > $@
	grep -qx '  parameter int LANES = $*' $@

$(LANES_BUILD)/%/workload.log: $(LANES_BUILD)/%/bauxite_ltm.sv $(RTL_FILES) tb/bauxite_ltm_tb.sv $(BENCH_MODELS) \
		$(WORKLOAD_CASE)
	$(POPPY) sim --top bauxite_ltm_tb --timescale 1ns/1ps -nospecify -v $(CELL_MODELS)/sg13g2_udp.v \
		-v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS) $< $(filter-out rtl/bauxite_ltm.sv,$(RTL_FILES)) \
		tb/bauxite_ltm_tb.sv +test=workload > $@.new 2>&1 || (tail -20 $@.new; false)
	grep -qx "BENCH PASS" $@.new || (tail -20 $@.new; false)
	mv $@.new $@

# the grids of every height residue mod 4 and a single cell row, with the crossbar's bank assertion
HEIGHTS_CASE = $(addprefix tests/cases/heights.,ops.hex in.hex out.hex)

$(LANES_BUILD)/%/heights.log: $(LANES_BUILD)/%/bauxite_ltm.sv $(RTL_FILES) tb/bauxite_ltm_tb.sv $(BENCH_MODELS) \
		$(HEIGHTS_CASE)
	$(POPPY) sim --top bauxite_ltm_tb --timescale 1ns/1ps -nospecify -v $(CELL_MODELS)/sg13g2_udp.v \
		-v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS) $< $(filter-out rtl/bauxite_ltm.sv,$(RTL_FILES)) \
		tb/bauxite_ltm_tb.sv +test=heights > $@.new 2>&1 || (tail -20 $@.new; false)
	grep -qx "BENCH PASS" $@.new || (tail -20 $@.new; false)
	mv $@.new $@

$(LANES_BUILD)/refresh_cycles.txt: $(foreach count,$(LANES_SWEEP),$(LANES_BUILD)/$(count)/workload.log \
		$(LANES_BUILD)/$(count)/heights.log)
	echo "lanes refresh_cycles" > $@.new
	for count in $(LANES_SWEEP); do \
		cycles=$$(awk '$$1 == "FIGURE" && $$2 == "refresh_cycles" {print $$3}' $(LANES_BUILD)/$$count/workload.log); \
		test -n "$$cycles" || { echo "no refresh_cycles figure at LANES $$count"; exit 1; }; \
		echo "$$count $$cycles" >> $@.new; \
	done
	mv $@.new $@

.PHONY: lanes
lanes: $(LANES_BUILD)/refresh_cycles.txt
	cat $<

# Every run of design.json on the RTL at one core period, three at a time, with the period last as sign-off
# adds it. Each run must exit 0 and end with BENCH PASS.
BENCH_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_APB_PERIOD_NS ?= 20.0
BENCH_JOBS ?= 3
BENCH_PERIOD_BUILD = build/bench_period_$(BENCH_PERIOD_NS)
BENCH_SIM = $(POPPY) sim --threads 1 --build-threads 1 --top bauxite_ltm_tb --timescale 1ns/1ps -nospecify \
	-v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS) tb/bauxite_ltm_tb.sv $(RTL_FILES)

.PHONY: bench-period
bench-period: $(RTL_FILES) tb/bauxite_ltm_tb.sv $(BENCH_MODELS)
	rm -rf $(BENCH_PERIOD_BUILD)
	mkdir -p $(BENCH_PERIOD_BUILD)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(BENCH_PERIOD_BUILD)/plusargs.txt
	tr -d '+' < $(BENCH_PERIOD_BUILD)/plusargs.txt | tr ' []' ',__' | paste -d ' ' - $(BENCH_PERIOD_BUILD)/plusargs.txt \
		> $(BENCH_PERIOD_BUILD)/runs.txt
	xargs -P $(BENCH_JOBS) -L 1 sh -c '$(BENCH_SIM) "$$@" +apb_period_ns=$(BENCH_APB_PERIOD_NS) \
		+period_ns=$(BENCH_PERIOD_NS) > $(BENCH_PERIOD_BUILD)/$$0.log 2>&1; echo $$? > $(BENCH_PERIOD_BUILD)/$$0.rc' \
		< $(BENCH_PERIOD_BUILD)/runs.txt
	cd $(BENCH_PERIOD_BUILD) && failed=0 && runs=0 && while read -r name plusargs; do \
		runs=$$((runs + 1)); \
		if [ "$$(cat $$name.rc)" = 0 ] && [ "$$(tail -n 1 $$name.log)" = "BENCH PASS" ]; then result=pass; \
		else result="FAIL, exit $$(cat $$name.rc), last line: $$(tail -n 1 $$name.log)"; failed=$$((failed + 1)); fi; \
		echo "$$name: $$result"; \
	done < runs.txt && { grep -h "^FIGURE" *.log || true; } && echo "$$runs runs at $(BENCH_PERIOD_NS) ns, $$failed failed" \
		&& test $$runs -gt 0 && test $$failed -eq 0

# The released RTL synthesized against the 135 MHz grade's period (clk at 7.407 ns in a checked copy of the
# flow constraints), and the worst slack of each netlist class of that netlist and of the released one at
# that period, with ideal clocks and no wires (flow/netlist_classes.tcl).
GRADE_PERIOD_NS = 7.407
GRADE_TRIAL = build/grade_trial
.PHONY: grade-synthesis-trial
grade-synthesis-trial: $(FLOW_BUILD)/synth/bauxite_ltm.v
	rm -rf $(GRADE_TRIAL)
	mkdir -p $(GRADE_TRIAL)
	sed -e 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $(GRADE_PERIOD_NS) /' \
		constraints/flow.sdc > $(GRADE_TRIAL)/flow.sdc
	python3 scripts/path_classes.py --check-copy constraints/flow.sdc $(GRADE_TRIAL)/flow.sdc --clock clk \
		--period $(GRADE_PERIOD_NS)
	$(GATESYN) tools/synth.tcl $(GRADE_TRIAL)/synth $(GRADE_TRIAL)/flow.sdc $(LANES) $(RTL_FILES) \
		> $(GRADE_TRIAL)/synth.log 2>&1 || (tail -20 $(GRADE_TRIAL)/synth.log; false)
	grep -E "FLOW-040" $(FLOW_BUILD)/synth/synth.log $(GRADE_TRIAL)/synth.log
	for netlist in released:$(FLOW_BUILD)/synth/bauxite_ltm.v trial:$(GRADE_TRIAL)/synth/bauxite_ltm.v; do \
		NETLIST_CLASSES_NETLIST=$${netlist#*:} NETLIST_CLASSES_SDC=$(GRADE_TRIAL)/flow.sdc \
		NETLIST_CLASSES_OUT=$(GRADE_TRIAL)/$${netlist%%:*}.tsv \
		openroad -no_splash -threads 1 -exit flow/netlist_classes.tcl > $(GRADE_TRIAL)/$${netlist%%:*}.log 2>&1 \
		|| { grep "^FAIL\|^Error" $(GRADE_TRIAL)/$${netlist%%:*}.log; exit 1; }; \
	done
	paste $(GRADE_TRIAL)/released.tsv $(GRADE_TRIAL)/trial.tsv | awk -F '\t' '$$1 == "period" {next} \
		{printf "%-16s released %7s  trial %7s\n", $$1, $$2, $$6}' | tee $(GRADE_TRIAL)/classes.txt
	cat $(GRADE_TRIAL)/synth/unit_cells.txt

# the placed netlist for simulation
SIM_BUILD = $(FLOW_BUILD)/sim
SIM_MODELS = -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v $(BENCH_MODELS)

$(SIM_BUILD)/placed.v: $(ORFS_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(@D)
	rm -f $(ORFS_RESULTS)/3_6_place_repair_timing.odb.v
	$(ORFS) 3_6_place_repair_timing.odb.v
	cp $(ORFS_RESULTS)/3_6_place_repair_timing.odb.v $@

# chain lengths traced from the netlist, which must agree with the stitch log
STITCH_LOG = $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/bauxite_ltm/base/3_1_place_gp_skip_io.log

$(SIM_BUILD)/chains.txt: $(SIM_BUILD)/placed.v scripts/scan_chains.py
	python3 scripts/scan_chains.py lengths $< > $@.new
	sed -n 's/.*FLW-0942\] Scan chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' $(STITCH_LOG) > $(@D)/stitched.txt
	test $$(wc -l < $(@D)/stitched.txt) -eq 8 || (echo "the stitch log does not list 8 chains"; false)
	cut -d " " -f 1,2 $@.new | diff $(@D)/stitched.txt - || (echo "the traced chains differ from the stitch log"; false)
	mv $@.new $@

# shift through all eight chains at once in scan mode; each must deliver the pattern after exactly its length.
# The placed netlist has no clock tree, and every flop is at most one clock gate from its port. With the kit's
# zero-delay models a deeper clock path could let a flop take its neighbour's new value, so a netlist after
# the clock tree needs its clock buffers checked before it is run here.
SHIFT_PERIOD_NS ?= 50.0
SCAN_SIM = $(POPPY) sim --top scan_shift_tb --timescale 1ns/1ps -nospecify $(SIM_MODELS) tb/scan_shift_tb.sv \
	+shift_period_ns=$(SHIFT_PERIOD_NS) $$(awk '{printf "+length%d=%d +inverted%d=%d ", $$1, $$2, $$1, $$3}' $(SIM_BUILD)/chains.txt)

.PHONY: scan-shift scan-shift-bad reset-x reset-x-placed reset-x-bad
scan-shift: $(SIM_BUILD)/chains.txt tb/scan_shift_tb.sv $(BENCH_MODELS)
	$(SCAN_SIM) $(SIM_BUILD)/placed.v > $(SIM_BUILD)/scan_shift.log 2>&1 || (tail -20 $(SIM_BUILD)/scan_shift.log; false)
	test $$(grep -c "^CHAIN" $(SIM_BUILD)/scan_shift.log) -eq 8 || (echo "not every chain was measured"; false)
	grep "^CHAIN" $(SIM_BUILD)/scan_shift.log
	grep -qx "SCAN PASS" $(SIM_BUILD)/scan_shift.log

# the routed netlist, with its clock buffers taken out for the simulator, must hold the placed chains
.PHONY: scan-shift-routed
$(SIM_BUILD)/routed.v: $(FINAL_RESULTS)/6_final.gds scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py unbuffer $(FINAL_RESULTS)/6_final.v $@

$(SIM_BUILD)/chains_routed.txt: $(SIM_BUILD)/routed.v $(SIM_BUILD)/chains.txt
	python3 scripts/scan_chains.py lengths $< > $@.new
	diff $(SIM_BUILD)/chains.txt $@.new || (echo "the routed chains differ from the placed ones"; false)
	mv $@.new $@

scan-shift-routed: $(SIM_BUILD)/chains_routed.txt tb/scan_shift_tb.sv $(BENCH_MODELS)
	$(SCAN_SIM) $(SIM_BUILD)/routed.v > $(SIM_BUILD)/scan_shift_routed.log 2>&1 || (tail -20 $(SIM_BUILD)/scan_shift_routed.log; false)
	test $$(grep -c "^CHAIN" $(SIM_BUILD)/scan_shift_routed.log) -eq 8 || (echo "not every chain was measured"; false)
	grep "^CHAIN" $(SIM_BUILD)/scan_shift_routed.log
	grep -qx "SCAN PASS" $(SIM_BUILD)/scan_shift_routed.log

# the same run must fail on a copy with two SCD pins of chain 3 swapped, and on one with an SCD pin tied low
scan-shift-bad: $(SIM_BUILD)/chains.txt tb/scan_shift_tb.sv $(BENCH_MODELS)
	for spoil in swap break; do \
		python3 scripts/scan_chains.py spoil $(SIM_BUILD)/placed.v $(SIM_BUILD)/$$spoil.v $$spoil 3 || exit 1; \
		! $(SCAN_SIM) $(SIM_BUILD)/$$spoil.v > $(SIM_BUILD)/scan_shift_$$spoil.log 2>&1 || exit 1; \
		grep -q "SCAN FAIL" $(SIM_BUILD)/scan_shift_$$spoil.log || exit 1; \
		grep "^CHAIN 3 " $(SIM_BUILD)/scan_shift_$$spoil.log || exit 1; \
	done
	@echo "the spoiled chains fail as expected"

# four-state run from both resets, with every control output known at every clock edge after release
RESET_BUILD = build/reset_x
RESET_SIM = $(POPPY) sim --top reset_x_tb --timescale 1ns/1ps -nospecify $(SIM_MODELS) tb/reset_x_tb.sv \
	+period_ns=$(BENCH_PERIOD_NS) +apb_period_ns=$(BENCH_APB_PERIOD_NS)

reset-x: $(RTL_FILES) tb/reset_x_tb.sv $(BENCH_MODELS)
	mkdir -p $(RESET_BUILD)
	$(RESET_SIM) $(RTL_FILES) > $(RESET_BUILD)/rtl.log 2>&1 || (tail -20 $(RESET_BUILD)/rtl.log; false)
	grep -qx "RESET X PASS" $(RESET_BUILD)/rtl.log
	grep "^FIGURE" $(RESET_BUILD)/rtl.log

reset-x-placed: $(SIM_BUILD)/placed.v tb/reset_x_tb.sv $(BENCH_MODELS)
	mkdir -p $(RESET_BUILD)
	$(RESET_SIM) $< > $(RESET_BUILD)/placed.log 2>&1 || (tail -20 $(RESET_BUILD)/placed.log; false)
	grep -qx "RESET X PASS" $(RESET_BUILD)/placed.log
	grep "^FIGURE" $(RESET_BUILD)/placed.log

# the routed netlist, without its clock buffers as for the scan shift
.PHONY: reset-x-routed
reset-x-routed: $(SIM_BUILD)/routed.v tb/reset_x_tb.sv $(BENCH_MODELS)
	mkdir -p $(RESET_BUILD)
	$(RESET_SIM) $< > $(RESET_BUILD)/routed.log 2>&1 || (tail -20 $(RESET_BUILD)/routed.log; false)
	grep -qx "RESET X PASS" $(RESET_BUILD)/routed.log
	grep "^FIGURE" $(RESET_BUILD)/routed.log

# the same run must fail on a copy of the RTL with the reset of bist_fail taken out
reset-x-bad: $(RTL_FILES) tb/reset_x_tb.sv $(BENCH_MODELS) tests/cases/reset_x_bad/ltm_bist.sed
	mkdir -p $(RESET_BUILD)/bad
	sed -f tests/cases/reset_x_bad/ltm_bist.sed rtl/ltm_bist.sv > $(RESET_BUILD)/bad/ltm_bist.sv
	test $$(diff rtl/ltm_bist.sv $(RESET_BUILD)/bad/ltm_bist.sv | grep -c "^<") -eq 1 || (echo "the reset was not taken out"; false)
	! $(RESET_SIM) $(RESET_BUILD)/bad/ltm_bist.sv $(filter-out rtl/ltm_bist.sv,$(RTL_FILES)) > $(RESET_BUILD)/bad.log 2>&1
	grep -q "RESET X FAIL" $(RESET_BUILD)/bad.log
	grep -m 1 "unknown control output" $(RESET_BUILD)/bad.log
	@echo "the spoiled RTL fails as expected"
