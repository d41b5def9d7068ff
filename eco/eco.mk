# release 1.3: the saturating stall counter as a metal-only change on the final database of release 1.2

ECO_DIR = build/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_VIEWS = $(ECO_DIR)/views
ECO_CONFIG = eco/$(DESIGN)_eco1.toml
ECO_SIGNOFF_OUT = build/signoff/$(DESIGN)_eco1

# layers that the ECO's route may use, from the trial in runs/eco1.rst
ECO_LAYERS = M2-M4
# an x1 spare may drive up to this load estimate, and the stage stops on a larger one: 23 fF breaks the 320 ps
# slew limit at SS, and the estimate is taken before routing
ECO_X1_MAX_LOAD_FF = 18
# bits from this one up take their carry from the AND trees instead of the chain below (runs/eco1.rst)
ECO_SPLIT_BIT = 16
# threads of the ECO's sessions, pinned so that its route repeats, and apart from ROUTE_THREADS, which is a setting
# of 1.2's routing stages
ECO_THREADS = 6

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SOURCES = $(RTL_FILES) $(sort $(wildcard model/*.py tb/*.sv tb/models/*.sv tests/cases/*)) design.json

.PHONY: eco-source eco-synth eco1 eco-views commit-eco-views eco-layers

eco-source: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/synth/synth.v
eco1: $(ECO_DIR)/final.gds
eco-views: $(ECO_VIEWS)/$(DESIGN).lef

# the patched copy of the sources, and a design description that points at it
$(ECO_DIR)/source.hash: FORCE
	@$(STAMP) $@ $(ECO_SOURCES) eco/rtl.patch eco/tb.patch eco/design_json.py

$(ECO_DIR)/design.json: $(ECO_DIR)/source.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < eco/rtl.patch
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < eco/tb.patch
	python3 eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# synthesis of the patched RTL, which the final netlist is proved against
$(ECO_DIR)/synth.hash: FORCE $(ECO_DIR)/design.json
	@$(STAMP) $@ $(ECO_RTL_FILES) flow/synth.tcl -- $(call settings,$(SYNTH_SETTINGS))

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth.hash
	@mkdir -p $(ECO_DIR)/synth
	FLOW_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" TMPDIR=/tmp \
	  yosys -q -l $(ECO_DIR)/synth/synth.log -c flow/synth.tcl

ECO_STAGE_SETTINGS = PLATFORM_DIR SYNTH_VT SIGNAL_LAYERS CLOCK_LAYERS ECO_THREADS ROUTE_END_ITERATION \
  ROUTE_LAYER_ADJUSTMENT FILL_CELLS DESIGN SRF_MACRO SCRATCHPAD_MACRO ECO_LAYERS ECO_X1_MAX_LOAD_FF ECO_SPLIT_BIT ECO_KEEPOUT_UM \
  ECO_KEEPOUT_ROUNDS ECO_NEIGHBOUR_UM

# held shapes within this margin of a marker that the check finds after the route become obstructions for the
# next route, for this many rounds at most
ECO_KEEPOUT_UM = 0.05
ECO_KEEPOUT_ROUNDS = 3
# ECO nets with a cell this close to a marker are routed again with the nets that it names
ECO_NEIGHBOUR_UM = 1.0

ECO_ROUTE = FLOW_DIR=$(ECO_DIR) SIGNAL_LAYERS=$(ECO_LAYERS) CLOCK_LAYERS=$(ECO_LAYERS) ROUTE_THREADS=$(ECO_THREADS) \
  openroad -threads $(ECO_THREADS) -exit -no_init -log $(ECO_DIR)/eco_route.log flow/eco_route.tcl
ECO_WRITE = ECO_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(ECO_DIR)/write.log eco/write.tcl
ECO_KEEPOUT = ECO_DIR=$(ECO_DIR) ECO_KEEPOUT_UM=$(ECO_KEEPOUT_UM) ECO_NEIGHBOUR_UM=$(ECO_NEIGHBOUR_UM) $(OPENROAD) -log $(ECO_DIR)/keepout.log eco/keepout.tcl

# flow/eco_check.tcl reads eco.odb and the net list from its folder, so it is given the written database there
ECO_CHECK = mkdir -p $(ECO_DIR)/check && ln -sf ../final.odb $(ECO_DIR)/check/eco.odb && \
  LC_ALL=C sort -u $(ECO_DIR)/eco_nets_routed.txt > $(ECO_DIR)/check/eco_nets.txt && \
  FLOW_DIR=$(ECO_DIR)/check ROUTE_THREADS=$(ECO_THREADS) openroad -threads $(ECO_THREADS) -exit -no_init \
    -log $(ECO_DIR)/check/eco_check.log flow/eco_check.tcl > /dev/null

$(ECO_DIR)/eco.hash: FORCE $(FLOW_DIR)/final.gds
	@$(STAMP) $@ $(FLOW_DIR)/final.odb eco/derive.py eco/apply.tcl eco/keepout.tcl eco/write.tcl eco/layers.py flow/wires.tcl \
	  flow/eco_route.tcl flow/eco_check.tcl flow/drc_tiling.tcl flow/extract.tcl flow/corners.tcl \
	  flow/libraries.tcl flow/constraints.tcl flow/summary.tcl flow/stream.py $(SDC_FILE) \
	  -- $(call settings,$(ECO_STAGE_SETTINGS))

# the change from the netlist onto free spares, the changed nets' routes against every other wire held, the
# database and DEF, extraction in a session of its own, then the GDS from the DEF; no cell is added or moved. The
# incremental global route gave signal nets guides up to the clock layers' top, which the detailed router then
# refused (DRT-0155), so both ranges are the ECO's while its nets are routed.
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.hash
	@date +%s > $(ECO_DIR)/eco.start
	rm -rf $(ECO_DIR)/*.odb $(ECO_DIR)/plan.txt $(ECO_DIR)/eco_nets*.txt $(ECO_DIR)/final.* $(ECO_DIR)/check \
	  $(ECO_DIR)/keepouts.txt
	$(OPENROAD_PYTHON) -log $(ECO_DIR)/derive.log eco/derive.py $(FLOW_DIR)/final.odb $(ECO_DIR)/plan.txt \
	  $(ECO_DIR)/derive.txt $(ECO_DIR)/used_spares.txt --x1-max-load-ff $(ECO_X1_MAX_LOAD_FF) \
	  --split-bit $(ECO_SPLIT_BIT)
	ECO_START=$(FLOW_DIR)/final.odb ECO_DIR=$(ECO_DIR) ECO_LAYERS=$(ECO_LAYERS) ROUTE_THREADS=$(ECO_THREADS) \
	  openroad -threads $(ECO_THREADS) -exit -no_init -log $(ECO_DIR)/apply.log eco/apply.tcl
	$(ECO_ROUTE)
	cp $(ECO_DIR)/eco_nets.txt $(ECO_DIR)/eco_nets_routed.txt
	$(ECO_WRITE)
	@rounds=0; until $(ECO_CHECK); do \
	  rounds=$$((rounds + 1)); \
	  if [ $$rounds -gt $(ECO_KEEPOUT_ROUNDS) ]; then echo "ECO: markers left after $(ECO_KEEPOUT_ROUNDS) rounds"; exit 1; fi; \
	  echo "ECO: keep-out round $$rounds"; \
	  KEEPOUT_STEP=add $(ECO_KEEPOUT) && $(ECO_ROUTE) && cat $(ECO_DIR)/eco_nets.txt >> $(ECO_DIR)/eco_nets_routed.txt && \
	    KEEPOUT_STEP=remove $(ECO_KEEPOUT) && $(ECO_WRITE) || exit 1; \
	done
	LC_ALL=C sort -u $(ECO_DIR)/eco_nets_routed.txt | cmp - $(ECO_DIR)/eco_nets_planned.txt
	FLOW_DIR=$(ECO_DIR) EXTRACT_STAGE=final ROUTE_THREADS=$(ECO_THREADS) openroad -threads $(ECO_THREADS) -exit -no_init \
	  -log $(ECO_DIR)/extract.log flow/extract.tcl
	cat $(ECO_DIR)/eco_nets_planned.txt $(ECO_DIR)/eco_nets_bare.txt > $(ECO_DIR)/eco_nets_changed.txt
	python3 eco/layers.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def \
	  $(ECO_DIR)/eco_nets_changed.txt --out $(ECO_DIR)/layers.txt > $(ECO_DIR)/layers.log
	@echo "ECO took $$(( $$(date +%s) - $$(cat $(ECO_DIR)/eco.start) )) s on $(ECO_THREADS) threads, $(HOST_CPU)" \
	  | tee $(ECO_DIR)/eco_runtime.txt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) klayout -zz -r flow/stream.py > $(ECO_DIR)/stream.log 2>&1 || { tail $(ECO_DIR)/stream.log; exit 1; }
	@tail -1 $(ECO_DIR)/stream.log

# hand-off views of release 1.3, written as those of 1.2 are
$(ECO_DIR)/views.hash: FORCE $(ECO_DIR)/final.gds
	@$(STAMP) $@ $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(SDC_FILE) \
	  $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN).$(mode).sdc) flow/views.tcl flow/abstract.tcl \
	  flow/clock_figures.tcl flow/summary.tcl flow/libraries.tcl \
	  -- $(call settings,DESIGN PLATFORM_DIR SYNTH_VT SRF_MACRO SCRATCHPAD_MACRO CLOCK_PORTS VIEW_CORNERS VIEW_MODES)

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_DIR)/views.hash $(VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(ECO_VIEWS)
	grep -v set_driving_cell $(SDC_FILE) > $(ECO_DIR)/views.sdc
	for corner in $(VIEW_CORNERS); do \
	  FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) VIEW_CORNER=$$corner $(OPENROAD) \
	    -log $(ECO_DIR)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do cp constraints/$(DESIGN).$$mode.sdc $(ECO_VIEWS)/ || exit 1; done
	cp $(ECO_DIR)/final.gds $(ECO_VIEWS)/$(DESIGN).gds
	cp $(ECO_DIR)/final.v $(ECO_VIEWS)/$(DESIGN).v
	FLOW_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) $(OPENROAD) -log $(ECO_DIR)/abstract.log flow/abstract.tcl
	cmp $(ECO_VIEWS)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).lef

# 1.3's views and its list of used spares, committed apart from 1.2's
commit-eco-views: $(ECO_VIEWS)/$(DESIGN).lef
	@mkdir -p views/eco1
	cp $(ECO_VIEWS)/$(DESIGN).lef views/eco1/
	for corner in $(VIEW_CORNERS); do \
	  cp $(ECO_VIEWS)/$(DESIGN)_$$(echo $$corner | tr A-Z a-z).lib views/eco1/ || exit 1; \
	done
	cp $(ECO_DIR)/used_spares.txt eco/used_spares.txt

# the project's own checks on the ECO's database: the chains and the four-state reset on the patched copy, and the
# ECO's own spare check in place of the placement stage's
ECO_CHECKS_DIR = $(CHECKS_DIR)/eco1

.PHONY: eco-own-checks eco-read-views eco-flat-top eco-bench-signoff check-fault-eco-spares

eco-own-checks:
	@test -f $(ECO_DIR)/final.odb -a -f $(ECO_DIR)/final.v -a -f $(ECO_DIR)/design.json || \
	  { echo "eco-own-checks: $(ECO_DIR)/final.odb, final.v and design.json are not built yet"; exit 1; }
	@mkdir -p $(ECO_CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/eco1.times
	@status=0; \
	$(call own_check,$(ECO_CHECKS_DIR),scan_shift,python3 scripts/scan_shift.py $(ECO_DIR)/final.v $(CHECK_CHAINS) \
	  $(ECO_CHECKS_DIR)/scan_shift $(CHECK_MACRO_MODELS)); \
	$(call own_check,$(ECO_CHECKS_DIR),xcheck,python3 scripts/xcheck.py $(ECO_SRC)/rtl $(ECO_CHECKS_DIR)/xcheck \
	  $(CHECK_MACRO_MODELS)); \
	$(call own_check,$(ECO_CHECKS_DIR),slvt_share,$(CHECK_PYTHON) scripts/slvt_share.py $(ECO_DIR)/final.odb \
	  --max-pct $(SLVT_LIMIT_PCT)); \
	$(call own_check,$(ECO_CHECKS_DIR),scan_coverage,$(CHECK_PYTHON) scripts/scan_coverage.py $(ECO_DIR)/final.odb \
	  --chains $(CHECK_CHAINS)); \
	$(call own_check,$(ECO_CHECKS_DIR),outline,$(CHECK_PYTHON) scripts/outline.py $(ECO_DIR)/final.odb \
	  $(FLOW_DIR)/floorplan.txt $(OUTLINE_ARGS)); \
	$(call own_check,$(ECO_CHECKS_DIR),eco_spares,$(CHECK_PYTHON) eco/spare_check.py $(ECO_DIR)/final.odb \
	  --used eco/used_spares.txt); \
	cat $(CHECKS_DIR)/eco1.times; \
	exit $$status

# the ECO's spare check must reject a copy of its database in which one unlisted spare has left its tie net
check-fault-eco-spares:
	@test -f $(ECO_DIR)/final.odb || { echo "check-fault-eco-spares: $(ECO_DIR)/final.odb is not built yet"; exit 1; }
	@mkdir -p $(FAULTS_DIR)
	$(CHECK_PYTHON) eco/spare_check.py --untie $(ECO_DIR)/final.odb $(FAULTS_DIR)/eco_untied.odb \
	  --used eco/used_spares.txt
	! $(CHECK_PYTHON) eco/spare_check.py $(FAULTS_DIR)/eco_untied.odb --used eco/used_spares.txt \
	  > $(FAULTS_DIR)/eco_untied.log 2>&1
	grep "is not on the used list but [A-Z0-9]* is off spare_c[0-9]*r[0-9]*_low" $(FAULTS_DIR)/eco_untied.log
	grep "^CHECK eco_spares FAIL" $(FAULTS_DIR)/eco_untied.log

# 1.3's views read back and timed flat as 1.2's are
eco-read-views:
	$(MAKE) --no-print-directory read-views VIEWS_DIR=$(ECO_VIEWS) READ_VIEWS_DIR=$(CHECKS_DIR)/views_eco1

eco-flat-top:
	$(MAKE) --no-print-directory flat-top FLAT_FLOW_DIR=$(ECO_DIR) FLAT_VIEWS_DIR=$(ECO_VIEWS) \
	  FLAT_TOP_DIR=$(CHECKS_DIR)/flat_top_eco1

# the ECO's testbench, coverage and mutants on the patched copy, in CI
eco-bench-signoff: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-eco1

# the ECO's testbench on release 1.2's RTL, where the saturation tests must fail because the count wraps
ECO_WRAP_DIR = build/eco1_wrap

.PHONY: eco-bench-wrap

eco-bench-wrap: $(ECO_DIR)/design.json
	rm -rf $(ECO_WRAP_DIR)
	mkdir -p $(ECO_WRAP_DIR)
	cp -r $(ECO_SRC) $(ECO_WRAP_DIR)/src
	cp rtl/*.sv $(ECO_WRAP_DIR)/src/rtl/
	python3 eco/design_json.py $(ECO_WRAP_DIR)/src/design.json $(ECO_WRAP_DIR)/src $(ECO_WRAP_DIR)/design.json
	sed -e 's|^name = .*|name = "vc_cluster_eco1_wrap"|' -e 's|build/eco1/design.json|$(ECO_WRAP_DIR)/design.json|' \
	  $(ECO_CONFIG) > $(ECO_WRAP_DIR)/vc_cluster_eco1_wrap.toml
	! signoff run $(ECO_WRAP_DIR)/vc_cluster_eco1_wrap.toml --only bench --out $(ECO_WRAP_DIR)/signoff \
	  > $(ECO_WRAP_DIR)/bench.log 2>&1
	grep "^FAIL  bench" $(ECO_WRAP_DIR)/bench.log
	grep -h "expected 1 [0-9] 9 ffffffff, got" $(ECO_WRAP_DIR)/signoff/bench/*.log | head -5

# the worst setup paths through the used spares at SS and FF, for the run record
.PHONY: eco-paths

eco-paths:
	for corner in SS FF; do \
	  ECO_DIR=$(ECO_DIR) ECO_CORNER=$$corner $(OPENROAD) -log $(ECO_DIR)/eco_paths_$$corner.log eco/eco_paths.tcl \
	    > /dev/null || exit 1; \
	  grep "^ECO path" $(ECO_DIR)/eco_paths_$$corner.log; \
	done
