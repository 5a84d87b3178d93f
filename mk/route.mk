# ============================================================================
# route.mk : routing, fill, GDS, pictures and hand-off views
# ============================================================================
# Included by the Makefile after the stages of the clock trees.
#
# make route          global and detailed routing, hold repair, fill, final
#                     database, GDS
# make pictures       layout, clock, congestion and clock gate pictures in runs/
# make runs/lychee_orx_grade.png BEFORE_BUILD=DIR
#                     cells changed since the layout in DIR/pnr, by kind and unit
# make handoff        GDS, LEF abstract, Liberty, netlist, SPEF and SDC, checked
# make signoff_route  sign-off's slack, electrical and routing checks of
#                     each grade

ifndef TREE_STAGE
$(error mk/route.mk is included before TREE_STAGE, the last stage of the clock trees, is set)
endif

.PHONY: route pictures placed_pictures signoff_route

ROUTE_COMMON  := flow/route_common.tcl flow/extract.tcl
LAYOUT_VIEWER ?= openroad -no_init -exit

# Sign-off's extractor, for a variant whose routed stages time on its
# parasitics (EXTRACTION = signoff in the variant's settings)
EXTRACT_RUN ?= openroad -no_splash -no_init -exit
ifeq ($(filter $(EXTRACTION),router signoff),)
$(error EXTRACTION of $(VARIANT) must be router or signoff)
endif
ROUTE_SETTINGS := ORX_EXTRACTION=$(EXTRACTION) ORX_VT_FLOOR=$(VT_FLOOR) EXTRACT_RUN="$(EXTRACT_RUN)"

# Lines of a stage's log that tell its outcome
ROUTE_SUMMARY := ^global route:|^route repair:|^antenna:|^detailed route:|^hold eco:|^fill:|^slack

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# $(call route_stage,SCRIPT,DATABASE,INPUT): flow/SCRIPT.tcl reads INPUT
# and writes DATABASE.odb, with the tree's stage named to it.
define route_stage
$(PNR_DIR)/$(2).stamp: FORCE $(3)
	$$(call refresh_stamp,$$@,flow/$(1).tcl $(ROUTE_COMMON) $(PNR_COMMON) $(3),$(PNR_RUN) $(PLATFORM_DIR) $(TREE_STAGE) $(LAYOUT_SETTINGS) $(subst ",,$(ROUTE_SETTINGS)))

$(PNR_DIR)/$(2).odb: $(PNR_DIR)/$(2).stamp
	@mkdir -p $(LOG_DIR)
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	env $(PNR_ENV) $(ROUTE_SETTINGS) ROUTE_FROM=$(TREE_STAGE) timeout $(STAGE_TIMEOUT) $(PNR_RUN) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	    || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LOG_DIR)/runtimes.txt
	@grep -hE "$(ROUTE_SUMMARY)" $(LOG_DIR)/$(1).log || true
endef

$(eval $(call route_stage,11_global_route,11_global_route,$(PNR_DIR)/$(TREE_STAGE).odb))
$(eval $(call route_stage,12_route_repair,12_route_repair,$(PNR_DIR)/11_global_route.odb))
$(eval $(call route_stage,13_antenna,13_antenna,$(PNR_DIR)/12_route_repair.odb))
$(eval $(call route_stage,14_detail_route,14_detail_route,$(PNR_DIR)/13_antenna.odb))
$(eval $(call route_stage,15_hold_eco,15_hold_eco,$(PNR_DIR)/14_detail_route.odb))
$(eval $(call route_stage,16_fill,16_fill,$(PNR_DIR)/15_hold_eco.odb))
$(eval $(call route_stage,17_final,final,$(PNR_DIR)/16_fill.odb))

# Files that a stage writes beside its database
$(PNR_DIR)/11_global_route.guide: $(PNR_DIR)/11_global_route.odb
	@test -f $@

$(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb
	@test -f $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/18_gds.py
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	timeout $(STAGE_TIMEOUT) $(PYTHON) flow/18_gds.py --platform $(PLATFORM_DIR) --def $< --out $@ \
	    > $(LOG_DIR)/18_gds.log 2>&1 || { tail -20 $(LOG_DIR)/18_gds.log; exit 1; }; \
	echo "18_gds $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/runtimes.txt
	@grep -h "^gds:" $(LOG_DIR)/18_gds.log

route: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURES := runs/$(VARIANT)_layout.png runs/$(VARIANT)_clock.png runs/$(VARIANT)_congestion.png runs/$(VARIANT)_gates.png

runs/$(VARIANT)_layout.png runs/$(VARIANT)_clock.png &: $(PNR_DIR)/final.def runs/layout_pictures.tcl
	@mkdir -p $(LOG_DIR)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< OUT=runs/$(VARIANT) \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_VIEWER) runs/layout_pictures.tcl > $(LOG_DIR)/pictures.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/pictures.log; exit 1; }
	@test -s runs/$(VARIANT)_layout.png && test -s runs/$(VARIANT)_clock.png

runs/$(VARIANT)_gates.png: $(PNR_DIR)/final.def runs/gates_picture.tcl
	@mkdir -p $(LOG_DIR)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< OUT=runs/$(VARIANT) \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_VIEWER) runs/gates_picture.tcl > $(LOG_DIR)/gates_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/gates_picture.log; exit 1; }
	@test -s $@

# The earlier release's build folder is given on the command line. Its DEF
# is only read, so it is checked here rather than made a prerequisite.
BEFORE_BUILD ?=
BEFORE_DEF   ?= $(BEFORE_BUILD)/pnr/final.def
GRADE_DEF    ?= $(PNR_DIR)/final.def

runs/lychee_orx_grade.png: $(GRADE_DEF) runs/grade_picture.tcl
	@test -f "$(BEFORE_DEF)" || { echo "grade picture: no earlier layout at $(BEFORE_DEF); set BEFORE_BUILD to its build folder"; exit 2; }
	@mkdir -p $(LOG_DIR)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< BEFORE_DEF=$(BEFORE_DEF) OUT=runs/lychee_orx \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_VIEWER) runs/grade_picture.tcl > $(LOG_DIR)/grade_picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/grade_picture.log; exit 1; }
	@grep -h "^grade_picture:" $(LOG_DIR)/grade_picture.log
	@test -s $@

runs/$(VARIANT)_congestion.png: $(PNR_DIR)/11_global_route.guide $(PNR_DIR)/11_global_route.def runs/congestion_map.py
	$(PYTHON) runs/congestion_map.py --guide $< --def $(PNR_DIR)/11_global_route.def --out $@ \
	    | tee $(PNR_DIR)/reports/11_congestion_map.txt; exit $${PIPESTATUS[0]}

pictures: $(PICTURES)

# The placed layout with its clock trees and the global route's congestion,
# for a variant that has no routed layout yet. The tree stage's DEF has no
# wires, so the clock picture would show the registers alone and is dropped.
PLACED_PICTURES := runs/$(VARIANT)_placed_layout.png runs/$(VARIANT)_congestion.png

runs/$(VARIANT)_placed_layout.png: $(PNR_DIR)/$(TREE_STAGE).def runs/layout_pictures.tcl
	@mkdir -p $(LOG_DIR)
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< OUT=runs/$(VARIANT)_placed \
	    timeout $(STAGE_TIMEOUT) $(LAYOUT_VIEWER) runs/layout_pictures.tcl > $(LOG_DIR)/placed_pictures.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/placed_pictures.log; exit 1; }
	@rm -f runs/$(VARIANT)_placed_small.png runs/$(VARIANT)_placed_clock.png
	@test -s $@


placed_pictures: $(PLACED_PICTURES)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
include mk/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off of the routed layout
# ----------------------------------------------------------------------------
# Slack differs by grade, so each grade's configuration runs, one after the
# other, whatever the outcome of the other.
signoff_route: $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
	@status=0; \
	$(foreach grade,$(GRADES),$(SIGNOFF) run $(SIGNOFF_CONFIG_$(grade)) --only slack,electrical,routing \
	    --out $(BUILD_DIR)/signoff_route/$(call signoff_name,$(grade)) -j $(THREADS) || status=1; ) \
	exit $$status
