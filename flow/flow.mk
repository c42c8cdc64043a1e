# Karri-CMP flow targets

FLOW_DEFAULT_GOAL := $(.DEFAULT_GOAL)
FLOW_HOME ?= /opt/orfs/flow
WORK ?= build/flow
NUM_CORES ?= 8
export TMPDIR ?= /tmp

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES)
RESULTS = $(WORK)/results/ihp-sg13g2/karri_cmp/base
STAMPS = /usr/bin/python3 flow/stamps.py

.PHONY: eco-port-skew clock-power hold-cells port-reference ir-grid gds-hash synth constraints outline floorplan place-gp place cts route final eco views views-power read-views rc-compare slew-compare picture picture-units report-paths report-paths-final check-floorplan clean-flow decap-cap

synth:
	$(STAMPS) restore $(WORK)
	$(ORFS) synth
	$(STAMPS) record $(WORK) synth

# Read the constraints again after an edit to constraints/
constraints: synth
	$(ORFS) do-1_synth

# Derive the outline from the scan-inserted cell area
outline: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl

floorplan: synth
	$(ORFS) floorplan
	$(STAMPS) record $(WORK) floorplan

# Global placement only, for continuous integration
place-gp: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place
	$(STAMPS) record $(WORK) place

cts: place
	$(ORFS) cts
	$(STAMPS) record $(WORK) cts

# Global and detailed routing, antenna repair and fill cells
route: cts
	$(ORFS) route
	$(STAMPS) record $(WORK) route

# Final database, extraction and GDS
final: route
	$(ORFS) finish
	$(STAMPS) record $(WORK) final

# Timing ECO on the routed database, written as its own flow variant
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/karri_cmp/$(ECO_VARIANT)
eco: final
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco ECO_RESULTS=$(abspath $(ECO_RESULTS))
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

# Port register ECO on the routed database: a chain of small buffers ahead
# of the clock pin of each port register more than 0.45 ns before the
# registers' mean arrival at slow, routed in place, then the final report
# and GDS of the ECO's own flow variant. ECO_REROUTE may name a file of nets
# whose wires are taken off and routed again too. Not part of make signoff:
# on the v13 database its detailed routing stops with DRT-1010
# (runs/speed_grade.rst).
PORT_ECO_VARIANT ?= port_eco
PORT_ECO_RESULTS = $(WORK)/results/ihp-sg13g2/karri_cmp/$(PORT_ECO_VARIANT)
eco-port-skew: final
	mkdir -p $(PORT_ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_port_skew.tcl RUN_LOG_NAME_STEM=eco_port_skew CORNERS=slow \
		ECO_RESULTS=$(abspath $(PORT_ECO_RESULTS)) $(if $(ECO_REROUTE),ECO_REROUTE=$(abspath $(ECO_REROUTE)))
	$(ORFS) FLOW_VARIANT=$(PORT_ECO_VARIANT) do-6_report do-gds

# Hand-off views: each corner's timing model and parasitics in a session of its own,
# then the abstract and netlists, then each mode's constraints on both corners
VIEWS ?= build/views
VIEW_SOURCE ?= $(RESULTS)
VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_DIR=$(abspath $(VIEWS)) VIEW_SOURCE=$(abspath $(VIEW_SOURCE))
POWER_REPORTS ?= build/signoff
views:
	test -f $(VIEW_SOURCE)/6_final.odb
	rm -rf $(VIEWS)/sdc $(VIEWS)/karri_cmp*
	mkdir -p $(VIEWS)/sdc
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_slow CORNERS=slow VIEW=slow
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_fast CORNERS=fast VIEW=fast
	$(VIEW_RUN) RUN_LOG_NAME_STEM=views_abstract CORNERS=slow VIEW=abstract
	for mode in func func-140 shift capture; do \
		$(VIEW_RUN) RUN_LOG_NAME_STEM=views_$$mode CORNERS="slow fast" VIEW=$$mode || exit 1; \
	done
	cp $(VIEW_SOURCE)/6_final.gds $(VIEWS)/karri_cmp.gds
	if ls $(foreach test,workload idle partial,$(POWER_REPORTS)/power-$(test)/report.json) >/dev/null 2>&1; then \
		/usr/bin/python3 scripts/power_table.py --reports $(POWER_REPORTS) --database $(VIEW_SOURCE)/6_final.odb \
			--out $(VIEWS)/karri_cmp_power.csv; \
	else \
		echo "Views: no power table, because $(POWER_REPORTS) lacks a power run of each workload"; \
	fi
	ls -l $(VIEWS) $(VIEWS)/sdc

# Power table alone, once the three power runs have finished
views-power:
	/usr/bin/python3 scripts/power_table.py --reports $(POWER_REPORTS) --database $(VIEW_SOURCE)/6_final.odb \
		--out $(VIEWS)/karri_cmp_power.csv

# Read the views back as a top level would, against the database they came from
READ_DIR ?= build/views-read
READ_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/read_views.tcl VIEWS_DIR=$(abspath $(VIEWS)) \
	VIEW_SOURCE=$(abspath $(VIEW_SOURCE)) READ_DIR=$(abspath $(READ_DIR))
read-views:
	mkdir -p $(READ_DIR)
	for corner in slow fast; do \
		$(READ_RUN) RUN_LOG_NAME_STEM=read_$${corner}_database CORNERS=$$corner READ_STEP=database || exit 1; \
		$(READ_RUN) RUN_LOG_NAME_STEM=read_$${corner}_model CORNERS=$$corner READ_STEP=model || exit 1; \
	done
	$(READ_RUN) RUN_LOG_NAME_STEM=read_abstract CORNERS=slow READ_STEP=abstract
	$(READ_RUN) RUN_LOG_NAME_STEM=read_supply CORNERS=slow READ_STEP=supply
	for mode in func func-140 shift capture; do \
		$(READ_RUN) RUN_LOG_NAME_STEM=read_$$mode CORNERS="slow fast" READ_STEP=sdc MODE=$$mode || exit 1; \
	done
	klayout -zz -rd gds=$(VIEWS)/karri_cmp.gds -r scripts/read_gds.py

# Compare the flow's wire estimate at global route with sign-off's extraction
# of the final database, and fit each layer's capacitance to the extraction
RC_DIR ?= build/rc
rc-compare:
	mkdir -p $(RC_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rc_compare.tcl RUN_LOG_NAME_STEM=rc_extract RC_SOURCE=extract \
		RC_OUT=$(abspath $(RC_DIR))/extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rc_compare.tcl RUN_LOG_NAME_STEM=rc_estimate RC_SOURCE=estimate \
		RC_OUT=$(abspath $(RC_DIR))/estimate RC_PAIRS=$(abspath $(RC_DIR))/extract.paths.csv
	openroad -python -exit -no_splash flow/rc_layers.py $(RESULTS)/6_final.odb $(RC_DIR)/layers.csv
	/usr/bin/python3 scripts/rc_fit.py --layers $(RC_DIR)/layers.csv --extracted $(RC_DIR)/extract \
		--estimated $(RC_DIR)/estimate

# Slew of sign-off's slow-corner violators, estimated at global route and
# extracted, to set the flow's slew margin
SLEW_DIR ?= build/slew
SLEW_SIGNOFF ?= build/signoff/full
slew-compare:
	mkdir -p $(SLEW_DIR)
	for source in estimate extract; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/slew_compare.tcl RUN_LOG_NAME_STEM=slew_$$source SLEW_SOURCE=$$source \
			SLEW_REPORT=$(abspath $(SLEW_SIGNOFF))/timing/func/slow_1p08V_125C/max_slew.rpt \
			SLEW_SPEF=$(abspath $(SLEW_SIGNOFF))/parasitics/slow_1p08V_125C.spef \
			SLEW_OUT=$(abspath $(SLEW_DIR))/$$source.csv || exit 1; \
	done
	/usr/bin/python3 -c "import csv,sys; a={r['pin']:float(r['slew_ns']) for r in csv.DictReader(open('$(SLEW_DIR)/estimate.csv'))}; \
		b={r['pin']:float(r['slew_ns']) for r in csv.DictReader(open('$(SLEW_DIR)/extract.csv'))}; \
		[print('%-60s %.3f %.3f %.2f' % (p, a[p], b[p], b[p]/a[p])) for p in b]"

# Clock network power by kind, size and level at the typical corner, with the
# bench's activity from a sign-off power run and extracted or estimated wires
CLOCK_POWER_ODB ?= $(RESULTS)/6_final.odb
CLOCK_POWER_SPEF ?= build/signoff/full/parasitics/typ_1p20V_25C.spef
CLOCK_POWER_ACTIVITY ?= build/signoff/full/activity/activity.tcl
CLOCK_POWER_LOG ?= clock_power
clock-power:
	test -f $(CLOCK_POWER_ODB)
	test -f $(CLOCK_POWER_ACTIVITY)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_power.tcl RUN_LOG_NAME_STEM=$(CLOCK_POWER_LOG) CORNERS=slow \
		CLOCK_POWER_ODB=$(abspath $(CLOCK_POWER_ODB)) CLOCK_POWER_ACTIVITY=$(abspath $(CLOCK_POWER_ACTIVITY)) \
		CLOCK_POWER_SPEF=$(if $(CLOCK_POWER_SPEF),$(abspath $(CLOCK_POWER_SPEF))) | grep -E '^(Clock power|  |Group|Sequential|Combinational|Clock|Macro|Pad|Total|-)'

# Hold delay cells of the repair by mode, path class and the corner of their
# worst path end, with extracted or estimated wires
HOLD_ODB ?= $(RESULTS)/6_final.odb
HOLD_SPEF_DIR ?= build/signoff/full/parasitics
HOLD_LOG ?= hold_cells
hold-cells:
	test -f $(HOLD_ODB)
	for mode in func capture shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_cells.tcl RUN_LOG_NAME_STEM=$(HOLD_LOG)_$$mode HOLD_MODE=$$mode \
			HOLD_ODB=$(abspath $(HOLD_ODB)) \
			HOLD_SPEF_SLOW=$(if $(HOLD_SPEF_DIR),$(abspath $(HOLD_SPEF_DIR))/slow_1p08V_125C.spef) \
			HOLD_SPEF_FAST=$(if $(HOLD_SPEF_DIR),$(abspath $(HOLD_SPEF_DIR))/fast_1p32V_m40C.spef) \
			| grep '^Hold cells' || exit 1; \
	done

# Deviation of the flow's port budget reference register from the registers'
# mean arrival on the final database, one corner a session as sign-off reads it
REFERENCE_SOURCE ?= $(RESULTS)
REFERENCE_SPEF_DIR ?= build/signoff/full/parasitics
REFERENCE_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
port-reference:
	test -f $(REFERENCE_SOURCE)/6_final.odb
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_reference.tcl RUN_LOG_NAME_STEM=port_reference_$$corner CORNERS=slow \
			REFERENCE_ODB=$(abspath $(REFERENCE_SOURCE))/6_final.odb REFERENCE_SDC=$(abspath $(REFERENCE_SOURCE))/6_final.sdc \
			REFERENCE_SPEF=$(abspath $(REFERENCE_SPEF_DIR))/$$corner.spef \
			REFERENCE_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$$corner.lib \
			REFERENCE_MACRO_LIBS="$(foreach m,$(REFERENCE_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_$${corner/m40C/m55C}.lib)" \
			| grep '^Port reference' || exit 1; \
	done

# Static drop of each rail on a placed database, from OpenROAD's own solver
IR_ODB ?= $(RESULTS)/3_place.odb
IR_OUT ?= build/ir/placed
ir-grid:
	test -f $(IR_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_grid.tcl RUN_LOG_NAME_STEM=ir_grid CORNERS=slow \
		IR_ODB=$(abspath $(IR_ODB)) IR_OUT=$(abspath $(IR_OUT)) | grep -E 'PSM|Net|drop|voltage'

# GDS identity without the dates that KLayout writes into every header
gds-hash:
	/usr/bin/python3 scripts/gds_hash.py $(VIEW_SOURCE)/6_final.gds

# Picture of the final layout for the run records
PICTURE ?= runs/images/karri_cmp_route.png
picture:
	mkdir -p $(dir $(PICTURE))
	klayout -zz -rd gds=$(VIEW_SOURCE)/6_final.gds -rd png=$(PICTURE) -r flow/picture.py

# Placement coloured by unit, to compare the floorplan with the data flow
PICTURE_UNITS ?= runs/images/karri_cmp_units.png
PICTURE_UNITS_ODB ?= $(RESULTS)/3_place.odb
picture-units:
	test -f $(PICTURE_UNITS_ODB)
	mkdir -p $(dir $(PICTURE_UNITS))
	openroad -python -exit -no_splash -threads 1 flow/picture_units.py $(PICTURE_UNITS_ODB) $(PICTURE_UNITS)

# Worst paths by class on the placed design. REPORT_SDC names a mode's
# constraints (constraints/func-140.sdc) to read in place of the stage's own.
REPORT_CONSTRAINTS = $(if $(REPORT_SDC),REPORT_SDC=$(abspath $(REPORT_SDC)))
report-paths: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl $(REPORT_CONSTRAINTS)

# Worst paths by class on the final database with sign-off's extraction
REPORT_SPEF_DIR ?= build/signoff/full/parasitics
report-paths-final:
	test -f $(REPORT_SPEF_DIR)/slow_1p08V_125C.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl RUN_LOG_NAME_STEM=report_paths_final \
		REPORT_STAGE=6_final REPORT_SPEF_DIR=$(abspath $(REPORT_SPEF_DIR)) $(REPORT_CONSTRAINTS)

# Hold the placed design to the floorplan and scan targets
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb
check-floorplan: place-gp
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK)

# Capacitance and leakage of the decap cells from the kit's SPICE models
DECAP_DIR ?= build/decap
decap-cap:
	/usr/bin/python3 flow/decap/decap_cap.py --out $(DECAP_DIR) --pdk-root $(PDK_ROOT) \
		--platform $(FLOW_HOME)/platforms/ihp-sg13g2

# Leave the including makefile's default goal alone
.DEFAULT_GOAL := $(FLOW_DEFAULT_GOAL)
