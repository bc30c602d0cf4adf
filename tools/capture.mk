# Scan capture timing on a routed layout, one layout tool session a corner with only that corner's Liberty
# loaded. The layout and the extraction are variables: by default the release's layout and the extraction
# of its sign-off run.
CAPTURE_BUILD ?= build/capture
CAPTURE_RESULTS ?= $(FINAL_RESULTS)
CAPTURE_LAYOUT ?= $(CAPTURE_RESULTS)/6_final.odb
CAPTURE_PARASITICS ?= $(SIGNOFF_DIR)/parasitics
CAPTURE_SDC ?= eco/capture.sdc
CAPTURE_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
CAPTURE_REPORT ?= $(CAPTURE_BUILD)/capture_timing.txt
CAPTURE_THREADS ?= 2
CAPTURE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: capture-timing capture-timing-bad capture-force
capture-force:

capture-timing: $(foreach corner,$(CAPTURE_CORNERS),$(CAPTURE_BUILD)/$(corner)/figures.txt)
	rm -f $(CAPTURE_REPORT)
	python3 eco/capture_report.py --layout $(CAPTURE_LAYOUT) --sdc $(CAPTURE_SDC) --out $(CAPTURE_REPORT) \
		$(foreach corner,$(CAPTURE_CORNERS),--corner $(corner) $(CAPTURE_BUILD)/$(corner) $(CAPTURE_PARASITICS)/$(corner).spef)

# every session runs again, since the layout and the extraction may have been swapped by a variable
$(CAPTURE_BUILD)/%/figures.txt: capture-force
	test -s $(CAPTURE_LAYOUT)
	test -s $(CAPTURE_PARASITICS)/$*.spef
	rm -rf $(@D)
	mkdir -p $(@D)
	CAPTURE_LIBERTY="$(call model_liberty,$*)" CAPTURE_LAYOUT=$(CAPTURE_LAYOUT) CAPTURE_SDC=$(CAPTURE_SDC) \
		CAPTURE_SPEF=$(CAPTURE_PARASITICS)/$*.spef CAPTURE_DIR=$(@D) \
		$(OPENROAD_EXE) -no_splash -threads $(CAPTURE_THREADS) -exit eco/capture_timing.tcl > $(@D)/session.log 2>&1 \
		|| (tail -20 $(@D)/session.log; false)

# The check on spoiled constraints at the fast corner: scan_en left free must leave the scan enables
# unconstrained, the core clock removed must leave registers unclocked, and a reference register that is
# not in the netlist must stop the report. Each run must fail, and for that reason.
CAPTURE_BAD = $(CAPTURE_BUILD)/bad
capture-timing-bad:
	rm -rf $(CAPTURE_BAD)
	mkdir -p $(CAPTURE_BAD)
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]$$' $(CAPTURE_SDC)
	sed '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' $(CAPTURE_SDC) > $(CAPTURE_BAD)/scan_en_free.sdc
	grep -q '^create_clock -name clk ' $(CAPTURE_SDC)
	sed '/^create_clock -name clk /d' $(CAPTURE_SDC) > $(CAPTURE_BAD)/no_clock.sdc
	grep -q '^set core_reference \[get_pins {u_' $(CAPTURE_SDC)
	sed 's/^set core_reference \[get_pins {u_/set core_reference [get_pins {missing_u_/' $(CAPTURE_SDC) \
		> $(CAPTURE_BAD)/no_reference.sdc
	! $(CAPTURE_MAKE) capture-timing CAPTURE_SDC=$(CAPTURE_BAD)/scan_en_free.sdc CAPTURE_CORNERS=fast_1p32V_m40C \
		CAPTURE_BUILD=$(CAPTURE_BAD)/scan_en_free > $(CAPTURE_BAD)/scan_en_free.log 2>&1
	grep "^FAIL: .*unconstrained endpoints, such as .*/SCE" $(CAPTURE_BAD)/scan_en_free.log
	! $(CAPTURE_MAKE) capture-timing CAPTURE_SDC=$(CAPTURE_BAD)/no_clock.sdc CAPTURE_CORNERS=fast_1p32V_m40C \
		CAPTURE_BUILD=$(CAPTURE_BAD)/no_clock > $(CAPTURE_BAD)/no_clock.log 2>&1
	grep "^FAIL: .*reading the constraints gave: .*no clock 'clk'" $(CAPTURE_BAD)/no_clock.log
	grep "^FAIL: .*check_setup: .*unclocked" $(CAPTURE_BAD)/no_clock.log
	! $(CAPTURE_MAKE) capture-timing CAPTURE_SDC=$(CAPTURE_BAD)/no_reference.sdc CAPTURE_CORNERS=fast_1p32V_m40C \
		CAPTURE_BUILD=$(CAPTURE_BAD)/no_reference > $(CAPTURE_BAD)/no_reference.log 2>&1
	grep "pin 'missing_u_regs.*' not found" $(CAPTURE_BAD)/no_reference.log
	@echo "capture-timing fails on each spoiled constraint file, for the expected reason"
