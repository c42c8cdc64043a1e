# Karri-CMP build and checks

SHELL := /bin/bash
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG = signoff/karri_cmp.toml
VENV = build/venv
CORES ?= 4

include flow/flow.mk
include scripts/own.mk

.PHONY: ci test model-test bench function early signoff views clean

# Continuous integration: the test command of the README
ci: test

test: model-test function sof-bench place-gp early check-floorplan

# Reference model tests
$(VENV)/bin/pytest:
	/usr/bin/python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest

model-test: $(VENV)/bin/pytest
	$(VENV)/bin/pytest -q tests

# Function checks of the RTL and its bench
bench:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function

# Constraints and taps on the placed design
early: place-gp
	signoff run $(CONFIG) -j $(CORES) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Everything from a clean checkout: the flow to GDS, the hand-off views and
# their read-back, the whole sign-off of both grades on the one database with
# its record, the two extra power workloads of each grade, the power table,
# the own checks, and the clock power, hold cell and port reference reports.
# The ECO stages (make eco, make eco-port-skew) are not part of it. The
# 140 MHz grade's run starts five minutes after the 120 MHz one, so that the
# two never write runs/signoff.csv at once. The target fails unless both
# whole runs give SIGNOFF PASS, so SIGNOFF OPEN fails it too.
FINAL = $(RESULTS)
GRADES = "" -140

signoff: final
	$(MAKE) views VIEW_SOURCE=$(FINAL)
	-( sleep 300; signoff run $(CONFIG) -j 4 -D grade=-140 -D final=$(FINAL) --record --out build/signoff/full-140 \
		> build/signoff-full-140.log 2>&1 ) & \
	signoff run $(CONFIG) -j 8 -D final=$(FINAL) --record --out build/signoff/full | tee build/signoff-full.log; \
	wait
	for grade in $(GRADES); do \
		for workload in workload idle partial; do \
			signoff run $(CONFIG) -j 4 --only power -D grade=$$grade -D final=$(FINAL) -D workload=test=$$workload \
				--out build/signoff/power$$grade-$$workload || exit 1; \
		done; \
	done
	$(MAKE) views-power VIEW_SOURCE=$(FINAL)
	set -o pipefail; $(MAKE) read-views VIEW_SOURCE=$(FINAL) | tee build/read-views.log; echo $$? > build/read-views.rc
	$(MAKE) own-checks OWN_DESIGN=$(FINAL)/6_final.odb; echo $$? > build/own-checks.rc
	set -o pipefail; $(MAKE) clock-power CLOCK_POWER_ODB=$(FINAL)/6_final.odb | tee build/clock-power.log
	set -o pipefail; $(MAKE) hold-cells HOLD_ODB=$(FINAL)/6_final.odb | tee build/hold-cells.log
	set -o pipefail; $(MAKE) port-reference REFERENCE_SOURCE=$(FINAL) | tee build/port-reference.log
	cat build/signoff-full-140.log
	tail -n 1 build/signoff-full.log build/signoff-full-140.log
	test "$$(cat build/own-checks.rc)" = 0
	test "$$(cat build/read-views.rc)" = 0
	grep -q '^SIGNOFF PASS' build/signoff-full.log
	grep -q '^SIGNOFF PASS' build/signoff-full-140.log

clean:
	rm -rf build/*
