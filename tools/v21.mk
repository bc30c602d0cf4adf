# Release 2.1, the 135 MHz grade with the power plan's changes (specification: Bauxite-LTM 135 MHz grade
# power plan): release 1.3's patched RTL with the patches of V21_PATCHES in order, laid out from synthesis
# by the grade's rules in build/v21, with release 2.0's tree settings. Release 2.0 keeps build/grade.
V21 = build/v21
V21_RTL = $(V21)/rtl
V21_RTL_FILES = $(addprefix $(V21_RTL)/,$(notdir $(RTL_FILES)))
V21_SOURCE_DESIGN = $(V21)/source_design.json
V21_CONFIG = signoff/bauxite_ltm_2v1.toml
V21_PATCHES = eco/2v1_bist_gates.patch eco/2v1_clear_gate.patch eco/2v1_rgb_buffer.patch \
	eco/2v1_read_return_gate.patch eco/2v1_input_gate.patch
# the patches whose every register keeps its value, proven equal to release 1.3's RTL
V21_EXACT_PATCHES = eco/2v1_bist_gates.patch eco/2v1_clear_gate.patch
V21_CPUS ?= 0-7
CTS_ARGS_2V1 = $(CTS_ARGS_ROUTE)
# the power plan's tree settings (L1), which the comparison in build/v21_l1 did not keep: with them the
# idle window drew 0.20 mW more, and the refresh and streaming windows 0.19 and 0.14 mW less
CTS_ARGS_L1 = $(CTS_ARGS_ROUTE) -sink_clustering_buffer sg13g2_buf_4 -load_ratio 1.0
# only setup paths into a register's data pin ask the tree hook for a capture offset: the layout constraints
# time the scan ports and the reset release against the core clock, and in release 2.1's first tree
# the reset's buffer chain from scan_mode asked for offsets on 995 registers (1,570 buffers)

# each patch in order on a copy of release 1.3's RTL; each must apply and change its files
v21_patch = rm -rf $(2).new && mkdir -p $(2).new && cp $(COMMIT_ECO_RTL_FILES) $(2).new/ && \
	for patch in $(1); do patch --batch --forward --no-backup-if-mismatch -p2 -d $(2).new < $$patch || exit 1; done && \
	rm -rf $(2) && mv $(2).new $(2)

.PHONY: v21-rtl
v21-rtl: $(V21_RTL_FILES) $(V21_SOURCE_DESIGN)
$(V21_RTL_FILES) &: $(COMMIT_ECO_RTL_FILES) $(V21_PATCHES)
	$(call v21_patch,$(V21_PATCHES),$(V21_RTL))

$(V21_SOURCE_DESIGN): $(COMMIT_ECO_DESIGN) $(V21_RTL_FILES)
	python3 -c 'import json, os, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [os.path.join(sys.argv[2], os.path.basename(name)) for name in design["files"]]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $(COMMIT_ECO_DESIGN) $(V21_RTL) $@

# any grade target on release 2.1: grade-design, grade-sdc, grade-synth, grade-place, grade-clock-tree,
# grade-global-route, grade-route, grade-eco, grade-tree-check, grade-views(-commit), grade-own-checks,
# grade-netlist-checks, grade-equivalence, grade-route-overflow, grade-path-classes(-placed, -tree),
# grade-macro-power, grade-goal-bad, grade-idle-window, grade-power-breakdown, collar-distances(-bad)
V21_TARGETS ?= grade-slew
v21_make = $(MAKE) --no-print-directory GRADE=$(V21) GRADE_ABS=$(CURDIR)/$(V21) GRADE_RTL_FILES="$(V21_RTL_FILES)" \
	GRADE_SOURCE_DESIGN=$(V21_SOURCE_DESIGN) GRADE_CONFIG=$(V21_CONFIG) GRADE_SIGNOFF_DIR=build/signoff/bauxite_ltm_2v1 \
	GRADE_REPORTS=runs/2v1 GRADE_TARGET_PREFIX=v21 GRADE_VIEWS=views/2v1 GRADE_CPUS=$(V21_CPUS) \
	GRADE_FINAL=$(CURDIR)/$(V21)/route/orfs/results/ihp-sg13g2/bauxite_ltm/eco_slew \
	CTS_ARGS_ROUTE="$(CTS_ARGS_2V1)" GRADE_OFFSET_PINS=D GRADE_OFFSET_STRICT=1 \
	DIGEST_TEXT_grade_cts="$(CTS_ARGS_2V1) GRADE_OFFSET_PINS=D GRADE_OFFSET_STRICT=1"
.PHONY: v21
v21: v21-rtl
	$(v21_make) $(V21_TARGETS)

# The patches whose every register keeps its value: release 1.3's RTL with them alone, synthesized with the
# release's script at the grade's period, against release 1.3's patched RTL.
V21_EXACT = $(realpath build)/v21_exact
.PHONY: v21-exact-equivalence
v21-exact-equivalence: $(COMMIT_ECO_RTL_FILES) $(V21_EXACT_PATCHES) build/grade/sdc/flow.sdc
	mkdir -p $(V21_EXACT)
	$(call v21_patch,$(V21_EXACT_PATCHES),$(V21_EXACT)/rtl)
	rm -rf $(V21_EXACT)/synth $(V21_EXACT)/eqcheck
	mkdir -p $(V21_EXACT)/synth $(V21_EXACT)/eqcheck/in
	taskset -c $(V21_CPUS) $(GATESYN) tools/synth.tcl $(V21_EXACT)/synth build/grade/sdc/flow.sdc $(LANES) \
		$(addprefix $(V21_EXACT)/rtl/,$(notdir $(RTL_FILES))) > $(V21_EXACT)/synth/synth.log 2>&1 \
		|| (tail -20 $(V21_EXACT)/synth/synth.log; false)
	python3 scripts/drop_ports.py $(V21_EXACT)/synth/bauxite_ltm.v $(V21_EXACT)/eqcheck/in/net.v scan_out
	$(GATESYN) ref --top bauxite_ltm $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
		--findings $(V21_EXACT)/eqcheck/in/ref.found -o $(V21_EXACT)/eqcheck/in/ref.v $(COMMIT_ECO_RTL_FILES)
	cp -r $(V21_EXACT)/synth/stages $(V21_EXACT)/eqcheck/in/stages
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' \
		-e 's|^threads: .*|threads: $(FINAL_EQCHECK_THREADS)|' tools/eqcheck.yaml > $(V21_EXACT)/eqcheck/job.yaml
	cd $(V21_EXACT)/eqcheck && taskset -c $(V21_CPUS) $(EQCHECK) --config job.yaml

# The same proof must fail on a copy whose collar gate ignores the collar's select bit, and on one whose
# clear gate ignores clear_start, or it proves nothing about the gates' enables. Both spoils show within a
# few cycles of a BIST start or a reset; one that shows only after a whole clear or a March run
# (bist_clear, clear_done) was still undecided after five minutes.
v21_spoiled_proof = mkdir -p $(1) && \
	$(call v21_patch,$(V21_EXACT_PATCHES),$(1)/rtl) && \
	sed -i $(2) $(1)/rtl/$(3) && ! cmp -s $(1)/rtl/$(3) $(V21_EXACT)/rtl/$(3) && \
	rm -rf $(1)/synth $(1)/eqcheck && mkdir -p $(1)/synth $(1)/eqcheck/in && \
	(taskset -c $(V21_CPUS) $(GATESYN) tools/synth.tcl $(1)/synth build/grade/sdc/flow.sdc $(LANES) \
		$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES))) > $(1)/synth/synth.log 2>&1 || (tail -20 $(1)/synth/synth.log; false)) && \
	python3 scripts/drop_ports.py $(1)/synth/bauxite_ltm.v $(1)/eqcheck/in/net.v scan_out && \
	$(GATESYN) ref --top bauxite_ltm $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
		--findings $(1)/eqcheck/in/ref.found -o $(1)/eqcheck/in/ref.v $(COMMIT_ECO_RTL_FILES) && \
	cp -r $(1)/synth/stages $(1)/eqcheck/in/stages && \
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' \
		-e 's|^threads: .*|threads: $(FINAL_EQCHECK_THREADS)|' tools/eqcheck.yaml > $(1)/eqcheck/job.yaml && \
	! (cd $(1)/eqcheck && taskset -c $(V21_CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1) && \
	grep "Verdict\|Found difference" $(1)/eqcheck/eqcheck.log && grep -q "Verdict: NOT-EQUIVALENT" $(1)/eqcheck/eqcheck.log
.PHONY: v21-exact-equivalence-bad
v21-exact-equivalence-bad: $(COMMIT_ECO_RTL_FILES) $(V21_EXACT_PATCHES) build/grade/sdc/flow.sdc v21-exact-equivalence
	$(call v21_spoiled_proof,$(V21_EXACT)_bad_collar,'s/assign lines_idle = !bist_sel \&\& /assign lines_idle = /',ltm_bist_collar.sv)
	$(call v21_spoiled_proof,$(V21_EXACT)_bad_clear,'s/assign clear_enable = clear_start | clear_active | clear_done;/assign clear_enable = clear_active | clear_done;/',ltm_bank_xbar.sv)
	@echo "the spoiled gate enables fail the proof as expected"

# release 2.1 with the power plan's tree settings (L1), in a folder and configuration of its own, for the
# comparison that decided against L1
V21_L1 = build/v21_l1
$(V21_L1)/config.toml: $(V21_CONFIG)
	mkdir -p $(@D)
	sed -e 's|build/v21/|$(V21_L1)/|g' $< > $@
	! grep -q 'build/v21/' $@
.PHONY: v21-l1
v21-l1: $(V21_L1)/config.toml
	$(MAKE) --no-print-directory v21 V21=$(V21_L1) V21_CONFIG=$(V21_L1)/config.toml CTS_ARGS_2V1="$(CTS_ARGS_L1)" \
		V21_TARGETS="$(V21_TARGETS)"

# the frame time-out bench of finding G1 on release 2.1's RTL, whose input register changed (R5)
.PHONY: v21-frame-timeout
v21-frame-timeout: v21-rtl
	$(MAKE) --no-print-directory frame-timeout frame-timeout-bad FRAME_TIMEOUT_RTL="$(V21_RTL_FILES)" \
		FRAME_TIMEOUT_BUILD=$(V21)/frame_timeout

# release 2.1's DEF and netlist against the checksums of its release record
.PHONY: release-2.1-check
release-2.1-check:
	$(MAKE) --no-print-directory v21 V21_TARGETS=grade-slew
	cd $(V21)/route/orfs/results/ihp-sg13g2/bauxite_ltm/eco_slew && sha256sum --check --strict $(CURDIR)/eco/release_2v1.sha256

# Three placement trials against the two Metal3 edges of the fresh global route in the strap column at
# x = 1,353.6 to 1,360.8 um above GRID5: the repeaters at both ends of eight long nets across it moved
# 30 um north, the column's cells pushed 10 um sideways, and both together.
V21_TRIAL_REPEATERS = rebuffer12738 rebuffer12725 rebuffer5725 rebuffer5045 rebuffer2190 rebuffer3517 \
	rebuffer2888 rebuffer3131 rebuffer5702 rebuffer12724 rebuffer5726 rebuffer14786 rebuffer2189 \
	rebuffer3516 rebuffer2884 rebuffer3130
V21_TRIAL_NORTH = $(addsuffix :30,$(V21_TRIAL_REPEATERS))
V21_TRIAL_COLUMN = 1352 1362 203 300 10
.PHONY: v21-route-trials
v21-route-trials:
	$(MAKE) --no-print-directory v21 V21_TARGETS=grade-route-trial TRIAL_NAME=trial_north TRIAL_MOVES="$(V21_TRIAL_NORTH)"
	$(MAKE) --no-print-directory v21 V21_TARGETS=grade-route-trial TRIAL_NAME=trial_column TRIAL_COLUMN="$(V21_TRIAL_COLUMN)"
	$(MAKE) --no-print-directory v21 V21_TARGETS=grade-route-trial TRIAL_NAME=trial_both TRIAL_MOVES="$(V21_TRIAL_NORTH)" \
		TRIAL_COLUMN="$(V21_TRIAL_COLUMN)"
