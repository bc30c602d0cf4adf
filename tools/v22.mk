# Release 2.2, release 2.1 repaired: release 1.3's RTL with release 2.1's patches and those of
# V22_PATCHES_OWN, the func and bist constraints with bist_en timed, and the trunk rule on every clock's
# trunk, laid out from synthesis by the grade's rules in build/v22. Release 2.1 keeps build/v21.
V22 = build/v22
V22_RTL = $(V22)/rtl
V22_RTL_FILES = $(addprefix $(V22_RTL)/,$(notdir $(RTL_FILES)))
V22_SOURCE_DESIGN = $(V22)/source_design.json
V22_CONFIG = signoff/bauxite_ltm_2v2.toml
V22_PATCHES_OWN = eco/2v2_bist_status.patch eco/2v2_bist_mode.patch
V22_PATCHES = $(V21_PATCHES) $(V22_PATCHES_OWN)
V22_CPUS ?= 0-7
V22_CTS_INPUTS = $(DIGEST_INPUTS_grade_cts) flow/v22_cts.tcl flow/clock_trunks.tcl

.PHONY: v22-rtl
v22-rtl: $(V22_RTL_FILES) $(V22_SOURCE_DESIGN)
$(V22_RTL_FILES) &: $(COMMIT_ECO_RTL_FILES) $(V22_PATCHES)
	$(call v21_patch,$(V22_PATCHES),$(V22_RTL))

$(V22_SOURCE_DESIGN): $(COMMIT_ECO_DESIGN) $(V22_RTL_FILES)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [os.path.join(sys.argv[2], os.path.basename(name)) for name in design["files"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $(COMMIT_ECO_DESIGN) $(V22_RTL) $@

# the func and bist constraints: the grade's copy with clk at its period, then the release's patch
$(V22)/sdc/func.sdc $(V22)/sdc/bist.sdc: $(V22)/sdc/%.sdc: constraints/%.sdc scripts/path_classes.py eco/2v2_%_sdc.patch
	mkdir -p $(@D)
	sed -e 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $(GRADE_PERIOD_NS) /' $< > $@.new
	python3 scripts/path_classes.py --check-copy $< $@.new --clock clk --period $(GRADE_PERIOD_NS)
	patch --batch --forward --no-backup-if-mismatch $@.new < eco/2v2_$*_sdc.patch
	mv $@.new $@

# any grade target on release 2.2, as V22_TARGETS (the list of tools/v21.mk)
V22_TARGETS ?= grade-slew
v22_make = $(MAKE) --no-print-directory GRADE=$(V22) GRADE_ABS=$(CURDIR)/$(V22) GRADE_RTL_FILES="$(V22_RTL_FILES)" \
	GRADE_SOURCE_DESIGN=$(V22_SOURCE_DESIGN) GRADE_CONFIG=$(V22_CONFIG) GRADE_SIGNOFF_DIR=build/signoff/bauxite_ltm_2v2 \
	GRADE_REPORTS=runs/2v2 GRADE_TARGET_PREFIX=v22 GRADE_VIEWS=views/2v2 GRADE_CPUS=$(V22_CPUS) \
	GRADE_FINAL=$(CURDIR)/$(V22)/route/orfs/results/ihp-sg13g2/bauxite_ltm/eco_slew \
	CTS_ARGS_ROUTE="$(CTS_ARGS_2V1)" GRADE_OFFSET_PINS=D GRADE_OFFSET_STRICT=1 \
	GRADE_ORFS_EXTRA="POST_CTS_TCL=$(CURDIR)/flow/v22_cts.tcl" DIGEST_INPUTS_grade_cts="$(V22_CTS_INPUTS)" \
	DIGEST_TEXT_grade_cts="$(CTS_ARGS_2V1) GRADE_OFFSET_PINS=D GRADE_OFFSET_STRICT=1" \
	CLOCK_TRUNK_CLOCKS="clk=$(GRADE_PERIOD_NS) apb_pclk=20.0"
.PHONY: v22
v22: v22-rtl
	$(v22_make) $(V22_TARGETS)

# the frame time-out bench and the weight table's reset bench on release 2.2's RTL
.PHONY: v22-frame-timeout v22-weight-reset
v22-frame-timeout: v22-rtl
	$(MAKE) --no-print-directory frame-timeout frame-timeout-bad FRAME_TIMEOUT_RTL="$(V22_RTL_FILES)" \
		FRAME_TIMEOUT_BUILD=$(V22)/frame_timeout
v22-weight-reset: v22-rtl
	$(MAKE) --no-print-directory weight-reset weight-reset-bad WEIGHT_RESET_RTL="$(V22_RTL_FILES)" \
		WEIGHT_RESET_BUILD=$(V22)/weight_reset

# Each clock gate of release 2.1 held open, and A_BIST_EN four cycles behind the bist_en register, each in
# a copy of release 2.2's RTL, must fail the bench on its assertion. Three cycles behind still pass, so the
# first access after an A_BIST_EN change comes three edges later than the macros need.
V22_SPOILS = $(V21_GATE_SPOILS) \
	ltm_bist_collar.sv 's/assign macro_bist_en = bist_mode;/logic [3:0] late_mode; always_ff @(posedge clk) late_mode <= {late_mode, bist_mode}; assign macro_bist_en = late_mode[3];/' "an access next to an A_BIST_EN change"
.PHONY: v22-gate-assertions-bad
v22-gate-assertions-bad: v22-rtl
	$(call bench_spoils,$(V22)/gates_bad,$(V22_RTL),$(V22)/design.json,$(V22_CONFIG),$(V22_SPOILS))
	@echo "each spoiled gate enable and the late A_BIST_EN fail the bench on the RTL as expected"

# Release 2.1's layout, whose apb_pclk trunk has no rule, must fail the trunk check, on sign-off's extraction
# of that layout at the power corner.
V22_TRUNK_BAD = $(V22)/trunk_bad
V21_FINAL = $(V21)/route/orfs/results/ihp-sg13g2/bauxite_ltm/eco_slew
.PHONY: v22-trunk-bad
v22-trunk-bad:
	$(MAKE) --no-print-directory v21 V21_TARGETS=grade-slew
	mkdir -p $(V22_TRUNK_BAD)
	signoff run $(V21_CONFIG) --only parasitics --out $(V22_TRUNK_BAD)/parasitics > $(V22_TRUNK_BAD)/parasitics.log 2>&1 \
		|| (tail -20 $(V22_TRUNK_BAD)/parasitics.log; false)
	grep -q "$$(sha256sum < $(V21_FINAL)/6_final.def | cut -c 1-64)" $(V22_TRUNK_BAD)/parasitics/report.json
	! $(MAKE) --no-print-directory clock-trunk ROUTED_DEF=$(V21_FINAL)/6_final.def SIGNOFF_CONFIG=$(V21_CONFIG) \
		SIGNOFF_DIR=$(V22_TRUNK_BAD)/parasitics CLOCK_TRUNK_PERIOD=$(GRADE_PERIOD_NS) > $(V22_TRUNK_BAD)/trunk.log 2>&1
	cat $(V22_TRUNK_BAD)/trunk.log
	grep -qx "apb_pclk: trunk net without the rule clock_trunk (rule None)  NO RULE" $(V22_TRUNK_BAD)/trunk.log
	grep -q "^FAIL: 1 of 4 trunk nets without the rule clock_trunk, 0 over the limit" $(V22_TRUNK_BAD)/trunk.log
	@echo "release 2.1's layout fails the trunk check on apb_pclk's trunk as expected"

# release 2.1's committed models, with no arc on bist_en, must fail the port arc check
.PHONY: v22-port-arcs-bad
v22-port-arcs-bad:
	mkdir -p $(V22)/port_arcs_bad
	! python3 scripts/check_port_arcs.py $(foreach mode,func bist,$(foreach corner,$(VIEWS_CORNERS),views/2v1/bauxite_ltm_$(mode)_$(corner).lib)) \
		> $(V22)/port_arcs_bad/models.log
	cat $(V22)/port_arcs_bad/models.log
	test $$(grep -c "^FAIL: .*: input bist_en has no setup_rising or hold_rising arc to a clock$$" $(V22)/port_arcs_bad/models.log) -eq 6
	@echo "release 2.1's models fail the port arc check on bist_en as expected"

# release 2.2's DEF and netlist against the checksums of its release record
.PHONY: release-2.2-check
release-2.2-check:
	$(MAKE) --no-print-directory v22 V22_TARGETS=grade-slew
	cd $(V22)/route/orfs/results/ihp-sg13g2/bauxite_ltm/eco_slew && sha256sum --check --strict $(CURDIR)/eco/release_2v2.sha256
