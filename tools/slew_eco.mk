# Release 1.2: a physical ECO on release 1.1's layout, as the flow variant slew_eco. Releases 1.0 and 1.1
# are rebuilt by their own rules, and release 1.1's database must come out with the checksums of its
# release record before the ECO starts from it.
SLEW_ECO_RESULTS = $(ROUTE_BUILD)/orfs/results/ihp-sg13g2/bauxite_ltm/slew_eco
SLEW_ECO_LOGS = $(ROUTE_BUILD)/orfs/logs/ihp-sg13g2/bauxite_ltm/slew_eco
SLEW_ECO_REPORTS = $(ROUTE_BUILD)/orfs/reports/ihp-sg13g2/bauxite_ltm/slew_eco
SLEW_ECO_PARASITICS = $(ROUTE_BUILD)/slew_eco_start_parasitics
# The hold margin stands 10 ps above release 1.1's worst hold slack of 0.051 ns, since the timer of the
# ECO's rounds and sign-off's differ by a few ps, and a first trial at 0.05 ns came out at 0.0505 ns. The
# slew margins are the percent of the maximum transition that each repair round keeps in hand; the
# second round's new nets have no extraction before sign-off's.
SLEW_ECO_HOLD_MARGIN = 0.06
SLEW_ECO_SLEW_MARGINS = 2 5
DIGEST_INPUTS_slew_eco = eco/slew_eco_move.tcl eco/slew_eco_repair.tcl eco/eco_procs.tcl constraints/slew.sdc
DIGEST_TEXT_slew_eco = $(ECO_SETUP_MARGIN) $(SLEW_ECO_HOLD_MARGIN) $(SLEW_ECO_SLEW_MARGINS)

.PHONY: release-1.1-check slew-eco
release-1.1-check: $(SUPPLY_ECO_RESULTS)/6_final.gds
	cd $(SUPPLY_ECO_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release_1v1.sha256

slew-eco: $(SLEW_ECO_RESULTS)/6_final.gds

# sign-off's own extraction of release 1.1's layout, which the ECO's repairs read
$(SLEW_ECO_PARASITICS)/report.json: $(SUPPLY_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory release-1.1-check
	signoff run signoff/bauxite_ltm_supply_eco.toml --only parasitics -D route=$(ROUTE_BUILD) --out $(SLEW_ECO_PARASITICS) \
		> $(SLEW_ECO_PARASITICS).log 2>&1 || (tail -20 $(SLEW_ECO_PARASITICS).log; false)
	grep -q "$$(sha256sum < $(SUPPLY_ECO_RESULTS)/6_final.def | cut -c 1-64)" $@ \
		|| (echo "the extraction in $(SLEW_ECO_PARASITICS) did not read $(SUPPLY_ECO_RESULTS)/6_final.def"; false)

# The ECO's steps, each reading sign-off's own extraction of the layout before it, then the flow's own
# extraction, reports, netlist and GDS merge on its database. The first step moves the compare stages;
# two repair rounds then bound the slews and repair setup and hold, the second on the extraction of the
# first, whose new nets had none.
SLEW_ECO_RUN = $(ROUTE_ORFS) FLOW_VARIANT=slew_eco run ECO_SOURCE=$(SUPPLY_ECO_RESULTS) \
	ECO_PROCS=$(CURDIR)/eco/eco_procs.tcl ECO_SLEW_SDC=$(CURDIR)/constraints/slew.sdc \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLEW_ECO_HOLD_MARGIN)

# sign-off's extraction of one of the ECO's intermediate layouts, checked to have read it
slew_eco_extract = signoff run signoff/bauxite_ltm_slew_eco.toml --only parasitics -D route=$(ROUTE_BUILD) -D stage=$(1) \
	--out $(ROUTE_BUILD)/slew_eco_$(1)_parasitics > $(ROUTE_BUILD)/slew_eco_$(1)_parasitics.log 2>&1 \
	|| (tail -20 $(ROUTE_BUILD)/slew_eco_$(1)_parasitics.log; false); \
	grep -q "$$(sha256sum < $(SLEW_ECO_RESULTS)/$(1).def | cut -c 1-64)" $(ROUTE_BUILD)/slew_eco_$(1)_parasitics/report.json \
	|| (echo "the extraction did not read $(SLEW_ECO_RESULTS)/$(1).def"; false)

$(SLEW_ECO_RESULTS)/6_final.gds: $(SUPPLY_ECO_RESULTS)/6_final.gds $(SLEW_ECO_PARASITICS)/report.json \
		$(ROUTE_DIGESTS)/slew_eco.sha256
	$(MAKE) --no-print-directory release-1.1-check
	rm -rf $(SLEW_ECO_RESULTS) $(SLEW_ECO_LOGS) $(SLEW_ECO_REPORTS) $(ROUTE_BUILD)/slew_eco_6_0_*_parasitics
	mkdir -p $(SLEW_ECO_RESULTS) $(SLEW_ECO_LOGS) $(SLEW_ECO_REPORTS)
	cp $(SUPPLY_ECO_RESULTS)/5_route.sdc $(SLEW_ECO_RESULTS)/5_route.sdc
	cp $(SUPPLY_ECO_RESULTS)/6_final.sdc $(SLEW_ECO_RESULTS)/6_1_fill.sdc
	$(SLEW_ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/slew_eco_move.tcl ECO_PARASITICS=$(SLEW_ECO_PARASITICS)/parasitics \
		RUN_LOG_NAME_STEM=6_0_slew_eco_move
	grep "FLW-098[0-9]" $(SLEW_ECO_LOGS)/6_0_slew_eco_move.log | grep -v FLW-0983
	$(call slew_eco_extract,6_0_move)
	$(SLEW_ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/slew_eco_repair.tcl ECO_INPUT=6_0_move ECO_OUTPUT=6_0_repair \
		ECO_SLEW_MARGIN=$(word 1,$(SLEW_ECO_SLEW_MARGINS)) \
		ECO_PARASITICS=$(ROUTE_BUILD)/slew_eco_6_0_move_parasitics/parasitics RUN_LOG_NAME_STEM=6_0_slew_eco_repair1
	grep "FLW-098[6-9]" $(SLEW_ECO_LOGS)/6_0_slew_eco_repair1.log
	$(call slew_eco_extract,6_0_repair)
	$(SLEW_ECO_RUN) RUN_SCRIPT=$(CURDIR)/eco/slew_eco_repair.tcl ECO_INPUT=6_0_repair ECO_OUTPUT=6_1_fill \
		ECO_SLEW_MARGIN=$(word 2,$(SLEW_ECO_SLEW_MARGINS)) \
		ECO_PARASITICS=$(ROUTE_BUILD)/slew_eco_6_0_repair_parasitics/parasitics RUN_LOG_NAME_STEM=6_0_slew_eco_repair2
	grep "FLW-098[6-9]" $(SLEW_ECO_LOGS)/6_0_slew_eco_repair2.log
	test -f $(SLEW_ECO_RESULTS)/6_1_fill.odb
	$(ROUTE_ORFS) FLOW_VARIANT=slew_eco do-6_final.sdc do-6_report
	$(ROUTE_ORFS) FLOW_VARIANT=slew_eco do-gds

# A fresh global route of a finished layout (flow/route_overflow.tcl), for the overflow that an
# incremental route may hide, in the variant's logs; the layouts of releases 1.1 to 1.3.
route_overflow = $(ROUTE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/route_overflow.tcl \
	OVERFLOW_LAYOUT=$(2)/6_final.odb OVERFLOW_REPORT=$(ROUTE_BUILD)/route_overflow_$(1).rpt \
	RUN_LOG_NAME_STEM=route_overflow > $(ROUTE_BUILD)/route_overflow_$(1).log 2>&1 \
	|| (tail -20 $(ROUTE_BUILD)/route_overflow_$(1).log; false); \
	grep -A12 "^\[INFO GRT-0096\]" $(ROUTE_BUILD)/route_overflow_$(1).log | grep "^Total" \
	|| (echo "no overflow table in $(ROUTE_BUILD)/route_overflow_$(1).log"; false)
.PHONY: route-overflow-1v1 route-overflow-1v2
route-overflow-1v2: $(SLEW_ECO_RESULTS)/6_final.gds
	$(call route_overflow,slew_eco,$(SLEW_ECO_RESULTS))

route-overflow-1v1: $(SUPPLY_ECO_RESULTS)/6_final.gds
	$(call route_overflow,supply_eco,$(SUPPLY_ECO_RESULTS))
