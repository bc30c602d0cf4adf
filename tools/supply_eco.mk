# Release 1.1: a metal-only ECO on release 1.0's eco stage, as the flow variant supply_eco. Release 1.0's
# build rules stay as they were, and its database must come out with the checksums of its release record
# before the ECO starts from it.
SUPPLY_ECO_RESULTS = $(ROUTE_BUILD)/orfs/results/ihp-sg13g2/bauxite_ltm/supply_eco
SUPPLY_ECO_LOGS = $(ROUTE_BUILD)/orfs/logs/ihp-sg13g2/bauxite_ltm/supply_eco
SUPPLY_ECO_REPORTS = $(ROUTE_BUILD)/orfs/reports/ihp-sg13g2/bauxite_ltm/supply_eco
DIGEST_INPUTS_supply_eco = eco/supply_eco.tcl

.PHONY: release-1.0-check supply-eco
release-1.0-check: $(ECO_RESULTS)/6_final.gds
	cd $(ECO_RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release_1v0.sha256

supply-eco: $(SUPPLY_ECO_RESULTS)/6_final.gds

# the ECO's script, then the flow's own extraction, reports, netlist and GDS merge on its database
$(SUPPLY_ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(ROUTE_DIGESTS)/supply_eco.sha256
	$(MAKE) --no-print-directory release-1.0-check
	rm -rf $(SUPPLY_ECO_RESULTS) $(SUPPLY_ECO_LOGS) $(SUPPLY_ECO_REPORTS)
	mkdir -p $(SUPPLY_ECO_RESULTS) $(SUPPLY_ECO_LOGS) $(SUPPLY_ECO_REPORTS)
	cp $(ECO_RESULTS)/5_route.sdc $(SUPPLY_ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(SUPPLY_ECO_RESULTS)/6_1_fill.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=supply_eco run RUN_SCRIPT=$(CURDIR)/eco/supply_eco.tcl ECO_SOURCE=$(ECO_RESULTS) \
		RUN_LOG_NAME_STEM=6_0_supply_eco
	grep "FLW-09[89]" $(SUPPLY_ECO_LOGS)/6_0_supply_eco.log
	test -f $(SUPPLY_ECO_RESULTS)/6_1_fill.odb
	$(ROUTE_ORFS) FLOW_VARIANT=supply_eco do-6_final.sdc do-6_report
	$(ROUTE_ORFS) FLOW_VARIANT=supply_eco do-gds
	cmp $(ECO_RESULTS)/6_final.v $(SUPPLY_ECO_RESULTS)/6_final.v
