# Damietta-TLR implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
export FLOW_HOME NUM_CORES

BUILD := build/tlr
KIT := $(FLOW_HOME)/platforms/asap7
MACROS := fakeram7_256x32 fakeram7_64x28
MACRO_LIBS := $(MACROS:%=build/macros/%.lib)
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# The platform's own list is given again because a list on make's command
# line replaces it. DFFHQx4 has no scan twin, so flops map to DFFHQN, which
# the scan swap turns into SDFH.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK := build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/tlr/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

RTL := $(sort $(wildcard rtl/*.sv))
PLACE_INPUTS := flow/place.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS) $(BUILD)/pdn.odb

# $(call stage,NAME,INPUTS,OUTPUT,COMMAND,SETTINGS) runs COMMAND unless
# OUTPUT exists and INPUTS with SETTINGS hash to the sum in
# build/tlr/NAME.sha256, so a stage runs again when the content of an input
# changes, whatever its date.
define stage
	@mkdir -p $(BUILD)
	@for input in $(2); do [ -e $$input ] || { echo "$(1): missing input $$input"; exit 1; }; done; \
	sum=$$( { sha256sum $(2); echo '$(5)'; } | sha256sum | cut -c1-64); \
	if [ -e $(3) ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(3) kept"; \
	else \
	    rm -f $(BUILD)/$(1).sha256; \
	    start=$$(date +%s); \
	    ( $(4) ) 2>&1 | tee $(BUILD)/$(1).log; \
	    echo "$$sum" > $(BUILD)/$(1).sha256; \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(1).log; \
	fi
endef

.PHONY: all macros synth floorplan scan_swap pdn place ir_fix scan_stitch cts ir_clock ci-flow clean

all: finish

# power-free copies of the macros' Liberty, for the flow and for sign-off
macros:
	@for macro in $(MACROS); do \
	    tclsh flow/macro_liberty.tcl $(KIT)/lib/NLDM/$$macro.lib build/macros/$$macro.lib; \
	done

# rtl/*.sv to build/tlr/synth.v
synth: macros
	$(call stage,synth,flow/config.mk flow/synth_arrays.tcl $(RTL) $(MACRO_LIBS),$(BUILD)/synth.v,\
	    $(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v,$(SYNTH_DONT_USE))

# synth.v to floorplan.odb
floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(BUILD)/synth.v,$(BUILD)/floorplan.odb,\
	    $(OPENROAD) flow/floorplan.tcl)

# scan flop swap, floorplan.odb to scan_swap.odb
scan_swap: floorplan
	$(call stage,scan_swap,flow/scan_swap.tcl flow/corners.tcl $(MACRO_LIBS) $(BUILD)/floorplan.odb,$(BUILD)/scan_swap.odb,\
	    $(OPENROAD) flow/scan_swap.tcl)

# power grid, scan_swap.odb to pdn.odb
pdn: scan_swap
	$(call stage,pdn,flow/pdn.tcl $(BUILD)/scan_swap.odb,$(BUILD)/pdn.odb,\
	    PDN_INPUT=$(BUILD)/scan_swap.odb PDN_OUTPUT=$(BUILD)/pdn.odb $(OPENROAD) flow/pdn.tcl)

# pdn.odb to global_place.odb and place.odb
place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(BUILD)/place.odb,\
	    $(OPENROAD) flow/place.tcl)

# scan chains, place.odb to scan_stitch.odb
scan_stitch: ir_fix
	$(call stage,scan_stitch,flow/scan_stitch.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS) $(BUILD)/ir_fix.odb,$(BUILD)/scan_stitch.odb,\
	    $(OPENROAD) flow/scan_stitch.tcl)

# clock tree, scan_stitch.odb to cts.odb
cts: scan_stitch
	$(call stage,cts,flow/cts.tcl flow/mirror.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS) $(BUILD)/scan_stitch.odb,$(BUILD)/cts.odb,\
	    $(OPENROAD) flow/cts.tcl && MIRROR_DB=$(BUILD)/cts.odb $(OPENROAD) flow/mirror.tcl)

# IR hot-spot fix on the placed database: the activity estimate, the drop
# map before, the straps and vias of flow/ir_fix.tcl, and the map after.
# The stage stops if the drop before the fix is over the limit already,
# since that needs a denser grid in flow/pdn.tcl, not local straps.
IR_FIX := $(BUILD)/ir_fix
IR_FIX_INPUTS := flow/ir_fix.tcl flow/ir_power.tcl flow/ir.tcl flow/ir_map.py constraints/tlr_func.sdc $(MACRO_LIBS)
ir_fix: place
	$(call stage,ir_fix,$(IR_FIX_INPUTS) $(BUILD)/place.odb,$(BUILD)/ir_fix.odb,\
	    IR_INPUT=$(BUILD)/place.odb IR_OUTPUT=$(IR_FIX) $(OPENROAD) flow/ir_power.tcl && \
	    IR_DB=$(BUILD)/place.odb IR_POWER_TSV=$(IR_FIX)/estimate.tsv IR_OUTPUT=$(IR_FIX)/before $(OPENROAD) flow/ir.tcl && \
	    FIX_INPUT=$(BUILD)/place.odb FIX_MAP=$(IR_FIX)/before FIX_OUTPUT=$(BUILD)/ir_fix.odb $(OPENROAD) flow/ir_fix.tcl && \
	    IR_DB=$(BUILD)/ir_fix.odb IR_POWER_TSV=$(IR_FIX)/estimate.tsv IR_OUTPUT=$(IR_FIX)/after $(OPENROAD) flow/ir.tcl)

# clock buffers out of the hot spots, the same way on the clock tree
IR_CLOCK := $(BUILD)/ir_clock
ir_clock: cts
	$(call stage,ir_clock,$(IR_FIX_INPUTS) $(BUILD)/cts.odb,$(BUILD)/ir_clock.odb,\
	    IR_INPUT=$(BUILD)/cts.odb IR_OUTPUT=$(IR_CLOCK) $(OPENROAD) flow/ir_power.tcl && \
	    IR_DB=$(BUILD)/cts.odb IR_POWER_TSV=$(IR_CLOCK)/estimate.tsv IR_OUTPUT=$(IR_CLOCK)/before $(OPENROAD) flow/ir.tcl && \
	    FIX_STEP=clock FIX_INPUT=$(BUILD)/cts.odb FIX_MAP=$(IR_CLOCK)/before FIX_OUTPUT=$(BUILD)/ir_clock.odb $(OPENROAD) flow/ir_fix.tcl && \
	    IR_DB=$(BUILD)/ir_clock.odb IR_POWER_TSV=$(IR_CLOCK)/estimate.tsv IR_OUTPUT=$(IR_CLOCK)/after $(OPENROAD) flow/ir.tcl)

# CI runs the flow through global placement (pdn.odb to global_place.odb),
# which stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
ci-flow: pdn
	$(call stage,global_place,$(PLACE_INPUTS),$(BUILD)/global_place.odb,\
	    PLACE_STOP=global $(OPENROAD) flow/place.tcl)

clean:
	rm -rf $(BUILD) $(ORFS_WORK) build/macros

# the checks CI runs on every landing (README: test command)
.PHONY: ci
ci:
	bash tests/ci.sh

.PHONY: power_sources picture grt route finish clock-skew

# the project's own sign-off scripts on the final database, and the power
# table of sign-off's power check (written by make signoff, or by power-run)
FINAL_DB ?= $(BUILD)/final.odb
POWER_TSV ?= build/signoff/tlr/power/instances.tsv
FAULTS := build/faults
.PHONY: slvt-share utilization macro-power power-run ir ir-estimate own-faults

slvt-share:
	CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/slvt_share.tcl

utilization:
	CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/utilization.tcl

macro-power:
	python3 tests/macro_power.py $(POWER_TSV) signoff/tlr.toml

# sign-off's power check alone, into its own folder
power-run:
	signoff run signoff/tlr.toml --only power -j $(NUM_CORES) --out build/signoff/tlr.power

# The power-virus run as sign-off's power check saw it: the share of cell
# pins that its activity annotated, toggles per clk cycle on the cell
# outputs of the CRC, crossbar, egress and window and on the data ports,
# and the share of cycles in which each lookup pipe reads its tables.
ACTIVITY_DIR ?= build/signoff/tlr
.PHONY: workload-activity
workload-activity:
	awk 'FILENAME ~ /power\.log$$/ && /^PINS / { pins = $$2 } \
	FILENAME ~ /unannotated\.txt$$/ { left++ } \
	FILENAME ~ /activity\.tcl$$/ && /^set "::so::activity\(/ { \
	    name = $$2; sub(/^"::so::activity\(/, "", name); sub(/\)"$$/, "", name); gsub(/\\/, "", name); \
	    rate = $$3; sub(/^\{/, "", rate); duty = $$4; sub(/\}$$/, "", duty); \
	    if (name == "clk") hertz = rate / 2; \
	    if (name ~ /\.u_route\.u_macro\.ce_in$$/) { pipe = name; sub(/\..*/, "", pipe); reads[pipe] += duty }; \
	    if (name ~ /\.u_part\.u_macro\.ce_in$$/) { pipe = name; sub(/\..*/, "", pipe); parts[pipe] = duty }; \
	    unit = ""; \
	    if (name ~ /^(rx|tx)_data\[/) unit = substr(name, 1, 7); \
	    else if (name ~ /^u_(crc|xbar|egress|window)\./ && name ~ /\.(Y|QN|Q|CON|SN)$$/) { unit = name; sub(/\..*/, "", unit) }; \
	    if (unit != "") { if (!(unit in count)) units++; count[unit]++; total[unit] += rate; if (rate == 0) still[unit]++ } } \
	END { \
	    if (pins == 0 || hertz == 0 || units < 6) { print "workload activity: no pin count, clk or unit in the inputs"; exit 1 }; \
	    printf "annotated pins: %d of %d, %.2f%%\n", pins - left, pins, 100 * (pins - left) / pins; \
	    printf "clk: %.5f GHz\n", hertz / 1e9; \
	    for (unit in count) printf "%-9s %6d outputs, %.3f toggles per cycle, %d never toggle\n", unit, count[unit], total[unit] / count[unit] / hertz, still[unit]; \
	    for (pipe in reads) printf "%s reads a route bank in %.3f of the cycles and its partition table in %.3f\n", pipe, reads[pipe], parts[pipe] }' \
	    $(ACTIVITY_DIR)/power/power.log $(ACTIVITY_DIR)/power/unannotated.txt $(ACTIVITY_DIR)/activity/activity.tcl

# static IR drop at 1.25 times the power-virus power, with the drop map
ir:
	mkdir -p $(BUILD)/ir
	IR_DB=$(FINAL_DB) IR_POWER_TSV=$(POWER_TSV) $(OPENROAD) flow/ir.tcl 2>&1 | tee $(BUILD)/ir/ir.log

# hot spots of that map on each rail, with what lies in them
.PHONY: ir-hotspots
ir-hotspots:
	python3 flow/ir_hotspots.py views/tlr.lef $(BUILD)/ir/VDD.voltage.csv $(BUILD)/ir/VSS.voltage.csv $(POWER_TSV) 1.25 | tee $(BUILD)/ir/hotspots.txt

# the same on the placed database, from an activity estimate
ir-estimate:
	mkdir -p $(BUILD)/ir_estimate
	IR_INPUT=$(BUILD)/place.odb IR_OUTPUT=$(BUILD)/ir_estimate $(OPENROAD) flow/ir_power.tcl 2>&1 | tee $(BUILD)/ir_estimate/power.log
	IR_DB=$(BUILD)/place.odb IR_POWER_TSV=$(BUILD)/ir_estimate/estimate.tsv IR_OUTPUT=$(BUILD)/ir_estimate \
	    $(OPENROAD) flow/ir.tcl 2>&1 | tee $(BUILD)/ir_estimate/ir.log

# Both fix steps laid over a copy of a routed database (FINAL_DB) with its
# power-virus power (POWER_TSV), for the IR record: the new M6 and M7
# shapes are not routed around, so the copies are never routed or signed
# off. The clock step takes the fillers out of its copy, and their rows out
# of the power table.
IR_ROUTED := build/ir_fix_routed
.PHONY: ir-fix-routed
ir-fix-routed:
	mkdir -p $(IR_ROUTED)
	IR_DB=$(FINAL_DB) IR_POWER_TSV=$(POWER_TSV) IR_OUTPUT=$(IR_ROUTED)/before \
	    $(OPENROAD) flow/ir.tcl 2>&1 | tee $(IR_ROUTED)/before.log
	FIX_OVERLAY=1 FIX_INPUT=$(FINAL_DB) FIX_MAP=$(IR_ROUTED)/before FIX_OUTPUT=$(IR_ROUTED)/straps.odb \
	    $(OPENROAD) flow/ir_fix.tcl 2>&1 | tee $(IR_ROUTED)/fix_straps.log
	IR_DB=$(IR_ROUTED)/straps.odb IR_POWER_TSV=$(POWER_TSV) IR_OUTPUT=$(IR_ROUTED)/straps \
	    $(OPENROAD) flow/ir.tcl 2>&1 | tee $(IR_ROUTED)/straps.log
	FIX_STEP=clock FIX_OVERLAY=1 FIX_INPUT=$(IR_ROUTED)/straps.odb FIX_MAP=$(IR_ROUTED)/straps FIX_OUTPUT=$(IR_ROUTED)/clock.odb \
	    $(OPENROAD) flow/ir_fix.tcl 2>&1 | tee $(IR_ROUTED)/fix_clock.log
	awk -F'\t' 'NR == 1 || $$2 !~ /^FILLER/' $(POWER_TSV) > $(IR_ROUTED)/power_without_fillers.tsv
	IR_DB=$(IR_ROUTED)/clock.odb IR_POWER_TSV=$(IR_ROUTED)/power_without_fillers.tsv IR_OUTPUT=$(IR_ROUTED)/clock \
	    $(OPENROAD) flow/ir.tcl 2>&1 | tee $(IR_ROUTED)/clock.log

# each of these scripts must fail on its bad input
own-faults:
	mkdir -p $(FAULTS)
	FAULT_INPUT=$(FINAL_DB) FAULT_OUTPUT=$(FAULTS)/slvt_swap.odb $(OPENROAD) tests/faults/slvt_swap.tcl
	! CHECK_DB=$(FAULTS)/slvt_swap.odb $(OPENROAD) tests/slvt_share.tcl | tee $(FAULTS)/slvt_swap.log
	grep -q '^slvt share: FAIL SLVT' $(FAULTS)/slvt_swap.log
	CASE_INPUT=$(FINAL_DB) CASE_OUTPUT=$(FAULTS)/utilization_46.odb CASE_PCT=46 $(OPENROAD) tests/cases/utilization_core.tcl
	CHECK_DB=$(FAULTS)/utilization_46.odb $(OPENROAD) tests/utilization.tcl
	FAULT_INPUT=$(FINAL_DB) FAULT_OUTPUT=$(FAULTS)/utilization_empty_core.odb $(OPENROAD) tests/faults/utilization_empty_core.tcl
	! CHECK_DB=$(FAULTS)/utilization_empty_core.odb $(OPENROAD) tests/utilization.tcl | tee $(FAULTS)/utilization_empty_core.log
	grep -q '^utilization: FAIL .* empty core' $(FAULTS)/utilization_empty_core.log
	python3 tests/macro_power.py tests/cases/macro_power_tlr.tsv signoff/tlr.toml
	! python3 tests/macro_power.py tests/faults/macro_power_kit_liberty.tsv signoff/tlr.toml
	! VIOLATIONS_DB=$(FINAL_DB) VIOLATIONS_REPORT=tests/cases/route_violations_garbled.rpt \
	    $(OPENROAD) flow/route_violations.tcl > $(FAULTS)/route_violations.log 2>&1
	grep -H 'route violations: line 12 .* not understood' $(FAULTS)/route_violations.log
	! $(PYTHON_EXE) tests/cell_drc.py --cell SDFHx9_ASAP7_75t_L --out $(FAULTS)/cell_drc | tee $(FAULTS)/cell_drc_cell.log
	grep -q '^cell drc: FAIL .* has no cell SDFHx9_ASAP7_75t_L' $(FAULTS)/cell_drc_cell.log
	sed '/^m1 = input/d' $(KIT)/drc/asap7.lydrc > $(FAULTS)/cell_drc_no_m1.lydrc
	! $(PYTHON_EXE) tests/cell_drc.py --deck $(FAULTS)/cell_drc_no_m1.lydrc --out $(FAULTS)/cell_drc | tee $(FAULTS)/cell_drc_deck.log
	grep -q '^cell drc: FAIL the deck did not run to its end' $(FAULTS)/cell_drc_deck.log
	tclsh tests/faults/ir_power_table.tcl $(POWER_TSV) $(FAULTS)/ir_tables
	for table in header number stranger short; do \
	    ! IR_DB=$(FINAL_DB) IR_POWER_TSV=$(FAULTS)/ir_tables/$$table.tsv IR_OUTPUT=$(FAULTS)/ir_$$table \
	        $(OPENROAD) flow/ir.tcl > $(FAULTS)/ir_$$table.log 2>&1 || exit 1; \
	    grep -H '^Error: .*IR: ' $(FAULTS)/ir_$$table.log; \
	done

# the column-group CRC against the single-tree reference, and the same proof
# failing on a copy with the sectors of each group reversed
.PHONY: crc-equivalence
crc-equivalence:
	bash tests/crc_equivalence.sh
	mkdir -p $(FAULTS)/crc_sector_order/rtl
	cp rtl/tlr_crc.sv $(FAULTS)/crc_sector_order/rtl/
	patch -s -d $(FAULTS)/crc_sector_order -p1 < tests/faults/crc_sector_order.patch
	! CRC_EQUIVALENCE_DIR=$(FAULTS)/crc_sector_order bash tests/crc_equivalence.sh \
	    $(FAULTS)/crc_sector_order/rtl/tlr_crc.sv | tee $(FAULTS)/crc_sector_order.log
	grep -q '^crc equivalence: FAIL' $(FAULTS)/crc_sector_order.log
	grep -q '^ERROR: Found [0-9]* unproven' $(FAULTS)/crc_sector_order/equivalence.log

# the kit's DRC deck on one cell, alone and in abutted rows; CELL_DRC_BLOCK
# names a sign-off drc folder whose markers are then held against the cell's
PYTHON_EXE ?= python3
CELL_DRC_CELL ?= SDFHx1_ASAP7_75t_L
CELL_DRC_BLOCK ?=
CELL_DRC_DEF ?= $(BUILD)/final.def
.PHONY: cell-drc
cell-drc:
	$(PYTHON_EXE) tests/cell_drc.py --cell $(CELL_DRC_CELL) --out build/cell_drc \
	    $(if $(CELL_DRC_BLOCK),--block-drc $(CELL_DRC_BLOCK) --block-def $(CELL_DRC_DEF))

# sign-off feed points on the bump straps
power_sources: pdn
	SOURCES_INPUT=$(BUILD)/pdn.odb $(OPENROAD) flow/power_sources.tcl

# layout picture of the final block (or PICTURE_DB), coloured by unit
PICTURE_DB ?= $(BUILD)/final.odb
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_CSV=$(BUILD)/boxes.csv $(OPENROAD) flow/layout_dump.tcl
	python3 flow/layout_picture.py $(BUILD)/boxes.csv doc/images/layout.png

# the routed block from its GDS: signal layers M2 to M7
ROUTED_GDS ?= $(BUILD)/final.gds
.PHONY: routed-picture
routed-picture:
	klayout -zz -r flow/gds_picture.py -rd gds=$(ROUTED_GDS) -rd out=doc/images/routed.png

# global routing with repair on its parasitics
grt: ir_clock
	$(call stage,grt,flow/grt.tcl flow/clock_trim.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS) $(BUILD)/ir_clock.odb,$(BUILD)/global_route.odb,\
	    GRT_STEP=trim $(OPENROAD) flow/grt.tcl && $(OPENROAD) flow/grt.tcl)

# detailed routing
route: grt
	$(call stage,route,flow/route.tcl $(BUILD)/global_route.odb,$(BUILD)/route.odb,\
	    $(OPENROAD) flow/route.tcl)

# the router's violations by layer and type, at pins or in the wiring, and
# by column
ROUTE_REPORT ?= $(BUILD)/route_drc.rpt
.PHONY: route-violations
route-violations:
	VIOLATIONS_DB=$(BUILD)/global_route.odb VIOLATIONS_REPORT=$(ROUTE_REPORT) \
	    $(OPENROAD) flow/route_violations.tcl | tee $(BUILD)/route_violations.txt

# Timing, slew and clock skew ECO on the routed database: extraction,
# then, only if something misses, pad trim, repair, the same detailed
# routing passes as the route stage, and extraction of the result.
ECO_INPUTS := flow/eco.tcl flow/clock_trim.tcl flow/extract.tcl flow/route.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS)
.PHONY: eco
eco: route
	$(call stage,eco,$(ECO_INPUTS) $(BUILD)/route.odb,$(BUILD)/eco.odb,\
	    $(OPENROAD) flow/eco.tcl && \
	    if [ -e $(BUILD)/eco_repair.odb ]; then \
	        ROUTE_INPUT=$(BUILD)/eco_repair.odb ROUTE_OUTPUT=$(BUILD)/eco.odb ROUTE_REPORTS=$(BUILD)/eco/route \
	            $(OPENROAD) flow/route.tcl && \
	        ECO_STEP=check $(OPENROAD) flow/eco.tcl; \
	    fi)

# filler, final database, DEF and GDS
finish: eco
	$(call stage,finish,flow/finish.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS) $(BUILD)/eco.odb,$(BUILD)/final.gds,\
	    $(OPENROAD) flow/finish.tcl)

# core clock skew at SS, TT and FF on the final database
clock-skew:
	openroad -no_init -no_splash -exit tests/clock_skew.tcl

# every stage from synthesis to GDS, the sign-off command and our own
# scripts; the time of the whole run is printed at the end
.PHONY: signoff
signoff:
	bash tests/signoff.sh

# floorplan, scan and routing-layer targets; CHECK_DB and CHECK_CHAINS name
# a later database and its chain list
CHECK_DB ?= build/tlr/global_place.odb
CHECK_CHAINS ?=
.PHONY: check-floorplan scan-shift
check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_CHAINS=$(CHECK_CHAINS) $(OPENROAD) tests/floorplan_check.tcl

# shift through every chain of the stitched or final design
scan-shift:
	tests/scan_shift.sh $(or $(SHIFT_DB),build/tlr/final.odb) build/tlr/scan_chains.txt

# hand-off views for chip integration, from the final database
HANDOFF := $(BUILD)/handoff
.PHONY: handoff handoff-faults
handoff: finish
	$(call stage,handoff,flow/handoff.tcl flow/corners.tcl constraints/tlr_func.sdc constraints/tlr_shift.sdc $(MACRO_LIBS) $(BUILD)/final.odb $(BUILD)/final.gds,$(HANDOFF)/tlr_FF.lib,\
	    HANDOFF_DB=$(BUILD)/final.odb HANDOFF_OUT=$(HANDOFF) $(OPENROAD) flow/handoff.tcl)

# the hand-off check must refuse each broken copy of the views
handoff-faults:
	tclsh tests/faults/handoff_views.tcl $(HANDOFF) $(FAULTS)/handoff
	for fault in $(FAULTS)/handoff/*/; do \
	    ! HANDOFF_STEP=check HANDOFF_OUT=$$fault $(OPENROAD) flow/handoff.tcl > $${fault%/}.log 2>&1 || exit 1; \
	    grep -H -F -f $$fault/expected $${fault%/}.log; \
	done
