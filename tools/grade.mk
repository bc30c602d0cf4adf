# Release 2.0, the 135 MHz speed grade (specification: Bauxite-LTM 135 MHz speed grade plan): the
# released RTL laid out afresh from synthesis with clk at GRADE_PERIOD_NS, in build/grade, so that
# releases 1.0 to 1.3 still rebuild from their own files. The RTL is release 1.3's (commit-eco-rtl);
# the design description and the constraints are copies with clk at the grade's period, each checked
# to differ from the release's in that period alone.
GRADE = build/grade
GRADE_ABS = $(CURDIR)/build/grade
GRADE_DESIGN = $(GRADE)/design.json
GRADE_SDC = $(GRADE)/sdc
GRADE_MODES = func bist
GRADE_FLOW = $(GRADE_ABS)/flow
GRADE_ROUTE = $(GRADE_ABS)/route
GRADE_DIGESTS = $(GRADE_ABS)/digests
# the RTL and design description that the layout is built from, and the names of its records
GRADE_RTL_FILES = $(COMMIT_ECO_RTL_FILES)
GRADE_SOURCE_DESIGN = $(COMMIT_ECO_DESIGN)
GRADE_REPORTS = runs/grade
GRADE_TARGET_PREFIX = grade
GRADE_VIEWS = views/grade
GRADE_CPUS ?= 0-7
GRADE_ORFS_ARGS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/grade.mk FLOW_BUILD=$(GRADE_FLOW) \
	NUM_CORES=$(FLOW_THREADS) CTS_ARGS="$(CTS_ARGS_ROUTE)" GRADE_SDC=$(GRADE_ABS)/sdc/flow.sdc $(GRADE_ORFS_EXTRA)
GRADE_PLACE_ORFS = taskset -c $(GRADE_CPUS) $(MAKE) --no-print-directory $(GRADE_ORFS_ARGS) WORK_HOME=$(GRADE_FLOW)/orfs
GRADE_ROUTE_ORFS = taskset -c $(GRADE_CPUS) $(MAKE) --no-print-directory $(GRADE_ORFS_ARGS) WORK_HOME=$(GRADE_ROUTE)/orfs
GRADE_PLACE_RESULTS = $(GRADE_FLOW)/orfs/results/ihp-sg13g2/bauxite_ltm/base
GRADE_RESULTS = $(GRADE_ROUTE)/orfs/results/ihp-sg13g2/bauxite_ltm/base
GRADE_LOGS = $(GRADE_ROUTE)/orfs/logs/ihp-sg13g2/bauxite_ltm/base

DIGEST_INPUTS_grade_synth = tools/synth.tcl $(GRADE_SDC)/flow.sdc $(GRADE_RTL_FILES)
DIGEST_TEXT_grade_synth = LANES=$(LANES)
DIGEST_INPUTS_grade_floorplan = $(DIGEST_INPUTS_floorplan) flow/route.mk flow/grade.mk flow/grade_supply.tcl
DIGEST_INPUTS_grade_place = flow/scan_stitch.tcl flow/grade_place.tcl
DIGEST_INPUTS_grade_cts = flow/clock_roots.tcl flow/cts_repair.tcl flow/grade_clock_roots.tcl flow/grade_cts.tcl \
	flow/grade_tree.tcl
DIGEST_TEXT_grade_cts = $(CTS_ARGS_ROUTE)
DIGEST_INPUTS_grade_grt = flow/route_layers.tcl

.PHONY: grade-design grade-sdc grade-synth grade-place grade-clock-tree grade-global-route grade-route grade-final

# the design description with clk at the grade's period, so that sign-off runs the bench at it
grade-design: $(GRADE_DESIGN)
$(GRADE_DESIGN): $(GRADE_SOURCE_DESIGN)
	mkdir -p $(@D)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; assert len(clocks) == 1; \
		clocks[0].update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(GRADE_PERIOD_NS) $@.new
	python3 -c 'import json, sys; a = json.load(open(sys.argv[1])); b = json.load(open(sys.argv[2])); \
		[clock.update(period_ns=None, target_ns=None) for design in (a, b) for clock in design["clocks"] if clock["port"] == "clk"]; \
		sys.exit(0 if a == b else "the grade design description differs from the release one in more than the clk period")' \
		$< $@.new
	mv $@.new $@

# the modes' and the flow's constraints with clk at the grade's period; the flow's also carry the
# maximum transition of constraints/slew.sdc, which sign-off adds to each mode
grade-sdc: $(GRADE_SDC)/flow.sdc $(foreach mode,$(GRADE_MODES),$(GRADE_SDC)/$(mode).sdc)
$(GRADE_SDC)/%.sdc: constraints/%.sdc scripts/path_classes.py
	mkdir -p $(@D)
	sed -e 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $(GRADE_PERIOD_NS) /' $< > $@.new
	python3 scripts/path_classes.py --check-copy $< $@.new --clock clk --period $(GRADE_PERIOD_NS)
	$(if $(filter flow,$*),cat constraints/slew.sdc >> $@.new)
	mv $@.new $@
$(GRADE_SDC)/flow.sdc: constraints/slew.sdc

# synthesis of the released RTL against the grade's period, with the release's script and settings
grade-synth: $(GRADE_FLOW)/synth/bauxite_ltm.v
$(GRADE_FLOW)/synth/bauxite_ltm.v: $(GRADE_RTL_FILES) $(GRADE_DIGESTS)/grade_synth.sha256
	rm -rf $(@D).new
	mkdir -p $(@D).new
	taskset -c $(GRADE_CPUS) $(GATESYN) tools/synth.tcl $(@D).new $(GRADE_SDC)/flow.sdc $(LANES) $(GRADE_RTL_FILES) \
		> $(@D).new/synth.log 2>&1 || (tail -20 $(@D).new/synth.log; false)
	if cmp -s $(@D).new/bauxite_ltm.v $@; then touch -r $@ $(@D).new/bauxite_ltm.v $(GRADE_DIGESTS)/grade_synth.sha256; fi
	rm -rf $(@D)
	mv $(@D).new $(@D)
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log
	cat $(@D)/unit_cells.txt
$(GRADE_DIGESTS)/grade_synth.sha256: $(GRADE_SDC)/flow.sdc

# floorplan, macros, supply grid with the taps and macro supply joints, scan flops
$(GRADE_PLACE_RESULTS)/2_floorplan.odb: $(GRADE_FLOW)/synth/bauxite_ltm.v $(GRADE_DIGESTS)/grade_floorplan.sha256
	$(GRADE_PLACE_ORFS) clean_synth clean_floorplan clean_place
	$(GRADE_PLACE_ORFS) synth
	$(GRADE_PLACE_ORFS) do-floorplan

# placement with the collars' regions and the scan stitch, repair, detailed placement and repair
$(GRADE_PLACE_RESULTS)/3_6_place_repair_timing.odb: $(GRADE_PLACE_RESULTS)/2_floorplan.odb \
		$(GRADE_DIGESTS)/grade_place.sha256
	$(GRADE_PLACE_ORFS) clean_place
	$(GRADE_PLACE_ORFS) do-place
	$(GRADE_PLACE_ORFS) do-3_6_place_repair_timing
	$(GRADE_PLACE_ORFS) all_defs
grade-place: $(GRADE_PLACE_RESULTS)/3_6_place_repair_timing.odb

# clock tree with the grade's offsets, global route, detailed route, fill and GDS in build/grade/route
$(GRADE_RESULTS)/3_place.odb: $(GRADE_PLACE_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(@D)
	cp $(GRADE_PLACE_RESULTS)/3_place.sdc $(@D)/3_place.sdc
	cp $< $@

$(GRADE_RESULTS)/4_cts.odb: $(GRADE_RESULTS)/3_place.odb $(GRADE_DIGESTS)/grade_cts.sha256
	$(GRADE_ROUTE_ORFS) clean_cts clean_route
	$(GRADE_ROUTE_ORFS) do-cts
	$(GRADE_ROUTE_ORFS) $(@F).def
grade-clock-tree: $(GRADE_RESULTS)/4_cts.odb

$(GRADE_RESULTS)/5_1_grt.odb: $(GRADE_RESULTS)/4_cts.odb $(GRADE_DIGESTS)/grade_grt.sha256
	$(GRADE_ROUTE_ORFS) clean_route
	$(GRADE_ROUTE_ORFS) do-5_1_grt
	$(GRADE_ROUTE_ORFS) $(@F).def
grade-global-route: $(GRADE_RESULTS)/5_1_grt.odb

$(GRADE_RESULTS)/5_route.odb: $(GRADE_RESULTS)/5_1_grt.odb
	rm -f $(GRADE_RESULTS)/5_2_* $(GRADE_RESULTS)/5_3_* $(GRADE_RESULTS)/5_route.*
	$(GRADE_ROUTE_ORFS) do-5_2_route
	$(GRADE_ROUTE_ORFS) 5_2_route.odb.def
	$(GRADE_ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(GRADE_ROUTE_ORFS) $(@F).def
grade-route: $(GRADE_RESULTS)/5_route.odb

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/5_route.odb
	$(GRADE_ROUTE_ORFS) do-finish
	$(GRADE_ROUTE_ORFS) do-gds
grade-final: $(GRADE_RESULTS)/6_final.gds

# Port buffers, setup by sizing and hold delay cells on the routed design, as the stage eco of release
# 1.0 (flow/eco.tcl), on sign-off's extraction of the grade's routed layout at each corner; the final
# reports, netlist and GDS are then made again in the variant eco.
GRADE_ECO_RESULTS = $(GRADE_ROUTE)/orfs/results/ihp-sg13g2/bauxite_ltm/eco
GRADE_ECO_PARASITICS = $(GRADE_ROUTE)/base_parasitics
DIGEST_INPUTS_grade_eco = flow/eco.tcl
DIGEST_TEXT_grade_eco = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)
.PHONY: grade-eco release-2.0-check
grade-eco: $(GRADE_ECO_RESULTS)/6_final.gds

# release 2.0's DEF and netlist against the checksums of its release record
release-2.0-check: $(GRADE_ECO_RESULTS)/6_final.gds
	cd $(GRADE_ECO_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release_2v0.sha256
$(GRADE_ECO_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.gds $(GRADE_DESIGN) $(GRADE_SDC)/func.sdc $(GRADE_SDC)/bist.sdc \
		$(GRADE_DIGESTS)/grade_eco.sha256
	rm -rf $(GRADE_ECO_RESULTS) $(GRADE_ROUTE)/orfs/logs/ihp-sg13g2/bauxite_ltm/eco $(GRADE_ROUTE)/orfs/reports/ihp-sg13g2/bauxite_ltm/eco
	mkdir -p $(GRADE_ECO_RESULTS) $(GRADE_ROUTE)/orfs/logs/ihp-sg13g2/bauxite_ltm/eco $(GRADE_ROUTE)/orfs/reports/ihp-sg13g2/bauxite_ltm/eco
	signoff run $(GRADE_CONFIG) --only parasitics -D variant=base --out $(GRADE_ECO_PARASITICS) \
		> $(GRADE_ECO_PARASITICS).log 2>&1 || (tail -20 $(GRADE_ECO_PARASITICS).log; false)
	grep -q "$$(sha256sum < $(GRADE_RESULTS)/6_final.def | cut -c 1-64)" $(GRADE_ECO_PARASITICS)/report.json \
		|| (echo "the extraction in $(GRADE_ECO_PARASITICS) did not read $(GRADE_RESULTS)/6_final.def"; false)
	test -s $(GRADE_ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(GRADE_ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	cp $(GRADE_RESULTS)/5_route.sdc $(GRADE_ECO_RESULTS)/5_route.sdc
	cp $(GRADE_RESULTS)/6_final.sdc $(GRADE_ECO_RESULTS)/6_1_fill.sdc
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_SOURCE=$(GRADE_RESULTS) \
		ECO_PARASITICS=$(GRADE_ECO_PARASITICS)/parasitics ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) RUN_LOG_NAME_STEM=6_0_eco
	test -f $(GRADE_ECO_RESULTS)/6_1_fill.odb
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=eco do-gds

# A last slew repair on the ECO stage's layout with sign-off's extraction of it (eco/2v1_slew.tcl), as the
# variant eco_slew; release 2.1 takes it as its final layout (GRADE_FINAL), release 2.0 does not build it.
GRADE_SLEW_RESULTS = $(GRADE_ROUTE)/orfs/results/ihp-sg13g2/bauxite_ltm/eco_slew
GRADE_SLEW_PARASITICS = $(GRADE_ROUTE)/eco_parasitics
GRADE_SLEW_MARGIN = 10
DIGEST_INPUTS_grade_slew = eco/2v1_slew.tcl eco/eco_procs.tcl constraints/slew.sdc
DIGEST_TEXT_grade_slew = $(GRADE_SLEW_MARGIN)
.PHONY: grade-slew
grade-slew: $(GRADE_SLEW_RESULTS)/6_final.gds
$(GRADE_SLEW_RESULTS)/6_final.gds: $(GRADE_ECO_RESULTS)/6_final.gds $(GRADE_DIGESTS)/grade_slew.sha256
	rm -rf $(GRADE_SLEW_RESULTS) $(GRADE_ROUTE)/orfs/logs/ihp-sg13g2/bauxite_ltm/eco_slew $(GRADE_ROUTE)/orfs/reports/ihp-sg13g2/bauxite_ltm/eco_slew
	mkdir -p $(GRADE_SLEW_RESULTS) $(GRADE_ROUTE)/orfs/logs/ihp-sg13g2/bauxite_ltm/eco_slew $(GRADE_ROUTE)/orfs/reports/ihp-sg13g2/bauxite_ltm/eco_slew
	signoff run $(GRADE_CONFIG) --only parasitics -D variant=eco --out $(GRADE_SLEW_PARASITICS) \
		> $(GRADE_SLEW_PARASITICS).log 2>&1 || (tail -20 $(GRADE_SLEW_PARASITICS).log; false)
	grep -q "$$(sha256sum < $(GRADE_ECO_RESULTS)/6_final.def | cut -c 1-64)" $(GRADE_SLEW_PARASITICS)/report.json \
		|| (echo "the extraction in $(GRADE_SLEW_PARASITICS) did not read $(GRADE_ECO_RESULTS)/6_final.def"; false)
	test -s $(GRADE_SLEW_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(GRADE_SLEW_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	cp $(GRADE_ECO_RESULTS)/5_route.sdc $(GRADE_SLEW_RESULTS)/5_route.sdc
	cp $(GRADE_ECO_RESULTS)/6_final.sdc $(GRADE_SLEW_RESULTS)/6_1_fill.sdc
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=eco_slew run RUN_SCRIPT=$(CURDIR)/eco/2v1_slew.tcl ECO_SOURCE=$(GRADE_ECO_RESULTS) \
		ECO_PARASITICS=$(GRADE_SLEW_PARASITICS)/parasitics ECO_PROCS=$(CURDIR)/eco/eco_procs.tcl \
		ECO_SLEW_SDC=$(CURDIR)/constraints/slew.sdc ECO_SLEW_MARGIN=$(GRADE_SLEW_MARGIN) RUN_LOG_NAME_STEM=6_0_eco_slew
	test -f $(GRADE_SLEW_RESULTS)/6_1_fill.odb
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=eco_slew do-6_final.sdc do-6_report
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=eco_slew do-gds

# The tree's rule on the macro clock pins and each macro's lead over its read data registers, read from
# the tree stage's database; the lead must reach the plan's least lead at the slow corner with derates.
GRADE_LEAST_LEAD_NS = 0.21
GRADE_TREE_REPORTS = $(GRADE_ROUTE)/orfs/reports/ihp-sg13g2/bauxite_ltm/base
# capture offsets keep +0.15 ns on their registers' paths out; the gated branches as the tree builder
# left them, before the offsets, lie within 2% of the period of the registers' mean arrival, the bound
# that sign-off sets on port registers
GRADE_TREE_CHECKS = --offsets $(GRADE_TREE_REPORTS)/4_grade_offsets.tsv --keep 0.15 \
	--branches $(GRADE_TREE_REPORTS)/4_grade_branches_before.tsv --branch-spread 0.148
.PHONY: grade-tree-check grade-tree-bad
grade-tree-check: $(GRADE_RESULTS)/4_cts.odb
	$(GRADE_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grade_tree_report.tcl RUN_LOG_NAME_STEM=4_grade_tree > $(GRADE_ABS)/tree_report.log 2>&1 \
		|| (tail -20 $(GRADE_ABS)/tree_report.log; false)
	grep -q "FLW-1025" $(GRADE_ABS)/tree_report.log
	python3 scripts/check_grade_tree.py $(GRADE_TREE_REPORTS)/4_grade_macro_leads.tsv --least-lead $(GRADE_LEAST_LEAD_NS) \
		$(GRADE_TREE_CHECKS)

# a macro clock pin moved behind its read gate must fail the tree's rule, and spoiled copies of the reports
# (a lead under the least, a macro left out, a line cut short, an offset that takes more than its
# register's paths out can give, a gated branch 0.3 ns late) must fail the check
grade-tree-bad: $(GRADE_RESULTS)/4_cts.odb
	GRADE_TREE_SPOIL=1 $(GRADE_ROUTE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/grade_tree_report.tcl RUN_LOG_NAME_STEM=4_grade_tree_bad \
		> $(GRADE_ABS)/tree_bad.log 2>&1 || (tail -20 $(GRADE_ABS)/tree_bad.log; false)
	grep "FLW-1021" $(GRADE_ABS)/tree_bad.log
	grep -q "FLW-1033" $(GRADE_ABS)/tree_bad.log
	mkdir -p $(GRADE_ABS)/tree_bad
	awk -F '\t' 'BEGIN {OFS = "\t"} NR == 2 {$$3 = "0.1500"} 1' $(GRADE_TREE_REPORTS)/4_grade_macro_leads.tsv > $(GRADE_ABS)/tree_bad/lead.tsv
	sed '3d' $(GRADE_TREE_REPORTS)/4_grade_macro_leads.tsv > $(GRADE_ABS)/tree_bad/missing.tsv
	sed '4s/\t[^\t]*$$//' $(GRADE_TREE_REPORTS)/4_grade_macro_leads.tsv > $(GRADE_ABS)/tree_bad/short.tsv
	for spoil in lead missing short; do \
		! python3 scripts/check_grade_tree.py $(GRADE_ABS)/tree_bad/$$spoil.tsv --least-lead $(GRADE_LEAST_LEAD_NS) \
			> $(GRADE_ABS)/tree_bad/$$spoil.log || exit 1; \
		grep -m 1 "^FAIL" $(GRADE_ABS)/tree_bad/$$spoil.log || exit 1; \
	done
	awk -F '\t' 'BEGIN {OFS = "\t"} NR > 1 && $$6 > 0 && !done {$$5 = sprintf("%.4f", $$3); done = 1} 1' \
		$(GRADE_TREE_REPORTS)/4_grade_offsets.tsv > $(GRADE_ABS)/tree_bad/offsets.tsv
	awk -F '\t' 'BEGIN {OFS = "\t"} NR == 2 {$$3 = sprintf("%.4f", $$3 + 0.3)} 1' \
		$(GRADE_TREE_REPORTS)/4_grade_branches_before.tsv > $(GRADE_ABS)/tree_bad/branches.tsv
	! python3 scripts/check_grade_tree.py $(GRADE_TREE_REPORTS)/4_grade_macro_leads.tsv --least-lead $(GRADE_LEAST_LEAD_NS) \
		--offsets $(GRADE_ABS)/tree_bad/offsets.tsv > $(GRADE_ABS)/tree_bad/offsets.log
	grep -m 1 "^FAIL: .*leaves its paths out under" $(GRADE_ABS)/tree_bad/offsets.log
	! python3 scripts/check_grade_tree.py $(GRADE_TREE_REPORTS)/4_grade_macro_leads.tsv --least-lead $(GRADE_LEAST_LEAD_NS) \
		--branches $(GRADE_ABS)/tree_bad/branches.tsv > $(GRADE_ABS)/tree_bad/branches.log
	grep -m 1 "^FAIL: .*from the registers' mean" $(GRADE_ABS)/tree_bad/branches.log
	@echo "the spoiled tree and the spoiled lead reports fail as expected"

# The grade's layout with the release's views and own checks: each runs as for the release, on the grade's
# layout, configuration, constraints and design description.
GRADE_CONFIG = signoff/bauxite_ltm_grade.toml
GRADE_FINAL ?= $(GRADE_ECO_RESULTS)
GRADE_SIGNOFF_DIR = build/signoff/bauxite_ltm_grade
grade_make = $(MAKE) --no-print-directory FINAL_RESULTS=$(GRADE_FINAL) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
	SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) VIEWS_ROUTE=$(GRADE_ROUTE) VIEWS_BUILD=$(GRADE)/views VIEWS_COMMIT=$(GRADE_VIEWS) \
	VIEWS_SDC_DIR=$(GRADE_SDC) MACRO_POWER_DESIGN=$(GRADE_DESIGN) CLOCK_TRUNK_PERIOD=$(GRADE_PERIOD_NS) \
	STREAM_BUILD=$(GRADE)/stream BREAKDOWN_BUILD=$(GRADE)/breakdown BREAKDOWN_MACRO_BUILD=$(GRADE_MACRO_BUILD) \
	BREAKDOWN_STREAM=$(GRADE)/stream BREAKDOWN_IDLE=$(GRADE)/idle

# shift mode keeps its own clocks, so its constraints are the release's
$(GRADE_SDC)/shift.sdc: constraints/shift.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: grade-views grade-views-commit grade-own-checks
grade-views: $(GRADE_DESIGN) $(GRADE_SDC)/shift.sdc grade-sdc $(GRADE_FINAL)/6_final.gds
	$(grade_make) views

grade-views-commit: grade-views
	$(grade_make) views-commit

# any of the release's own checks on the grade, as GRADE_TARGETS
GRADE_TARGETS ?= grid-em tap-currents clock-trunk utilization check-floorplan-routed
grade-own-checks:
	$(grade_make) $(GRADE_TARGETS)

# the idle window on the grade's layout (make stream-window with the workload's last idle cycles), and the
# breakdown of the three windows; grade-macro-power and the stream window (GRADE_TARGETS=stream-window) first
.PHONY: grade-idle-window grade-power-breakdown
grade-idle-window:
	$(grade_make) stream-window STREAM_FRAME=idle STREAM_BUILD=$(GRADE)/idle
grade-power-breakdown:
	$(grade_make) power-breakdown power-breakdown-bad

# the grade's finished layout routed afresh, as route-overflow does release 1.3's
.PHONY: grade-route-overflow
grade-route-overflow: $(GRADE_FINAL)/6_final.gds
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=$(notdir $(GRADE_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/route_overflow.tcl \
		OVERFLOW_LAYOUT=$(GRADE_FINAL)/6_final.odb OVERFLOW_REPORT=$(GRADE_ROUTE)/route_overflow.rpt \
		RUN_LOG_NAME_STEM=route_overflow > $(GRADE_ROUTE)/route_overflow.log 2>&1 \
		|| (tail -20 $(GRADE_ROUTE)/route_overflow.log; false)
	grep -A12 "^\[INFO GRT-0096\]" $(GRADE_ROUTE)/route_overflow.log | grep "^Total" \
		|| (echo "no overflow table in $(GRADE_ROUTE)/route_overflow.log"; false)
	grep "GRT-9010\|GRT-9011" $(GRADE_ROUTE)/route_overflow.log || true

# a placement trial on the grade's finished layout against a fresh global route (flow/route_trial.tcl),
# with TRIAL_MOVES and TRIAL_COLUMN as that script reads them; nothing is written back to the layout
TRIAL_NAME ?= trial
TRIAL_MOVES ?=
TRIAL_COLUMN ?= 0 0 0 0 0
.PHONY: grade-route-trial
grade-route-trial: $(GRADE_FINAL)/6_final.gds
	$(GRADE_ROUTE_ORFS) FLOW_VARIANT=$(notdir $(GRADE_FINAL)) run RUN_SCRIPT=$(CURDIR)/flow/route_trial.tcl \
		TRIAL_LAYOUT=$(GRADE_FINAL)/6_final.odb TRIAL_REPORT=$(GRADE_ROUTE)/route_$(TRIAL_NAME).rpt \
		TRIAL_MOVES="$(TRIAL_MOVES)" TRIAL_COLUMN="$(TRIAL_COLUMN)" \
		RUN_LOG_NAME_STEM=route_$(TRIAL_NAME) > $(GRADE_ROUTE)/route_$(TRIAL_NAME).log 2>&1 \
		|| (tail -20 $(GRADE_ROUTE)/route_$(TRIAL_NAME).log; false)
	grep "FLW-0996" $(GRADE_ROUTE)/route_$(TRIAL_NAME).log
	grep -A12 "^\[INFO GRT-0096\]" $(GRADE_ROUTE)/route_$(TRIAL_NAME).log | grep "^Total" \
		|| (echo "no overflow table in $(GRADE_ROUTE)/route_$(TRIAL_NAME).log"; false)
	grep "GRT-9010\|GRT-9011" $(GRADE_ROUTE)/route_$(TRIAL_NAME).log || true
	grep "bbox" $(GRADE_ROUTE)/route_$(TRIAL_NAME).rpt || true

# the grade's final netlist against the released RTL (release 1.3's patched copy), with the stage hints
# of the grade's synthesis; the checker refuses paths through links, so it works in the real folder
GRADE_EQCHECK = $(realpath build)/$(notdir $(GRADE))/eqcheck
.PHONY: grade-equivalence
grade-equivalence: $(GRADE_FINAL)/6_final.gds $(GRADE_RTL_FILES)
	rm -rf $(GRADE_EQCHECK)
	mkdir -p $(GRADE_EQCHECK)/in
	python3 scripts/drop_ports.py $(GRADE_FINAL)/6_final.v $(GRADE_EQCHECK)/in/net.v scan_out
	$(GATESYN) ref --top bauxite_ltm $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
		--findings $(GRADE_EQCHECK)/in/ref.found -o $(GRADE_EQCHECK)/in/ref.v $(GRADE_RTL_FILES)
	cp -r $(GRADE_FLOW)/synth/stages $(GRADE_EQCHECK)/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' \
		-e 's|^threads: .*|threads: $(FINAL_EQCHECK_THREADS)|' tools/eqcheck.yaml > $(GRADE_EQCHECK)/job.yaml
	cd $(GRADE_EQCHECK) && taskset -c $(GRADE_CPUS) $(EQCHECK) --config job.yaml

# the release's simulations of the routed netlist on the grade's, at the grade's period: scan shift
# through every chain (traced from the grade's placed netlist and its stitch log), the four-state reset,
# the memory BIST clean and with stuck bits, and scan capture timing on sign-off's extraction
GRADE_SIM = $(GRADE)/sim
$(GRADE_SIM)/placed.v: $(GRADE_PLACE_RESULTS)/3_6_place_repair_timing.odb
	mkdir -p $(@D)
	rm -f $(GRADE_PLACE_RESULTS)/3_6_place_repair_timing.odb.v
	$(GRADE_PLACE_ORFS) 3_6_place_repair_timing.odb.v
	cp $(GRADE_PLACE_RESULTS)/3_6_place_repair_timing.odb.v $@

GRADE_SIM_VARS = SIM_BUILD=$(GRADE_SIM) STITCH_LOG=$(GRADE_FLOW)/orfs/logs/ihp-sg13g2/bauxite_ltm/base/3_1_place_gp_skip_io.log \
	RESET_BUILD=$(GRADE)/reset_x BIST_BUILD=$(GRADE)/bist_final CAPTURE_BUILD=$(GRADE)/capture BENCH_PERIOD_NS=$(GRADE_PERIOD_NS)
GRADE_NETLIST_TARGETS ?= scan-shift-routed scan-shift-bad reset-x-routed bist-routed bist-routed-faults capture-timing
.PHONY: grade-netlist-checks
grade-netlist-checks: $(GRADE_SIM)/placed.v
	$(grade_make) $(GRADE_SIM_VARS) $(GRADE_NETLIST_TARGETS)
