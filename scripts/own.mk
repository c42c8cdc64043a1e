# Karri-CMP own checks

OWN_RESULTS = build/flow/results/ihp-sg13g2/karri_cmp/base
OWN_DESIGN ?= $(OWN_RESULTS)/6_final.odb
OWN_PYTHON ?= /usr/bin/python3
OWN_OPENROAD = openroad -exit -no_init -no_splash -threads 4
OWN_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
CURRENT_DIR ?= build/signoff/full/ir

.PHONY: own-checks scan-sim xprop gate-share power-ratios rail-reach own-faults floorplan-fault rail-fault \
	current-density current-density-fault scan-chain-fault sof-bench clock-slew clock-slew-fault

own-checks:
	@status=0; \
	for target in scan-sim xprop gate-share power-ratios rail-reach current-density clock-slew; do \
		$(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# Scan shift through every chain of the netlist written from the database
scan-sim:
	$(OWN_PYTHON) scripts/scan_shift_sim.py $(OWN_DESIGN) --out build/own/scan

# Control outputs free of X and Z after reset, and out_data on the first packets, in the RTL
xprop:
	$(OWN_PYTHON) scripts/xprop_reset.py --out build/own/xprop

# Share of flops behind a clock gate
gate-share:
	mkdir -p build/own/gate
	GATE_SHARE_DESIGN=$(OWN_DESIGN) $(OWN_OPENROAD) scripts/gate_share.tcl >build/own/gate/gate_share.log 2>&1; \
		status=$$?; grep -v '^\[INFO' build/own/gate/gate_share.log; exit $$status

# Idle and partial standard-cell power against the full workload
power-ratios:
	$(OWN_PYTHON) scripts/power_ratios.py

# Frame start error bench on the RTL, with the kit's SRAM models and an own
# model of the clock gate cell
SOF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOF_MODELS = $(SOF_KIT)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(SOF_KIT)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SOF_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tests/bench/sg13g2_slgcp_1.sv
SOF_RTL = $(shell $(OWN_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

sof-bench:
	rm -rf build/own/sof
	mkdir -p build/own/sof
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-DFUNCTIONAL --x-initial unique --x-assign unique --Mdir build/own/sof/obj --top-module karri_cmp_sof_tb \
		-o bench $(SOF_MODELS) $(SOF_RTL) tb/karri_ring_host.sv tests/bench/karri_cmp_sof_tb.sv \
		>build/own/sof/build.log 2>&1 || { tail -20 build/own/sof/build.log; exit 1; }
	set -o pipefail; build/own/sof/obj/bench +verilator+seed+1 +test=missing +period_ns=8.333 | tee build/own/sof/run.log
	@grep -q '^BENCH PASS$$' build/own/sof/run.log
	@! grep -q 'BENCH FAIL' build/own/sof/run.log

# Show every own check failing on its bad input; scan-sim must have written its netlist first
own-faults:
	mkdir -p build/own/faults
	$(OWN_PYTHON) tests/faults/cut_scan_link.py build/own/scan/karri_cmp.v build/own/faults/scan_cut.v
	! $(OWN_PYTHON) scripts/scan_shift_sim.py build/own/faults/scan_cut.v --out build/own/faults/scan
	! $(OWN_PYTHON) scripts/xprop_reset.py --patch tests/faults/xprop_lost_reset.patch --out build/own/faults/xprop \
		>build/own/faults/xprop_lost_reset.log 2>&1
	grep '^FAIL\|passed, ' build/own/faults/xprop_lost_reset.log
	grep -q '^FAIL  out_last' build/own/faults/xprop_lost_reset.log
	! $(OWN_PYTHON) scripts/xprop_reset.py --patch tests/faults/xprop_frame_number.patch --out build/own/faults/xprop_frame \
		>build/own/faults/xprop_frame_number.log 2>&1
	grep '^FAIL\|passed, ' build/own/faults/xprop_frame_number.log
	grep -q '^FAIL  out_data' build/own/faults/xprop_frame_number.log
	! GATE_SHARE_DESIGN=tests/faults/gate_share_ungated.v GATE_SHARE_TOP=gate_share_ungated \
		$(OWN_OPENROAD) scripts/gate_share.tcl
	! $(OWN_PYTHON) scripts/power_ratios.py --full tests/faults/power_idle_high/workload.json \
		--idle tests/faults/power_idle_high/idle.json --partial tests/faults/power_idle_high/partial.json
	! $(OWN_PYTHON) scripts/power_ratios.py --full tests/faults/power_full_high/workload.json \
		--idle tests/faults/power_full_high/idle.json --partial tests/faults/power_full_high/partial.json \
		>build/own/faults/power_full_high.log 2>&1
	grep -q '^FAIL  full: 31.000 mW' build/own/faults/power_full_high.log
	@echo "every own check failed on its bad input"

# Show the floorplan check failing on a bank that faces away from the channel
floorplan-fault:
	mkdir -p build/own/faults
	PLACED_ODB=$(OWN_RESULTS)/3_3_place_gp.odb FAULT_ODB=build/own/faults/flipped_bank.odb \
		$(OWN_OPENROAD) tests/faults/flip_bank.tcl
	! FLOORPLAN_ODB=$(OWN_RESULTS)/2_floorplan.odb PLACED_ODB=build/own/faults/flipped_bank.odb \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl >build/own/faults/flipped_bank.log 2>&1
	grep '^FAIL' build/own/faults/flipped_bank.log
	grep -q '^FAIL  macro orientation' build/own/faults/flipped_bank.log

# Show the floorplan check failing on a global placement that stitched no chain
UNSTITCHED_WORK = build/own/faults/unstitched
UNSTITCHED_RESULTS = $(UNSTITCHED_WORK)/results/ihp-sg13g2/karri_cmp/base

scan-chain-fault: place-gp
	rm -rf $(UNSTITCHED_WORK)
	mkdir -p $(UNSTITCHED_RESULTS)
	cp $(OWN_RESULTS)/3_2_place_iop.odb $(OWN_RESULTS)/2_floorplan.sdc $(UNSTITCHED_RESULTS)/
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(UNSTITCHED_WORK)) \
		NUM_CORES=4 POST_GLOBAL_PLACE_TCL= do-3_3_place_gp
	! FLOORPLAN_ODB=$(OWN_RESULTS)/2_floorplan.odb PLACED_ODB=$(UNSTITCHED_RESULTS)/3_3_place_gp.odb \
		$(OWN_OPENROAD) scripts/check_floorplan.tcl >build/own/faults/unstitched.log 2>&1
	grep '^FAIL\|failed$$' build/own/faults/unstitched.log
	test "$$(grep -c '^FAIL' build/own/faults/unstitched.log)" = 1
	grep -q '^FAIL  scan chains: no scan input reaches a scan flop' build/own/faults/unstitched.log

# Every rail point near a via stack, on the final database
rail-reach:
	openroad -python -exit -no_splash -threads 4 scripts/rail_reach.py $(OWN_DESIGN)

# Show the rail check failing on the grid whose SRAM halo equals the placement halo
rail-fault:
	mkdir -p build/own/faults
	patch -s -o - flow/pdn.tcl tests/faults/pdn_macro_halo.patch >build/own/faults/pdn.tcl
	PROJECT_DIR=$(CURDIR) MACRO_PLACE_HALO="10 10" GRID_FLOORPLAN=$(OWN_RESULTS)/2_3_floorplan_tapcell.odb \
		GRID_SCRIPT=build/own/faults/pdn.tcl GRID_OUT=build/own/faults/halo_grid.odb \
		$(OWN_OPENROAD) tests/faults/build_grid.tcl >build/own/faults/halo_grid.log 2>&1
	! openroad -python -exit -no_splash -threads 4 scripts/rail_reach.py build/own/faults/halo_grid.odb \
		>build/own/faults/rail_reach.log 2>&1
	grep '^FAIL' build/own/faults/rail_reach.log

# DC current density of the grid, from the IR check's currents
current-density:
	openroad -python -exit -no_splash -threads 2 scripts/current_density.py --odb $(OWN_DESIGN) \
		$(CURRENT_DIR)/VDD.current.csv $(CURRENT_DIR)/VSS.current.csv

# Show the current density check failing on one rail segment over its limit
current-density-fault:
	mkdir -p build/own/faults
	CURRENT_GRID_NETLIST=tests/faults/current_grid.v CURRENT_GRID_OUT=build/own/faults/current_grid.odb \
		$(OWN_OPENROAD) tests/faults/current_grid.tcl >build/own/faults/current_grid.log 2>&1
	! openroad -python -exit -no_splash -threads 2 scripts/current_density.py --odb build/own/faults/current_grid.odb \
		VDD=tests/cases/current_density_bad.csv >build/own/faults/current_density.log 2>&1
	grep '^FAIL\|passed, ' build/own/faults/current_density.log
	test "$$(grep -c '^FAIL' build/own/faults/current_density.log)" = 1
	grep -q '^FAIL  VDD Metal1 (30.480, 18.900) to (34.377, 18.900)' build/own/faults/current_density.log

# Clock path slew against the SDC's clock path limit, which the timer keeps
# but applies to no pin: each mode and corner in a session of its own, on
# sign-off's extracted wires
CLOCK_SLEW_SPEF_DIR ?= build/signoff/full/parasitics
clock-slew:
	$(OWN_PYTHON) scripts/clock_slew.py --odb $(OWN_DESIGN) --spef-dir $(CLOCK_SLEW_SPEF_DIR) --out build/own/clock_slew

# Show the clock slew check failing on the tree with the buffer that the clk
# pin drives swapped to the smallest size: every slow-corner session must fail
clock-slew-fault:
	mkdir -p build/own/faults
	! $(OWN_PYTHON) scripts/clock_slew.py --odb $(OWN_DESIGN) --spef-dir $(CLOCK_SLEW_SPEF_DIR) \
		--out build/own/faults/clock_slew --swap port:clk --swap-master sg13g2_buf_1 >build/own/faults/clock_slew.log 2>&1
	cat build/own/faults/clock_slew.log
	test "$$(grep -c 'slow_1p08V_125C (clock path)  FAIL  clock slew' build/own/faults/clock_slew.log)" = 4
	! grep -q 'ERROR' build/own/faults/clock_slew.log
