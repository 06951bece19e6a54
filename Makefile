# Shaoxing-BFT build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
CONFIG = flow/config.mk
SIGNOFF_CONFIG ?= signoff/shaoxing_bft.toml

export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk

BUILD_PATH = $(abspath $(BUILD))
RTL = $(sort $(wildcard rtl/*.sv rtl/*.svh))
CONSTRAINTS = $(wildcard constraints/*.sdc)
SYNTH_HOOKS = flow/synth_memories.tcl
FLOORPLAN_HOOKS = flow/floorplan.tcl flow/band_edges.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
PLACE_HOOKS = flow/sram_registers.tcl flow/scan_chains.tcl flow/padding.tcl flow/supplies.tcl
CTS_HOOKS = $(wildcard flow/cts_*.tcl) flow/padding.tcl
ROUTE_HOOKS = flow/route_setup.tcl flow/route_antennas.tcl flow/padding.tcl
REPAIR_SHARED = flow/route_repair_begin.tcl flow/route_repair_end.tcl flow/route_setup.tcl flow/padding.tcl
ROUTE_REPAIR_HOOKS = flow/route_repair.tcl $(REPAIR_SHARED)
ROUTE_REPAIR_FINAL_HOOKS = flow/route_repair_final.tcl $(REPAIR_SHARED)
FINAL_HOOKS = $(wildcard flow/final_*.tcl)
STAGE = scripts/stage.sh

# ORFS for one stage, with its own folder under $(BUILD)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(CONFIG) BUILD_DIR=$(BUILD_PATH) NUM_CORES=$(THREADS) \
	WORK_HOME=$(BUILD_PATH)/$(1) RESULTS_DIR=$(BUILD_PATH)/$(1)/results LOG_DIR=$(BUILD_PATH)/$(1)/logs \
	REPORTS_DIR=$(BUILD_PATH)/$(1)/reports OBJECTS_DIR=$(BUILD_PATH)/$(1)/objects

# Copy a stage's database to its fixed name only when the content differs. The nested make
# of the signoff target passes every stage again while sign-off reads the final database,
# and a copy made then would truncate the file under it.
publish = cmp -s $(1) $(2) || cp $(1) $(2)

# Copy the previous stage's results into a stage folder
handover = mkdir -p $(BUILD)/$(2)/results && cp $(addprefix $(BUILD)/$(1)/results/,$(3)) $(BUILD)/$(2)/results/

.PHONY: all views synth floorplan place cts route route_repair route_repair_final final eco spread_source spread_synth spread spares handshake_source handshake_synth handshake signoff handoff check-floorplan early image clean

all: place

views:
	@$(STAGE) $(BUILD)/views scripts/sram_views.py -- \
	  python3 scripts/sram_views.py --out $(BUILD)/views

synth: views
	@$(STAGE) $(BUILD)/synth $(BUILD)/views/stamp $(RTL) $(CONFIG) $(SYNTH_HOOKS) constraints/func.sdc -- \
	  $(call orfs,synth) do-yosys-canonicalize do-yosys do-1_synth
	@$(call publish,$(BUILD)/synth/results/1_2_yosys.v,$(BUILD)/synth/shaoxing_bft.v)

floorplan: synth
	@$(STAGE) $(BUILD)/floorplan $(BUILD)/synth/stamp $(CONFIG) $(CONSTRAINTS) $(FLOORPLAN_HOOKS) -- \
	  sh -c '$(call handover,synth,floorplan,1_synth.odb 1_synth.sdc) && $(call orfs,floorplan) do-floorplan'
	@$(call publish,$(BUILD)/floorplan/results/2_floorplan.odb,$(BUILD)/floorplan/shaoxing_bft.odb)

place: floorplan
	@$(STAGE) $(BUILD)/place $(BUILD)/floorplan/stamp $(CONFIG) $(CONSTRAINTS) $(PLACE_HOOKS) -- \
	  sh -c '$(call handover,floorplan,place,2_floorplan.odb 2_floorplan.sdc) && $(call orfs,place) do-place do-3_6_place_repair_timing && cp $(BUILD)/place/results/3_6_place_repair_timing.odb $(BUILD)/place/results/3_place.odb'
	@$(call publish,$(BUILD)/place/results/3_place.odb,$(BUILD)/place/shaoxing_bft.odb)

cts: place
	@$(STAGE) $(BUILD)/cts $(BUILD)/place/stamp $(CONFIG) $(CONSTRAINTS) $(CTS_HOOKS) -- \
	  sh -c '$(call handover,place,cts,3_place.odb 3_place.sdc) && $(call orfs,cts) do-cts'
	@$(call publish,$(BUILD)/cts/results/4_cts.odb,$(BUILD)/cts/shaoxing_bft.odb)

route: cts
	@$(STAGE) $(BUILD)/route $(BUILD)/cts/stamp $(CONFIG) $(CONSTRAINTS) $(ROUTE_HOOKS) -- \
	  sh -c '$(call handover,cts,route,4_cts.odb 4_cts.sdc) && $(call orfs,route) do-route'
	@$(call publish,$(BUILD)/route/results/5_route.odb,$(BUILD)/route/shaoxing_bft.odb)

# Repair after routing, on the routed database with sign-off's own extraction of it
# (flow/route_repair.tcl). The parasitics check judges the route stage's database; its
# verdict is not used here, only the SPEF files that it writes, which the repair requires.
route_repair: route
	@$(STAGE) $(BUILD)/route_repair $(BUILD)/route/stamp $(CONFIG) $(CONSTRAINTS) $(ROUTE_REPAIR_HOOKS) $(SIGNOFF_CONFIG) -- \
	  sh -c 'rm -f $(BUILD)/route_repair/results/5_route_repair.odb && $(call handover,route,route_repair,5_route.odb 5_route.sdc) && \
	    { signoff run $(SIGNOFF_CONFIG) --only parasitics -D build=$(BUILD) -D stage=route --out $(BUILD)/route_repair/signoff; \
	      echo "route_repair: sign-off extraction of the route stage ended with status $$?"; } && \
	    $(call orfs,route_repair) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_route_repair \
	      REPAIR_SPEF_DIR=$(BUILD_PATH)/route_repair/signoff/parasitics REPAIR_CLOCK_SLEW=0.14 REPAIR_SETUP_MARGIN=0.6 && \
	    cp $(BUILD)/route_repair/results/5_route.sdc $(BUILD)/route_repair/results/5_route_repair.sdc'
	@$(call publish,$(BUILD)/route_repair/results/5_route_repair.odb,$(BUILD)/route_repair/shaoxing_bft.odb)

# Second repair round on the first round's database, with sign-off's extraction of it
# (flow/route_repair_final.tcl)
route_repair_final: route_repair
	@$(STAGE) $(BUILD)/route_repair_final $(BUILD)/route_repair/stamp $(CONFIG) $(CONSTRAINTS) $(ROUTE_REPAIR_FINAL_HOOKS) $(SIGNOFF_CONFIG) -- \
	  sh -c 'rm -f $(BUILD)/route_repair_final/results/5_route_repair_final.odb && mkdir -p $(BUILD)/route_repair_final/results && \
	    cp $(BUILD)/route_repair/results/5_route_repair.odb $(BUILD)/route_repair/results/5_route_repair.sdc $(BUILD)/route_repair_final/results/ && \
	    { signoff run $(SIGNOFF_CONFIG) --only parasitics -D build=$(BUILD) -D stage=route_repair --out $(BUILD)/route_repair_final/signoff; \
	      echo "route_repair_final: sign-off extraction of the route_repair stage ended with status $$?"; } && \
	    $(call orfs,route_repair_final) run RUN_SCRIPT=$(CURDIR)/flow/route_repair_final.tcl RUN_LOG_NAME_STEM=5_route_repair_final \
	      REPAIR_SPEF_DIR=$(BUILD_PATH)/route_repair_final/signoff/parasitics REPAIR_CLOCK_SLEW=0.14'
	@$(call publish,$(BUILD)/route_repair_final/results/5_route_repair_final.odb,$(BUILD)/route_repair_final/shaoxing_bft.odb)

final: route_repair_final
	@$(STAGE) $(BUILD)/final $(BUILD)/route_repair_final/stamp $(CONFIG) $(CONSTRAINTS) $(FINAL_HOOKS) -- \
	  sh -c 'mkdir -p $(BUILD)/final/results && cp $(BUILD)/route_repair_final/results/5_route_repair_final.odb $(BUILD)/final/results/5_route.odb && \
	    cp $(BUILD)/route_repair/results/5_route_repair.sdc $(BUILD)/final/results/5_route.sdc && $(call orfs,final) do-finish do-gds'
	@$(call publish,$(BUILD)/final/results/6_final.odb,$(BUILD)/final/shaoxing_bft.odb)
	@$(call publish,$(BUILD)/final/results/6_final.gds,$(BUILD)/final/shaoxing_bft.gds)

# Kit-update ECO on a copy of the frozen final database (flow/eco.tcl, flow/eco_route.tcl),
# with the update written by scripts/kit_update.py and sign-off's extraction of the frozen
# database with the update's rules
ECO_CONFIG = signoff/shaoxing_bft-eco.toml
ECO_HOOKS = flow/eco.tcl flow/eco_route.tcl flow/route_setup.tcl flow/padding.tcl scripts/kit_update.py
eco: final
	@$(STAGE) $(BUILD)/eco $(BUILD)/final/stamp $(CONFIG) $(CONSTRAINTS) $(ECO_HOOKS) $(ECO_CONFIG) -- \
	  sh -c 'python3 scripts/kit_update.py --out $(BUILD)/kit_update && mkdir -p $(BUILD)/eco/results && \
	    cp $(BUILD)/final/results/6_final.odb $(BUILD)/eco/results/6_frozen.odb && \
	    cp $(BUILD)/final/results/6_final.sdc $(BUILD)/eco/results/5_route.sdc && \
	    { signoff run $(ECO_CONFIG) --only parasitics -D build=$(BUILD) -D stage=final --out $(BUILD)/eco/signoff; \
	      echo "eco: sign-off extraction of the final stage ended with status $$?"; } && \
	    $(call orfs,eco) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	      ECO_KIT_DIR=$(BUILD_PATH)/kit_update ECO_SPEF_DIR=$(BUILD_PATH)/eco/signoff/parasitics \
	      ECO_CLOCK_SLEW=0.149 ECO_RING_CLOCK_SLEW=0.14 ECO_SLEW=0.95 ECO_SETUP_MARGIN=0.1 ECO_BUDGET_PERCENT=5 && \
	    cp $(BUILD)/eco/results/6_eco.odb $(BUILD)/eco/results/5_route.odb && $(call orfs,eco) do-finish do-gds'
	@$(call publish,$(BUILD)/eco/results/6_final.odb,$(BUILD)/eco/shaoxing_bft.odb)
	@$(call publish,$(BUILD)/eco/results/6_final.gds,$(BUILD)/eco/shaoxing_bft.gds)

# Release 1.1: the patched copy (eco/mask_spread.patch), its synthesis as the equivalence
# reference, and the mask-spread ECO on the kit-update ECO database (flow/spread_eco.tcl,
# with the logic difference eco/mask_spread_delta.v synthesized by flow/spread_delta.tcl)
SPREAD_CONFIG = signoff/shaoxing_bft-spread.toml
SPREAD_SOURCES = eco/mask_spread.patch scripts/patched_source.sh design.json scripts/four_state.sh \
  $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))
SPREAD_HOOKS = flow/spread_eco.tcl flow/spread_delta.tcl eco/mask_spread_delta.v flow/eco_route.tcl \
  flow/route_setup.tcl flow/padding.tcl

spread_source:
	@$(STAGE) $(BUILD)/spread_source $(SPREAD_SOURCES) -- \
	  scripts/patched_source.sh $(BUILD)/spread_source eco/mask_spread.patch

spread_synth: views spread_source
	@$(STAGE) $(BUILD)/spread_synth $(BUILD)/views/stamp $(BUILD)/spread_source/rtl.sha256 $(CONFIG) $(SYNTH_HOOKS) constraints/func.sdc -- \
	  sh -c '$(call orfs,spread_synth) VERILOG_FILES="$$(ls $(BUILD_PATH)/spread_source/src/rtl/*.sv | sort | tr "\n" " ")" \
	    do-yosys-canonicalize do-yosys do-1_synth'
	@$(call publish,$(BUILD)/spread_synth/results/1_2_yosys.v,$(BUILD)/spread_synth/shaoxing_bft.v)

spread: eco spread_synth
	@$(STAGE) $(BUILD)/spread $(BUILD)/eco/stamp $(BUILD)/spread_synth/stamp $(CONFIG) $(CONSTRAINTS) $(SPREAD_HOOKS) $(SPREAD_CONFIG) -- \
	  sh -c 'mkdir -p $(BUILD)/spread/results && \
	    cp $(BUILD)/eco/results/6_final.odb $(BUILD)/spread/results/6_start.odb && \
	    cp $(BUILD)/eco/results/6_final.sdc $(BUILD)/spread/results/5_route.sdc && \
	    { signoff run $(SPREAD_CONFIG) --only parasitics -D build=$(BUILD) -D stage=eco --out $(BUILD)/spread/signoff; \
	      echo "spread: sign-off extraction of the eco stage ended with status $$?"; } && \
	    $(call orfs,spread) run RUN_SCRIPT=$(CURDIR)/flow/spread_eco.tcl RUN_LOG_NAME_STEM=6_spread \
	      ECO_KIT_DIR=$(BUILD_PATH)/kit_update SPREAD_SPEF_DIR=$(BUILD_PATH)/spread/signoff/parasitics \
	      SPREAD_SYNTH=$(BUILD_PATH)/spread_synth/shaoxing_bft.v SPREAD_BUDGET_PERCENT=1 && \
	    cp $(BUILD)/spread/results/6_spread.odb $(BUILD)/spread/results/5_route.odb && $(call orfs,spread) do-finish do-gds'
	@$(call publish,$(BUILD)/spread/results/6_final.odb,$(BUILD)/spread/shaoxing_bft.odb)
	@$(call publish,$(BUILD)/spread/results/6_final.gds,$(BUILD)/spread/shaoxing_bft.gds)

# Release 1.2: spare-cell groups on the mask-spread database (flow/spares_eco.tcl), with
# sign-off's extraction of that database with the update's rules
SPARES_CONFIG = signoff/shaoxing_bft-spares.toml
SPARES_HOOKS = flow/spares_eco.tcl flow/eco_route.tcl flow/route_setup.tcl flow/padding.tcl

spares: spread
	@$(STAGE) $(BUILD)/spares $(BUILD)/spread/stamp $(CONFIG) $(CONSTRAINTS) $(SPARES_HOOKS) $(SPARES_CONFIG) -- \
	  sh -c 'mkdir -p $(BUILD)/spares/results && \
	    cp $(BUILD)/spread/results/6_final.odb $(BUILD)/spares/results/6_start.odb && \
	    cp $(BUILD)/spread/results/6_final.sdc $(BUILD)/spares/results/5_route.sdc && \
	    { signoff run $(SPARES_CONFIG) --only parasitics -D build=$(BUILD) -D stage=spread --out $(BUILD)/spares/signoff; \
	      echo "spares: sign-off extraction of the spread stage ended with status $$?"; } && \
	    $(call orfs,spares) run RUN_SCRIPT=$(CURDIR)/flow/spares_eco.tcl RUN_LOG_NAME_STEM=6_spares \
	      ECO_KIT_DIR=$(BUILD_PATH)/kit_update SPARES_SPEF_DIR=$(BUILD_PATH)/spares/signoff/parasitics && \
	    cp $(BUILD)/spares/results/6_spares.odb $(BUILD)/spares/results/5_route.odb && $(call orfs,spares) do-finish do-gds'
	@$(call publish,$(BUILD)/spares/results/6_final.odb,$(BUILD)/spares/shaoxing_bft.odb)
	@$(call publish,$(BUILD)/spares/results/6_final.gds,$(BUILD)/spares/shaoxing_bft.gds)

# Release 1.2.1: the core-reset handshake mend by a functional ECO on the spare-cell database
# (flow/handshake_eco.tcl), its patched copy (eco/mask_spread.patch, then
# eco/core_reset_handshake.patch) and that copy's synthesis as the equivalence reference
HANDSHAKE_CONFIG = signoff/shaoxing_bft-handshake.toml
HANDSHAKE_SOURCES = eco/mask_spread.patch eco/core_reset_handshake.patch scripts/patched_source.sh design.json \
  scripts/four_state.sh $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))
HANDSHAKE_HOOKS = flow/handshake_eco.tcl flow/eco_route.tcl flow/route_setup.tcl flow/padding.tcl

handshake_source:
	@$(STAGE) $(BUILD)/handshake_source $(HANDSHAKE_SOURCES) -- \
	  scripts/patched_source.sh $(BUILD)/handshake_source eco/mask_spread.patch eco/core_reset_handshake.patch

handshake_synth: views handshake_source
	@$(STAGE) $(BUILD)/handshake_synth $(BUILD)/views/stamp $(BUILD)/handshake_source/rtl.sha256 $(CONFIG) $(SYNTH_HOOKS) constraints/func.sdc -- \
	  sh -c '$(call orfs,handshake_synth) VERILOG_FILES="$$(ls $(BUILD_PATH)/handshake_source/src/rtl/*.sv | sort | tr "\n" " ")" \
	    do-yosys-canonicalize do-yosys do-1_synth'
	@$(call publish,$(BUILD)/handshake_synth/results/1_2_yosys.v,$(BUILD)/handshake_synth/shaoxing_bft.v)

handshake: spares handshake_synth
	@$(STAGE) $(BUILD)/handshake $(BUILD)/spares/stamp $(BUILD)/handshake_synth/stamp $(CONFIG) $(CONSTRAINTS) $(HANDSHAKE_HOOKS) $(HANDSHAKE_CONFIG) -- \
	  sh -c 'mkdir -p $(BUILD)/handshake/results && \
	    cp $(BUILD)/spares/results/6_final.odb $(BUILD)/handshake/results/6_start.odb && \
	    cp $(BUILD)/spares/results/6_final.sdc $(BUILD)/handshake/results/5_route.sdc && \
	    { signoff run $(HANDSHAKE_CONFIG) --only parasitics -D build=$(BUILD) -D stage=spares --out $(BUILD)/handshake/signoff; \
	      echo "handshake: sign-off extraction of the spares stage ended with status $$?"; } && \
	    $(call orfs,handshake) run RUN_SCRIPT=$(CURDIR)/flow/handshake_eco.tcl RUN_LOG_NAME_STEM=6_handshake \
	      ECO_KIT_DIR=$(BUILD_PATH)/kit_update HANDSHAKE_SPEF_DIR=$(BUILD_PATH)/handshake/signoff/parasitics \
	      HANDSHAKE_SYNTH=$(BUILD_PATH)/handshake_synth/shaoxing_bft.v HANDSHAKE_BUDGET_PERCENT=1 && \
	    cp $(BUILD)/handshake/results/6_handshake.odb $(BUILD)/handshake/results/5_route.odb && $(call orfs,handshake) do-finish do-gds'
	@$(call publish,$(BUILD)/handshake/results/6_final.odb,$(BUILD)/handshake/shaoxing_bft.odb)
	@$(call publish,$(BUILD)/handshake/results/6_final.gds,$(BUILD)/handshake/shaoxing_bft.gds)

# The patched copy's model self-test and bench, for CI. The level's corners name the kit
# update's extraction rules, which must exist even where nothing is extracted.
spread-function: spread_source
	cd $(BUILD)/spread_source/src && python3 -m pytest model -q --cases tests/cases
	python3 scripts/kit_update.py --out $(BUILD)/kit_update
	signoff run $(SPREAD_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/spread_function

handshake-function: handshake_source
	cd $(BUILD)/handshake_source/src && python3 -m pytest model -q --cases tests/cases
	python3 scripts/kit_update.py --out $(BUILD)/kit_update
	signoff run $(HANDSHAKE_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/handshake_function

# Full sign-off from a clean checkout: every stage to the GDS, and each level's sign-off
# and own checks while the next ECO stage builds from its database. The frozen database is
# signed off while the kit-update ECO builds, the kit-update ECO database while the
# mask-spread ECO builds, the mask-spread database while the spare-cell ECO builds, the
# spare-cell database while the handshake ECO builds, and last the handshake database. The frozen
# database's ECO report is kept as a record only:
# it fails on the banned cells that the frozen design still holds.
signoff: final
	@mkdir -p $(BUILD)/signoff
	( signoff run $(SIGNOFF_CONFIG) > $(BUILD)/signoff/frozen.log 2>&1; echo $$? > $(BUILD)/signoff/frozen.status; \
	  scripts/own_checks.sh $(BUILD) > $(BUILD)/signoff/own_checks.log 2>&1; echo $$? > $(BUILD)/signoff/own_checks.status ) & \
	  $(MAKE) --no-print-directory eco; eco=$$?; \
	  [ $$eco = 0 ] || { wait; cat $(BUILD)/signoff/frozen.log $(BUILD)/signoff/own_checks.log; \
	    echo "signoff: the eco stage failed, so no ECO database is signed off"; exit 1; }; \
	  ( status=0; \
	    signoff run $(ECO_CONFIG) || status=1; \
	    scripts/clock_tree_report $(BUILD)/eco/shaoxing_bft.odb $(BUILD)/signoff/shaoxing_bft-eco/parasitics || status=1; \
	    scripts/scan_shift.sh $(BUILD)/eco/shaoxing_bft.odb $(BUILD)/signoff/own/scan_shift_eco || status=1; \
	    scripts/eco_report $(BUILD)/final/shaoxing_bft.odb $(BUILD)/final/shaoxing_bft.odb $(BUILD)/kit_update/dont_use.txt \
	      $(BUILD)/cts/results/4_1_pre_repair.odb > $(BUILD)/signoff/eco_report_frozen.log; \
	    scripts/eco_report $(BUILD)/eco/shaoxing_bft.odb $(BUILD)/final/shaoxing_bft.odb $(BUILD)/kit_update/dont_use.txt \
	      $(BUILD)/cts/results/4_1_pre_repair.odb || status=1; \
	    echo $$status > $(BUILD)/signoff/eco.status ) > $(BUILD)/signoff/eco.log 2>&1 & \
	  $(MAKE) --no-print-directory spread; spread=$$?; \
	  [ $$spread = 0 ] || { wait; cat $(BUILD)/signoff/frozen.log $(BUILD)/signoff/own_checks.log $(BUILD)/signoff/eco.log; \
	    echo "signoff: the spread stage failed, so neither the mask-spread nor the spare-cell database is signed off"; exit 1; }; \
	  ( status=0; \
	    signoff run $(SPREAD_CONFIG) || status=1; \
	    scripts/spread_checks.sh $(BUILD) || status=1; \
	    echo $$status > $(BUILD)/signoff/spread.status ) > $(BUILD)/signoff/spread.log 2>&1 & \
	  $(MAKE) --no-print-directory spares; spares=$$?; \
	  [ $$spares = 0 ] || { wait; cat $(BUILD)/signoff/frozen.log $(BUILD)/signoff/own_checks.log $(BUILD)/signoff/eco.log \
	    $(BUILD)/signoff/spread.log; echo "signoff: the spares stage failed, so neither the spare-cell nor the handshake database is signed off"; exit 1; }; \
	  ( status=0; \
	    signoff run $(SPARES_CONFIG) || status=1; \
	    scripts/spares_checks.sh $(BUILD) || status=1; \
	    echo $$status > $(BUILD)/signoff/spares.status ) > $(BUILD)/signoff/spares.log 2>&1 & \
	  $(MAKE) --no-print-directory handshake; handshake=$$?; wait; \
	  cat $(BUILD)/signoff/frozen.log $(BUILD)/signoff/own_checks.log $(BUILD)/signoff/eco.log $(BUILD)/signoff/spread.log \
	    $(BUILD)/signoff/spares.log; \
	  status=0; \
	  for level in frozen own_checks eco spread spares; do \
	    [ "$$(cat $(BUILD)/signoff/$$level.status)" = 0 ] || { echo "signoff: $$level failed"; status=1; }; \
	  done; \
	  [ $$handshake = 0 ] || { echo "signoff: the handshake stage failed, so the handshake database is not signed off"; exit 1; }; \
	  signoff run $(HANDSHAKE_CONFIG) || status=1; \
	  scripts/handshake_checks.sh $(BUILD) || status=1; \
	  exit $$status

# Hand-off views of the five databases, each from sign-off's extraction of it.
# Run after sign-off: the script stops when an input is missing or older than the database.
handoff:
	scripts/handoff_views.sh $(BUILD)/final $(BUILD)/signoff/shaoxing_bft $(BUILD)/handoff/frozen
	scripts/handoff_views.sh $(BUILD)/eco $(BUILD)/signoff/shaoxing_bft-eco $(BUILD)/handoff/eco
	scripts/handoff_views.sh $(BUILD)/spread $(BUILD)/signoff/shaoxing_bft-spread $(BUILD)/handoff/spread
	scripts/handoff_views.sh $(BUILD)/spares $(BUILD)/signoff/shaoxing_bft-spares $(BUILD)/handoff/spares
	scripts/handoff_views.sh $(BUILD)/handshake $(BUILD)/signoff/shaoxing_bft-handshake $(BUILD)/handoff/handshake

check-floorplan: place
	scripts/check_floorplan $(BUILD)/place/shaoxing_bft.odb

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/shaoxing_bft.odb --out $(BUILD)/signoff/early

# Sign-off groups that need only the sources
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

four-state:
	scripts/four_state.sh

scan-shift: place
	scripts/scan_shift.sh $(BUILD)/place/shaoxing_bft.odb $(BUILD)/scan_shift

# Continuous integration: the README's test command
ci:
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) four-state
	$(MAKE) handshake-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) scan-shift
	$(MAKE) early

image: place
	IMAGE_ODB=$(BUILD)/place/shaoxing_bft.odb IMAGE_PNG=runs/img/placement.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl
	convert runs/img/placement.png -resize 640x -colors 16 runs/img/layout.png

clean:
	rm -rf $(addprefix $(BUILD)/,views synth floorplan place cts route route_repair route_repair_final final kit_update eco spread_source spread_synth spread spares handshake_source handshake_synth handshake)

-include model/cases.mk
