# Damietta-TLR implementation flow
#
# Stage      script                 reads                 writes
# synth      flow/config.mk (ORFS)  rtl/*.sv              build/tlr/synth.v
# floorplan  flow/floorplan.tcl     build/tlr/synth.v     build/tlr/floorplan.odb
# scan_swap  flow/scan_swap.tcl     floorplan.odb         build/tlr/scan_swap.odb
# pdn        flow/pdn.tcl           scan_swap.odb         build/tlr/pdn.odb
# place      flow/place.tcl         pdn.odb               build/tlr/global_place.odb, build/tlr/place.odb
# scan_stitch flow/scan_stitch.tcl  place.odb             build/tlr/scan_stitch.odb
# cts        flow/cts.tcl           scan_stitch.odb       build/tlr/cts.odb
#
# A stage runs again only when the content of one of its inputs changes: the
# SHA-256 of its inputs is kept in build/tlr/STAGE.sha256 and compared.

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
# OUTPUT exists and INPUTS with SETTINGS hash to the stamped sum.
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

.PHONY: all macros synth floorplan scan_swap pdn place scan_stitch cts ci-flow clean

all: cts

# power-free copies of the macros' Liberty, for the flow and for sign-off
macros:
	@for macro in $(MACROS); do \
	    tclsh flow/macro_liberty.tcl $(KIT)/lib/NLDM/$$macro.lib build/macros/$$macro.lib; \
	done

synth: macros
	$(call stage,synth,flow/config.mk $(RTL) $(MACRO_LIBS),$(BUILD)/synth.v,\
	    $(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v,$(SYNTH_DONT_USE))

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl $(BUILD)/synth.v,$(BUILD)/floorplan.odb,\
	    $(OPENROAD) flow/floorplan.tcl)

# flop swap to SDFH
scan_swap: floorplan
	$(call stage,scan_swap,flow/scan_swap.tcl flow/corners.tcl $(MACRO_LIBS) $(BUILD)/floorplan.odb,$(BUILD)/scan_swap.odb,\
	    $(OPENROAD) flow/scan_swap.tcl)

# power grid
pdn: scan_swap
	$(call stage,pdn,flow/pdn.tcl $(BUILD)/scan_swap.odb,$(BUILD)/pdn.odb,\
	    PDN_INPUT=$(BUILD)/scan_swap.odb PDN_OUTPUT=$(BUILD)/pdn.odb $(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(BUILD)/place.odb,\
	    $(OPENROAD) flow/place.tcl)

# chains stitched by location
scan_stitch: place
	$(call stage,scan_stitch,flow/scan_stitch.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS) $(BUILD)/place.odb,$(BUILD)/scan_stitch.odb,\
	    $(OPENROAD) flow/scan_stitch.tcl)

# clock tree
cts: scan_stitch
	$(call stage,cts,flow/cts.tcl flow/corners.tcl constraints/tlr_func.sdc $(MACRO_LIBS) $(BUILD)/scan_stitch.odb,$(BUILD)/cts.odb,\
	    $(OPENROAD) flow/cts.tcl)

# CI runs the flow through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-flow: pdn
	$(call stage,global_place,$(PLACE_INPUTS),$(BUILD)/global_place.odb,\
	    PLACE_STOP=global $(OPENROAD) flow/place.tcl)

clean:
	rm -rf $(BUILD) $(ORFS_WORK) build/macros

# the checks CI runs on every landing (README: test command)
.PHONY: ci
ci:
	bash tests/ci.sh
