# =============================================================================
# Makefile  Synthesis, physical flow and checks of gentian_ec
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SYNTH    := build/synth
FLOW     := build/flow
NETLIST  ?= $(SYNTH)/gentian_ec.v
SDC      ?= constraints/gentian_ec.sdc
BATCH    := -exit -no_init
GUI      := -gui -exit -no_init
export NETLIST SDC

# Pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen

RTL         := $(sort $(wildcard rtl/*.sv))
FLOW_INPUTS := flow/open.tcl flow/config.tcl $(SDC) $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan macros pins scan grid global_place repair place clock_tree groute route antennas eco eco2 eco3 final gds views check pictures ci scan_sim bist_sim four_state_sim netlist_sim grid_current clock_report slew_report unit_report gate_timing macro_timing final_check channel_report antenna_check antenna_check_test signoff pin_definition FORCE
all: place

# =============================================================================
# Synthesis
# =============================================================================

$(SYNTH)/synth.hash: FORCE
	@scripts/input_hash $@ flow/synth.tcl design.json $(RTL)

$(SYNTH)/gentian_ec.v: $(SYNTH)/synth.hash
	@mkdir -p $(SYNTH)
	yosys -q -l $(SYNTH)/synth.log -c flow/synth.tcl

synth: $(NETLIST)

# =============================================================================
# Physical stages
# =============================================================================

# Each stage is rebuilt when the hash of its inputs changes: its script, the
# settings it reads, the kit and design settings, the constraints and the
# previous stage's stamp, so a change ripples down the chain from the first
# stage that reads it.
# Arguments: stage, script, further inputs, previous stage, OpenROAD flags
define stage
$(FLOW)/$(1).hash: FORCE $(if $(4),$(FLOW)/$(4).hash,$(NETLIST))
	@scripts/input_hash $$@ $(2) $(3) $(FLOW_INPUTS) $(if $(4),$(FLOW)/$(4).hash,$(NETLIST))

$(FLOW)/$(1).odb: $(FLOW)/$(1).hash $(if $(4),$(FLOW)/$(4).odb)
	@mkdir -p $(FLOW)/logs
	@echo "$(1): $(2)"
	@/usr/bin/time -f "%e s, %M kB" -o $(FLOW)/logs/$(1).time openroad $(5) $(2) > $(FLOW)/logs/$(1).log 2>&1 \
	    || { tail -n 20 $(FLOW)/logs/$(1).log; exit 1; }
	@echo "$(1): $$$$(cat $(FLOW)/logs/$(1).time)"
endef

FLOORPLAN_SETTINGS := flow/settings/floorplan.tcl
PLACE_SETTINGS     := flow/settings/place.tcl
CLOCK_SETTINGS     := flow/settings/clock.tcl
ROUTE_SETTINGS     := flow/settings/route.tcl

$(eval $(call stage,01_floorplan,flow/floorplan.tcl,$(FLOORPLAN_SETTINGS),,$(BATCH)))
$(eval $(call stage,02_macros,flow/macros.tcl,$(FLOORPLAN_SETTINGS),01_floorplan,$(BATCH)))
$(eval $(call stage,03_pins,flow/pins.tcl,$(FLOORPLAN_SETTINGS),02_macros,$(BATCH)))
$(eval $(call stage,04_scan,flow/scan.tcl,,03_pins,$(BATCH)))
$(eval $(call stage,05_grid,flow/grid.tcl,$(FLOORPLAN_SETTINGS),04_scan,$(BATCH)))
$(eval $(call stage,06_global_place,flow/global_place.tcl,flow/channels.tcl flow/stitch.tcl $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS),05_grid,$(BATCH)))
$(eval $(call stage,07_repair,flow/repair.tcl,$(PLACE_SETTINGS),06_global_place,$(BATCH)))
$(eval $(call stage,08_detail_place,flow/detail_place.tcl,$(PLACE_SETTINGS),07_repair,$(BATCH)))
$(eval $(call stage,09_clock_tree,flow/clock_tree.tcl,$(PLACE_SETTINGS) $(CLOCK_SETTINGS),08_detail_place,$(BATCH)))
$(eval $(call stage,10_global_route,flow/global_route.tcl,$(PLACE_SETTINGS) $(ROUTE_SETTINGS),09_clock_tree,$(BATCH)))
$(eval $(call stage,11_route_repair,flow/route_repair.tcl,flow/layer_rc.tcl flow/macro_diodes.tcl $(PLACE_SETTINGS) $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),10_global_route,$(GUI)))
$(eval $(call stage,12_detail_route,flow/detail_route.tcl,$(PLACE_SETTINGS) $(ROUTE_SETTINGS),11_route_repair,$(BATCH)))
$(eval $(call stage,13_antennas,flow/antennas.tcl,flow/antenna_rounds.tcl $(PLACE_SETTINGS) $(ROUTE_SETTINGS),12_detail_route,$(BATCH)))
$(eval $(call stage,14_eco,flow/eco.tcl,flow/eco_repair.tcl flow/macro_diodes.tcl flow/gate_feed_eco.tcl flow/slew_eco.tcl flow/layer_rc.tcl flow/parasitics.tcl $(PLACE_SETTINGS) $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),13_antennas,$(BATCH)))
$(eval $(call stage,15_eco_route,flow/eco_route.tcl,flow/eco_reroute.tcl flow/antenna_rounds.tcl flow/parasitics.tcl $(PLACE_SETTINGS) $(ROUTE_SETTINGS),14_eco,$(BATCH)))
$(eval $(call stage,16_eco2,flow/eco2.tcl,flow/eco_repair.tcl flow/macro_diodes.tcl flow/gate_feed_eco.tcl flow/slew_eco.tcl flow/layer_rc.tcl flow/parasitics.tcl $(PLACE_SETTINGS) $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),15_eco_route,$(BATCH)))
$(eval $(call stage,17_eco2_route,flow/eco2_route.tcl,flow/eco_reroute.tcl flow/antenna_rounds.tcl flow/parasitics.tcl $(PLACE_SETTINGS) $(ROUTE_SETTINGS),16_eco2,$(BATCH)))
$(eval $(call stage,18_eco3,flow/eco3.tcl,flow/slew_eco.tcl flow/macro_diodes.tcl flow/parasitics.tcl $(PLACE_SETTINGS) $(CLOCK_SETTINGS) $(ROUTE_SETTINGS),17_eco2_route,$(BATCH)))
$(eval $(call stage,19_eco3_route,flow/eco3_route.tcl,flow/eco_reroute.tcl flow/antenna_rounds.tcl flow/parasitics.tcl $(PLACE_SETTINGS) $(ROUTE_SETTINGS),18_eco3,$(BATCH)))
$(eval $(call stage,final,flow/final.tcl,flow/parasitics.tcl $(ROUTE_SETTINGS),19_eco3_route,$(BATCH)))

floorplan:    $(FLOW)/01_floorplan.odb
macros:       $(FLOW)/02_macros.odb
pins:         $(FLOW)/03_pins.odb
scan:         $(FLOW)/04_scan.odb
grid:         $(FLOW)/05_grid.odb
global_place: $(FLOW)/06_global_place.odb
repair:       $(FLOW)/07_repair.odb
place:        $(FLOW)/08_detail_place.odb
clock_tree:   $(FLOW)/09_clock_tree.odb
groute:       $(FLOW)/11_route_repair.odb
route:        $(FLOW)/12_detail_route.odb
antennas:     $(FLOW)/13_antennas.odb
eco:          $(FLOW)/15_eco_route.odb
eco2:         $(FLOW)/17_eco2_route.odb
eco3:         $(FLOW)/19_eco3_route.odb
final:        $(FLOW)/final.odb
gds:          $(FLOW)/final.gds

# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

# KLayout streams the routed DEF with the kit's cell and SRAM layouts. Its
# technology file is made at run time, with the LEF paths counted from the
# DEF's folder, or the GDS would lose its vias with only a warning.
KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_LEFS := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LAYOUTS    := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
              $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
              $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

$(FLOW)/klayout.lyt: $(PLATFORM)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
	    --reference-dir $(FLOW) --map-files $(PLATFORM)/sg13g2.map

# The SRAM LEFs also describe the macros' bit-cell kit cells (RM_IHPSG13_1P_BITKIT_*),
# which the layout never places and the kit's SRAM GDS does not hold on its own.
$(FLOW)/final.gds: $(FLOW)/final.odb $(FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=gentian_ec -rd in_def=$(FLOW)/final.def -rd in_files="$(LAYOUTS)" \
	    -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/logs/gds.log 2>&1 || { tail -n 20 $(FLOW)/logs/gds.log; exit 1; }
	@if grep -v "Matches GDS_ALLOW_EMPTY" $(FLOW)/logs/gds.log | grep -qi "warning\|error"; then grep -i "warning\|error" $(FLOW)/logs/gds.log | grep -v GDS_ALLOW_EMPTY | head; exit 1; fi

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views come from the final database and its extraction, each in an
# OpenROAD session of its own on at most VIEW_THREADS threads. A copy of a
# final database in another folder is taken as it stands, without its stages:
#     make views FLOW=build/copy -o build/copy/final.odb
VIEW_DIR     := $(FLOW)/views
VIEW_THREADS ?= 4
VIEW_MODES   := func shift mbist
VIEW_OPEN    := flow/view_open.tcl flow/config.tcl

VIEWS := $(FLOW)/final.gds \
         $(VIEW_DIR)/gentian_ec.lef $(VIEW_DIR)/gentian_ec.v $(VIEW_DIR)/gentian_ec_physical.v \
         $(VIEW_DIR)/gentian_ec_slow.spef $(VIEW_DIR)/gentian_ec_fast.spef \
         $(VIEW_DIR)/gentian_ec_slow.lib $(VIEW_DIR)/gentian_ec_fast.lib \
         $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/gentian_ec_$(mode).sdc)

$(FLOW)/final.v $(FLOW)/final.spef $(FLOW)/final.sdc: $(FLOW)/final.odb

# Arguments: session name, script, further environment
define view_session
@mkdir -p $(VIEW_DIR) $(FLOW)/logs
@echo "views $(1): $(2)"
@$(3) FLOW_BUILD=$(FLOW) VIEW_THREADS=$(VIEW_THREADS) /usr/bin/time -f "%e s, %M kB" -o $(FLOW)/logs/views_$(1).time \
    openroad $(BATCH) $(2) > $(FLOW)/logs/views_$(1).log 2>&1 || { tail -n 20 $(FLOW)/logs/views_$(1).log; exit 1; }
@echo "views $(1): $$(cat $(FLOW)/logs/views_$(1).time)"
endef

$(VIEW_DIR)/gentian_ec.lef $(VIEW_DIR)/gentian_ec.v $(VIEW_DIR)/gentian_ec_physical.v &: \
        $(FLOW)/final.odb flow/view_layout.tcl $(VIEW_OPEN)
	$(call view_session,layout,flow/view_layout.tcl,)

# The rules file holds one corner model, so each corner's parasitics are the
# nominal extraction scaled as the sign-off command scales it
$(VIEW_DIR)/gentian_ec_%.spef: $(FLOW)/final.spef flow/view_spef.tcl flow/parasitics.tcl $(ROUTE_SETTINGS)
	VIEW_CORNER=$* FLOW_BUILD=$(FLOW) tclsh flow/view_spef.tcl

# Each mode's session also writes the copy without set_driving_cell that the
# timing views read
$(VIEW_DIR)/gentian_ec_%.sdc $(FLOW)/view_model_%.sdc: $(FLOW)/final.odb $(VIEW_DIR)/gentian_ec_slow.spef $(VIEW_DIR)/gentian_ec_fast.spef constraints/%.sdc \
        $(wildcard constraints/*.sdc) flow/view_sdc.tcl scripts/sdc_flatten.tcl $(VIEW_OPEN) $(ROUTE_SETTINGS)
	$(call view_session,sdc_$*,flow/view_sdc.tcl,VIEW_MODE=$*)

# The timing views model the functional mode
$(VIEW_DIR)/gentian_ec_%.lib: $(FLOW)/final.odb $(VIEW_DIR)/gentian_ec_%.spef $(FLOW)/view_model_func.sdc \
        flow/views.tcl $(VIEW_OPEN) $(ROUTE_SETTINGS)
	$(call view_session,lib_$*,flow/views.tcl,VIEW_CORNER=$* VIEW_MODE=func)

views: $(VIEWS)

# Each view read back once: the abstract in OpenROAD against the pin
# definition, the Liberty, netlists and constraints in OpenSTA. Every check
# runs even when an earlier one fails.
.PHONY: views_check
views_check: $(VIEWS)
	@status=0; \
	VIEW_DIR=$(VIEW_DIR) openroad $(BATCH) scripts/check_abstract.tcl 2>&1 | tee $(FLOW)/logs/views_check_abstract.log || status=1; \
	for check in liberty netlist physical_netlist spef_slow spef_fast $(addprefix sdc_,$(VIEW_MODES)); do \
	    VIEW_CHECK=$$check VIEW_DIR=$(VIEW_DIR) FLOW_BUILD=$(FLOW) sta -no_init -no_splash -exit scripts/check_views.tcl 2>&1 \
	        | tee $(FLOW)/logs/views_check_$$check.out || status=1; \
	done; \
	exit $$status

# =============================================================================
# Checks
# =============================================================================

# Floorplan and scan targets on the legal placement
check: $(FLOW)/08_detail_place.odb
	CHECK_DB=$< openroad -exit -no_init scripts/check_targets.tcl 2>&1 | tee $(FLOW)/logs/check_targets.log

# -----------------------------------------------------------------------------
# Own checks on the final netlist and layout
# -----------------------------------------------------------------------------

# The Makefile exports NETLIST as the synthesized netlist, so each simulation
# is given the final one by name.
SIM_NETLIST  ?= $(FLOW)/final.v
SIGNOFF_OUT  ?= build/signoff/gentian_ec

scan_sim: $(SIM_NETLIST)
	NETLIST=$(SIM_NETLIST) scripts/scan_shift_sim

bist_sim: $(SIM_NETLIST)
	NETLIST=$(SIM_NETLIST) scripts/bist_sim

four_state_sim: $(SIM_NETLIST)
	NETLIST=$(SIM_NETLIST) scripts/four_state_sim

netlist_sim: scan_sim bist_sim four_state_sim

# Supply drop and strap current at 1.25 times peak, from the sign-off run's ir files
grid_current: $(FLOW)/final.odb
	GRID_OUT=build/grid_check GRID_ODB=$(FLOW)/final.odb scripts/grid_current $(SIGNOFF_OUT)

clock_report: $(FLOW)/final.odb
	CLOCK_DB=$(FLOW)/final.odb CLOCK_SPEF_SLOW=$(FLOW)/final_slow.spef CLOCK_SPEF_FAST=$(FLOW)/final_fast.spef \
	    openroad -exit -no_init scripts/clock_report.tcl \
	    2>&1 | tee $(FLOW)/logs/clock_report.log

# Worst data-net slew against the repairs' 30% margin, by corner extraction
slew_report: $(FLOW)/final.odb
	SLEW_DB=$(FLOW)/final.odb SLEW_SPEF_SLOW=$(FLOW)/final_slow.spef SLEW_SPEF_FAST=$(FLOW)/final_fast.spef \
	    openroad -exit -no_init scripts/slew_report.tcl 2>&1 | tee $(FLOW)/logs/slew_report.log

# Cells, flops, clock gates and area by unit
unit_report: $(FLOW)/final.odb
	UNIT_DB=$(FLOW)/final.odb openroad -exit -no_init scripts/unit_report.tcl 2>&1 | tee $(FLOW)/logs/unit_report.log

# Setup and hold of the clock gates' enables, one corner a session
gate_timing: $(FLOW)/final.odb
	for corner in slow fast; do \
	    MACRO_DB=$(FLOW)/final.odb MACRO_SPEF=$(FLOW)/final_$$corner.spef MACRO_CORNER=$$corner \
	        openroad -exit -no_init scripts/gate_timing.tcl > $(FLOW)/logs/gate_timing_$$corner.log 2>&1 \
	        || { tail -n 5 $(FLOW)/logs/gate_timing_$$corner.log; exit 1; }; \
	    grep -v '^\[\|^OpenROAD\|^Features\|^This\|^Components' $(FLOW)/logs/gate_timing_$$corner.log; \
	done

# SRAM read slack, input hold and delay cells, one corner a session
macro_timing: $(FLOW)/final.odb
	for corner in slow fast; do \
	    MACRO_DB=$(FLOW)/final.odb MACRO_SPEF=$(FLOW)/final_$$corner.spef MACRO_CORNER=$$corner \
	        openroad -exit -no_init scripts/macro_timing.tcl > $(FLOW)/logs/macro_timing_$$corner.log 2>&1 \
	        || { tail -n 5 $(FLOW)/logs/macro_timing_$$corner.log; exit 1; }; \
	    grep -v '^\[\|^OpenROAD\|^Features\|^This\|^Components' $(FLOW)/logs/macro_timing_$$corner.log; \
	done

# Nets across each channel's mouth by class, against its tracks
channel_report: $(FLOW)/11_route_repair.odb
	CHANNEL_DB=$< CHANNEL_OUT=channel_report openroad -exit -no_init scripts/channel_nets.tcl \
	    2>&1 | tee $(FLOW)/logs/channel_report.log

# Antenna ratios on the GDS by the kit's deck, with a diffusion counted only
# from the metal that joins it and the SRAMs' own gates and metal included
antenna_check: $(FLOW)/final.gds
	scripts/antenna_check $(FLOW)/final.gds gentian_ec build/antenna_check $(FLOW)/final.def \
	    $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(MACRO_LEFS) 2>&1 | tee $(FLOW)/logs/antenna_check.log

antenna_check_test:
	tests/antenna/antenna_check_test build/antenna_test

final_check: $(FLOW)/final.odb
	CHECK_DB=$< CHECK_ROUTED=1 openroad -exit -no_init scripts/check_targets.tcl 2>&1 | tee $(FLOW)/logs/check_final.log

# The whole sign-off: every result from a clean checkout to GDS and the views,
# the sign-off command in full, and the own checks. Each check runs even when
# an earlier one fails, and the target fails if any did. The slew report runs
# last and does not decide the result: 70% of the slew limit is the repairs'
# margin, while the limit itself is the sign-off command's electrical check.
signoff: $(VIEWS)
	@status=0; \
	$(MAKE) --no-print-directory antenna_check > build/antenna_check.log 2>&1 & antenna=$$!; \
	signoff run signoff/gentian_ec.toml --record --out $(SIGNOFF_OUT) || status=1; \
	for target in final_check clock_report grid_current scan_sim bist_sim four_state_sim; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	wait $$antenna || status=1; \
	tail -n 3 build/antenna_check.log; \
	$(MAKE) --no-print-directory slew_report || echo "slew_report: above the repair margin, see its log"; \
	exit $$status

# Frozen outline, pin and tap definition, written once at RTL freeze and then
# held by the target check
pin_definition: $(FLOW)/08_detail_place.odb
	CHECK_DB=$< openroad -exit -no_init scripts/pin_definition.tcl

# Small routed-layout and congestion pictures committed in runs/
pictures: $(FLOW)/final.odb
	PICTURE_DB=$< PICTURE_PNG=$(FLOW)/layout_full.png openroad $(BATCH) scripts/pictures.tcl > $(FLOW)/logs/pictures.log 2>&1
	python3 scripts/shrink_png.py $(FLOW)/layout_full.png runs/layout.png 2
	cp $(FLOW)/congestion.png $(FLOW)/congestion_full.png
	python3 scripts/shrink_png.py $(FLOW)/congestion_full.png runs/congestion.png 2

# Bench with coverage and mutants, the flow to a legal placement with its own checks, the early
# sign-off run on that placement and the target check
ci:
	signoff run signoff/gentian_ec.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) place
	signoff run signoff/gentian_ec.toml --early $(FLOW)/08_detail_place.odb --out build/signoff_early
	$(MAKE) check
	$(MAKE) antenna_check_test
