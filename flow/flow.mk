# Physical flow of fiber and demod through placement

FLOW_THREADS ?= 8
RTL_DIR ?= rtl
FIBER_VERILOG = $(sort $(wildcard $(RTL_DIR)/common/*.v)) $(sort $(wildcard $(RTL_DIR)/fiber/*.v))
DEMOD_VERILOG = $(sort $(wildcard $(RTL_DIR)/common/*.v)) $(sort $(wildcard $(RTL_DIR)/demod/*.v))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)
OPENROAD = FLOW_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit

# stage LEVEL SCRIPT LOG [VARIABLES]: one OpenROAD session from the previous stage's
# database, its log and run time kept in build/LEVEL/logs
define stage
	@mkdir -p build/$(1)/logs
	@echo "== $(1): $(3)"
	@start=$$(date +%s); \
	  FLOW_LEVEL=$(1) $(4) $(OPENROAD) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 40 build/$(1)/logs/$(3).log; echo "== $(1): $(3) failed"; exit 1; }; \
	  echo "$(3) $$(( $$(date +%s) - start )) s" >> build/$(1)/logs/times.txt
	@grep -h "^flow:" build/$(1)/logs/$(3).log || true
endef

FLOW_COMMON = flow/common.tcl

.PHONY: fiber-synth fiber-floorplan fiber-scan fiber-grid fiber-global-place fiber-place
.PHONY: fiber-timing fiber-abstract fiber-image fiber-ci fiber-cts fiber-global-route fiber-antenna
.PHONY: fiber-route fiber-fill fiber-final fiber-gds fiber-route-image
.PHONY: demod-synth demod-floorplan demod-scan demod-grid demod-ir demod-global-place
.PHONY: demod-place demod-timing demod-image demod-cts demod-global-route demod-antenna
.PHONY: demod-route demod-fill demod-antenna-strict demod-final demod-gds demod-route-image

# Partition fiber

fiber-synth: build/fiber/1_synth.v
fiber-floorplan: build/fiber/2_floorplan.odb
fiber-scan: build/fiber/3_scan.odb
fiber-grid: build/fiber/4_grid.odb
fiber-global-place: build/fiber/5_global_place.odb
fiber-place: build/fiber/6_place.odb build/fiber/reports/timing.txt
fiber-timing: build/fiber/reports/timing.txt
fiber-cts: build/fiber/7_cts.odb
fiber-global-route: build/fiber/8_global_route.odb
fiber-antenna: build/fiber/9_antenna.odb
fiber-route: build/fiber/10_detail_route.odb
fiber-fill: build/fiber/11_fill.odb
fiber-final: build/fiber/final.odb build/fiber/reports/final_timing.txt
fiber-gds: build/fiber/final.gds
fiber-route-image: build/fiber/route.png
fiber-abstract: build/fiber/fiber.lef build/fiber/fiber_slow.lib build/fiber/fiber_typ.lib build/fiber/fiber_fast.lib
fiber-image: build/fiber/place.png

FIBER_SDC = constraints/fiber.sdc constraints/fiber_flow.sdc

build/fiber/1_synth.v: $(FIBER_VERILOG) $(FIBER_SDC) flow/fiber/config.mk
	rm -rf build/fiber/orfs
	mkdir -p build/fiber/logs
	start=$$(date +%s); $(ORFS) DESIGN_CONFIG=flow/fiber/config.mk WORK_HOME=build/fiber/orfs \
	  FIBER_VERILOG="$(FIBER_VERILOG)" synth > build/fiber/logs/1_synth.log 2>&1 \
	  || { tail -n 40 build/fiber/logs/1_synth.log; exit 1; }; \
	  echo "1_synth $$(( $$(date +%s) - start )) s" >> build/fiber/logs/times.txt
	cp build/fiber/orfs/results/ihp-sg13g2/fiber/base/1_2_yosys.v $@
	cp build/fiber/orfs/reports/ihp-sg13g2/fiber/base/synth_stat.txt build/fiber/synth_stat.txt

build/fiber/2_floorplan.odb: build/fiber/1_synth.v flow/fiber/floorplan.tcl $(FIBER_SDC) $(FLOW_COMMON)
	$(call stage,fiber,flow/fiber/floorplan.tcl,2_floorplan)

build/fiber/3_scan.odb: build/fiber/2_floorplan.odb flow/scan.tcl
	$(call stage,fiber,flow/scan.tcl,3_scan)

build/fiber/4_grid.odb: build/fiber/3_scan.odb flow/fiber/grid.tcl
	$(call stage,fiber,flow/fiber/grid.tcl,4_grid)

build/fiber/5_global_place.odb: build/fiber/4_grid.odb flow/global_place.tcl flow/scan_chains.tcl
	$(call stage,fiber,flow/global_place.tcl,5_global_place)

build/fiber/6_place.odb: build/fiber/5_global_place.odb flow/detail_place.tcl
	$(call stage,fiber,flow/detail_place.tcl,6_place)

FIBER_MODES = func shift bist
build/fiber/reports/timing_%.summary: build/fiber/6_place.odb flow/timing.tcl constraints/fiber.sdc constraints/fiber_%.sdc
	$(call stage,fiber,flow/timing.tcl,timing_$*,FLOW_MODE=$* FLOW_STAGE=6_place)

build/fiber/reports/timing.txt: $(foreach mode,$(FIBER_MODES),build/fiber/reports/timing_$(mode).summary)
	cat $^ > $@
	cat $@

build/fiber/fiber.lef: build/fiber/final.odb flow/fiber/abstract.tcl
	$(call stage,fiber,flow/fiber/abstract.tcl,abstract_lef,FLOW_CORNER=lef)

build/fiber/fiber_%.lib: build/fiber/final.odb build/fiber/final_%.spef flow/fiber/abstract.tcl $(FIBER_SDC)
	$(call stage,fiber,flow/fiber/abstract.tcl,abstract_$*,FLOW_CORNER=$*)

# CI subset: synthesis through global placement. Each stage stops on a constraint warning,
# an unconstrained endpoint, an illegal macro or a supply pin off the grid.
fiber-ci: build/fiber/5_global_place.odb
	@echo "== fiber: CI subset passed"

# Top demod

demod-synth: build/demod/1_synth.v
demod-floorplan: build/demod/2_floorplan.odb
demod-scan: build/demod/3_scan.odb
demod-grid: build/demod/4_grid.odb
demod-ir: build/demod/reports/ir.txt
demod-global-place: build/demod/5_global_place.odb
demod-place: build/demod/6_place.odb build/demod/reports/timing.txt
demod-timing: build/demod/reports/timing.txt
demod-image: build/demod/place.png
demod-cts: build/demod/7_cts.odb
demod-global-route: build/demod/8_global_route.odb
demod-antenna: build/demod/9_antenna.odb
demod-route: build/demod/10_detail_route.odb
demod-fill: build/demod/11_fill.odb
demod-antenna-strict: build/demod/14_antenna.odb
demod-final: build/demod/final.odb build/demod/reports/final_timing.txt
demod-gds: build/demod/final.gds
demod-route-image: build/demod/route.png

DEMOD_SDC = constraints/demod.sdc constraints/demod_flow.sdc
FIBER_VIEWS = build/fiber/fiber.lef build/fiber/fiber_slow.lib build/fiber/fiber_typ.lib build/fiber/fiber_fast.lib

# Synthesis reads the partition as a black box and takes only its ports from the views
build/demod/1_synth.v: $(DEMOD_VERILOG) $(DEMOD_SDC) flow/demod/config.mk $(RTL_DIR)/fiber/fiber.v | $(FIBER_VIEWS)
	rm -rf build/demod/orfs
	mkdir -p build/demod/logs
	start=$$(date +%s); $(ORFS) DESIGN_CONFIG=flow/demod/config.mk WORK_HOME=build/demod/orfs \
	  DEMOD_VERILOG="$(DEMOD_VERILOG)" synth > build/demod/logs/1_synth.log 2>&1 \
	  || { tail -n 40 build/demod/logs/1_synth.log; exit 1; }; \
	  echo "1_synth $$(( $$(date +%s) - start )) s" >> build/demod/logs/times.txt
	cp build/demod/orfs/results/ihp-sg13g2/demod/base/1_2_yosys.v $@
	cp build/demod/orfs/reports/ihp-sg13g2/demod/base/synth_stat.txt build/demod/synth_stat.txt

build/demod/2_floorplan.odb: build/demod/1_synth.v flow/demod/floorplan.tcl flow/demod/nwell_overhang.py $(DEMOD_SDC) $(FLOW_COMMON)
	$(call stage,demod,flow/demod/floorplan.tcl,2_floorplan)

build/demod/3_scan.odb: build/demod/2_floorplan.odb flow/scan.tcl
	$(call stage,demod,flow/scan.tcl,3_scan)

build/demod/4_grid.odb: build/demod/3_scan.odb flow/demod/grid.tcl
	$(call stage,demod,flow/demod/grid.tcl,4_grid)

build/demod/5_global_place.odb: build/demod/4_grid.odb flow/global_place.tcl flow/scan_chains.tcl
	$(call stage,demod,flow/global_place.tcl,5_global_place)

build/demod/6_place.odb: build/demod/5_global_place.odb flow/detail_place.tcl
	$(call stage,demod,flow/detail_place.tcl,6_place)

DEMOD_MODES = func shift bist
build/demod/reports/timing_%.summary: build/demod/6_place.odb flow/timing.tcl constraints/demod.sdc constraints/demod_%.sdc
	$(call stage,demod,flow/timing.tcl,timing_$*,FLOW_MODE=$* FLOW_STAGE=6_place)

build/demod/reports/timing.txt: $(foreach mode,$(DEMOD_MODES),build/demod/reports/timing_$(mode).summary)
	cat $^ > $@
	cat $@

build/%/reports/virus_power.txt: build/%/6_place.odb flow/power.tcl
	$(call stage,$*,flow/power.tcl,power)

build/demod/reports/ir.txt: build/demod/6_place.odb build/fiber/reports/virus_power.txt flow/demod/ir.tcl
	$(call stage,demod,flow/demod/ir.tcl,ir)

# Pictures of the placed levels
build/%/place.png: build/%/6_place.odb flow/image.tcl flow/image.py
	$(call stage,$*,flow/image.tcl,image,FLOW_STAGE=6_place)
	klayout -b -r flow/image.py -rd outline=build/$*/6_place_shapes.txt -rd image=$@ -rd pixels=2000

# Clock tree to GDS, the same stages at both levels. The top's tree and timing read the
# routed partition's views.

# Every stage keeps its database, the ones that no target names too
.PRECIOUS: build/%/7_cts.odb build/%/8_global_route.odb build/%/9_antenna.odb build/%/10_detail_route.odb
.PRECIOUS: build/%/11_fill.odb build/%/routed.odb build/%/12_eco.odb build/%/final.odb build/demod/14_antenna.odb

build/demod/7_cts.odb: $(FIBER_VIEWS) flow/demod/clock_sinks.tcl flow/demod/clock_branches.tcl \
  flow/demod/register_latency.tcl flow/demod/clock_leaves.tcl
build/demod/8_global_route.odb: flow/demod/diodes.tcl
build/demod/12_eco.odb: flow/demod/sram_clock_shift.tcl flow/demod/clock_window.tcl flow/demod/clock_balance.tcl \
  flow/demod/clock_leaf_moves.tcl

build/%/7_cts.odb: build/%/6_place.odb flow/cts.tcl
	$(call stage,$*,flow/cts.tcl,7_cts)

build/%/8_global_route.odb: build/%/7_cts.odb flow/global_route.tcl
	$(call stage,$*,flow/global_route.tcl,8_global_route)

build/%/9_antenna.odb: build/%/8_global_route.odb flow/antenna.tcl
	$(call stage,$*,flow/antenna.tcl,9_antenna)

build/%/10_detail_route.odb: build/%/9_antenna.odb flow/detail_route.tcl
	$(call stage,$*,flow/detail_route.tcl,10_detail_route)

build/%/11_fill.odb: build/%/10_detail_route.odb flow/fill.tcl
	$(call stage,$*,flow/fill.tcl,11_fill)

build/%/routed.odb: build/%/11_fill.odb flow/finish.tcl
	$(call stage,$*,flow/finish.tcl,routed,FLOW_FINISH_FROM=11_fill FLOW_FINISH_NAME=routed)

build/%/12_eco.odb: build/%/routed.odb flow/eco.tcl flow/scale_spef.py
	$(call stage,$*,flow/eco.tcl,12_eco)

build/%/final.odb: build/%/12_eco.odb flow/finish.tcl
	$(call stage,$*,flow/finish.tcl,final,FLOW_FINISH_FROM=12_eco FLOW_FINISH_NAME=final)

# The top's second ECO round, on the first round's extraction (flow/eco.tcl)
build/demod/eco1.odb: build/demod/12_eco.odb flow/finish.tcl
	$(call stage,demod,flow/finish.tcl,eco1,FLOW_FINISH_FROM=12_eco FLOW_FINISH_NAME=eco1)

build/demod/13_eco.odb: build/demod/eco1.odb flow/eco.tcl flow/scale_spef.py flow/demod/port_hold.tcl \
  flow/demod/leaf_skew.tcl flow/demod/clock_window.tcl flow/demod/clock_balance.tcl
	$(call stage,demod,flow/eco.tcl,13_eco,FLOW_ECO_FROM=eco1 FLOW_ECO_NAME=13_eco)

# Diodes where the stricter antenna deck finds gates, on the second round's extraction and wires
# (flow/demod/antenna_strict.tcl). Each round streams the database as the gds rule does.
build/demod/eco2.odb: build/demod/13_eco.odb flow/finish.tcl
	$(call stage,demod,flow/finish.tcl,eco2,FLOW_FINISH_FROM=13_eco FLOW_FINISH_NAME=eco2)

build/demod/14_antenna.odb: build/demod/eco2.odb flow/demod/antenna_strict.tcl scripts/signoff/antenna_strict.py \
  flow/gds.py flow/scale_spef.py build/fiber/final.gds build/fiber/final.odb build/fiber/fiber.lef
	$(call stage,demod,flow/demod/antenna_strict.tcl,14_antenna,FLOW_GDS_LEFS="$(demod_LEFS)" \
	  FLOW_GDS_FILES="$(demod_GDS)" FLOW_GDS_MAP=$(KIT_MAP) FLOW_ANTENNA_THREADS=$(ANTENNA_THREADS))

build/demod/final.odb: build/demod/14_antenna.odb flow/finish.tcl
	$(call stage,demod,flow/finish.tcl,final,FLOW_FINISH_FROM=14_antenna FLOW_FINISH_NAME=final)

# Timing of every mode and corner on the extracted final database, one corner a session
define final_timing
build/$(1)/reports/final_$(2)_$(3).summary: build/$(1)/final.odb flow/timing.tcl constraints/$(1).sdc constraints/$(1)_$(2).sdc
	$$(call stage,$(1),flow/timing.tcl,timing_final_$(2)_$(3),FLOW_STAGE=final FLOW_MODE=$(2) FLOW_CORNER=$(3))
endef
TIMING_RUNS = func_slow func_fast shift_slow shift_fast bist_slow bist_fast
$(foreach level,fiber demod,$(foreach run,$(TIMING_RUNS),$(eval $(call final_timing,$(level),$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run)))))))

build/fiber/reports/final_timing.txt: $(foreach run,$(TIMING_RUNS),build/fiber/reports/final_$(run).summary)
	cat $^ > $@
	cat $@

build/demod/reports/final_timing.txt: $(foreach run,$(TIMING_RUNS),build/demod/reports/final_$(run).summary)
	cat $^ > $@
	cat $@

# GDS: the DEF's wiring in the kit's layers, with the cells', SRAMs' and partitions' GDS
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
CELL_LEFS = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
FIBER_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist
DEMOD_SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
fiber_LEFS = $(CELL_LEFS) $(foreach m,$(FIBER_SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
fiber_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(FIBER_SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
demod_LEFS = $(CELL_LEFS) $(foreach m,$(DEMOD_SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef) build/fiber/fiber.lef
demod_GDS = build/fiber/final.gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach m,$(DEMOD_SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)

build/demod/final.gds: build/fiber/final.gds build/fiber/fiber.lef

build/%/final.gds: build/%/final.odb flow/gds.py
	@echo "== $*: gds"
	@start=$$(date +%s); klayout -b -r flow/gds.py -rd def_file=build/$*/final.def -rd top_name=$* \
	  -rd lefs="$($*_LEFS)" -rd gds_files="$($*_GDS)" -rd layer_map=$(KIT_MAP) -rd out_file=$@ \
	  > build/$*/logs/gds.log 2>&1 || { tail -n 20 build/$*/logs/gds.log; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> build/$*/logs/times.txt
	@grep -h "^flow:" build/$*/logs/gds.log

# Picture of the routed layout
build/%/route.png: build/%/final.gds flow/route_image.py
	klayout -b -r flow/route_image.py -rd gds=$< -rd layers=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  -rd image=$@ -rd pixels=2000

# Parasitics of one corner as sign-off reads them. The kit's extraction rules hold one
# process corner, and sign-off scales their capacitance by 1.12 at the slow corner and by 0.88
# at the fast one. The Liberty views and the SPEF views of a corner are made from this copy,
# so a chip timed on them sees the wires that the block was signed off with.
VIEW_CORNERS = slow typ fast
capacitance_scale_slow = 1.12
capacitance_scale_typ = 1.0
capacitance_scale_fast = 0.88
define corner_parasitics
build/%/final_$(1).spef: build/%/final.spef flow/scale_spef.py
	python3 flow/scale_spef.py $$< $$@ $(capacitance_scale_$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_parasitics,$(corner))))

# Hand-off views of both levels in build/views/LEVEL, from the final databases. Each Liberty
# view is written in a session of its own, with only its corner loaded.
VIEW_LEVELS = fiber demod
VIEW_MODES = func shift bist
view_files = $(addprefix build/views/$(1)/,$(1).gds $(1).lef $(1).v $(1)_supply.v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc))

.PHONY: views
views: $(foreach level,$(VIEW_LEVELS),$(call view_files,$(level)))
	scripts/check_view_sdc.sh $(filter %.sdc,$^)

# The finishing session writes the netlist and parasitics after the database
build/%/final.v build/%/final.spef: build/%/final.odb
	@test -f $@

build/demod/demod.lef: build/demod/final.odb flow/demod/abstract.tcl
	$(call stage,demod,flow/demod/abstract.tcl,abstract_lef,FLOW_CORNER=lef)

build/demod/demod_%.lib: build/demod/final.odb build/demod/final_%.spef build/fiber/fiber_%.lib \
  flow/demod/abstract.tcl $(DEMOD_SDC)
	$(call stage,demod,flow/demod/abstract.tcl,abstract_$*,FLOW_CORNER=$*)

define level_views
build/views/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(1).lef: build/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(1)_%.lib: build/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(1)_%.spef: build/$(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(1).v build/views/$(1)/$(1)_supply.v &: build/$(1)/final.odb build/$(1)/final.v flow/views.tcl
	$$(call stage,$(1),flow/views.tcl,views_netlist,FLOW_VIEW=netlist)

build/views/$(1)/$(1)_%.sdc: build/$(1)/final.odb build/$(1)/final_slow.spef build/$(1)/final_fast.spef \
  flow/views.tcl constraints/$(1).sdc constraints/$(1)_%.sdc
	$$(call stage,$(1),flow/views.tcl,views_$$*,FLOW_VIEW=$$*)
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# The top's constraint views are resolved with the partition's views loaded
$(foreach mode,$(VIEW_MODES),build/views/demod/demod_$(mode).sdc): build/fiber/fiber_slow.lib build/fiber/fiber_fast.lib

# The top's slow and fast Liberty views against flat timing of the top and its partitions at
# the same corner: under the conditions that the view is written in, first with its own
# parasitics and then with those of the sign-off run (OWN_DEMOD_OUT, OWN_FIBER_OUT), and last as
# signed off, with that run's netlists and parasitics and the functional constraints. Under
# the view's conditions the view must agree with the flat figures within VIEWS_TOLERANCE.
.PHONY: views-compare port-arrivals
VIEWS_COMPARE_CORNERS = slow fast
VIEWS_TOLERANCE = 0.010
VIEWS_FLAT_views = VIEWS_DEMOD_NETLIST=build/demod/final.v VIEWS_DEMOD_SPEF=build/views/demod/demod_$$corner.spef \
  VIEWS_FIBER_NETLIST=build/fiber/final.v VIEWS_FIBER_SPEF=build/views/fiber/fiber_$$corner.spef
VIEWS_FLAT_signoff = VIEWS_DEMOD_NETLIST=$(OWN_DEMOD_OUT)/layout/final.v \
  VIEWS_DEMOD_SPEF=$(OWN_DEMOD_OUT)/parasitics/$$signoff_corner.spef \
  VIEWS_FIBER_NETLIST=$(OWN_FIBER_OUT)/layout/final.v VIEWS_FIBER_SPEF=$(OWN_FIBER_OUT)/parasitics/$$signoff_corner.spef
views-compare: $(foreach corner,$(VIEWS_COMPARE_CORNERS),build/views/demod/demod_$(corner).lib \
  build/views/demod/demod_$(corner).spef build/views/fiber/fiber_$(corner).spef) \
  build/demod/final.v build/fiber/final.v scripts/compare_views.tcl
	@for corner in $(VIEWS_COMPARE_CORNERS); do \
	  case $$corner in slow) signoff_corner=slow_1p08V_125C;; fast) signoff_corner=fast_1p32V_m40C;; esac; \
	  for session in view,views view,signoff signoff,signoff; do \
	    constraints=$${session%,*}; parasitics=$${session#*,}; \
	    log=build/views/compare_$${corner}_$${constraints}_$$parasitics.log; \
	    if [ $$parasitics = views ]; then flat="$(VIEWS_FLAT_views)"; else flat="$(VIEWS_FLAT_signoff)"; fi; \
	    env $$flat VIEWS_CORNER=$$corner VIEWS_CONSTRAINTS=$$constraints VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) \
	      VIEWS_LABEL=$$corner/$$constraints/$$parasitics \
	      sta -no_init -exit scripts/compare_views.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep "^views compare" $$log; \
	    if [ $$status -ne 0 ] || [ $$(grep -c "^views compare" $$log) -ne 6 ]; then \
	      grep -v "^views compare" $$log | tail -n 5; echo "views compare: the $$corner $$session session failed, exit $$status"; exit 1; \
	    fi; \
	  done; \
	done

# Clock arrival at the top's port registers by port group, at each corner of the sign-off run
port-arrivals: scripts/port_arrivals.tcl
	@mkdir -p build/views
	@for corner in slow typ fast; do \
	  log=build/views/port_arrivals_$$corner.log; \
	  VIEWS_CORNER=$$corner OWN_DEMOD=$(OWN_DEMOD_OUT) OWN_FIBER=$(OWN_FIBER_OUT) \
	    sta -no_init -exit scripts/port_arrivals.tcl > $$log 2>&1; \
	  status=$$?; \
	  grep "^port arrival" $$log | { [ $$corner = slow ] && cat || tail -n +2; }; \
	  if [ $$status -ne 0 ] || [ $$(grep -c "^port arrival" $$log) -ne 5 ]; then \
	    tail -n 20 $$log; echo "port arrivals: the $$corner session failed, exit $$status"; exit 1; \
	  fi; \
	done
