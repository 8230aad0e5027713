# USR block build

REV     ?= base
THREADS ?= 8
MUTANT_THREADS ?= 6
SIGNOFF ?= signoff
PYTHON  ?= python3

.PHONY: all cases cases-check bench bench-all mutants model ci ci-rtl-base ci-rtl-fcs ci-early signoff signoff-checks-% views clean

all: bench-all

# Test cases from the reference model
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

# Committed cases must equal a fresh run of the generator
cases-check:
	rm -rf build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -rq tests/cases build/cases

# Testbench on RTL
bench:
	$(SIGNOFF) run signoff/usr.toml -D rev=$(REV) -j $(THREADS) --only lock,design,bench --out build/signoff/bench-$(REV)

bench-all:
	$(MAKE) bench REV=base
	$(MAKE) bench REV=fcs

mutants:
	$(SIGNOFF) run signoff/usr.toml -D rev=$(REV) -j $(THREADS) --only mutants --out build/signoff/mutants-$(REV)

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

-include flow/flow.mk

.PHONY: scan-sim xcheck

# Shift every scan chain of the routed netlist
# The clock tree stage orders the chains again by clock leaf, so the chains of the placed
# database are not those of the block.
SCAN_SIM_STAGE ?= final
scan-sim: $(FLOW_BUILD)/$(REV)/$(SCAN_SIM_STAGE).odb
	FLOW_HOME=$(FLOW_HOME) tests/scan/scan_sim.sh $< $(FLOW_BUILD)/$(REV)/scan-sim

# Four-state check of the control outputs after reset
xcheck:
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/xcheck.sh $(REV)

# Hand-off views of one revision: GDS, LEF, Liberty, netlist, SPEF, SDC, then their read-back
views: flow-views-$(REV) flow-views-readback-$(REV)

# Continuous integration
# One make runs every lane, so that each database is built once and each step starts as soon as
# its inputs exist: bench, mutants, coverage and the four-state check of each revision; both
# syntheses; the base revision through global placement, with its constraint checks, then
# legalized for the target checks and the early sign-off; and the outline check on the two
# floorplans. The two revisions' mutant runs share the cores with the two syntheses.
CI_JOBS ?= 8
CI_FLOW = FLOW_THREADS=8 USR_GPL_TIMING=0 USR_GPL_ROUTABILITY=0 USR_PDN_CHECK=0

# The bench and mutant lanes have the most slack, so they run at a lower priority. On a shared
# machine their 12 threads otherwise left each synthesis about half a core.
CI_NICE ?= nice -n 5

ci:
	$(MAKE) cases-check
	$(MAKE) -j$(CI_JOBS) ci-rtl-base ci-rtl-fcs flow-outline flow-ci flow-ci-targets ci-early $(CI_FLOW)

ci-rtl-base ci-rtl-fcs: ci-rtl-%:
	$(CI_NICE) $(SIGNOFF) run signoff/usr.toml -D rev=$* -j $(MUTANT_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-$*
	$(MAKE) xcheck REV=$*

ci-early: $(FLOW_BUILD)/base/legal.odb
	$(SIGNOFF) run signoff/usr.toml -D rev=base -j $(THREADS) --early build/base/legal.odb

# Full sign-off: both revisions from synthesis to GDS and views, the project's own layout
# checks, and the sign-off command on each. Every step runs, whatever the ones before it gave;
# the target then fails if any step failed or if any revision's verdict is other than
# SIGNOFF PASS (SIGNOFF OPEN, whose misses are all pending, exits 0 from the command itself).
SIGNOFF_REVS = base fcs

signoff:
	@status=0; \
	for rev in $(SIGNOFF_REVS); do \
	    $(MAKE) views REV=$$rev FLOW_THREADS=$(THREADS) || { echo "USR signoff: views or their read-back of $$rev failed"; status=1; }; \
	done; \
	$(MAKE) flow-outline FLOW_OUTLINE_STAGE=final || { echo "USR signoff: outline check failed"; status=1; }; \
	for rev in $(SIGNOFF_REVS); do \
	    $(MAKE) signoff-checks-$$rev || { echo "USR signoff: own checks of $$rev failed"; status=1; }; \
	done; \
	for rev in $(SIGNOFF_REVS); do \
	    mkdir -p build/signoff; \
	    $(SIGNOFF) run signoff/usr.toml -D rev=$$rev -j $(THREADS) --out build/signoff/usr-$$rev \
	        2>&1 | tee build/signoff/usr-$$rev.log; \
	    verdict=$$(grep '^SIGNOFF ' build/signoff/usr-$$rev.log | tail -n 1); \
	    echo "USR signoff: usr-$$rev: $${verdict:-no verdict}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Own checks of one routed revision: targets, port register skew, scan shift, four-state.
# All four run; the target fails if any of them failed.
signoff-checks-%:
	@status=0; \
	$(MAKE) flow-check-$* FLOW_THREADS=$(THREADS) || status=1; \
	$(MAKE) flow-skew-final-$* FLOW_THREADS=$(THREADS) || status=1; \
	$(MAKE) scan-sim REV=$* || status=1; \
	$(MAKE) xcheck REV=$* || status=1; \
	exit $$status

clean:
	rm -rf build/$(REV)
