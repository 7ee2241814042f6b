# Revision 2 as an ECO of release 1.3's top: the patched copy of the RTL and testbench, its
# synthesis with the release settings, and the stages on the routed release database

ECO_ROOT = build/eco
ECO_SRC = $(ECO_ROOT)/src
ECO_SYNTH = $(ECO_ROOT)/synth
ECO_DEMOD = $(ECO_ROOT)/build/demod
ECO_PATCH = eco/revision2.patch
ECO_VERILOG = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/demod/*.v))
ECO_COPY_VERILOG = $(subst rtl/,$(ECO_SRC)/rtl/,$(ECO_VERILOG))

.PHONY: eco-copy eco-synth eco-final eco-gds

# Patched copy of the RTL and testbench
eco-copy: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_VERILOG) $(wildcard rtl/fiber/*.v) $(wildcard tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Checksum of the patched RTL, rewritten only when it changes, so that a testbench change
# leaves the synthesis and the layout as they are
$(ECO_ROOT)/rtl.sha: $(ECO_SRC)/applied
	cd $(ECO_SRC) && sha1sum $(ECO_VERILOG) > ../rtl.sha.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the copy with the release configuration
eco-synth: $(ECO_SYNTH)/1_synth.v

$(ECO_SYNTH)/1_synth.v: $(ECO_ROOT)/rtl.sha $(DEMOD_SDC) flow/demod/config.mk | $(FIBER_VIEWS)
	rm -rf $(ECO_SYNTH)/orfs
	mkdir -p $(ECO_SYNTH)/logs
	start=$$(date +%s); $(ORFS) DESIGN_CONFIG=flow/demod/config.mk WORK_HOME=$(ECO_SYNTH)/orfs \
	  DEMOD_VERILOG="$(ECO_COPY_VERILOG)" synth > $(ECO_SYNTH)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(ECO_SYNTH)/logs/1_synth.log; exit 1; }; \
	  echo "1_synth $$(( $$(date +%s) - start )) s" >> $(ECO_SYNTH)/logs/times.txt
	cp $(ECO_SYNTH)/orfs/results/ihp-sg13g2/demod/base/1_2_yosys.v $@
	cp $(ECO_SYNTH)/orfs/reports/ihp-sg13g2/demod/base/synth_stat.txt $(ECO_SYNTH)/synth_stat.txt

# Changed registers and their cones, from both netlists as Yosys JSON
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(DEMOD_SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) build/fiber/fiber_slow.lib

$(ECO_SYNTH)/release.json: build/demod/1_synth.v
	mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $<; write_json $@"

$(ECO_SYNTH)/revision2.json: $(ECO_SYNTH)/1_synth.v
	yosys -q -p "read_liberty -lib $(ECO_LIBS); read_verilog $<; write_json $@"

$(ECO_SYNTH)/database.txt: build/demod/final.odb eco/database_cells.tcl
	mkdir -p $(@D)
	ECO_DB=$< ECO_OUT=$@ $(OPENROAD) eco/database_cells.tcl > $(ECO_SYNTH)/database.log 2>&1 \
	  || { tail -n 20 $(ECO_SYNTH)/database.log; exit 1; }

$(ECO_SYNTH)/patch.txt: $(ECO_SYNTH)/release.json $(ECO_SYNTH)/revision2.json $(ECO_SYNTH)/database.txt eco/cones.py
	python3 eco/cones.py $(ECO_SYNTH)/release.json $(ECO_SYNTH)/revision2.json \
	  --liberty $(word 1,$(ECO_LIBS)) --database $(ECO_SYNTH)/database.txt --out $(ECO_SYNTH)/cones.json \
	  --patch $@ | tee $(ECO_SYNTH)/cones.txt

# The ECO's stages run in a root of their own, whose build/demod holds them and whose
# build/fiber is the release partition, so that the flow's finishing and timing scripts
# serve unchanged
ECO_LINKS = flow constraints scripts eco
$(ECO_DEMOD)/start.odb: build/demod/final.odb
	mkdir -p $(ECO_DEMOD)/logs $(ECO_ROOT)/build
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO_ROOT)/$$link; done
	ln -sfn ../../fiber $(ECO_ROOT)/build/fiber
	cp $< $@

# eco_stage SCRIPT NAME [VARIABLES]: one OpenROAD session in the ECO's root
define eco_stage
	@echo "== demod eco: $(2)"
	@start=$$(date +%s); \
	  cd $(ECO_ROOT) && FLOW_LEVEL=demod $(3) $(OPENROAD) $(1) > build/demod/logs/$(2).log 2>&1 \
	  || { tail -n 40 build/demod/logs/$(2).log; echo "== demod eco: $(2) failed"; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" >> build/demod/logs/times.txt
	@grep -h "^flow:" $(ECO_DEMOD)/logs/$(2).log || true
endef

$(ECO_DEMOD)/eco_patch.odb: $(ECO_DEMOD)/start.odb $(ECO_SYNTH)/patch.txt eco/patch.tcl
	$(call eco_stage,eco/patch.tcl,eco_patch,ECO_PATCH=$(CURDIR)/$(ECO_SYNTH)/patch.txt)

# Extraction of the patched layout, repair on it, and the final database
$(ECO_DEMOD)/eco_routed.odb: $(ECO_DEMOD)/eco_patch.odb flow/finish.tcl
	$(call eco_stage,flow/finish.tcl,eco_routed,FLOW_FINISH_FROM=eco_patch FLOW_FINISH_NAME=eco_routed)

$(ECO_DEMOD)/eco_repair_route.odb: $(ECO_DEMOD)/eco_routed.odb eco/repair.tcl flow/scale_spef.py
	$(call eco_stage,eco/repair.tcl,eco_repair,ECO_FROM=eco_routed ECO_NAME=eco_repair_route)

$(ECO_DEMOD)/eco_repair.odb: $(ECO_DEMOD)/eco_repair_route.odb eco/fill.tcl
	$(call eco_stage,eco/fill.tcl,eco_fill,ECO_FROM=eco_repair_route ECO_NAME=eco_repair)

$(ECO_DEMOD)/final.odb: $(ECO_DEMOD)/eco_repair.odb flow/finish.tcl
	$(call eco_stage,flow/finish.tcl,final,FLOW_FINISH_FROM=eco_repair FLOW_FINISH_NAME=final)

$(ECO_DEMOD)/final.v $(ECO_DEMOD)/final.spef $(ECO_DEMOD)/final.def: $(ECO_DEMOD)/final.odb
	@test -f $@

# GDS with the release partition's
$(ECO_DEMOD)/final.gds: $(ECO_DEMOD)/final.odb flow/gds.py build/fiber/final.gds build/fiber/fiber.lef
	@echo "== demod eco: gds"
	@start=$$(date +%s); klayout -b -r flow/gds.py -rd def_file=$(ECO_DEMOD)/final.def -rd top_name=demod \
	  -rd lefs="$(demod_LEFS)" -rd gds_files="$(demod_GDS)" -rd layer_map=$(KIT_MAP) -rd out_file=$@ \
	  > $(ECO_DEMOD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DEMOD)/logs/gds.log; exit 1; }; \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(ECO_DEMOD)/logs/times.txt
	@grep -h "^flow:" $(ECO_DEMOD)/logs/gds.log

# Timing of every mode and corner on the final database, one corner a session
define eco_timing
$(ECO_DEMOD)/reports/final_$(1)_$(2).summary: $(ECO_DEMOD)/final.odb flow/timing.tcl constraints/demod.sdc constraints/demod_$(1).sdc
	$$(call eco_stage,flow/timing.tcl,timing_final_$(1)_$(2),FLOW_STAGE=final FLOW_MODE=$(1) FLOW_CORNER=$(2))
endef
$(foreach run,$(TIMING_RUNS),$(eval $(call eco_timing,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

$(ECO_DEMOD)/reports/final_timing.txt: $(foreach run,$(TIMING_RUNS),$(ECO_DEMOD)/reports/final_$(run).summary)
	cat $^ > $@
	cat $@

eco-final: $(ECO_DEMOD)/final.odb $(ECO_DEMOD)/reports/final_timing.txt
eco-gds: $(ECO_DEMOD)/final.gds

.PRECIOUS: $(ECO_DEMOD)/%.odb

# Own checks of revision 2: those of release 1.3 on the ECO's layout and bench, and the ECO's
# own targets
ECO_OWN = OWN_BUILD=build/own_eco OWN_FIBER_OUT=build/signoff/fiber_final \
  OWN_DEMOD_OUT=build/signoff/demod_eco_final OWN_DEMOD_DB=$(ECO_DEMOD)/final.odb \
  OWN_DEMOD_GDS=$(ECO_DEMOD)/final.gds OWN_DEMOD_BENCH=$(ECO_SRC)/tb/demod_tb.sv

.PHONY: eco-own eco-checks eco-checks-cases
eco-own:
	$(MAKE) --no-print-directory -k own eco-checks $(ECO_OWN)

# Stage time from the release database to the GDS, and the frozen table's list of removed cells
ECO_STAGES = eco_patch eco_routed eco_repair eco_fill final gds
eco-checks:
	python3 eco/check.py --times $(ECO_DEMOD)/logs/times.txt --stages "$(ECO_STAGES)" --limit 3600 \
	  --swept $(ECO_DEMOD)/reports/eco_swept.txt --config signoff/demod_eco.toml

# The ECO's own check must stop on a slow run, an unparsed time and a list that differs
eco-checks-cases:
	@for case in times_slow times_unparsed; do \
	  if python3 eco/check.py --times tests/cases/eco/$$case.txt --stages "$(ECO_STAGES)" --limit 3600 \
	      --swept tests/cases/eco/swept_other.txt --config signoff/demod_eco.toml > /dev/null 2>&1; then \
	    echo "ECO CHECKS CASES FAIL: $$case passed"; exit 1; fi; \
	done; \
	out=$$(python3 eco/check.py --times tests/cases/eco/times_good.txt --stages "$(ECO_STAGES)" --limit 3600 \
	  --swept tests/cases/eco/swept_other.txt --config signoff/demod_eco.toml 2>&1); \
	if ! echo "$$out" | grep -q "except list does not match"; then \
	  echo "ECO CHECKS CASES FAIL: a list that differs passed"; exit 1; fi; \
	echo "ECO CHECKS CASES PASS: a slow run, an unparsed time and a list that differs each fail"

# Hand-off views of revision 2: the flow's view rules run in the ECO's root, on its final
# database and the release partition's views, which they must not rebuild
ECO_KEEP = $(addprefix -o ,build/demod/final.odb build/demod/final.gds build/demod/final.v build/demod/final.spef \
  build/demod/final.def build/fiber/final.odb build/fiber/final.gds build/fiber/final.v build/fiber/final.spef \
  $(FIBER_VIEWS) $(foreach corner,$(VIEW_CORNERS),build/fiber/final_$(corner).spef))
.PHONY: eco-views
eco-views: $(ECO_DEMOD)/final.odb $(ECO_DEMOD)/final.gds
	for link in Makefile rtl tb designs design.json signoff tests model; do ln -sfn $(CURDIR)/$$link $(ECO_ROOT)/$$link; done
	$(MAKE) --no-print-directory -C $(ECO_ROOT) views $(ECO_KEEP)

# Revision 2's Liberty views against flat timing, and the clock arrival at its port registers,
# by the flow's rules in the ECO's root, with the ECO's and the partition's sign-off runs
ECO_SIGNOFF_OUT = OWN_DEMOD_OUT=$(CURDIR)/build/signoff/demod_eco_final OWN_FIBER_OUT=$(CURDIR)/build/signoff/fiber_final
.PHONY: eco-views-compare
eco-views-compare: eco-views
	$(MAKE) --no-print-directory -C $(ECO_ROOT) views-compare port-arrivals $(ECO_SIGNOFF_OUT) $(ECO_KEEP)

# Memory BIST through the TAP and bench activity on revision 2's final netlist
.PHONY: eco-bist eco-activity
eco-bist: $(ECO_DEMOD)/final.odb
	$(MAKE) --no-print-directory bist-netlist BIST_BUILD=build/bist_eco BIST_DEMOD_NETLIST=$(ECO_DEMOD)/final.v \
	  BIST_DEMOD_DB=$(ECO_DEMOD)/final.odb BIST_DEMOD_SPEF=$(ECO_DEMOD)/final.spef \
	  BIST_BENCH=$(ECO_SRC)/tb/bist_netlist_tb.v

eco-activity: $(ECO_DEMOD)/final.odb
	$(MAKE) --no-print-directory activity OWN_DEMOD_DB=$(ECO_DEMOD)/final.odb ACTIVITY_BUILD=build/activity_eco \
	  ACTIVITY_LEVELS=demod OWN_DEMOD_BENCH=$(ECO_SRC)/tb/demod_tb.sv
