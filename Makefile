FLOW_BUILD := $(CURDIR)/build/flow
PLACED_DEF := $(FLOW_BUILD)/place/bauxite_ltm.def
LANES ?= 3
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth place early check-floorplan flow-checks flow-checks-bad timing
.PHONY: clock-tree global-route route final eco route-picture
all: place

include tools/flow.mk
include tools/supply_eco.mk
include tools/slew_eco.mk
include tools/commit_eco.mk
include tools/views.mk
include tools/bist.mk
include tools/capture.mk
include tools/assertions.mk
include tools/grade.mk
include tools/v21.mk
include tools/v22.mk
include tools/frame_timeout.mk
include tools/weight_reset.mk
include tools/status_pair.mk

synth: $(FLOW_BUILD)/synth/bauxite_ltm.v
place: $(PLACED_DEF)

# stages after placement, in build/route; make place and CI stop before them
clock-tree: $(ROUTE_RESULTS)/4_cts.odb
global-route: $(ROUTE_RESULTS)/5_1_grt.odb
route: $(ROUTE_RESULTS)/5_route.odb
final: $(ROUTE_RESULTS)/6_final.gds
eco: $(ECO_RESULTS)/6_final.gds

early: $(PLACED_DEF)
	signoff run signoff/bauxite_ltm.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py $(PLACED_DEF)
	scripts/test_check_floorplan.sh $(PLACED_DEF)

# picture of the placed layout, 5 um a pixel
PICTURE ?= runs/placement_lanes3.png
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(CURDIR)/$(PICTURE) \
		openroad -no_splash flow/picture.tcl

# picture of the routed layout, wires shown
ROUTE_PICTURE ?= runs/route_final.png
route-picture: $(FINAL_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE_FILE=$(CURDIR)/$(ROUTE_PICTURE) \
		PICTURE_WIRES=1 openroad -no_splash flow/picture.tcl

# own checks on the routed layout of the release and the sign-off's current and parasitic files
SIGNOFF_CONFIG ?= signoff/bauxite_ltm_commit_eco.toml
SIGNOFF_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
ROUTED_DEF ?= $(FINAL_RESULTS)/6_final.def
.PHONY: grid-em clock-trunk utilization check-floorplan-routed own-checks-bad

# the corner of the sign-off run's [power] table; its supply comes from the name (1p20V is 1.20 V)
POWER_CORNER ?= $(shell sed -n 's/^power_corner = "\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG))
POWER_SUPPLY_V = $(subst p,.,$(patsubst %V,%,$(word 2,$(subst _, ,$(POWER_CORNER)))))

grid-em:
	python3 scripts/grid_em.py $(SIGNOFF_DIR) --corner $(POWER_CORNER) --def $(ROUTED_DEF)

# every clock's trunk, each at its own period
CLOCK_TRUNK_PERIOD ?= 8.474
CLOCK_TRUNK_CLOCKS ?= clk=$(CLOCK_TRUNK_PERIOD) apb_pclk=20.0
clock-trunk:
	python3 scripts/clock_trunk.py $(ROUTED_DEF) $(SIGNOFF_DIR)/parasitics/$(POWER_CORNER).spef \
		--supply $(POWER_SUPPLY_V) --corner $(POWER_CORNER) $(addprefix --clock ,$(CLOCK_TRUNK_CLOCKS))

utilization:
	python3 scripts/utilization.py $(ROUTED_DEF)

# every data port of the hand-off models of the modes that time the ports has its arcs to a clock
PORT_ARC_MODELS = $(foreach mode,func bist,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/bauxite_ltm_$(mode)_$(corner).lib))
.PHONY: check-port-arcs
check-port-arcs: $(PORT_ARC_MODELS)
	python3 scripts/check_port_arcs.py $^

check-floorplan-routed:
	python3 scripts/check_floorplan.py $(ROUTED_DEF)

own-checks-bad:
	scripts/test_own_checks.sh $(SIGNOFF_DIR) $(ROUTED_DEF) $(POWER_SUPPLY_V) "$(CLOCK_TRUNK_CLOCKS)"

# the current of each supply tap and the TopVia2 array that the chip lands on it
.PHONY: tap-currents
tap-currents:
	python3 scripts/tap_currents.py $(SIGNOFF_DIR) --def $(ROUTED_DEF) --supply $(POWER_SUPPLY_V)

# The masks that a release changed against the one before it. Releases 1.2 and 1.3 may change any layer
# but the supply grid's top layers; release 1.1's supply ECO could change only Metal5 and Via4.
.PHONY: mask-changes mask-changes-bad mask-changes-1v1 mask-changes-1v2
MASK_CHANGES_HELD = TopMetal1 TopVia1 TopMetal2 TopVia2
mask_changes = $(PYTHON_EXE) scripts/mask_changes.py $(1) $(2) --top bauxite_ltm \
	--map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	--layer-properties $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
mask-changes: $(FINAL_RESULTS)/6_final.gds $(SLEW_ECO_RESULTS)/6_final.gds
	$(call mask_changes,$(SLEW_ECO_RESULTS)/6_final.gds,$(FINAL_RESULTS)/6_final.gds) --hold $(MASK_CHANGES_HELD)

mask-changes-1v2: $(SLEW_ECO_RESULTS)/6_final.gds $(SUPPLY_ECO_RESULTS)/6_final.gds
	$(call mask_changes,$(SUPPLY_ECO_RESULTS)/6_final.gds,$(SLEW_ECO_RESULTS)/6_final.gds) --hold $(MASK_CHANGES_HELD)

mask-changes-1v1: $(SUPPLY_ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	$(call mask_changes,$(ECO_RESULTS)/6_final.gds,$(SUPPLY_ECO_RESULTS)/6_final.gds) --allow Metal5 Via4

# Metal2, which the ECO's new wires use, fails when it is held
mask-changes-bad: $(FINAL_RESULTS)/6_final.gds $(SLEW_ECO_RESULTS)/6_final.gds
	! $(call mask_changes,$(SLEW_ECO_RESULTS)/6_final.gds,$(FINAL_RESULTS)/6_final.gds) \
		--hold $(MASK_CHANGES_HELD) Metal2 > build/mask_changes_bad.log 2>&1
	grep "^FAIL: 1 drawing layers changed of the held" build/mask_changes_bad.log
	@echo "a change to Metal2, added to the held layers, fails as expected"

# the macros' power in the two workload windows, from the specification's access counts and the SRAM Liberty views
MACRO_POWER_LOG ?= $(SIGNOFF_DIR)/activity/run.log
MACRO_POWER_DESIGN ?= design.json
.PHONY: macro-power
macro-power:
	python3 scripts/macro_power.py --def $(ROUTED_DEF) --design $(MACRO_POWER_DESIGN) --bench-log $(MACRO_POWER_LOG) \
		--stream $(STREAM_FRAME)
	scripts/test_macro_power.sh $(ROUTED_DEF) $(MACRO_POWER_LOG) $(MACRO_POWER_DESIGN)

# every stage from synthesis to the hand-off views, the whole sign-off on the result and every own
# check of the project on it; fails if any of them fails
.PHONY: signoff signoff-grade
signoff:
	scripts/signoff_all.sh

# the same for the 135 MHz grade (release 2.0), with releases 1.0 to 1.3 rebuilt and checked first
signoff-grade:
	scripts/signoff_grade.sh

# the same for release 2.1, with releases 1.0 to 2.0 rebuilt and checked first
.PHONY: signoff-2v1
signoff-2v1:
	scripts/signoff_2v1.sh

.PHONY: signoff-2v2
signoff-2v2:
	scripts/signoff_2v2.sh

# The streaming window on the release's layout at the power corner, in a power and IR run of its own. Its
# configuration is a copy of the release's with the SRAM additions of [power] taken out, because those are
# the refresh window's; make macro-power gives the streaming window's count, which is added afterwards.
# The window is the workload's last frame, the one scaled with a valid grid, which no FIGURE line gives:
# macro_power.py derives it from the bench log of an earlier run at the same period (STREAM_LOG), and the
# run's own log must give the same. STREAM_FRAME=first runs the first frame, at unity gain.
STREAM_BUILD = build/stream
STREAM_FRAME = gained
POWER_CORES = 2
STREAM_LOG = $(SIGNOFF_DIR)/activity/run.log
stream_window = python3 scripts/macro_power.py --def $(ROUTED_DEF) --design $(4) --stream $(STREAM_FRAME) \
		--bench-log $(3) --print-window > $(2)/window.txt || (cat $(2)/window.txt; false); \
	sed -e '/^macro_mw\./d' -e "s/^from_ns = .*/from_ns = $$(cut -d ' ' -f 1 $(2)/window.txt)/" \
		-e "s/^to_ns = .*/to_ns = $$(cut -d ' ' -f 2 $(2)/window.txt)/" $(1) > $(2)/stream.toml; \
	test $$(grep -c '^macro_mw\.' $(1)) -eq 2; \
	test $$(grep -c '^macro_mw\.' $(2)/stream.toml) -eq 0; \
	test $$(grep -c '^\(from\|to\)_ns = [0-9]*$$' $(2)/stream.toml) -eq 2; \
	signoff run $(2)/stream.toml --only power,ir -j $(POWER_CORES) --out $(2)/run > $(2)/run.log 2>&1 || (tail -20 $(2)/run.log; false); \
	tail -n 4 $(2)/run.log; \
	python3 scripts/macro_power.py --def $(ROUTED_DEF) --design $(4) --stream $(STREAM_FRAME) \
		--bench-log $(2)/run/activity/run.log --print-window | cmp - $(2)/window.txt; \
	python3 scripts/macro_power.py --def $(ROUTED_DEF) --design $(4) --stream $(STREAM_FRAME) \
		--bench-log $(2)/run/activity/run.log
.PHONY: stream-window
stream-window: $(FINAL_RESULTS)/6_final.gds
	rm -rf $(STREAM_BUILD)
	mkdir -p $(STREAM_BUILD)
	set -e; $(call stream_window,$(SIGNOFF_CONFIG),$(STREAM_BUILD),$(STREAM_LOG),$(MACRO_POWER_DESIGN))

# Power of the 135 MHz speed grade, estimated on the release's layout: copies of the design description
# and the func constraints with clk at the grade's period, so that the bench runs the workload and the
# power step times it at that period. A first run of the refresh window without the SRAM additions gives
# the macros' power as the power step sees it, and the additions of the grade's configuration bring them
# to their count at that period. The refresh and streaming windows then have power and IR runs of their
# own, and the supply, tap and clock trunk checks read the refresh window's, the one that draws more.
GRADE_BUILD = build/grade_power
GRADE_PERIOD = 7.407
.PHONY: grade-power
grade-power: $(FINAL_RESULTS)/6_final.gds
	rm -rf $(GRADE_BUILD)
	mkdir -p $(GRADE_BUILD)/seen $(GRADE_BUILD)/refresh $(GRADE_BUILD)/stream
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		[clock.update(period_ns=float(sys.argv[1]), target_ns=float(sys.argv[1])) for clock in design["clocks"] if clock["port"] == "clk"]; \
		json.dump(design, sys.stdout, indent=2)' $(GRADE_PERIOD) > $(GRADE_BUILD)/design.json
	grep -q '"period_ns": $(GRADE_PERIOD),' $(GRADE_BUILD)/design.json
	sed -e 's/^\(create_clock -name clk -period\) [0-9.]* /\1 $(GRADE_PERIOD) /' constraints/func.sdc > $(GRADE_BUILD)/func.sdc
	grep -q '^create_clock -name clk -period $(GRADE_PERIOD) ' $(GRADE_BUILD)/func.sdc
	sed -e 's|^design = .*|design = "$(GRADE_BUILD)/design.json"|' -e 's|"constraints/func.sdc"|"$(GRADE_BUILD)/func.sdc"|' \
		$(SIGNOFF_CONFIG) > $(GRADE_BUILD)/grade_base.toml
	test $$(grep -c '$(GRADE_BUILD)/' $(GRADE_BUILD)/grade_base.toml) -eq 2
	sed -e '/^macro_mw\./d' $(GRADE_BUILD)/grade_base.toml > $(GRADE_BUILD)/seen.toml
	signoff run $(GRADE_BUILD)/seen.toml --only power -j $(POWER_CORES) --out $(GRADE_BUILD)/seen/run > $(GRADE_BUILD)/seen/run.log 2>&1 \
		|| (tail -20 $(GRADE_BUILD)/seen/run.log; false)
	tail -n 3 $(GRADE_BUILD)/seen/run.log
	python3 scripts/macro_power.py --def $(ROUTED_DEF) --design $(GRADE_BUILD)/design.json --stream gained \
		--bench-log $(GRADE_BUILD)/seen/run/activity/run.log --seen $(GRADE_BUILD)/seen/run/power/instances.tsv \
		> $(GRADE_BUILD)/seen/macro_power.txt || (cat $(GRADE_BUILD)/seen/macro_power.txt; false)
	grep '^macro_mw\.' $(GRADE_BUILD)/seen/macro_power.txt
	awk 'NR == FNR { if ($$1 ~ /^macro_mw\./) value[$$1] = $$3; next } $$1 in value { $$3 = value[$$1]; found++ } 1; \
		END { if (found != 2) exit 1 }' $(GRADE_BUILD)/seen/macro_power.txt $(GRADE_BUILD)/grade_base.toml > $(GRADE_BUILD)/grade.toml
	signoff run $(GRADE_BUILD)/grade.toml --only power,ir -j $(POWER_CORES) --out $(GRADE_BUILD)/refresh/run > $(GRADE_BUILD)/refresh/run.log 2>&1 \
		|| (tail -20 $(GRADE_BUILD)/refresh/run.log; false)
	tail -n 4 $(GRADE_BUILD)/refresh/run.log
	set -e; $(call stream_window,$(GRADE_BUILD)/grade.toml,$(GRADE_BUILD)/stream,$(GRADE_BUILD)/refresh/run/activity/run.log,$(GRADE_BUILD)/design.json)
	python3 scripts/macro_power.py --def $(ROUTED_DEF) --design $(GRADE_BUILD)/design.json --stream gained \
		--bench-log $(GRADE_BUILD)/refresh/run/activity/run.log
	python3 scripts/grid_em.py $(GRADE_BUILD)/refresh/run --corner $(POWER_CORNER) --def $(ROUTED_DEF)
	python3 scripts/tap_currents.py $(GRADE_BUILD)/refresh/run --def $(ROUTED_DEF) --supply $(POWER_SUPPLY_V)
	python3 scripts/clock_trunk.py $(ROUTED_DEF) $(GRADE_BUILD)/refresh/run/parasitics/$(POWER_CORNER).spef \
		--supply $(POWER_SUPPLY_V) --corner $(POWER_CORNER) --clock clk=$(GRADE_PERIOD) --clock apb_pclk=20.0

# Power of the refresh, streaming and idle windows broken down by group and by unit, on a layout's routed
# netlist with the power runs of its sign-off configuration: the refresh window from the macro power
# check's run (MACRO_BUILD, the macros then counted at their accesses), the streaming and idle windows
# from runs of their own (make stream-window, with STREAM_FRAME=gained and idle). The idle window must
# show no pixel, refresh or register access; make power-breakdown-bad runs that check on the streaming
# window, where it must fail.
BREAKDOWN_BUILD ?= build/breakdown
BREAKDOWN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
BREAKDOWN_MACRO_BUILD ?= build/macro_power
BREAKDOWN_STREAM ?= build/stream
BREAKDOWN_IDLE ?= build/idle
breakdown = python3 scripts/power_breakdown.py --netlist $(BREAKDOWN_NETLIST)
.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	mkdir -p $(BREAKDOWN_BUILD)
	$(breakdown) --window refresh --instances $(BREAKDOWN_MACRO_BUILD)/run/power/instances.tsv \
		--activity $(BREAKDOWN_MACRO_BUILD)/run/activity/activity.tcl --macro-counted $(BREAKDOWN_MACRO_BUILD)/macro_power.txt \
		--json $(BREAKDOWN_BUILD)/refresh.json > $(BREAKDOWN_BUILD)/refresh.txt || (cat $(BREAKDOWN_BUILD)/refresh.txt; false)
	$(breakdown) --window stream --instances $(BREAKDOWN_STREAM)/run/power/instances.tsv \
		--activity $(BREAKDOWN_STREAM)/run/activity/activity.tcl \
		--json $(BREAKDOWN_BUILD)/stream.json > $(BREAKDOWN_BUILD)/stream.txt || (cat $(BREAKDOWN_BUILD)/stream.txt; false)
	$(breakdown) --window idle --idle --instances $(BREAKDOWN_IDLE)/run/power/instances.tsv \
		--activity $(BREAKDOWN_IDLE)/run/activity/activity.tcl \
		--json $(BREAKDOWN_BUILD)/idle.json > $(BREAKDOWN_BUILD)/idle.txt || (cat $(BREAKDOWN_BUILD)/idle.txt; false)
	head -n 11 $(BREAKDOWN_BUILD)/refresh.txt $(BREAKDOWN_BUILD)/stream.txt $(BREAKDOWN_BUILD)/idle.txt

# the breakdown's tables for a run record, and each clock gate's duty, from one or two breakdown folders
POWER_TABLES_FOLDERS ?= $(BREAKDOWN_BUILD)
POWER_TABLES_LABELS ?= layout
POWER_TABLES_REPORT ?= $(BREAKDOWN_BUILD)/tables.rst
POWER_GATES_REPORT ?= $(BREAKDOWN_BUILD)/gates.rpt
.PHONY: power-tables
power-tables:
	python3 scripts/power_tables.py $(POWER_TABLES_FOLDERS) --labels $(POWER_TABLES_LABELS) > $(POWER_TABLES_REPORT).new
	{ echo "# generated by make power-tables (scripts/power_tables.py) from $(POWER_TABLES_FOLDERS)"; \
		python3 scripts/power_tables.py $(POWER_TABLES_FOLDERS) --labels $(POWER_TABLES_LABELS) --gates; } > $(POWER_GATES_REPORT).new
	mv $(POWER_TABLES_REPORT).new $(POWER_TABLES_REPORT)
	mv $(POWER_GATES_REPORT).new $(POWER_GATES_REPORT)

power-breakdown-bad:
	mkdir -p $(BREAKDOWN_BUILD)
	! $(breakdown) --window stream --idle --instances $(BREAKDOWN_STREAM)/run/power/instances.tsv \
		--activity $(BREAKDOWN_STREAM)/run/activity/activity.tcl > $(BREAKDOWN_BUILD)/idle_bad.txt
	grep "^power_breakdown: the stream window is not idle: .*px_in_valid" $(BREAKDOWN_BUILD)/idle_bad.txt
	@echo "the streaming window, offered as an idle one, fails as expected"

# pin table of the integration notes from the routed DEF, and its refusal of spoiled DEFs
.PHONY: pin-table pin-table-bad
pin-table:
	python3 scripts/pin_table.py $(ROUTED_DEF) doc/integration_pins.rst

pin-table-bad:
	scripts/test_pin_table.sh $(ROUTED_DEF)

# the worst setup and hold path of each mode, from the sign-off run's timing reports
.PHONY: worst-paths
worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_DIR) runs/worst_paths.rpt

# Worst setup slack of each path class, and the slews of the data nets, at the slow corner of a routed
# layout, one timing session a mode. The inputs default to the release's layout and the parasitics of its
# sign-off run, whose worst slack of each mode must agree within 5 ps; path-classes-1v1 reads release 1.1's
# layout with the extraction that the ECO starts from, which has no slack figures to agree with. The
# session files are removed first, so that a run never reports the figures of another layout.
PATH_CLASSES_CORNER ?= slow_1p08V_125C
PATH_CLASSES_LAYOUT ?= $(patsubst $(CURDIR)/%,%,$(ROUTED_DEF))
PATH_CLASSES_SIGNOFF ?= $(SIGNOFF_DIR)
PATH_CLASSES_SPEF ?= $(PATH_CLASSES_SIGNOFF)/parasitics/$(PATH_CLASSES_CORNER).spef
PATH_CLASSES_DIR ?= build/path_classes
PATH_CLASSES_REPORT ?= $(PATH_CLASSES_DIR)/path_classes.rpt
PATH_CLASSES_NETS ?= $(PATH_CLASSES_DIR)/slow_data_nets.txt
PATH_CLASSES_MODES = func bist shift
# 1.0 ns is the maximum transition of release 1.2, 0.95 ns that less the margin of the ECO's second
# repair round, and 1.263 ns the next-to-last slew index of the cell tables
PATH_CLASSES_SLEW_LIMITS = 0.95 1.0 1.263
PATH_CLASSES_SESSIONS = $(foreach mode,$(PATH_CLASSES_MODES),$(PATH_CLASSES_DIR)/$(mode).tsv)
# an endpoint under this slack is marginal, and the worst path of a class under it is written in full
PATH_CLASSES_MARGIN = 0.15
PATH_CLASSES_GENERATOR ?= make path-classes
PATH_CLASSES_BESIDE ?=
path_classes_environment = PATH_CLASSES_LAYOUT=$(PATH_CLASSES_LAYOUT) PATH_CLASSES_SPEF=$(PATH_CLASSES_SPEF) \
	PATH_CLASSES_LIBERTY="$(call model_liberty,$(PATH_CLASSES_CORNER))" \
	PATH_CLASSES_LEFS="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(VIEWS_MACRO_LEFS)" \
	PATH_CLASSES_SLEW_LIMITS="$(PATH_CLASSES_SLEW_LIMITS)" PATH_CLASSES_CORNER=$(PATH_CLASSES_CORNER) \
	PATH_CLASSES_SIGNOFF="$(PATH_CLASSES_SIGNOFF)" PATH_CLASSES_MARGIN=$(PATH_CLASSES_MARGIN)
.PHONY: path-classes path-classes-bad
path-classes:
	mkdir -p $(PATH_CLASSES_DIR)
	rm -f $(PATH_CLASSES_SESSIONS)
	$(MAKE) --no-print-directory -j 3 $(PATH_CLASSES_SESSIONS)
	python3 scripts/path_classes.py $(PATH_CLASSES_SESSIONS) --modes $(PATH_CLASSES_MODES) \
		--corner $(PATH_CLASSES_CORNER) --layout $(PATH_CLASSES_LAYOUT) --spef $(PATH_CLASSES_SPEF) \
		--slew-limits $(PATH_CLASSES_SLEW_LIMITS) --signoff "$(PATH_CLASSES_SIGNOFF)" \
		--report $(PATH_CLASSES_REPORT) --nets $(PATH_CLASSES_NETS) --margin $(PATH_CLASSES_MARGIN) \
		--generator "$(PATH_CLASSES_GENERATOR)" $(if $(PATH_CLASSES_BESIDE),--beside $(PATH_CLASSES_BESIDE))

# With PATH_CLASSES_PERIOD set, the func and bist sessions read copies of their constraints with clk at that
# period. Shift mode keeps its own clocks, and the port delays stay as they are, because they are the
# neighbouring blocks' own budgets.
PATH_CLASSES_PERIOD ?=
PATH_CLASSES_PERIOD_MODES = func bist
ifneq ($(PATH_CLASSES_PERIOD),)
$(foreach mode,$(PATH_CLASSES_PERIOD_MODES),$(PATH_CLASSES_DIR)/$(mode).tsv): $(PATH_CLASSES_DIR)/%.tsv: \
	$(PATH_CLASSES_DIR)/sdc/%.sdc
endif

$(PATH_CLASSES_DIR)/sdc/%.sdc: constraints/%.sdc scripts/path_classes.py
	mkdir -p $(@D)
	sed -e 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $(PATH_CLASSES_PERIOD) /' $< > $@.new
	python3 scripts/path_classes.py --check-copy $< $@.new --clock clk --period $(PATH_CLASSES_PERIOD)
	mv $@.new $@

$(PATH_CLASSES_DIR)/%.tsv: constraints/%.sdc flow/path_classes.tcl
	mkdir -p $(@D)
	$(path_classes_environment) PATH_CLASSES_MODE=$* PATH_CLASSES_SDC=$(or $(filter %/sdc/$*.sdc,$^),$<) \
		PATH_CLASSES_OUT=$@ PATH_CLASSES_DETAILS=$(@D)/$*.paths \
		openroad -no_splash -threads 1 -exit flow/path_classes.tcl > $(@D)/$*.log 2>&1 \
		|| (grep "^FAIL\|^Error" $(@D)/$*.log || tail -5 $(@D)/$*.log; false)
	grep "^PASS\|^note" $(@D)/$*.log

# The 135 MHz grade: release 1.2's layout and sign-off's parasitics with clk at 7.407 ns. No sign-off run
# exists at that period, so the report shows the same sessions at 8.474 ns beside it, and those must agree
# with sign-off. The worst paths of the classes under the margin go to the grade's path report.
PATH_CLASSES_8474 = build/path_classes_8474
PATH_CLASSES_7407 = build/path_classes_7407
GRADE_BASE_LAYOUT = $(patsubst $(CURDIR)/%,%,$(SLEW_ECO_RESULTS))/6_final.def
GRADE_BASE_SIGNOFF = build/signoff/bauxite_ltm_slew_eco
.PHONY: path-classes-8474 path-classes-7407
path-classes-8474:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES_PERIOD=8.474 PATH_CLASSES_DIR=$(PATH_CLASSES_8474) \
		PATH_CLASSES_LAYOUT=$(GRADE_BASE_LAYOUT) PATH_CLASSES_SIGNOFF=$(GRADE_BASE_SIGNOFF) \
		PATH_CLASSES_GENERATOR="make path-classes-8474"

path-classes-7407: path-classes-8474
	$(MAKE) --no-print-directory path-classes PATH_CLASSES_PERIOD=7.407 PATH_CLASSES_DIR=$(PATH_CLASSES_7407) \
		PATH_CLASSES_LAYOUT=$(GRADE_BASE_LAYOUT) PATH_CLASSES_SIGNOFF=$(GRADE_BASE_SIGNOFF) \
		PATH_CLASSES_REPORT=runs/path_classes_7407.rpt PATH_CLASSES_GENERATOR="make path-classes-7407" \
		PATH_CLASSES_BESIDE="$(foreach mode,$(PATH_CLASSES_MODES),$(PATH_CLASSES_8474)/$(mode).tsv)"
	(echo "Generated by make path-classes-7407 from its func session; do not edit."; echo; \
		cat $(PATH_CLASSES_7407)/func.paths) > runs/grade_paths_7407.rpt

# The 135 MHz grade's own layout at each stage (tools/grade.mk): placed, with the placement estimate and
# ideal clocks; after the tree, with the placement estimate and the built tree; and routed, with sign-off's
# extraction, whose worst slack of each mode it must match.
.PHONY: grade-path-classes-placed grade-path-classes-tree grade-path-classes
grade-path-classes-placed:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES_PERIOD=$(GRADE_PERIOD_NS) PATH_CLASSES_DIR=$(GRADE)/path_classes_placed \
		PATH_CLASSES_LAYOUT=$(patsubst $(CURDIR)/%,%,$(GRADE_PLACE_RESULTS))/3_6_place_repair_timing.odb.def \
		PATH_CLASSES_SPEF=placement PATH_CLASSES_SIGNOFF= PATH_CLASSES_REPORT=$(GRADE_REPORTS)_path_classes_placed.rpt \
		PATH_CLASSES_GENERATOR="make $(GRADE_TARGET_PREFIX)-path-classes-placed"

grade-path-classes-tree:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES_PERIOD=$(GRADE_PERIOD_NS) PATH_CLASSES_DIR=$(GRADE)/path_classes_tree \
		PATH_CLASSES_LAYOUT=$(patsubst $(CURDIR)/%,%,$(GRADE_RESULTS))/4_cts.odb.def \
		PATH_CLASSES_SPEF=tree PATH_CLASSES_SIGNOFF= PATH_CLASSES_REPORT=$(GRADE_REPORTS)_path_classes_tree.rpt \
		PATH_CLASSES_GENERATOR="make $(GRADE_TARGET_PREFIX)-path-classes-tree"

# the grade's final layout with the parasitics of its sign-off run, whose worst slack of each mode it must
# match, into runs/grade_path_classes.rpt
grade-path-classes:
	$(MAKE) --no-print-directory path-classes PATH_CLASSES_PERIOD=$(GRADE_PERIOD_NS) PATH_CLASSES_DIR=$(GRADE)/path_classes \
		PATH_CLASSES_LAYOUT=$(patsubst $(CURDIR)/%,%,$(GRADE_FINAL))/6_final.def PATH_CLASSES_SIGNOFF=$(GRADE_SIGNOFF_DIR) \
		PATH_CLASSES_REPORT=$(GRADE_REPORTS)_path_classes.rpt PATH_CLASSES_GENERATOR="make $(GRADE_TARGET_PREFIX)-path-classes"

# The grade's [power] macro additions against the macros' power at 135 MHz: a power run of a copy of its
# configuration without them gives what the power step sees, and the macro power script the additions
# that bring the macros to their access counts; each must equal the configuration's within 0.01 mW.
GRADE_MACRO_BUILD = $(GRADE)/macro_power
.PHONY: grade-macro-power
grade-macro-power:
	rm -rf $(GRADE_MACRO_BUILD)
	mkdir -p $(GRADE_MACRO_BUILD)
	sed -e '/^macro_mw\./d' $(GRADE_CONFIG) > $(GRADE_MACRO_BUILD)/seen.toml
	test $$(grep -c '^macro_mw\.' $(GRADE_CONFIG)) -eq 2
	signoff run $(GRADE_MACRO_BUILD)/seen.toml --only power -j $(POWER_CORES) --out $(GRADE_MACRO_BUILD)/run \
		> $(GRADE_MACRO_BUILD)/run.log 2>&1 || (tail -20 $(GRADE_MACRO_BUILD)/run.log; false)
	tail -n 3 $(GRADE_MACRO_BUILD)/run.log
	python3 scripts/macro_power.py --def $(GRADE_FINAL)/6_final.def --design $(GRADE_DESIGN) --stream gained \
		--bench-log $(GRADE_MACRO_BUILD)/run/activity/run.log --seen $(GRADE_MACRO_BUILD)/run/power/instances.tsv \
		> $(GRADE_MACRO_BUILD)/macro_power.txt || (cat $(GRADE_MACRO_BUILD)/macro_power.txt; false)
	grep '^macro_mw\.' $(GRADE_MACRO_BUILD)/macro_power.txt
	awk 'NR == FNR { if ($$1 ~ /^macro_mw\./) value[$$1] = $$3; next } $$1 in value { found++; \
		if ($$3 - value[$$1] > 0.01 || value[$$1] - $$3 > 0.01) { print "FAIL: " $$1 " is " $$3 " in the configuration, " value[$$1] " measured"; bad++ } } \
		END { if (found != 2) { print "FAIL: " found + 0 " of 2 additions found"; exit 1 } if (bad) exit 1 }' \
		$(GRADE_MACRO_BUILD)/macro_power.txt $(GRADE_CONFIG)
	@echo "the configuration's macro additions match the macros' power at 135 MHz"

# The grade's goal on the core period must fail on a copy of its configuration that names the release's
# design description and func and bist constraints (clk at 8.474 ns), timed on the grade's layout.
GRADE_GOAL_BAD = $(GRADE)/goal_bad
.PHONY: grade-goal-bad
grade-goal-bad:
	rm -rf $(GRADE_GOAL_BAD)
	mkdir -p $(GRADE_GOAL_BAD)
	sed -e 's|^design = "$(GRADE)/design.json"$$|design = "$(COMMIT_ECO_DESIGN)"|' \
		-e 's|"$(GRADE)/sdc/func.sdc"|"constraints/func.sdc"|; s|"$(GRADE)/sdc/bist.sdc"|"constraints/bist.sdc"|' \
		$(GRADE_CONFIG) > $(GRADE_GOAL_BAD)/grade_8474.toml
	test $$(diff $(GRADE_CONFIG) $(GRADE_GOAL_BAD)/grade_8474.toml | grep -c '^>') -eq 3
	! signoff run $(GRADE_GOAL_BAD)/grade_8474.toml --only slack,goals -j $(POWER_CORES) --out $(GRADE_GOAL_BAD)/run \
		> $(GRADE_GOAL_BAD)/run.log 2>&1
	grep "fail period_ns: 8.474 (at most 7.407)" $(GRADE_GOAL_BAD)/run.log
	@echo "the goal on the core period fails at 8.474 ns as expected"

# The streaming and idle windows' power against the power plan's bounds, from the sign-off power runs of
# a layout's stream-window runs (STREAM_FRAME=gained and idle); copies of those runs' logs with release
# 2.0's figures must fail them.
STREAM_BOUND_MW = 29.0
IDLE_BOUND_MW = 8.0
POWER_BOUNDS_STREAM ?= $(GRADE)/stream
POWER_BOUNDS_IDLE ?= $(GRADE)/idle
power_bound = awk -v bound=$(2) -v name=$(3) '/^figures: .*power_mw=/ { sub(/.*power_mw=/, ""); sub(/ .*/, ""); \
		found = 1; power = $$0 + 0; printf "%s window: %.3f mW, bound %.1f mW: %s\n", name, power, bound, \
		(power <= bound ? "pass" : "FAIL"); if (power > bound) bad = 1 } \
		END { if (!found) { print "no power figure in " FILENAME; exit 2 } exit bad }' $(1)/run.log
.PHONY: power-bounds power-bounds-bad
power-bounds:
	$(call power_bound,$(POWER_BOUNDS_STREAM),$(STREAM_BOUND_MW),streaming)
	$(call power_bound,$(POWER_BOUNDS_IDLE),$(IDLE_BOUND_MW),idle)

power-bounds-bad:
	mkdir -p $(GRADE)/bounds_bad/stream $(GRADE)/bounds_bad/idle
	sed -e 's/power_mw=[0-9.]*/power_mw=33.538/' $(POWER_BOUNDS_STREAM)/run.log > $(GRADE)/bounds_bad/stream/run.log
	sed -e 's/power_mw=[0-9.]*/power_mw=10.453/' $(POWER_BOUNDS_IDLE)/run.log > $(GRADE)/bounds_bad/idle/run.log
	! $(call power_bound,$(GRADE)/bounds_bad/stream,$(STREAM_BOUND_MW),streaming) > $(GRADE)/bounds_bad/bounds.log
	! $(call power_bound,$(GRADE)/bounds_bad/idle,$(IDLE_BOUND_MW),idle) >> $(GRADE)/bounds_bad/bounds.log
	cat $(GRADE)/bounds_bad/bounds.log
	test $$(grep -c "^\(streaming\|idle\) window: .*: FAIL$$" $(GRADE)/bounds_bad/bounds.log) -eq 2
	@echo "the windows' runs with release 2.0's figures (33.538 and 10.453 mW) fail the bounds as expected"

# Release 2.1's goal on the refresh window's power must fail on release 2.0's layout: a copy of its
# configuration with release 2.0's design description, constraints, netlist and layout.
V21_GOAL_BAD = build/v21/goal_bad
.PHONY: v21-power-goal-bad
v21-power-goal-bad:
	rm -rf $(V21_GOAL_BAD)
	mkdir -p $(V21_GOAL_BAD)
	sed -e 's|build/v21/|build/grade/|g' -e 's|^variant = "eco_slew"$$|variant = "eco"|' signoff/bauxite_ltm_2v1.toml \
		> $(V21_GOAL_BAD)/on_2v0.toml
	grep -q '^variant = "eco"$$' $(V21_GOAL_BAD)/on_2v0.toml
	! grep -q 'build/v21/' $(V21_GOAL_BAD)/on_2v0.toml
	grep -q '^max = 65.5$$' $(V21_GOAL_BAD)/on_2v0.toml
	! signoff run $(V21_GOAL_BAD)/on_2v0.toml --only power,goals -j $(POWER_CORES) --out $(V21_GOAL_BAD)/run \
		> $(V21_GOAL_BAD)/run.log 2>&1
	grep "fail power_mw: " $(V21_GOAL_BAD)/run.log
	@echo "the goal on the refresh window's power fails on release 2.0's layout as expected"

# Each new clock gate of release 2.1 held open, and the RGB queue's slots written on bubbles too, each in
# a copy of its RTL of its own: the bench's runs on that RTL must fail on the gate's assertion, since an open
# gate alone changes no output.
V21_GATES_BAD = build/v21/gates_bad
V21_GATE_SPOILS = \
	ltm_bist.sv 's/assign run_enable = enable_sample | ~at_rest;/assign run_enable = 1'"'"'b1;/' "run gate still open" \
	ltm_bist_collar.sv 's/assign collar_enable = ~(lines_idle \& at_rest);/assign collar_enable = 1'"'"'b1;/' "gate still open three cycles" \
	ltm_bank_xbar.sv 's/assign clear_enable = clear_start | clear_active | clear_done;/assign clear_enable = 1'"'"'b1;/' "clear gate open outside" \
	ltm_bank_xbar.sv 's/assign return_enable = .*;/assign return_enable = 1'"'"'b1;/' "read return gate open" \
	ltm_pixel_path.sv 's/assign slot_enable\[k\] = stage_enable\[0\] \& luma_valid \& write_slot\[k\];/assign slot_enable[k] = stage_enable[0] \& write_slot[k];/' "RGB slot gates" \
	ltm_pixel_in.sv 's/assign input_load = px_in_valid \& px_in_ready;/assign input_load = px_in_ready;/' "input register loaded"
# the spoils of $(5) (file, sed script, assertion message) in folder $(1), each on a copy of the RTL in $(2)
# with design description $(3) and sign-off configuration $(4)
define bench_spoils
	rm -rf $(1)
	set -- $(5); spoil=0; while [ $$# -gt 0 ]; do \
		spoil=$$((spoil + 1)); folder=$(1)/$$spoil; mkdir -p $$folder; cp -r $(2) $$folder/rtl; \
		sed -i "$$2" $$folder/rtl/$$1; \
		test $$(diff $(2)/$$1 $$folder/rtl/$$1 | grep -c '^>') -eq 1 || { echo "spoil $$spoil changed no line"; exit 1; }; \
		sed -e "s|$(2)/|$$folder/rtl/|g" $(3) > $$folder/design.json; \
		sed -e "s|^design = .*|design = \"$$folder/design.json\"|" $(4) > $$folder/config.toml; \
		! signoff run $$folder/config.toml --only design,bench -j $(POWER_CORES) --out $$folder/run > $$folder/run.log 2>&1 || exit 1; \
		grep -l -m 1 "Assertion failed.*$$3" $$folder/run/bench/run.*.log > /dev/null \
			|| { echo "spoil $$spoil: no run failed on '$$3'"; exit 1; }; \
		echo "spoil $$spoil ($$1): the bench fails on '$$3'"; shift 3; done
endef
.PHONY: v21-gate-assertions-bad
v21-gate-assertions-bad: v21-rtl
	$(call bench_spoils,$(V21_GATES_BAD),$(V21_RTL),$(V21)/design.json,$(V21_CONFIG),$(V21_GATE_SPOILS))
	@echo "each spoiled gate enable fails the bench on the RTL as expected"

# Each BIST collar's placed cells against the centre of its read data registers, on the grade's layout;
# a copy with GRID5's fail bit moved to x = 3,000 um, and release 1.3's layout, which has no collar regions,
# must fail.
COLLAR_DEF ?= $(patsubst $(CURDIR)/%,%,$(GRADE_FINAL))/6_final.def
.PHONY: collar-distances collar-distances-bad
collar-distances:
	python3 scripts/collar_distances.py $(COLLAR_DEF)

collar-distances-bad:
	mkdir -p $(GRADE)/collar_bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		moved = re.subn(r"(- u_grid_bank\\\[5\\\]\.u_collar\.bist_fail\S* \S+\s+(?:\+ SOURCE \S+\s+)?\+ PLACED \( )\d+", r"\g<1>3000000", text); \
		assert moved[1] == 1; open(sys.argv[2], "w").write(moved[0])' $(COLLAR_DEF) $(GRADE)/collar_bad/moved.def
	! python3 scripts/collar_distances.py $(GRADE)/collar_bad/moved.def > $(GRADE)/collar_bad/moved.log
	grep "^over 300 um: collar_grid_bank_5 u_grid_bank.*bist_fail" $(GRADE)/collar_bad/moved.log
	! python3 scripts/collar_distances.py $(FINAL_RESULTS)/6_final.def > $(GRADE)/collar_bad/release.log
	grep "^FAIL: 0 collar groups" $(GRADE)/collar_bad/release.log
	@echo "the moved fail bit and the layout without collar regions fail as expected"

# release 1.2's layout with the extraction that release 1.3's ECO starts from
.PHONY: path-classes-1v1 path-classes-1v2
path-classes-1v2: $(COMMIT_ECO_PARASITICS)/report.json
	$(MAKE) --no-print-directory path-classes PATH_CLASSES_LAYOUT=$(GRADE_BASE_LAYOUT) PATH_CLASSES_SIGNOFF= \
		PATH_CLASSES_SPEF=$(patsubst $(CURDIR)/%,%,$(COMMIT_ECO_PARASITICS))/parasitics/$(PATH_CLASSES_CORNER).spef \
		PATH_CLASSES_DIR=build/path_classes_1v2

path-classes-1v1: $(SLEW_ECO_PARASITICS)/report.json
	$(MAKE) --no-print-directory path-classes PATH_CLASSES_LAYOUT=$(patsubst $(CURDIR)/%,%,$(SUPPLY_ECO_RESULTS))/6_final.def PATH_CLASSES_SIGNOFF= \
		PATH_CLASSES_SPEF=$(SLEW_ECO_PARASITICS)/parasitics/$(PATH_CLASSES_CORNER).spef PATH_CLASSES_DIR=build/path_classes_1v1

# a missing SPEF, a class pattern that matches nothing, an SDC line that the timer warns about, and
# spoiled copies of the sessions' files must each fail
path-classes-bad: $(PATH_CLASSES_SESSIONS)
	$(path_classes_environment) scripts/test_path_classes.sh $(PATH_CLASSES_DIR)/bad $(PATH_CLASSES_SESSIONS)

# map of the static drop on both rails from the sign-off run's IR analysis, committed as a picture
DROP_MAP ?= runs/drop_map.png
.PHONY: drop-map
drop-map:
	$(PYTHON_EXE) scripts/drop_map.py $(SIGNOFF_DIR)/ir $(ROUTED_DEF) $(DROP_MAP) --supply $(POWER_SUPPLY_V)
