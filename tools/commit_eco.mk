# Release 1.3: a functional ECO on release 1.2's layout, as the flow variant commit_eco. The RTL change
# of eco/commit_eco.patch is applied to a copy of the RTL in build/commit_eco, which is synthesized as the
# release's own netlist is. Release 1.2 is rebuilt by its own rules and must come out with the checksums
# of its release record before the ECO starts from it.
COMMIT_ECO_BUILD = $(CURDIR)/build/commit_eco
COMMIT_ECO_RTL = build/commit_eco/rtl
COMMIT_ECO_RTL_FILES = $(addprefix $(COMMIT_ECO_RTL)/,$(notdir $(RTL_FILES)))
COMMIT_ECO_DESIGN = build/commit_eco/design.json
COMMIT_ECO_SYNTH = $(COMMIT_ECO_BUILD)/synth
COMMIT_ECO_RESULTS = $(ROUTE_BUILD)/orfs/results/ihp-sg13g2/bauxite_ltm/commit_eco
COMMIT_ECO_LOGS = $(ROUTE_BUILD)/orfs/logs/ihp-sg13g2/bauxite_ltm/commit_eco
COMMIT_ECO_REPORTS = $(ROUTE_BUILD)/orfs/reports/ihp-sg13g2/bauxite_ltm/commit_eco
COMMIT_ECO_PARASITICS = $(COMMIT_ECO_BUILD)/start_parasitics
COMMIT_ECO_DIGESTS = $(COMMIT_ECO_BUILD)/digests
# the hold margin of release 1.2's repair rounds
COMMIT_ECO_HOLD_MARGIN = 0.06
DIGEST_INPUTS_commit_eco = eco/commit_eco.tcl eco/eco_procs.tcl constraints/slew.sdc
DIGEST_TEXT_commit_eco = $(COMMIT_ECO_HOLD_MARGIN)
DIGEST_INPUTS_commit_eco_synth = tools/synth.tcl constraints/flow.sdc $(RTL_FILES) eco/commit_eco.patch
DIGEST_TEXT_commit_eco_synth = LANES=$(LANES)

.PHONY: release-1.2-check release-1.3-check commit-eco commit-eco-rtl commit-eco-synth

release_1v2_check = (cd $(SLEW_ECO_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release_1v2.sha256)
release-1.2-check: $(SLEW_ECO_RESULTS)/6_final.gds
	$(release_1v2_check)

# release 1.3's DEF and netlist against the checksums of its release record
release-1.3-check: $(COMMIT_ECO_RESULTS)/6_final.gds
	cd $(COMMIT_ECO_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release_1v3.sha256

# the RTL with the patch applied, and a design description that names it
commit-eco-rtl: $(COMMIT_ECO_RTL_FILES) $(COMMIT_ECO_DESIGN)

$(COMMIT_ECO_RTL_FILES) &: $(RTL_FILES) eco/commit_eco.patch
	rm -rf $(COMMIT_ECO_RTL).new
	mkdir -p $(COMMIT_ECO_RTL).new
	cp $(RTL_FILES) $(COMMIT_ECO_RTL).new/
	patch --batch --forward --no-backup-if-mismatch -p2 -d $(COMMIT_ECO_RTL).new < eco/commit_eco.patch
	test $$(for file in $(RTL_FILES); do cmp -s $$file $(COMMIT_ECO_RTL).new/$$(basename $$file) || echo $$file; done | wc -l) -eq 1
	rm -rf $(COMMIT_ECO_RTL)
	mv $(COMMIT_ECO_RTL).new $(COMMIT_ECO_RTL)

$(COMMIT_ECO_DESIGN): design.json $(COMMIT_ECO_RTL_FILES)
	python3 -c 'import json, os, sys; design = json.load(open("design.json")); \
		design["files"] = [os.path.join(sys.argv[1], os.path.basename(name)) for name in design["files"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(COMMIT_ECO_RTL) $@

# synthesis of the patched copy, with the script and lane count of the release's netlist
commit-eco-synth: $(COMMIT_ECO_SYNTH)/bauxite_ltm.v

$(COMMIT_ECO_SYNTH)/bauxite_ltm.v: $(COMMIT_ECO_RTL_FILES) $(COMMIT_ECO_DIGESTS)/commit_eco_synth.sha256
	rm -rf $(@D).new
	mkdir -p $(@D).new
	taskset -c $(FLOW_CPUS) $(GATESYN) tools/synth.tcl $(@D).new constraints/flow.sdc $(LANES) $(COMMIT_ECO_RTL_FILES) \
		> $(@D).new/synth.log 2>&1 || (tail -20 $(@D).new/synth.log; false)
	rm -rf $(@D)
	mv $(@D).new $(@D)
	grep -E "FLOW-040|PROOF-001" $(@D)/synth.log
	cat $(@D)/unit_cells.txt

# sign-off's own extraction of release 1.2's layout, which the ECO's timing reads
$(COMMIT_ECO_PARASITICS)/report.json: $(SLEW_ECO_RESULTS)/6_final.gds
	$(release_1v2_check)
	signoff run signoff/bauxite_ltm_slew_eco.toml --only parasitics -D route=$(ROUTE_BUILD) --out $(COMMIT_ECO_PARASITICS) \
		> $(COMMIT_ECO_PARASITICS).log 2>&1 || (tail -20 $(COMMIT_ECO_PARASITICS).log; false)
	grep -q "$$(sha256sum < $(SLEW_ECO_RESULTS)/6_final.def | cut -c 1-64)" $@ \
		|| (echo "the extraction in $(COMMIT_ECO_PARASITICS) did not read $(SLEW_ECO_RESULTS)/6_final.def"; false)

# The ECO's script on release 1.2's database, then the flow's own extraction, reports, netlist and GDS
# merge on its result; the design description of the patched RTL comes with it, because the views'
# extraction and the sign-off run read it.
commit-eco: $(COMMIT_ECO_RESULTS)/6_final.gds $(COMMIT_ECO_DESIGN)

$(COMMIT_ECO_RESULTS)/6_final.gds: $(SLEW_ECO_RESULTS)/6_final.gds $(COMMIT_ECO_SYNTH)/bauxite_ltm.v \
		$(COMMIT_ECO_PARASITICS)/report.json $(COMMIT_ECO_DIGESTS)/commit_eco.sha256
	$(release_1v2_check)
	rm -rf $(COMMIT_ECO_RESULTS) $(COMMIT_ECO_LOGS) $(COMMIT_ECO_REPORTS)
	mkdir -p $(COMMIT_ECO_RESULTS) $(COMMIT_ECO_LOGS) $(COMMIT_ECO_REPORTS)
	cp $(SLEW_ECO_RESULTS)/5_route.sdc $(COMMIT_ECO_RESULTS)/5_route.sdc
	cp $(SLEW_ECO_RESULTS)/6_final.sdc $(COMMIT_ECO_RESULTS)/6_1_fill.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=commit_eco run RUN_SCRIPT=$(CURDIR)/eco/commit_eco.tcl ECO_SOURCE=$(SLEW_ECO_RESULTS) \
		ECO_NETLIST=$(COMMIT_ECO_SYNTH)/bauxite_ltm.v ECO_PROCS=$(CURDIR)/eco/eco_procs.tcl \
		ECO_SLEW_SDC=$(CURDIR)/constraints/slew.sdc ECO_PARASITICS=$(COMMIT_ECO_PARASITICS)/parasitics \
		ECO_HOLD_MARGIN=$(COMMIT_ECO_HOLD_MARGIN) RUN_LOG_NAME_STEM=6_0_commit_eco
	grep "FLW-09[67][0-9]" $(COMMIT_ECO_LOGS)/6_0_commit_eco.log
	test -f $(COMMIT_ECO_RESULTS)/6_1_fill.odb
	$(ROUTE_ORFS) FLOW_VARIANT=commit_eco do-6_final.sdc do-6_report
	$(ROUTE_ORFS) FLOW_VARIANT=commit_eco do-gds

# The ECO's final netlist against the patched RTL, as equivalence-final does for the release. Each check
# has a real folder of its own, because the checker refuses paths through links.
COMMIT_ECO_EQCHECK = $(realpath build)/commit_eco/eqcheck
commit_eco_equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
	python3 scripts/drop_ports.py $(COMMIT_ECO_RESULTS)/6_final.v $(1)/in/net.v scan_out && \
	$(GATESYN) ref --top bauxite_ltm $(addprefix --lib ,$(SLOW_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
		--findings $(1)/in/ref.found -o $(1)/in/ref.v $(2) && \
	cp -r $(3) $(1)/in/stages && \
	sed -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' \
		-e 's|^threads: .*|threads: $(FINAL_EQCHECK_THREADS)|' tools/eqcheck.yaml > $(1)/job.yaml && \
	cd $(1) && taskset -c $(FLOW_CPUS) $(EQCHECK) --config job.yaml

.PHONY: equivalence-commit-eco equivalence-commit-eco-bad
equivalence-commit-eco: $(COMMIT_ECO_RESULTS)/6_final.gds $(COMMIT_ECO_RTL_FILES) $(COMMIT_ECO_SYNTH)/bauxite_ltm.v
	$(call commit_eco_equivalence,$(COMMIT_ECO_EQCHECK),$(COMMIT_ECO_RTL_FILES),$(COMMIT_ECO_SYNTH)/stages)

# Against the released RTL the same netlist must not pass. The two differ only after a COMMIT that waits
# when the grid clear ends, more than 1,020 cycles from reset, which the checker's search does not reach
# in its budget: it ends without an answer (exit 2, about 21 minutes on 2 threads), not with a trace. Its
# diagnosis must still name the register that the patch changes as the one point that differs, and cells
# of the copied cone as the suspects.
equivalence-commit-eco-bad: $(COMMIT_ECO_RESULTS)/6_final.gds
	! ($(call commit_eco_equivalence,$(COMMIT_ECO_EQCHECK)_bad,$(RTL_FILES),$(FLOW_BUILD)/synth/stages)) \
		> $(COMMIT_ECO_EQCHECK)_bad.log 2>&1
	grep "Verdict" $(COMMIT_ECO_EQCHECK)_bad/eqcheck.log
	point=$$(sed -n 's/.*points that differ, with registers paired by name or behaviour (1): \(_[0-9]*_\)\[0\]:data$$/\1/p' \
		$(COMMIT_ECO_EQCHECK)_bad/eqcheck.log) && test -n "$$point" \
		&& grep -A 12 "^  ) $$point ($$" $(COMMIT_ECO_EQCHECK)_bad/in/ref.v | grep -q "\.Q(\\\\u_pixel_in\.px_in_ready )" \
		|| (echo "the checker does not name px_in_ready alone as the point that differs"; false)
	grep -m 3 "suspect: commit_eco_cell_" $(COMMIT_ECO_EQCHECK)_bad/eqcheck.log
	@echo "the released RTL does not pass against the ECO's netlist, and the checker points at px_in_ready"

# release 1.3's layout routed afresh, as route-overflow-1v2 does release 1.2's
.PHONY: route-overflow
route-overflow: $(COMMIT_ECO_RESULTS)/6_final.gds
	$(call route_overflow,commit_eco,$(COMMIT_ECO_RESULTS))
