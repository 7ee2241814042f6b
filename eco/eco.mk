# Revision 2 as an ECO of release 1.3's top: the patched copy of the RTL and testbench, its
# synthesis with the release settings, and the stages on the routed release database

ECO_SRC = build/eco/src
ECO_BUILD = build/demod_eco
ECO_PATCH = eco/revision2.patch
ECO_VERILOG = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/demod/*.v))
ECO_COPY_VERILOG = $(subst rtl/,$(ECO_SRC)/rtl/,$(ECO_VERILOG))

.PHONY: eco-copy eco-synth

# Patched copy of the RTL and testbench
eco-copy: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCH) $(ECO_VERILOG) $(wildcard rtl/fiber/*.v) $(wildcard tb/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# Synthesis of the copy with the release configuration
eco-synth: $(ECO_BUILD)/1_synth.v

$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied $(DEMOD_SDC) flow/demod/config.mk | $(FIBER_VIEWS)
	rm -rf $(ECO_BUILD)/orfs
	mkdir -p $(ECO_BUILD)/logs
	start=$$(date +%s); $(ORFS) DESIGN_CONFIG=flow/demod/config.mk WORK_HOME=$(ECO_BUILD)/orfs \
	  DEMOD_VERILOG="$(ECO_COPY_VERILOG)" synth > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -n 40 $(ECO_BUILD)/logs/1_synth.log; exit 1; }; \
	  echo "1_synth $$(( $$(date +%s) - start )) s" >> $(ECO_BUILD)/logs/times.txt
	cp $(ECO_BUILD)/orfs/results/ihp-sg13g2/demod/base/1_2_yosys.v $@
	cp $(ECO_BUILD)/orfs/reports/ihp-sg13g2/demod/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt
