# Own checks of the finished levels, beside signoff: flat clock and timing through the
# hierarchy, keep-out, TopMetal2 spacing, channels and utilization, scan shift, power, and the
# stricter antenna deck

OWN_BUILD ?= build/own
OWN_FIBER_OUT ?= build/signoff/fiber_final
OWN_DEMOD_OUT ?= build/signoff/demod_final
OWN_FIBER_DB ?= build/fiber/final.odb
OWN_DEMOD_DB ?= build/demod/final.odb
OWN_DEMOD_GDS ?= build/demod/final.gds
OWN_FIBER_START_DB ?= build/fiber/3_scan.odb
OWN_FIBER_LEF ?= build/fiber/fiber.lef
OWN_CONSTRAINTS ?= constraints
OWN_DEMOD_BENCH ?= tb/demod_tb.sv
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads 4

.PHONY: own own-clock own-flat-timing own-layout own-layout-fiber own-layout-demod own-layout-gds
.PHONY: own-scan own-scan-fiber own-scan-demod own-power activity antenna-strict antenna-strict-cases

# Every check runs, and the target fails if any of them did
OWN_CHECKS = own-clock own-flat-timing own-layout own-scan own-power antenna-strict
own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN FAIL:$$failed"; exit 1; fi; \
	echo "OWN PASS: $(OWN_CHECKS)"

# Flat sta sessions of every mode and corner, shared by the clock and timing checks
OWN_FLAT = OWN_CONSTRAINTS=$(OWN_CONSTRAINTS) scripts/signoff/flat.sh $(OWN_BUILD)/flat $(OWN_DEMOD_OUT) $(OWN_FIBER_OUT)

own-clock:
	$(OWN_FLAT)
	python3 scripts/signoff/clock.py $(OWN_BUILD)/flat

own-flat-timing:
	$(OWN_FLAT)
	python3 scripts/signoff/flat_timing.py $(OWN_BUILD)/flat

own-layout:
	@failed=""; \
	for check in own-layout-fiber own-layout-demod own-layout-gds; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ]

own-layout-fiber:
	@OWN_LEVEL=fiber OWN_DB=$(OWN_FIBER_DB) OWN_START_DB=$(OWN_FIBER_START_DB) OWN_OUT=$(OWN_BUILD)/layout \
	  $(OWN_OPENROAD) scripts/signoff/layout.tcl 2>&1 | grep -E "^(layout|LAYOUT)"; exit $${PIPESTATUS[0]}

own-layout-demod:
	@OWN_LEVEL=demod OWN_DB=$(OWN_DEMOD_DB) OWN_FIBER_LEF=$(OWN_FIBER_LEF) OWN_OUT=$(OWN_BUILD)/layout \
	  $(OWN_OPENROAD) scripts/signoff/layout.tcl 2>&1 | grep -E "^(layout|LAYOUT)"; exit $${PIPESTATUS[0]}

# The die comes from the database check's summary
own-layout-gds:
	@python3 scripts/signoff/layout_gds.py $(OWN_DEMOD_GDS) $(OWN_BUILD)/layout/demod_layout.tsv \
	  --markers $(OWN_BUILD)/layout/tm2_br.lyrdb

own-scan:
	@failed=""; \
	for check in own-scan-fiber own-scan-demod; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ]

# Chains are traced in the databases, the top's through the partition's own table
OWN_FIBER_CHAINS = $(OWN_BUILD)/scan/fiber_chains.tsv
OWN_TRACE_FIBER = OWN_LEVEL=fiber OWN_DB=$(OWN_FIBER_DB) OWN_CHAINS=$(OWN_FIBER_CHAINS) \
  $(OWN_OPENROAD) scripts/signoff/scan_chains.tcl 2>&1 | grep -E "^(scan|SCAN)"; exit $${PIPESTATUS[0]}

own-scan-fiber:
	@$(OWN_TRACE_FIBER)
	python3 scripts/signoff/scan.py --top fiber --chains $(OWN_FIBER_CHAINS) --build $(OWN_BUILD)/scan/fiber \
	  $(OWN_FIBER_OUT)/layout/final.v

own-scan-demod:
	@$(OWN_TRACE_FIBER)
	@OWN_LEVEL=demod OWN_DB=$(OWN_DEMOD_DB) OWN_FIBER_LEF=$(OWN_FIBER_LEF) OWN_FIBER_CHAINS=$(OWN_FIBER_CHAINS) \
	  OWN_CHAINS=$(OWN_BUILD)/scan/demod_chains.tsv \
	  $(OWN_OPENROAD) scripts/signoff/scan_chains.tcl 2>&1 | grep -E "^(scan|SCAN)"; exit $${PIPESTATUS[0]}
	python3 scripts/signoff/scan.py --top demod --chains $(OWN_BUILD)/scan/demod_chains.tsv \
	  --build $(OWN_BUILD)/scan/demod $(OWN_FIBER_OUT)/layout/final.v $(OWN_DEMOD_OUT)/layout/final.v

# Verilator 5.046 stops with an internal error (V3Localize) on the top bench with tracing on,
# so the traced runs are built with the distribution's 5.032
OWN_POWER_VERILATOR ?= /usr/bin/verilator

own-power:
	python3 scripts/signoff/power.py --demod $(patsubst %/,%,$(dir $(OWN_DEMOD_DB))) \
	  --fiber $(patsubst %/,%,$(dir $(OWN_FIBER_DB))) --verilator $(OWN_POWER_VERILATOR) \
	  --build $(OWN_BUILD)/power --threads 4 --bench $(OWN_DEMOD_BENCH)

# Virus, workload and BIST activity of each level on its final netlist with its own bench, as
# SAIF in build/activity/LEVEL, with power and toggle rates by unit. Both levels run, and the
# target fails if either did.
ACTIVITY_THREADS ?= 3
ACTIVITY_BUILD ?= build/activity
ACTIVITY = python3 scripts/signoff/activity.py --demod $(patsubst %/,%,$(dir $(OWN_DEMOD_DB))) \
  --fiber $(patsubst %/,%,$(dir $(OWN_FIBER_DB))) --verilator $(OWN_POWER_VERILATOR) \
  --build $(ACTIVITY_BUILD) --threads $(ACTIVITY_THREADS)

ACTIVITY_LEVELS ?= fiber demod
activity:
	@failed=""; \
	for level in $(ACTIVITY_LEVELS); do \
	  bench=; [ $$level = demod ] && bench="--bench $(OWN_DEMOD_BENCH)"; \
	  $(ACTIVITY) --level $$level $$bench || failed="$$failed $$level"; \
	done; \
	[ -z "$$failed" ] || { echo "ACTIVITY FAIL:$$failed"; exit 1; }

# Stricter antenna check of both levels' final GDS (scripts/signoff/antenna_strict.py): a diode
# counts for a layer only once the net up to that layer reaches it. Both levels run, and the
# target fails if either did. The planted cases show that it fails a bad gate and passes a good one.
ANTENNA_THREADS ?= 4
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_FIBER_GDS ?= build/fiber/final.gds
antenna-strict:
	@failed=""; \
	python3 scripts/signoff/antenna_strict.py $(OWN_FIBER_GDS) --top fiber --out $(OWN_BUILD)/antenna \
	  --threads $(ANTENNA_THREADS) || failed="$$failed fiber"; \
	python3 scripts/signoff/antenna_strict.py $(OWN_DEMOD_GDS) --top demod --out $(OWN_BUILD)/antenna \
	  --threads $(ANTENNA_THREADS) || failed="$$failed demod"; \
	[ -z "$$failed" ] || { echo "ANTENNA FAIL:$$failed"; exit 1; }; \
	echo "ANTENNA PASS: fiber and demod"

# The check must fail the gate whose diode joins only on Metal2 (which the kit's deck passes)
# and pass the one whose diode joins on Metal1 (tests/cases/antenna_gds.py)
antenna-strict-cases:
	@mkdir -p $(OWN_BUILD)/antenna_cases; \
	for variant in bad good; do \
	  $(ANTENNA_PYTHON) tests/cases/antenna_gds.py $$variant $(OWN_BUILD)/antenna_cases/$$variant.gds || exit 1; \
	done; \
	if python3 scripts/signoff/antenna_strict.py $(OWN_BUILD)/antenna_cases/bad.gds --top antenna_bad \
	    --out $(OWN_BUILD)/antenna_cases/bad --threads 1; then \
	  echo "ANTENNA CASES FAIL: the gate whose diode joins only on Metal2 passed"; exit 1; fi; \
	python3 scripts/signoff/antenna_strict.py $(OWN_BUILD)/antenna_cases/good.gds --top antenna_good \
	  --out $(OWN_BUILD)/antenna_cases/good --threads 1 \
	  || { echo "ANTENNA CASES FAIL: the gate whose diode joins on Metal1 failed"; exit 1; }; \
	echo "ANTENNA CASES PASS: the stricter deck fails the Metal2-only diode and passes the Metal1 one"
