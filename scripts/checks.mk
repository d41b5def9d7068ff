# sign-off checks of the project's own, beside those of the signoff command

FLOW_DIR ?= build/flow
CHECKS_DIR = build/checks
CHECK_OPENROAD = openroad -threads 4 -exit -no_init
CHECK_PYTHON = openroad -python -exit -no_init
CHECK_MACRO_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
CHECK_CHAINS = $(FLOW_DIR)/scan_chains.txt

# targets from the requirements, kept apart from the flow settings so that a changed setting fails here
SLVT_LIMIT_PCT = 35
OUTLINE_UTILIZATION_PCT = 52
OUTLINE_ASPECT = 1.2
OUTLINE_ASPECT_TOLERANCE_PCT = 10
OUTLINE_MIN_WIDTH_UM = 174
# every cell within about 30 um of a spare cluster, judged at 36 um as the placement stage judges it, since the
# gaps beside the outer SRAMs lie up to 35 um from any window clear of the macros
SPARE_REACH_UM = 36
OUTLINE_ARGS = --utilization-pct $(OUTLINE_UTILIZATION_PCT) --aspect $(OUTLINE_ASPECT) \
  --aspect-tolerance-pct $(OUTLINE_ASPECT_TOLERANCE_PCT) --min-width-um $(OUTLINE_MIN_WIDTH_UM)

.PHONY: own-checks own-checks-placed check-faults check-fault-scan-cut check-fault-scan-swap check-fault-xcheck \
  check-fault-slvt check-fault-scan-coverage check-fault-scan-order check-fault-chain-groups check-fault-outline \
  check-fault-spares check-fault-eco check-fault-eco-slew

# $(call own_check,FOLDER,KEY,COMMAND): the log goes to FOLDER/KEY.log, the result line to the screen, and a
# check that prints no result line counts as failed
own_check = start=$$(date +%s); $(3) > $(1)/$(2).log 2>&1 || status=1; \
  grep '^CHECK $(2) ' $(1)/$(2).log || { echo "CHECK $(2) FAIL no result line, see $(1)/$(2).log"; status=1; }; \
  echo "$(2) took $$(( $$(date +%s) - start )) s" >> $(CHECKS_DIR)/$(notdir $(1)).times

# $(call own_checks,FOLDER,DATABASE,NETLIST)
define own_checks
	@mkdir -p $(1)
	@rm -f $(CHECKS_DIR)/$(notdir $(1)).times
	@status=0; \
	$(call own_check,$(1),scan_shift,python3 scripts/scan_shift.py $(3) $(CHECK_CHAINS) $(1)/scan_shift \
	  $(CHECK_MACRO_MODELS)); \
	$(call own_check,$(1),xcheck,python3 scripts/xcheck.py rtl $(1)/xcheck $(CHECK_MACRO_MODELS)); \
	$(call own_check,$(1),slvt_share,$(CHECK_PYTHON) scripts/slvt_share.py $(2) --max-pct $(SLVT_LIMIT_PCT)); \
	$(call own_check,$(1),scan_coverage,$(CHECK_PYTHON) scripts/scan_coverage.py $(2) --chains $(CHECK_CHAINS)); \
	$(call own_check,$(1),outline,$(CHECK_PYTHON) scripts/outline.py $(2) $(FLOW_DIR)/floorplan.txt $(OUTLINE_ARGS)); \
	$(call own_check,$(1),spares,$(CHECK_PYTHON) flow/spare_check.py $(2) --max-distance-um $(SPARE_REACH_UM)); \
	cat $(CHECKS_DIR)/$(notdir $(1)).times; \
	exit $$status
endef

own-checks:
	@test -f $(FLOW_DIR)/final.odb -a -f $(FLOW_DIR)/final.v || \
	  { echo "own-checks: $(FLOW_DIR)/final.odb and $(FLOW_DIR)/final.v are not built yet;" \
	    "before routing, run make own-checks-placed"; exit 1; }
	$(call own_checks,$(CHECKS_DIR)/final,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/final.v)

# the placed database is read as it stands, so that these checks never start the flow
own-checks-placed:
	@test -f $(FLOW_DIR)/place.odb || { echo "own-checks-placed: $(FLOW_DIR)/place.odb is not built yet"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/placed
	@CHECK_ODB=$(FLOW_DIR)/place.odb CHECK_NETLIST=$(CHECKS_DIR)/placed/place.v \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/placed/write_netlist.log scripts/write_netlist.tcl > /dev/null
	$(call own_checks,$(CHECKS_DIR)/placed,$(FLOW_DIR)/place.odb,$(CHECKS_DIR)/placed/place.v)

# bad inputs: each check must reject its own, for the reason given
FAULTS_DIR = $(CHECKS_DIR)/faults
FAULT_LEVEL = $(if $(wildcard $(FLOW_DIR)/final.odb),final,place)
FAULT_ODB = $(FLOW_DIR)/$(FAULT_LEVEL).odb

check-faults: check-fault-scan-cut check-fault-scan-swap check-fault-xcheck check-fault-slvt \
  check-fault-scan-coverage check-fault-scan-order check-fault-chain-groups check-fault-outline check-fault-spares \
  check-fault-views check-fault-integration-tables check-fault-eco-slew
	@echo "check-faults: every check rejected its bad input"

$(FAULTS_DIR)/netlist.v: FORCE
	@mkdir -p $(FAULTS_DIR)
	@if [ "$(FAULT_LEVEL)" = final ]; then cp $(FLOW_DIR)/final.v $@; else \
	  CHECK_ODB=$(FAULT_ODB) CHECK_NETLIST=$@ $(CHECK_OPENROAD) -log $(FAULTS_DIR)/write_netlist.log \
	  scripts/write_netlist.tcl > /dev/null; fi

check-fault-scan-cut: $(FAULTS_DIR)/netlist.v
	python3 scripts/bad_inputs.py cut-link $< $(FAULTS_DIR)/cut_link.v --chains $(CHECK_CHAINS)
	! python3 scripts/scan_shift.py $(FAULTS_DIR)/cut_link.v $(CHECK_CHAINS) $(FAULTS_DIR)/cut_link \
	  $(CHECK_MACRO_MODELS) > $(FAULTS_DIR)/cut_link.log 2>&1
	grep "scan_out\[3\] does not return the pattern" $(FAULTS_DIR)/cut_link.log
	grep "^CHECK scan_shift FAIL" $(FAULTS_DIR)/cut_link.log

check-fault-scan-swap: $(FAULTS_DIR)/netlist.v
	python3 scripts/bad_inputs.py swap-links $< $(FAULTS_DIR)/swap_links.v --chains $(CHECK_CHAINS)
	! python3 scripts/scan_shift.py $(FAULTS_DIR)/swap_links.v $(CHECK_CHAINS) $(FAULTS_DIR)/swap_links \
	  $(CHECK_MACRO_MODELS) > $(FAULTS_DIR)/swap_links.log 2>&1
	grep "scan_out\[1\] does not return the pattern" $(FAULTS_DIR)/swap_links.log
	grep "scan_out\[2\] does not return the pattern" $(FAULTS_DIR)/swap_links.log
	grep "^CHECK scan_shift FAIL" $(FAULTS_DIR)/swap_links.log

check-fault-xcheck:
	@mkdir -p $(FAULTS_DIR)
	python3 scripts/bad_inputs.py reset-removed rtl $(FAULTS_DIR)/rtl_no_ir_reset
	! python3 scripts/xcheck.py $(FAULTS_DIR)/rtl_no_ir_reset $(FAULTS_DIR)/xcheck $(CHECK_MACRO_MODELS) \
	  > $(FAULTS_DIR)/xcheck.log 2>&1
	grep "^CHECK xcheck FAIL core control output unknown" $(FAULTS_DIR)/xcheck.log

check-fault-slvt:
	@mkdir -p $(FAULTS_DIR)
	$(CHECK_PYTHON) scripts/bad_inputs.py slvt $(FAULT_ODB) $(FAULTS_DIR)/slvt.odb
	! $(CHECK_PYTHON) scripts/slvt_share.py $(FAULTS_DIR)/slvt.odb --max-pct $(SLVT_LIMIT_PCT) \
	  > $(FAULTS_DIR)/slvt.log 2>&1
	grep "^CHECK slvt_share FAIL" $(FAULTS_DIR)/slvt.log

check-fault-scan-coverage:
	@mkdir -p $(FAULTS_DIR)
	$(CHECK_PYTHON) scripts/bad_inputs.py unstitched $(FAULT_ODB) $(FAULTS_DIR)/unstitched.odb --chains $(CHECK_CHAINS)
	! $(CHECK_PYTHON) scripts/scan_coverage.py $(FAULTS_DIR)/unstitched.odb > $(FAULTS_DIR)/unstitched.log 2>&1
	grep "1 registers are on no chain" $(FAULTS_DIR)/unstitched.log
	grep "^CHECK scan_coverage FAIL" $(FAULTS_DIR)/unstitched.log

check-fault-scan-order:
	@mkdir -p $(FAULTS_DIR)
	$(CHECK_PYTHON) scripts/bad_inputs.py reordered $(FAULT_ODB) $(FAULTS_DIR)/reordered.odb --chains $(CHECK_CHAINS)
	! $(CHECK_PYTHON) scripts/scan_coverage.py $(FAULTS_DIR)/reordered.odb --chains $(CHECK_CHAINS) \
	  > $(FAULTS_DIR)/reordered.log 2>&1
	grep "chain 4 position 100: expected " $(FAULTS_DIR)/reordered.log
	grep "^CHECK scan_coverage FAIL" $(FAULTS_DIR)/reordered.log

# the floorplan check must reject chain 3 once two of its flops behind different gates trade places
check-fault-chain-groups:
	@mkdir -p $(FAULTS_DIR)
	$(CHECK_PYTHON) scripts/bad_inputs.py regrouped $(FAULT_ODB) $(FAULTS_DIR)/regrouped.odb --chains $(CHECK_CHAINS)
	! $(CHECK_PYTHON) scripts/check_floorplan.py $(FAULTS_DIR)/regrouped.odb > $(FAULTS_DIR)/regrouped.log 2>&1
	grep "chain 3 enters the flops of .* [0-9] times" $(FAULTS_DIR)/regrouped.log

check-fault-outline:
	@mkdir -p $(FAULTS_DIR)
	$(CHECK_PYTHON) scripts/bad_inputs.py outline $(FAULT_ODB) $(FAULTS_DIR)/outline.odb
	! $(CHECK_PYTHON) scripts/outline.py $(FAULTS_DIR)/outline.odb $(FLOW_DIR)/floorplan.txt $(OUTLINE_ARGS) \
	  > $(FAULTS_DIR)/outline.log 2>&1
	grep "core aspect 1.500" $(FAULTS_DIR)/outline.log
	grep "^CHECK outline FAIL" $(FAULTS_DIR)/outline.log

# the placement stage's spare check must stop on a copy without the south-west cluster, the only one within reach
# of the port buffers at the west end of the SRF row
check-fault-spares:
	@mkdir -p $(FAULTS_DIR)
	$(CHECK_PYTHON) scripts/bad_inputs.py cluster-removed $(FAULT_ODB) $(FAULTS_DIR)/cluster_removed.odb
	! $(CHECK_PYTHON) flow/spare_check.py $(FAULTS_DIR)/cluster_removed.odb \
	  --max-distance-um $(SPARE_MAX_DISTANCE_UM) > $(FAULTS_DIR)/cluster_removed.log 2>&1
	grep "from its nearest cluster c[0-9]*r[0-9]*, over the limit of $(SPARE_MAX_DISTANCE_UM) um" \
	  $(FAULTS_DIR)/cluster_removed.log
	grep "^CHECK spares FAIL" $(FAULTS_DIR)/cluster_removed.log

# the ECO stage's check must stop on a copy of the routed database in which one net's wiring is replaced by an
# M2 segment laid exactly on another net's M2 wire, with that net listed as changed. It needs a routed database,
# which check-faults does not have when only the placed one is built, so it stays out of that list.
ECO_FAULT_ODB = $(FLOW_DIR)/$(if $(wildcard $(FLOW_DIR)/eco.odb),eco,route).odb
ECO_FAULT_DIR = $(FAULTS_DIR)/eco

check-fault-eco:
	@test -f $(ECO_FAULT_ODB) || { echo "check-fault-eco: $(ECO_FAULT_ODB) is not built yet"; exit 1; }
	@mkdir -p $(ECO_FAULT_DIR)
	$(CHECK_PYTHON) scripts/bad_inputs.py short $(ECO_FAULT_ODB) $(ECO_FAULT_DIR)/eco.odb \
	  --nets $(ECO_FAULT_DIR)/eco_nets.txt
	! FLOW_DIR=$(ECO_FAULT_DIR) $(CHECK_OPENROAD) flow/eco_check.tcl > $(ECO_FAULT_DIR)/eco_check.log 2>&1
	grep "ECO check left [1-9][0-9]* DRC markers round the changed nets" $(ECO_FAULT_DIR)/eco_check.log
	grep -A1 "^violation type: Short" $(ECO_FAULT_DIR)/eco_check_drc.rpt \
	  | grep -w "net:$$(cat $(ECO_FAULT_DIR)/eco_nets.txt)"

# the ECO stage's reader of the slew report must stop on a pin name wrapped onto a line of its own and on a pin
# count that differs from the checker's, and must take the same report unwrapped with the right count
SLEW_FAULT_DIR = $(FAULTS_DIR)/eco_slew
SLEW_READ = $(CHECK_OPENROAD) $(SLEW_FAULT_DIR)/read.tcl

check-fault-eco-slew:
	@rm -rf $(SLEW_FAULT_DIR) && mkdir -p $(SLEW_FAULT_DIR)
	printf '%s\n' 'source flow/slew_report.tcl' \
	  'puts "slew report pins: [join [slew_report_pins $$::env(SLEW_REPORT) $$::env(SLEW_COUNT)]]"' \
	  > $(SLEW_FAULT_DIR)/read.tcl
	printf '%s\n' 'max slew' '' 'Pin                                   Limit   Slew  Slack' \
	  '---------------------------------------------------------' \
	  '_51848_/A                             320.0  321.3   -1.3 (VIOLATED)' \
	  'u_stream.g_bank[6].u_bank.row_q[4]_reg/SI  320.0  320.4   -0.4 (VIOLATED)' '' > $(SLEW_FAULT_DIR)/clean.rpt
	sed -E 's|^(u_stream\S+/SI) +|\1\n                                      |' $(SLEW_FAULT_DIR)/clean.rpt \
	  > $(SLEW_FAULT_DIR)/wrapped.rpt
	! cmp -s $(SLEW_FAULT_DIR)/clean.rpt $(SLEW_FAULT_DIR)/wrapped.rpt
	SLEW_REPORT=$(SLEW_FAULT_DIR)/clean.rpt SLEW_COUNT=2 $(SLEW_READ) > $(SLEW_FAULT_DIR)/clean.log 2>&1
	grep "^slew report pins: _51848_/A u_stream.g_bank\[6\].u_bank.row_q\[4\]_reg/SI$$" $(SLEW_FAULT_DIR)/clean.log
	! SLEW_REPORT=$(SLEW_FAULT_DIR)/wrapped.rpt SLEW_COUNT=2 $(SLEW_READ) > $(SLEW_FAULT_DIR)/wrapped.log 2>&1
	grep "ECO: unread line in wrapped.rpt: u_stream.g_bank\[6\].u_bank.row_q\[4\]_reg/SI$$" $(SLEW_FAULT_DIR)/wrapped.log
	! SLEW_REPORT=$(SLEW_FAULT_DIR)/clean.rpt SLEW_COUNT=3 $(SLEW_READ) > $(SLEW_FAULT_DIR)/count.log 2>&1
	grep "ECO: clean.rpt names 2 pins, the checker counts 3" $(SLEW_FAULT_DIR)/count.log

FORCE:

# the hand-off views read back as the top level reads them: eight clusters linked, each port group against its
# budget and the clock insertion, one session a corner
READ_VIEWS_DIR = $(CHECKS_DIR)/views

.PHONY: read-views check-fault-views

read-views:
	@mkdir -p $(READ_VIEWS_DIR)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
	  VIEW_LIBERTY=$(VIEWS_DIR)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).lib READ_VIEWS_DIR=$(READ_VIEWS_DIR)/$$corner \
	    $(CHECK_OPENROAD) -log $(READ_VIEWS_DIR)/$$corner.log scripts/read_views.tcl > /dev/null 2>&1 || status=1; \
	  grep '^CHECK read_views ' $(READ_VIEWS_DIR)/$$corner.log || \
	    { echo "CHECK read_views FAIL $$corner: no result line, see $(READ_VIEWS_DIR)/$$corner.log"; status=1; }; \
	done; \
	exit $$status

# the read-back must reject an SS view whose xch_out[5] comes late: a 4 in front of every figure of that pin's
# tables puts its clock-to-output near 4.5 ns
check-fault-views:
	@mkdir -p $(FAULTS_DIR)
	sed -E '/pin\("xch_out\[5\]"\)/,/^    \}$$/ s/(values\("|,)([0-9])/\14\2/g' $(VIEWS_DIR)/$(DESIGN)_ss.lib \
	  > $(FAULTS_DIR)/late_xch_out_ss.lib
	! cmp -s $(VIEWS_DIR)/$(DESIGN)_ss.lib $(FAULTS_DIR)/late_xch_out_ss.lib
	! VIEW_CORNER=SS VIEW_LEF=$(VIEWS_DIR)/$(DESIGN).lef VIEW_LIBERTY=$(FAULTS_DIR)/late_xch_out_ss.lib \
	  READ_VIEWS_DIR=$(FAULTS_DIR)/late_xch_out $(CHECK_OPENROAD) -log $(FAULTS_DIR)/late_xch_out.log \
	  scripts/read_views.tcl > /dev/null 2>&1
	grep "east output: cluster_[0-7]/xch_out\[5\] -> .* over the budget of 722 ps" $(FAULTS_DIR)/late_xch_out.log
	grep "^CHECK read_views FAIL SS" $(FAULTS_DIR)/late_xch_out.log

# the clock, port and static drop tables of doc/integration.rst, from the read-back logs and both sign-off runs
.PHONY: integration-tables check-fault-integration-tables

integration-tables:
	python3 scripts/integration_tables.py --views $(READ_VIEWS_DIR) --limits signoff/$(DESIGN).limits.toml \
	  --drop a $(SIGNOFF_OUT)/report.json signoff/feed_a.toml --drop b $(SIGNOFF_OUT)_feed_b/report.json \
	  signoff/feed_b.toml --out doc

# the generator must stop on an FF read-back log without the ring's input hold line, and write no table
NO_HOLD_DIR = $(FAULTS_DIR)/no_west_hold

check-fault-integration-tables:
	@test -f $(READ_VIEWS_DIR)/FF.log || { echo "check-fault-integration-tables: run make read-views first"; exit 1; }
	@rm -rf $(NO_HOLD_DIR) && mkdir -p $(NO_HOLD_DIR)/doc
	cp $(READ_VIEWS_DIR)/SS.log $(READ_VIEWS_DIR)/TT.log $(NO_HOLD_DIR)/
	grep -v '^FF  *west  *hold in ' $(READ_VIEWS_DIR)/FF.log > $(NO_HOLD_DIR)/FF.log
	! cmp -s $(READ_VIEWS_DIR)/FF.log $(NO_HOLD_DIR)/FF.log
	! python3 scripts/integration_tables.py --views $(NO_HOLD_DIR) --out $(NO_HOLD_DIR)/doc \
	  > $(FAULTS_DIR)/no_west_hold.log 2>&1
	grep "no_west_hold/FF.log: no line for port group west hold in" $(FAULTS_DIR)/no_west_hold.log
	test -z "$$(ls $(NO_HOLD_DIR)/doc)"

# the array timed flat in sta at each corner and mode, after the block alone on its own constraints (outside CI);
# FLAT_FLOW_DIR and FLAT_VIEWS_DIR may name another build's final netlist and SPEF
FLAT_FLOW_DIR = $(FLOW_DIR)
FLAT_VIEWS_DIR = $(VIEWS_DIR)
FLAT_TOP_DIR = $(CHECKS_DIR)/flat_top
CHECK_STA = sta -threads 4 -no_splash -exit

.PHONY: flat-top check-fault-flat-top

# $(call flat_session,SCOPE,FOLDER,SPEF): scripts/flat_top.tcl for $$corner and $$mode, with the constraints in $$sdc
flat_session = FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_SCOPE=$(1) FLAT_RUN_DIR=$(2) \
  FLAT_NETLIST=$(FLAT_FLOW_DIR)/final.v FLAT_SPEF=$(3) FLAT_SDC=$$sdc \
  $(CHECK_STA) scripts/flat_top.tcl > $(2)/$(1).log 2>&1

# the block alone reads the constraints as the views stage does, without set_driving_cell
flat_sdc = sdc=$(FLAT_FLOW_DIR)/views.sdc; if [ $$mode != func ]; then sdc=$(FLAT_TOP_DIR)/$$mode.sdc; \
  grep -v set_driving_cell constraints/$(DESIGN).$$mode.sdc > $$sdc; fi

flat-top:
	@mkdir -p $(FLAT_TOP_DIR)
	@rm -f $(FLAT_TOP_DIR)/times.txt
	@status=0; for mode in $(VIEW_MODES); do \
	  $(flat_sdc); \
	  for corner in $(VIEW_CORNERS); do \
	    folder=$(FLAT_TOP_DIR)/$${corner}_$$mode; rm -rf $$folder; mkdir -p $$folder; \
	    spef=$(FLAT_VIEWS_DIR)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).spef; start=$$(date +%s); \
	    $(call flat_session,block,$$folder,$$spef); \
	    middle=$$(date +%s); \
	    $(call flat_session,array,$$folder,$$spef) || status=1; \
	    grep '^CHECK flat_top ' $$folder/array.log || \
	      { echo "CHECK flat_top FAIL $$corner $$mode: no result line, see $$folder/array.log"; status=1; }; \
	    echo "$$corner $$mode: block alone $$(( middle - start )) s, flat top $$(( $$(date +%s) - middle )) s" \
	      >> $(FLAT_TOP_DIR)/times.txt; \
	  done; \
	done; \
	cat $(FLAT_TOP_DIR)/times.txt; \
	exit $$status

# the flat top must stop on an SS copy of the SPEF without one net's parasitics, which each of the eight copies
# then lacks; the block alone reads the whole SPEF. It needs the final build, so it stays out of check-faults.
FLAT_FAULT_DIR = $(FAULTS_DIR)/flat_top

check-fault-flat-top:
	@test -f $(FLAT_FLOW_DIR)/final.v -a -f $(FLAT_VIEWS_DIR)/$(DESIGN)_ss.spef || \
	  { echo "check-fault-flat-top: $(FLAT_FLOW_DIR)/final.v and $(FLAT_VIEWS_DIR)/$(DESIGN)_ss.spef are not built yet"; \
	    exit 1; }
	@rm -rf $(FLAT_FAULT_DIR) && mkdir -p $(FLAT_FAULT_DIR)
	python3 scripts/bad_inputs.py dropped-net $(FLAT_VIEWS_DIR)/$(DESIGN)_ss.spef $(FLAT_FAULT_DIR)/dropped_ss.spef \
	  --nets $(FLAT_FAULT_DIR)/dropped_net.txt
	corner=SS; mode=func; $(flat_sdc); \
	  $(call flat_session,block,$(FLAT_FAULT_DIR),$(FLAT_VIEWS_DIR)/$(DESIGN)_ss.spef) && \
	  ! $(call flat_session,array,$(FLAT_FAULT_DIR),$(FLAT_FAULT_DIR)/dropped_ss.spef)
	grep "^fail: 8 driven nets without parasitics and 0 partly annotated" \
	  $(FLAT_FAULT_DIR)/array.log
	grep "^CHECK flat_top FAIL SS func" $(FLAT_FAULT_DIR)/array.log
