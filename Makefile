include flow/config.mk
include scripts/checks.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/$(DESIGN).func.sdc
export RTL_FILES SDC_FILE

OPENROAD = openroad -threads 4 -exit -no_init
OPENROAD_PYTHON = openroad -python -exit -no_init
STAMP = python3 flow/stamp.py
# every stage time names the host, since the same flow ran three times faster on one host than on another
HOST_CPU := $(shell lscpu | sed -n 's/^Model name: *//p' | head -1)
settings = $(foreach name,$(1),'$(name)=$($(name))')

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts route eco finish views correlation margins clock-probe check-floorplan \
  check-floorplan-rotated spare-list clean-flow FORCE

# each stage reruns when the content of its inputs or its settings change, never on dates alone
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
finish: $(FLOW_DIR)/final.gds
views: $(VIEWS_DIR)/$(DESIGN).lef

SYNTH_SETTINGS = DESIGN SLVT_MAX_PCT PLATFORM_DIR CLOCK_PERIOD_PS SYNTH_VT SYNTH_DONT_USE ABC_DRIVER_CELL ABC_LOAD_FF \
  TIE_HIGH TIE_LOW SRF_MACRO SCRATCHPAD_MACRO

$(FLOW_DIR)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl -- $(call settings,$(SYNTH_SETTINGS))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	@date +%s > $(FLOW_DIR)/synth.start
	TMPDIR=/tmp yosys -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl
	@echo "synthesis took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/synth.start) )) s on 1 thread, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/synth_runtime.txt

FLOORPLAN_SETTINGS = DESIGN PLATFORM_DIR SYNTH_VT CORE_UTILIZATION CORE_ASPECT CORE_MIN_WIDTH CORE_MARGIN SRF_MACRO \
  SCRATCHPAD_MACRO SRF_CHANNEL SRF_END_MARGIN MACRO_HALO PINS_NORTH PINS_EAST PINS_SOUTH PINS_WEST PIN_LAYER_NORTH \
  PIN_LAYER_EAST PIN_LAYER_SOUTH PIN_LAYER_WEST PIN_PITCH REGION_IR_MIN_DEPTH REGION_EXCHANGE_MIN_DEPTH REGION_STREAM_MIN_DEPTH \
  TAP_CELL TAP_DISTANCE PLACE_DENSITY SCAN_CLOCK_CHAINS

$(FLOW_DIR)/floorplan.hash: FORCE $(FLOW_DIR)/synth.v
	@$(STAMP) $@ $(FLOW_DIR)/synth.v $(FLOW_DIR)/synth_hierarchy.txt flow/floorplan.py \
	  -- $(call settings,$(FLOORPLAN_SETTINGS))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	@date +%s > $(FLOW_DIR)/floorplan.start
	$(OPENROAD_PYTHON) -log $(FLOW_DIR)/floorplan.log flow/floorplan.py
	@echo "floorplan took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/floorplan.start) )) s on 1 thread, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/floorplan_runtime.txt

PDN_SETTINGS = PLATFORM_DIR GRID_TOP_LAYER SRF_MACRO SCRATCHPAD_MACRO MACRO_HALO SIGNAL_LAYERS CLOCK_LAYERS

$(FLOW_DIR)/pdn.hash: FORCE $(FLOW_DIR)/floorplan.odb
	@$(STAMP) $@ $(FLOW_DIR)/floorplan.odb flow/pdn.tcl -- $(call settings,$(PDN_SETTINGS))

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	@date +%s > $(FLOW_DIR)/pdn.start
	$(OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl
	@echo "power grid took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/pdn.start) )) s on 4 threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/pdn_runtime.txt

PLACE_SETTINGS = PLATFORM_DIR SYNTH_VT SRF_MACRO SCRATCHPAD_MACRO TIE_HIGH TIE_LOW PORT_BUFFER SLEW_MARGIN_PCT \
  CAP_MARGIN_PCT PLACE_DENSITY GUIDE_RETURN_UM SCAN_CLOCK_CHAINS SCAN_SYNC_FIRST_STAGE PIN_PITCH MACRO_HALO \
  REPAIR_DONT_USE SPARE_PITCH_UM SPARE_CELLS SPARE_VT SPARE_MAX_DISTANCE_UM

$(FLOW_DIR)/place.hash: FORCE $(FLOW_DIR)/pdn.odb
	@$(STAMP) $@ $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/synth_hierarchy.txt $(SDC_FILE) flow/scan.py flow/guides.py \
	  flow/timing.tcl flow/constraints.tcl flow/initial_place.tcl flow/global_place.tcl flow/spares.tcl flow/mirror.tcl \
	  flow/place.tcl flow/spare_check.py -- $(call settings,$(PLACE_SETTINGS))

# scan swap, guided global placement, stitching by location, then repair, spare cells and legal placement; the
# stage fails when a cell lies beyond SPARE_MAX_DISTANCE_UM of every spare cluster
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	@date +%s > $(FLOW_DIR)/place.start
	$(OPENROAD_PYTHON) -log $(FLOW_DIR)/scan_swap.log flow/scan.py swap $(FLOW_DIR)/pdn.odb $(FLOW_DIR)/scan.odb
	$(OPENROAD) -log $(FLOW_DIR)/initial_place.log flow/initial_place.tcl
	$(OPENROAD_PYTHON) -log $(FLOW_DIR)/guides.log flow/guides.py anchor $(FLOW_DIR)/initial_place.odb \
	  $(FLOW_DIR)/anchored.odb
	$(OPENROAD) -log $(FLOW_DIR)/global_place.log flow/global_place.tcl
	$(OPENROAD_PYTHON) -log $(FLOW_DIR)/guides_release.log flow/guides.py release $(FLOW_DIR)/global_place.odb \
	  $(FLOW_DIR)/released.odb
	$(OPENROAD_PYTHON) -log $(FLOW_DIR)/scan_stitch.log flow/scan.py stitch $(FLOW_DIR)/released.odb \
	  $(FLOW_DIR)/stitched.odb $(FLOW_DIR)/scan_chains.txt
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl
	$(OPENROAD_PYTHON) -log $(FLOW_DIR)/spare_check.log flow/spare_check.py $(FLOW_DIR)/place.odb \
	  --max-distance-um $(SPARE_MAX_DISTANCE_UM)
	@echo "placement took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/place.start) )) s on 4 threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/place_runtime.txt

CTS_SETTINGS = PLATFORM_DIR SYNTH_VT SRF_MACRO SCRATCHPAD_MACRO MACRO_HALO SRAM_CLOCK_PIN SRAM_CLOCK_RADIUS CTS_BUFFERS \
  CTS_ROOT_BUFFER CTS_ARGS CTS_REPEAT_DISTANCE_UM CTS_FAR_SINK_UM SRAM_CLOCK_ADVANCE_PS REPAIR_DONT_USE \
  CTS_SETUP_MARGIN_PS HOLD_MARGIN_PS

$(FLOW_DIR)/cts.hash: FORCE $(FLOW_DIR)/place.odb
	@$(STAMP) $@ $(FLOW_DIR)/place.odb $(SDC_FILE) flow/timing.tcl flow/corners.tcl flow/libraries.tcl flow/constraints.tcl \
	  flow/sram_clock.tcl \
	  flow/clock_branches.tcl flow/clock_figures.tcl flow/summary.tcl flow/clock_tree.tcl flow/mirror.tcl flow/cts.tcl \
	  -- $(call settings,$(CTS_SETTINGS))

# clock trees with the SRAM clock pins hung on the register tree, then setup and hold repair at both corners
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	@date +%s > $(FLOW_DIR)/cts.start
	$(OPENROAD) -log $(FLOW_DIR)/clock_tree.log flow/clock_tree.tcl
	$(OPENROAD) -log $(FLOW_DIR)/cts.log flow/cts.tcl
	@echo "clock tree and repair took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/cts.start) )) s" \
	  "on 4 threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/cts_runtime.txt

GLOBAL_ROUTE_SETTINGS = PLATFORM_DIR SYNTH_VT SRF_MACRO SCRATCHPAD_MACRO REPAIR_DONT_USE CAP_MARGIN_PCT \
  SIGNAL_LAYERS CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT ROUTE_LAYER_EXTRA_ADJUSTMENT ROUTE_MAX_SETUP_MISS_PS ROUTE_LAYER_RC \
  ROUTE_SETUP_MARGIN_PS ROUTE_HOLD_MARGIN_PS ROUTE_SLEW_MARGIN_PCT

$(FLOW_DIR)/global_route.hash: FORCE $(FLOW_DIR)/cts.odb
	@$(STAMP) $@ $(FLOW_DIR)/cts.odb $(SDC_FILE) flow/corners.tcl flow/libraries.tcl flow/constraints.tcl flow/summary.tcl \
	  flow/global_route.tcl \
	  -- $(call settings,$(GLOBAL_ROUTE_SETTINGS))

# global route and repair on its estimates; the stage fails, and detailed routing waits, unless timing is nearly met
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/global_route.hash
	@date +%s > $(FLOW_DIR)/global_route.start
	$(OPENROAD) -log $(FLOW_DIR)/global_route.log flow/global_route.tcl
	@echo "global route and repair took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/global_route.start) )) s" \
	  "on 4 threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/global_route_runtime.txt

$(FLOW_DIR)/route.hash: FORCE $(FLOW_DIR)/global_route.odb
	@$(STAMP) $@ $(FLOW_DIR)/global_route.odb flow/detailed_route.tcl \
	  -- $(call settings,SIGNAL_LAYERS CLOCK_LAYERS ROUTE_THREADS ROUTE_END_ITERATION)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	@date +%s > $(FLOW_DIR)/route.start
	openroad -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/detailed_route.log flow/detailed_route.tcl
	@echo "detailed route took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/route.start) )) s" \
	  "on $(ROUTE_THREADS) threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/route_runtime.txt

ECO_SETTINGS = PLATFORM_DIR SYNTH_VT SRF_MACRO SCRATCHPAD_MACRO REPAIR_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS ROUTE_THREADS \
  ROUTE_END_ITERATION ROUTE_LAYER_ADJUSTMENT ROUTE_LAYER_EXTRA_ADJUSTMENT ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_HOLD_BUFFER \
  ECO_HOLD_SETUP_ROOM_PS ECO_HOLD_ROUNDS ECO_SLEW_REPAIR ECO_SLEW_SWAP

# $(call corner_slack,STAGE): slack of STAGE.odb at SS and at FF, each corner in a session of its own
corner_slack = for corner in ss ff; do \
	  SLACK_STAGE=$(1) SLACK_CORNER=$$corner openroad -threads $(ROUTE_THREADS) -exit -no_init \
	    -log $(FLOW_DIR)/$(1)_slack_$$corner.log flow/corner_slack.tcl || exit 1; \
	done

$(FLOW_DIR)/eco.hash: FORCE $(FLOW_DIR)/route.odb
	@$(STAMP) $@ $(FLOW_DIR)/route.odb $(SDC_FILE) flow/corners.tcl flow/libraries.tcl flow/constraints.tcl flow/summary.tcl \
	  flow/extract.tcl flow/corner_slack.tcl flow/eco.tcl flow/slew_report.tcl flow/eco_route.tcl flow/wires.tcl \
	  flow/eco_check.tcl flow/drc_tiling.tcl \
	  -- $(call settings,$(ECO_SETTINGS))

# extraction of the routed database and hold buffers wherever it still misses; only the changed nets are routed
# again, a DRC marker round them stops the stage, and the changed database is extracted and must time no worse
# than the routed one
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash
	@date +%s > $(FLOW_DIR)/eco.start
	rm -f $(FLOW_DIR)/eco_placed.odb $(FLOW_DIR)/eco_nets.txt $(FLOW_DIR)/route_slack_*.txt \
	  $(FLOW_DIR)/eco_slack_*.txt
	openroad -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/extract.log flow/extract.tcl
	$(call corner_slack,route)
	openroad -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/eco.log flow/eco.tcl
	if [ -f $(FLOW_DIR)/eco_placed.odb ]; then \
	  openroad -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/eco_route.log flow/eco_route.tcl && \
	  openroad -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/eco_check.log flow/eco_check.tcl && \
	  EXTRACT_STAGE=eco openroad -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/eco_extract.log \
	    flow/extract.tcl && \
	  $(call corner_slack,eco); \
	fi
	@echo "extraction and ECO took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/eco.start) )) s" \
	  "on $(ROUTE_THREADS) threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/eco_runtime.txt

FINISH_SETTINGS = DESIGN PLATFORM_DIR SYNTH_VT SRF_MACRO SCRATCHPAD_MACRO FILL_CELLS ROUTE_THREADS

$(FLOW_DIR)/final.hash: FORCE $(FLOW_DIR)/eco.odb
	@$(STAMP) $@ $(FLOW_DIR)/eco.odb flow/finish.tcl flow/drc_tiling.tcl flow/stream.py \
	  -- $(call settings,$(FINISH_SETTINGS))

# fill, final checks, the database, DEF and netlist, then the GDS from the DEF
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.hash
	@date +%s > $(FLOW_DIR)/finish.start
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(FLOW_DIR)/finish.log flow/finish.tcl
	@echo "finishing took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/finish.start) )) s on 4 threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/finish_runtime.txt

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb
	klayout -zz -r flow/stream.py > $(FLOW_DIR)/stream.log 2>&1 || { tail $(FLOW_DIR)/stream.log; exit 1; }
	@tail -1 $(FLOW_DIR)/stream.log

# hand-off views: LEF abstract, Liberty and SPEF at each corner, the constraints, the GDS and the netlist
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift

$(FLOW_DIR)/views.hash: FORCE $(FLOW_DIR)/final.gds
	@$(STAMP) $@ $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(SDC_FILE) \
	  $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN).$(mode).sdc) flow/views.tcl flow/abstract.tcl \
	  flow/clock_figures.tcl flow/summary.tcl flow/libraries.tcl \
	  -- $(call settings,DESIGN PLATFORM_DIR SYNTH_VT SRF_MACRO SCRATCHPAD_MACRO CLOCK_PORTS VIEW_CORNERS VIEW_MODES)

# the LEF and the Liberty files are committed as generated files, and sign-off compares them with a fresh build
.PHONY: commit-views
commit-views: $(VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p views
	cp $(VIEWS_DIR)/$(DESIGN).lef views/
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEWS_DIR)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).lib views/ || exit 1; \
	done

$(VIEWS_DIR)/$(DESIGN).lef: $(FLOW_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)
	@date +%s > $(FLOW_DIR)/views.start
	grep -v set_driving_cell $(SDC_FILE) > $(FLOW_DIR)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) -log $(FLOW_DIR)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do cp constraints/$(DESIGN).$$mode.sdc $(VIEWS_DIR)/ || exit 1; done
	cp $(FLOW_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(FLOW_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	$(OPENROAD) -log $(FLOW_DIR)/abstract.log flow/abstract.tcl
	@echo "views took $$(( $$(date +%s) - $$(cat $(FLOW_DIR)/views.start) )) s on 4 threads, $(HOST_CPU)" \
	  | tee $(FLOW_DIR)/views_runtime.txt

# the global-route estimate against the extraction of the routed database, net by net, and per-layer R and C
# fitted to the extraction (runs/correlation.rst); LAYER_RC=platform times the estimate on the platform's values
LAYER_RC ?= fitted
correlation: $(FLOW_DIR)/eco.odb
	ESTIMATE_SPEF=$(FLOW_DIR)/estimate_$(LAYER_RC).spef LAYER_RC=$(LAYER_RC) $(OPENROAD) \
	  -log $(FLOW_DIR)/estimate_$(LAYER_RC).log scripts/estimate_spef.tcl
	$(OPENROAD_PYTHON) scripts/wire_layers.py $(FLOW_DIR)/route.odb $(FLOW_DIR)/route_layers.csv
	python3 scripts/rc_correlation.py $(FLOW_DIR)/route_layers.csv $(FLOW_DIR)/route.spef \
	  $(FLOW_DIR)/estimate_$(LAYER_RC).spef --out $(FLOW_DIR)/correlation_$(LAYER_RC).json

# the residuals of that estimate against the extraction at SS and FF, and the repair margins that cover them
# (doc/margins.rst); each corner and source is timed in a session of its own
margins: $(FLOW_DIR)/eco.odb
	for corner in ss ff; do \
	  measures=$$([ $$corner = ss ] && echo setup,hold,slew || echo hold); \
	  for source in estimate extraction; do \
	    CORNER=$$corner PARASITICS=$$source LAYER_RC=$(LAYER_RC) OUT_PREFIX=$(FLOW_DIR)/margins_$${source}_$$corner \
	      $(OPENROAD) -log $(FLOW_DIR)/margins_$${source}_$$corner.log scripts/estimate_slack.tcl || exit 1; \
	  done; \
	  python3 scripts/compare_estimate.py $$measures $(FLOW_DIR)/margins_estimate_$$corner \
	    $(FLOW_DIR)/margins_extraction_$$corner --out $(FLOW_DIR)/margins_$$corner.json || exit 1; \
	done

# where the views' clock figures come from: the slowest leaf nets, the earliest and latest registers and their
# clock paths, one corner a session (runs/clock.rst)
clock-probe: $(VIEWS_DIR)/$(DESIGN).lef
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD) scripts/clock_probe.tcl > $(FLOW_DIR)/clock_probe_$$corner.txt || exit 1; \
	done

# the spare list of the integration notes, from the final database once it is built and else the placed one
SPARE_LIST_ODB = $(FLOW_DIR)/$(if $(wildcard $(FLOW_DIR)/final.odb),final,place).odb
spare-list:
	$(OPENROAD_PYTHON) scripts/spare_list.py $(SPARE_LIST_ODB) doc/integration_spares.rst

check-floorplan: $(FLOW_DIR)/place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.odb

# the check must reject a copy of the placed database with one macro turned round
check-floorplan-rotated: $(FLOW_DIR)/place.odb
	$(OPENROAD_PYTHON) flow/rotate_macro.py $(FLOW_DIR)/place.odb $(FLOW_DIR)/rotated.odb
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/rotated.odb > $(FLOW_DIR)/rotated_check.txt
	grep "is R180, planned" $(FLOW_DIR)/rotated_check.txt

clean-flow:
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.hash $(FLOW_DIR)/*.v $(FLOW_DIR)/*.log $(FLOW_DIR)/*.rpt $(FLOW_DIR)/*.txt \
	  $(FLOW_DIR)/*.def $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.png $(FLOW_DIR)/*.start $(FLOW_DIR)/*.constr \
	  $(FLOW_DIR)/*.csv $(FLOW_DIR)/*.json

FORCE:

# continuous integration: sign-off of the sources, the flow through placement and its early checks
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

.PHONY: ci bench-signoff early-signoff cases feed-points signoff

cases:
	python3 model/gen_cases.py

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

early-signoff: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb

ci: bench-signoff place check-floorplan check-floorplan-rotated early-signoff own-checks-placed

# IR feed points on the M9 straps at the bump pitch, at both offsets of the bump grid (generated, committed)
feed-points: $(FLOW_DIR)/pdn.odb
	$(OPENROAD_PYTHON) scripts/feed_points.py $(FLOW_DIR)/pdn.odb a signoff/feed_a.toml
	$(OPENROAD_PYTHON) scripts/feed_points.py $(FLOW_DIR)/pdn.odb b signoff/feed_b.toml

# the whole chain from a clean checkout, the hand-off views read back as the top reads them, the sign-off run,
# the IR check again with the bump grid at its other offset and the project's own checks on the final layout
SIGNOFF_OUT = build/signoff/$(DESIGN)

# $(call timed,NAME,COMMAND): the command's time goes to build/flow/signoff_runtime.txt
timed = start=$$(date +%s); $(2) || status=1; \
  echo "$(1) took $$(( $$(date +%s) - start )) s, $(HOST_CPU)" | tee -a $(FLOW_DIR)/signoff_runtime.txt

signoff: $(VIEWS_DIR)/$(DESIGN).lef
	@rm -f $(FLOW_DIR)/signoff_runtime.txt
	@status=0; \
	$(call timed,read-views,$(MAKE) --no-print-directory read-views); \
	$(call timed,sign-off run,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)); \
	$(call timed,IR at offset b,signoff run $(SIGNOFF_CONFIG) -D feed=b --only ir --out $(SIGNOFF_OUT)_feed_b); \
	$(call timed,own checks,$(MAKE) --no-print-directory own-checks); \
	exit $$status
