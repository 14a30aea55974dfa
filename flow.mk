# Implementation flow

FLOW_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FLOW_ROOT := $(patsubst %/,%,$(dir $(FLOW_MK)))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
# The top's slew, setup and hold change after routing (flow/elver_dre/eco.tcl), with the design
# routed again on the first route's guides; 0 passes the route on unchanged.
TOP_HOLD_ECO ?= 1
OPENROAD ?= openroad
STAGE := $(FLOW_ROOT)/flow/scripts/stage.sh
FLOW_TCL := $(FLOW_ROOT)/flow/scripts

LANE_BUILD := $(FLOW_ROOT)/build/vault_lane
TOP_BUILD := $(FLOW_ROOT)/build/elver_dre
LANE_SDC := $(FLOW_ROOT)/constraints/vault_lane.func.sdc
LANE_SHIFT_SDC := $(FLOW_ROOT)/constraints/vault_lane.shift.sdc
TOP_SDC := $(FLOW_ROOT)/constraints/elver_dre.func.sdc
TOP_SHIFT_SDC := $(FLOW_ROOT)/constraints/elver_dre.shift.sdc
COMMON_RTL = $(sort $(wildcard $(FLOW_ROOT)/rtl/common/*.sv))
LANE_RTL = $(COMMON_RTL) $(sort $(wildcard $(FLOW_ROOT)/rtl/lane/*.sv))
TOP_RTL = $(COMMON_RTL) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))
LANE_VIEWS := $(LANE_BUILD)/vault_lane.lef $(foreach corner,SS TT FF,$(LANE_BUILD)/vault_lane_$(corner).lib)
LANE_SHIFT_VIEWS := $(foreach corner,SS TT FF,$(LANE_BUILD)/shift/vault_lane_$(corner).lib)
LANE_EARLY_VIEWS := $(LANE_BUILD)/early/vault_lane.lef $(LANE_BUILD)/early/vault_lane_SS.lib
FINAL_OUTPUTS = $(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef $(1)/6_final.sdc
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
STAGING_LEF := $(FLOW_ROOT)/build/kit/fakeregfile_128x64.lef

include $(FLOW_ROOT)/flow/synth.mk

# OpenROAD stage of one level: $(1) level, $(2) SDC, $(3) script, $(4) log name, $(5) extra settings
define openroad_stage
mkdir -p $(FLOW_ROOT)/build/$(1)/logs $(FLOW_ROOT)/build/$(1)/reports
$(5) LEVEL=$(1) BUILD_DIR=$(FLOW_ROOT)/build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(FLOW_ROOT)/build/$(1)/1_synth.v SDC_FILE=$(2) NUM_CORES=$(NUM_CORES) \
  $(OPENROAD) -no_init -no_splash -exit -log $(FLOW_ROOT)/build/$(1)/logs/$(4).log $(FLOW_TCL)/$(3)
endef

# Check script of one level on its latest database: $(1) level, $(2) SDC, $(3) script in scripts/
define openroad_check
LEVEL=$(1) BUILD_DIR=$(FLOW_ROOT)/build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(FLOW_ROOT)/build/$(1)/1_synth.v SDC_FILE=$(2) NUM_CORES=$(NUM_CORES) \
  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/$(3)
endef

# Stage of one level, rerun when its inputs change: $(1) level, $(2) stamp, $(3) outputs, $(4) inputs, $(5) recipe target
# kit.tcl sources clocked.tcl, whose procedures only the shift stages and the views call, so only
# those stages list it.
define hashed_stage
@$(STAGE) $(FLOW_ROOT)/build/$(1)/stamps/$(2) "$(3)" "$(4)" $(MAKE) --no-print-directory -f $(FLOW_MK) $(5)
endef

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-early-views lane-shift lane-grt lane-route lane-eco lane-clock-slew lane-final lane-gds
.PHONY: lane-views lane-check lane-clocks lane-image lane-route-image
.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-balance top-shift top-grt top-droute top-route top-touch top-final top-gds top-check top-clocks
.PHONY: top-image top-route-image

# Vault lane
lane-synth:
	$(call hashed_stage,vault_lane,1_synth,$(LANE_BUILD)/1_synth.v,$(LANE_RTL) $(FLOW_ROOT)/flow/vault_lane/config.mk $(LANE_SDC) $(FLOW_ROOT)/flow/synth.mk,run-lane-synth)

# Run-time abstract of the staging register file
$(STAGING_LEF): $(FLOW_TCL)/macro_lef.py $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	mkdir -p $(dir $@)
	python3 $(FLOW_TCL)/macro_lef.py $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $@

lane-floorplan: lane-synth $(STAGING_LEF)
	$(call hashed_stage,vault_lane,2_floorplan,$(LANE_BUILD)/2_floorplan.odb,$(LANE_BUILD)/stamps/1_synth $(STAGING_LEF) $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/floorplan.tcl $(FLOW_ROOT)/flow/vault_lane/floorplan.tcl,run-lane-floorplan)

lane-pdn: lane-floorplan
	$(call hashed_stage,vault_lane,3_pdn,$(LANE_BUILD)/3_pdn.odb,$(LANE_BUILD)/stamps/2_floorplan $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/pdn.tcl,run-lane-pdn)

lane-place: lane-pdn
	$(call hashed_stage,vault_lane,4_place,$(LANE_BUILD)/4_place.odb,$(LANE_BUILD)/stamps/3_pdn $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/place.tcl $(FLOW_TCL)/scan.tcl,run-lane-place)

lane-cts: lane-place
	$(call hashed_stage,vault_lane,5_cts,$(LANE_BUILD)/5_cts.odb,$(LANE_BUILD)/stamps/4_place $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/cts.tcl,run-lane-cts)

lane-early-views: lane-cts
	$(call hashed_stage,vault_lane,early_views,$(LANE_EARLY_VIEWS),$(LANE_BUILD)/stamps/5_cts $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/edge.tcl $(FLOW_TCL)/views.tcl,run-lane-early-views)

lane-shift: lane-cts
	$(call hashed_stage,vault_lane,5_shift,$(LANE_BUILD)/5_shift.odb,$(LANE_BUILD)/stamps/5_cts $(LANE_SHIFT_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/clocked.tcl $(FLOW_TCL)/shift.tcl,run-lane-shift)

lane-grt: lane-shift
	$(call hashed_stage,vault_lane,6_grt,$(LANE_BUILD)/6_grt.odb,$(LANE_BUILD)/stamps/5_shift $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/grt.tcl,run-lane-grt)

lane-route: lane-grt
	$(call hashed_stage,vault_lane,6_route,$(LANE_BUILD)/6_route.odb,$(LANE_BUILD)/stamps/6_grt $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/route.tcl,run-lane-route)

lane-eco: lane-route
	$(call hashed_stage,vault_lane,6_eco,$(LANE_BUILD)/6_eco.odb,$(LANE_BUILD)/stamps/6_route $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_ROOT)/flow/vault_lane/eco.tcl,run-lane-eco)

lane-clock-slew: lane-eco
	$(call hashed_stage,vault_lane,6_clock_slew,$(LANE_BUILD)/6_clock_slew.odb,$(LANE_BUILD)/stamps/6_eco $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_ROOT)/flow/vault_lane/clock_slew.tcl,run-lane-clock-slew)

lane-final: lane-clock-slew
	$(call hashed_stage,vault_lane,6_final,$(call FINAL_OUTPUTS,$(LANE_BUILD)),$(LANE_BUILD)/stamps/6_clock_slew $(LANE_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/final.tcl,run-lane-final)

lane-gds: lane-final
	$(call hashed_stage,vault_lane,gds,$(LANE_BUILD)/6_final.gds,$(LANE_BUILD)/stamps/6_final $(FLOW_TCL)/gds.sh,run-lane-gds)

lane-views: lane-final
	$(call hashed_stage,vault_lane,views,$(LANE_VIEWS) $(LANE_SHIFT_VIEWS),$(LANE_BUILD)/stamps/6_final $(LANE_SDC) $(LANE_SHIFT_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/clocked.tcl $(FLOW_TCL)/edge.tcl $(FLOW_TCL)/views.tcl,run-lane-views)

lane-check: lane-place
	LEVEL=vault_lane BUILD_DIR=$(LANE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

lane-clocks: lane-cts
	$(call openroad_check,vault_lane,$(LANE_SDC),clock_report.tcl)

lane-image: lane-place
	$(call hashed_stage,vault_lane,image,$(LANE_BUILD)/reports/vault_lane_place.png,$(LANE_BUILD)/stamps/4_place $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/image.tcl $(FLOW_TCL)/layout_image.py,run-lane-image)

lane-route-image: lane-final
	$(call hashed_stage,vault_lane,route_image,$(LANE_BUILD)/reports/vault_lane_route.png,$(LANE_BUILD)/stamps/6_final $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/image.tcl $(FLOW_TCL)/layout_image.py,run-lane-route-image)

# Top
top-synth: lane-early-views
	$(call hashed_stage,elver_dre,1_synth,$(TOP_BUILD)/1_synth.v,$(TOP_RTL) $(LANE_EARLY_VIEWS) $(FLOW_ROOT)/flow/elver_dre/config.mk $(TOP_SDC) $(FLOW_ROOT)/flow/synth.mk,run-top-synth)

top-floorplan: top-synth lane-views
	$(call hashed_stage,elver_dre,2_floorplan,$(TOP_BUILD)/2_floorplan.odb,$(TOP_BUILD)/stamps/1_synth $(LANE_VIEWS) $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/floorplan.tcl $(FLOW_ROOT)/flow/elver_dre/floorplan.tcl,run-top-floorplan)

top-pdn: top-floorplan
	$(call hashed_stage,elver_dre,3_pdn,$(TOP_BUILD)/3_pdn.odb,$(TOP_BUILD)/stamps/2_floorplan $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/pdn.tcl,run-top-pdn)

top-place: top-pdn
	$(call hashed_stage,elver_dre,4_place,$(TOP_BUILD)/4_place.odb,$(TOP_BUILD)/stamps/3_pdn $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/place.tcl $(FLOW_TCL)/scan.tcl $(FLOW_ROOT)/flow/elver_dre/place.tcl,run-top-place)

top-cts: top-place
	$(call hashed_stage,elver_dre,5_cts,$(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/5_cts.offsets,$(TOP_BUILD)/stamps/4_place $(LANE_VIEWS) $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_ROOT)/flow/elver_dre/cts.tcl $(FLOW_ROOT)/flow/elver_dre/cts_groups.tcl $(FLOW_TCL)/lane_taps.tcl,run-top-cts)

top-balance: top-cts
	$(call hashed_stage,elver_dre,5_balance,$(TOP_BUILD)/5_balance.odb,$(TOP_BUILD)/stamps/5_cts $(LANE_VIEWS) $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/edge.tcl $(FLOW_TCL)/balance.tcl,run-top-balance)

top-shift: top-balance
	$(call hashed_stage,elver_dre,5_shift,$(TOP_BUILD)/5_shift.odb,$(TOP_BUILD)/stamps/5_balance $(LANE_VIEWS) $(LANE_SHIFT_VIEWS) $(TOP_SHIFT_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/clocked.tcl $(FLOW_TCL)/shift.tcl $(FLOW_ROOT)/flow/elver_dre/shift.tcl,run-top-shift)

top-grt: top-shift
	$(call hashed_stage,elver_dre,6_grt,$(TOP_BUILD)/6_grt.odb,$(TOP_BUILD)/stamps/5_shift $(LANE_VIEWS) $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_ROOT)/flow/elver_dre/grt.tcl,run-top-grt)

top-droute: top-grt
	$(call hashed_stage,elver_dre,6_droute,$(TOP_BUILD)/6_droute.odb,$(TOP_BUILD)/stamps/6_grt $(FLOW_TCL)/kit.tcl $(FLOW_ROOT)/flow/elver_dre/route.tcl,run-top-droute TOP_HOLD_ECO=$(TOP_HOLD_ECO))

top-route: top-droute
	$(call hashed_stage,elver_dre,6_route,$(TOP_BUILD)/6_route.odb,$(TOP_BUILD)/stamps/6_droute $(LANE_VIEWS) $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/edge.tcl $(FLOW_ROOT)/flow/elver_dre/eco.tcl $(FLOW_ROOT)/flow/elver_dre/clock_trim.tcl $(FLOW_ROOT)/flow/elver_dre/hold_surplus.tcl,run-top-route TOP_HOLD_ECO=$(TOP_HOLD_ECO))

top-touch: top-route
	$(call hashed_stage,elver_dre,6_touch,$(TOP_BUILD)/6_touch.odb,$(TOP_BUILD)/stamps/6_route $(LANE_VIEWS) $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_ROOT)/flow/elver_dre/touch.tcl,run-top-touch)

top-final: top-touch
	$(call hashed_stage,elver_dre,6_final,$(call FINAL_OUTPUTS,$(TOP_BUILD)),$(TOP_BUILD)/stamps/6_touch $(TOP_SDC) $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/final.tcl,run-top-final)

top-gds: top-final lane-gds
	$(call hashed_stage,elver_dre,gds,$(TOP_BUILD)/6_final.gds,$(TOP_BUILD)/stamps/6_final $(LANE_BUILD)/6_final.gds $(FLOW_TCL)/gds.sh,run-top-gds)

top-clocks: top-cts
	$(call openroad_check,elver_dre,$(TOP_SDC),clock_report.tcl)

top-route-image: top-final
	$(call hashed_stage,elver_dre,route_image,$(TOP_BUILD)/reports/elver_dre_route.png,$(TOP_BUILD)/stamps/6_final $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/image.tcl $(FLOW_TCL)/layout_image.py,run-top-route-image)

top-check: top-place
	LEVEL=elver_dre BUILD_DIR=$(TOP_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl

top-image: top-place
	$(call hashed_stage,elver_dre,image,$(TOP_BUILD)/reports/elver_dre_place.png,$(TOP_BUILD)/stamps/4_place $(FLOW_TCL)/kit.tcl $(FLOW_TCL)/image.tcl $(FLOW_TCL)/layout_image.py,run-top-image)

# Recipes behind the hashed stages
.PHONY: run-lane-synth run-lane-floorplan run-lane-pdn run-lane-place run-lane-cts run-lane-early-views run-lane-shift run-lane-grt run-lane-route
.PHONY: run-lane-eco run-lane-clock-slew run-lane-final run-lane-gds run-lane-route-image run-lane-views run-lane-image
.PHONY: run-top-synth run-top-floorplan run-top-pdn run-top-place run-top-cts run-top-balance run-top-shift run-top-grt run-top-droute run-top-route run-top-touch run-top-final run-top-gds
.PHONY: run-top-route-image run-top-image

run-lane-synth:
	$(call orfs_synth,vault_lane)

run-lane-floorplan:
	$(call openroad_stage,vault_lane,$(LANE_SDC),floorplan.tcl,2_floorplan)

run-lane-pdn:
	$(call openroad_stage,vault_lane,$(LANE_SDC),pdn.tcl,3_pdn)

run-lane-place:
	$(call openroad_stage,vault_lane,$(LANE_SDC),place.tcl,4_place)

run-lane-cts:
	$(call openroad_stage,vault_lane,$(LANE_SDC),cts.tcl,5_cts)

run-lane-image:
	$(call openroad_stage,vault_lane,$(LANE_SDC),image.tcl,image,IMAGE_STAGE=4_place)

run-lane-early-views:
	$(call openroad_stage,vault_lane,$(LANE_SDC),views.tcl,early_views_SS,VIEW_CORNER=SS VIEW_SOURCE=5_cts VIEW_DIR=early)

run-lane-shift:
	$(call openroad_stage,vault_lane,$(LANE_SDC),shift.tcl,5_shift,SHIFT_SOURCE=5_cts SHIFT_SDC_FILE=$(LANE_SHIFT_SDC))

run-lane-grt:
	$(call openroad_stage,vault_lane,$(LANE_SDC),grt.tcl,6_grt,ROUTE_SOURCE=5_shift)

run-lane-route:
	$(call openroad_stage,vault_lane,$(LANE_SDC),route.tcl,6_route)

run-lane-eco:
	$(call openroad_stage,vault_lane,$(LANE_SDC),../vault_lane/eco.tcl,6_eco)

run-lane-clock-slew:
	$(call openroad_stage,vault_lane,$(LANE_SDC),../vault_lane/clock_slew.tcl,6_clock_slew_measure,CLOCK_SLEW_PASS=measure)
	$(call openroad_stage,vault_lane,$(LANE_SDC),../vault_lane/clock_slew.tcl,6_clock_slew,CLOCK_SLEW_PASS=apply)

run-lane-final:
	$(call openroad_stage,vault_lane,$(LANE_SDC),final.tcl,6_final,FINAL_SOURCE=6_clock_slew)

run-lane-gds:
	$(FLOW_TCL)/gds.sh $(LANE_BUILD) vault_lane "$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(STAGING_LEF)" ""

run-lane-route-image:
	$(call openroad_stage,vault_lane,$(LANE_SDC),image.tcl,route_image,IMAGE_STAGE=6_final)

# Write each corner's view in a session of its own, so that no view takes another corner's delays
run-lane-views:
	$(call openroad_stage,vault_lane,$(LANE_SDC),views.tcl,views_SS,VIEW_CORNER=SS VIEW_SOURCE=6_final VIEW_DIR=.)
	$(call openroad_stage,vault_lane,$(LANE_SDC),views.tcl,views_TT,VIEW_CORNER=TT VIEW_SOURCE=6_final VIEW_DIR=.)
	$(call openroad_stage,vault_lane,$(LANE_SDC),views.tcl,views_FF,VIEW_CORNER=FF VIEW_SOURCE=6_final VIEW_DIR=.)
	$(call openroad_stage,vault_lane,$(LANE_SHIFT_SDC),views.tcl,views_shift_SS,VIEW_CORNER=SS VIEW_SOURCE=6_final VIEW_DIR=shift VIEW_MODE=shift)
	$(call openroad_stage,vault_lane,$(LANE_SHIFT_SDC),views.tcl,views_shift_TT,VIEW_CORNER=TT VIEW_SOURCE=6_final VIEW_DIR=shift VIEW_MODE=shift)
	$(call openroad_stage,vault_lane,$(LANE_SHIFT_SDC),views.tcl,views_shift_FF,VIEW_CORNER=FF VIEW_SOURCE=6_final VIEW_DIR=shift VIEW_MODE=shift)

run-top-synth:
	$(call orfs_synth,elver_dre)

run-top-floorplan:
	$(call openroad_stage,elver_dre,$(TOP_SDC),floorplan.tcl,2_floorplan)

run-top-pdn:
	$(call openroad_stage,elver_dre,$(TOP_SDC),pdn.tcl,3_pdn)

run-top-place:
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/place.tcl,4_place)

run-top-image:
	$(call openroad_stage,elver_dre,$(TOP_SDC),image.tcl,image,IMAGE_STAGE=4_place)

run-top-cts:
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/cts.tcl,5_cts)

run-top-balance:
	$(call openroad_stage,elver_dre,$(TOP_SDC),balance.tcl,5_balance)

run-top-shift:
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/shift.tcl,5_shift,SHIFT_SOURCE=5_balance SHIFT_SDC_FILE=$(TOP_SHIFT_SDC))

run-top-grt:
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/grt.tcl,6_grt_repair,ROUTE_SOURCE=5_shift GRT_PASS=repair)
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/grt.tcl,6_grt,ROUTE_SOURCE=6_grt_repair GRT_PASS=final)

run-top-droute:
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/route.tcl,6_droute,TOP_HOLD_ECO=$(TOP_HOLD_ECO))

run-top-route:
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/eco.tcl,6_eco_repair,TOP_HOLD_ECO=$(TOP_HOLD_ECO) ECO_PASS=repair)
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/eco.tcl,6_route,TOP_HOLD_ECO=$(TOP_HOLD_ECO) ECO_PASS=route)

run-top-touch:
	$(call openroad_stage,elver_dre,$(TOP_SDC),../elver_dre/touch.tcl,6_touch)

run-top-final:
	$(call openroad_stage,elver_dre,$(TOP_SDC),final.tcl,6_final,FINAL_SOURCE=6_touch)

run-top-gds:
	$(FLOW_TCL)/gds.sh $(TOP_BUILD) elver_dre "$(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(LANE_BUILD)/vault_lane.lef" "$(LANE_BUILD)/6_final.gds"

run-top-route-image:
	$(call openroad_stage,elver_dre,$(TOP_SDC),image.tcl,route_image,IMAGE_STAGE=6_final)
