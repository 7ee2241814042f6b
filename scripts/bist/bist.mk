# Memory BIST on the final netlists, started and read through the TAP

BIST_BUILD ?= build/bist
BIST_DEMOD_NETLIST ?= build/demod/final.v
BIST_FIBER_NETLIST ?= build/fiber/final.v
BIST_DEMOD_DB ?= build/demod/final.odb
BIST_FIBER_DB ?= build/fiber/final.odb
BIST_DEMOD_SPEF ?= build/demod/final.spef
BIST_FIBER_SPEF ?= build/fiber/final.spef
BIST_FIBER_LIB ?= build/fiber/fiber
BIST_CASES ?= tests/cases/bist/cases.tsv
BIST_BENCH ?= tb/bist_netlist_tb.v
BIST_THREADS ?= 3
BIST_OPENROAD = openroad -no_init -no_splash -exit -threads $(BIST_THREADS)

.PHONY: bist-netlist

# The flow's views are checked here rather than named as prerequisites, since their rules would
# start the back end over
BIST_INPUTS = $(BIST_DEMOD_NETLIST) $(BIST_FIBER_NETLIST) $(BIST_DEMOD_DB) $(BIST_FIBER_DB) \
  $(BIST_DEMOD_SPEF) $(BIST_FIBER_SPEF) $(BIST_FIBER_LIB)_slow.lib $(BIST_FIBER_LIB)_fast.lib

bist-netlist:
	@for file in $(BIST_INPUTS); do \
	  [ -f $$file ] || { echo "BIST FAIL: no $$file"; exit 1; }; \
	done
	mkdir -p $(BIST_BUILD)/sdf
	for corner in slow fast; do \
	  BIST_LEVEL=fiber BIST_CORNER=$$corner BIST_DB=$(BIST_FIBER_DB) BIST_SPEF=$(BIST_FIBER_SPEF) \
	    BIST_SDF=$(BIST_BUILD)/sdf/fiber_$$corner.sdf $(BIST_OPENROAD) scripts/bist/sdf.tcl || exit 1; \
	  BIST_LEVEL=demod BIST_CORNER=$$corner BIST_DB=$(BIST_DEMOD_DB) BIST_SPEF=$(BIST_DEMOD_SPEF) \
	    BIST_FIBER_LIB=$(BIST_FIBER_LIB)_$$corner.lib \
	    BIST_SDF=$(BIST_BUILD)/sdf/demod_$$corner.sdf $(BIST_OPENROAD) scripts/bist/sdf.tcl || exit 1; \
	done
	python3 scripts/bist/prepare.py --netlist $(BIST_FIBER_NETLIST) --out-netlist $(BIST_BUILD)/net/zero/fiber.v
	python3 scripts/bist/prepare.py --netlist $(BIST_DEMOD_NETLIST) --out-netlist $(BIST_BUILD)/net/zero/demod.v
	for corner in slow fast; do \
	  for level in fiber demod; do \
	    netlist=$(BIST_FIBER_NETLIST); \
	    [ $$level = demod ] && netlist=$(BIST_DEMOD_NETLIST); \
	    python3 scripts/bist/prepare.py --netlist $$netlist --sdf $(BIST_BUILD)/sdf/$${level}_$$corner.sdf \
	      --corner $$corner --out-netlist $(BIST_BUILD)/net/$$corner/$$level.v \
	      --out-sdf $(BIST_BUILD)/net/$$corner/$$level.sdf || exit 1; \
	  done; \
	done
	python3 scripts/bist/run.py --cases $(BIST_CASES) --faults tests/cases/bist --bench $(BIST_BENCH) \
	  --netlists $(BIST_BUILD)/net --build $(BIST_BUILD)/run --threads $(BIST_THREADS)
