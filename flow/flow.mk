# ============================================================================
# flow.mk
# Physical flow targets for ase_slice and ase_top
# ============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(PROJECT_DIR)/build/flow
FLOW_THREADS ?= 4
OPENROAD     ?= openroad

SLICE_BUILD := $(FLOW_BUILD)/slice
TOP_BUILD   := $(FLOW_BUILD)/top
SLICE_VIEWS_DIR := $(SLICE_BUILD)/views

# The top is synthesized and placed on the slice's placement abstract, so
# that it can run beside the slice's clock tree and routing. From the clock
# tree on, the top reads the routed views (SLICE_PLACE_SOURCE = views places
# it on them instead).
SLICE_PLACE_SOURCE ?= abstract
ifeq ($(SLICE_PLACE_SOURCE),abstract)
SLICE_PLACE_VIEWS := $(SLICE_BUILD)
SLICE_PLACE_HASH  := $(SLICE_BUILD)/7_abstract.hash
else
SLICE_PLACE_VIEWS := $(SLICE_VIEWS_DIR)
SLICE_PLACE_HASH  := $(SLICE_BUILD)/12_views.hash
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the list goes on make's command
# line. DFFHQx4 has no scan twin, and synthesis maps to LVT alone.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R *_ASAP7_75t_SL

SLICE_SDC := $(PROJECT_DIR)/constraints/ase_slice.func.sdc $(PROJECT_DIR)/constraints/ase_slice.scan.sdc
TOP_SDC   := $(PROJECT_DIR)/constraints/ase_top.func.sdc $(PROJECT_DIR)/constraints/ase_top.scan.sdc $(PROJECT_DIR)/constraints/ase_top.scan_flow.sdc

COMMON_RTL := $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
SLICE_RTL  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/slice/*.sv))
TOP_RTL    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  SLICE_RTL="$(SLICE_RTL)" TOP_RTL="$(TOP_RTL)"

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# A stage depends on a hash file that holds the hash of its inputs' content.
# The file is rewritten only when that hash changes, so a stage reruns on a
# changed input and never on a date alone. Each hash also takes in the hash
# of the stage before, and the stage before is only an order-only
# prerequisite.
define content_hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# Each stage's wall time goes to stage_times.log in the level's folder, with
# the thread count that it ran with.
# $(call stage_time,LEVEL,STAGE,BUILD), in a recipe line that set start
stage_time = echo "$(1) $(2) $$(( $$(date +%s) - start )) s $(FLOW_THREADS) threads" | tee -a $(3)/stage_times.log

# $(call openroad_stage,LEVEL,BUILD,SDC,SCRIPT[,LOG][,SETTINGS])
define openroad_stage
	@mkdir -p $(2)/logs
	@echo "flow: $(1) $(or $(5),$(basename $(notdir $@)))"
	@start=$$(date +%s); \
	  cd $(PROJECT_DIR) && FLOW_LEVEL=$(1) FLOW_BUILD=$(2) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_SDC="$(3)" FLOW_SLICE_VIEWS=$(SLICE_PLACE_VIEWS) $(6) \
	  $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit $(4) \
	  > $(2)/logs/$(or $(5),$(basename $(notdir $@))).log 2>&1 \
	  || { tail -n 40 $(2)/logs/$(or $(5),$(basename $(notdir $@))).log; \
	       echo "flow: $(1) $(or $(5),$(basename $(notdir $@))) failed"; exit 1; }; \
	  $(call stage_time,$(1),$(or $(5),$(basename $(notdir $@))),$(2))
	@grep -h "^flow:\|^floorplan:\|^pdn:\|^scan:" $(2)/logs/$(or $(5),$(basename $(notdir $@))).log || true
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Slice synthesis
# ----------------------------------------------------------------------------
SLICE_ORFS := $(SLICE_BUILD)/orfs/results/asap7/ase_slice/base

$(SLICE_BUILD)/1_synth.hash: FORCE
	$(call content_hash,$(COMMON_RTL) $(SLICE_RTL) $(FLOW_DIR)/slice/config.mk $(SLICE_SDC),$(SYNTH_DONT_USE))

$(SLICE_BUILD)/1_synth.odb: $(SLICE_BUILD)/1_synth.hash
	rm -rf $(SLICE_BUILD)/orfs
	@start=$$(date +%s); \
	  $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/slice/config.mk WORK_HOME=$(SLICE_BUILD)/orfs synth \
	  > $(SLICE_BUILD)/1_synth.log 2>&1 || { tail -n 40 $(SLICE_BUILD)/1_synth.log; exit 1; }; \
	  $(call stage_time,ase_slice,1_synth,$(SLICE_BUILD))
	cp $(SLICE_ORFS)/1_2_yosys.v $(SLICE_BUILD)/1_synth.v
	cp $(SLICE_BUILD)/orfs/reports/asap7/ase_slice/base/synth_stat.txt $(SLICE_BUILD)/1_synth.stat
	cp $(SLICE_ORFS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Slice floorplan, power grid and placement
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/2_floorplan.hash: FORCE $(SLICE_BUILD)/1_synth.hash
	$(call content_hash,$(SLICE_BUILD)/1_synth.hash $(FLOW_DIR)/common.tcl $(FLOW_DIR)/slice/2_floorplan.tcl $(SLICE_SDC))
$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/2_floorplan.hash | $(SLICE_BUILD)/1_synth.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/slice/2_floorplan.tcl)

$(SLICE_BUILD)/3_pdn.hash: FORCE $(SLICE_BUILD)/2_floorplan.hash
	$(call content_hash,$(SLICE_BUILD)/2_floorplan.hash $(FLOW_DIR)/slice/3_pdn.tcl)
$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/3_pdn.hash | $(SLICE_BUILD)/2_floorplan.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/slice/3_pdn.tcl)

$(SLICE_BUILD)/4_scan.hash: FORCE $(SLICE_BUILD)/3_pdn.hash
	$(call content_hash,$(SLICE_BUILD)/3_pdn.hash $(FLOW_DIR)/4_scan.tcl)
$(SLICE_BUILD)/4_scan.odb: $(SLICE_BUILD)/4_scan.hash | $(SLICE_BUILD)/3_pdn.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/4_scan.tcl)

$(SLICE_BUILD)/5_global_place.hash: FORCE $(SLICE_BUILD)/4_scan.hash
	$(call content_hash,$(SLICE_BUILD)/4_scan.hash $(FLOW_DIR)/5_global_place.tcl)
$(SLICE_BUILD)/5_global_place.odb: $(SLICE_BUILD)/5_global_place.hash | $(SLICE_BUILD)/4_scan.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/5_global_place.tcl)

$(SLICE_BUILD)/6_detail_place.hash: FORCE $(SLICE_BUILD)/5_global_place.hash
	$(call content_hash,$(SLICE_BUILD)/5_global_place.hash $(FLOW_DIR)/6_detail_place.tcl)
$(SLICE_BUILD)/6_detail_place.odb: $(SLICE_BUILD)/6_detail_place.hash | $(SLICE_BUILD)/5_global_place.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/6_detail_place.tcl)

# ----------------------------------------------------------------------------
# Slice scan chains
# ----------------------------------------------------------------------------
$(SLICE_BUILD)/7_scan_chains.hash: FORCE $(SLICE_BUILD)/6_detail_place.hash
	$(call content_hash,$(SLICE_BUILD)/6_detail_place.hash $(FLOW_DIR)/7_scan_chains.tcl)
$(SLICE_BUILD)/7_scan_chains.odb: $(SLICE_BUILD)/7_scan_chains.hash | $(SLICE_BUILD)/6_detail_place.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/7_scan_chains.tcl)

# ----------------------------------------------------------------------------
# Slice abstract for the top
# ----------------------------------------------------------------------------
# Timing views are written one corner a session and from the constraints
# without a driving cell on the clock.
SLICE_VIEWS := $(SLICE_BUILD)/ase_slice.lef $(SLICE_BUILD)/ase_slice_slow.lib \
               $(SLICE_BUILD)/ase_slice_typical.lib $(SLICE_BUILD)/ase_slice_fast.lib

$(SLICE_BUILD)/7_abstract.hash: FORCE $(SLICE_BUILD)/6_detail_place.hash
	$(call content_hash,$(SLICE_BUILD)/6_detail_place.hash $(FLOW_DIR)/7_abstract.tcl)
$(SLICE_BUILD)/ase_slice.lef: $(SLICE_BUILD)/7_abstract.hash | $(SLICE_BUILD)/6_detail_place.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/7_abstract.tcl,7_abstract_slow,FLOW_VIEW=slow)
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/7_abstract.tcl,7_abstract_typical,FLOW_VIEW=typical)
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/7_abstract.tcl,7_abstract_fast,FLOW_VIEW=fast)

# ----------------------------------------------------------------------------
# Top synthesis, with the slice as a black box
# ----------------------------------------------------------------------------
TOP_ORFS := $(TOP_BUILD)/orfs/results/asap7/ase_top/base

$(TOP_BUILD)/1_synth.hash: FORCE $(SLICE_PLACE_HASH)
	$(call content_hash,$(COMMON_RTL) $(TOP_RTL) $(FLOW_DIR)/top/config.mk $(TOP_SDC) $(SLICE_PLACE_HASH),$(SYNTH_DONT_USE))

# The slice's ports as a black-box stub, from its netlist
$(TOP_BUILD)/ase_slice_ports.v: $(SLICE_BUILD)/1_synth.odb
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -lib $(SLICE_BUILD)/1_synth.v; select =ase_slice; write_verilog -blackboxes -selected $@"

$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/1_synth.hash | $(SLICE_PLACE_VIEWS)/ase_slice.lef $(TOP_BUILD)/ase_slice_ports.v
	rm -rf $(TOP_BUILD)/orfs
	@start=$$(date +%s); \
	  $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/top/config.mk WORK_HOME=$(TOP_BUILD)/orfs \
	  SLICE_VIEWS=$(SLICE_PLACE_VIEWS) SLICE_PORTS=$(TOP_BUILD)/ase_slice_ports.v synth \
	  > $(TOP_BUILD)/1_synth.log 2>&1 || { tail -n 40 $(TOP_BUILD)/1_synth.log; exit 1; }; \
	  $(call stage_time,ase_top,1_synth,$(TOP_BUILD))
	cp $(TOP_ORFS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_BUILD)/orfs/reports/asap7/ase_top/base/synth_stat.txt $(TOP_BUILD)/1_synth.stat
	cp $(TOP_ORFS)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Top floorplan, power grid and placement
# ----------------------------------------------------------------------------
$(TOP_BUILD)/2_floorplan.hash: FORCE $(TOP_BUILD)/1_synth.hash
	$(call content_hash,$(TOP_BUILD)/1_synth.hash $(FLOW_DIR)/common.tcl $(FLOW_DIR)/top/2_floorplan.tcl $(TOP_SDC))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash | $(TOP_BUILD)/1_synth.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/top/2_floorplan.tcl)

$(TOP_BUILD)/3_pdn.hash: FORCE $(TOP_BUILD)/2_floorplan.hash
	$(call content_hash,$(TOP_BUILD)/2_floorplan.hash $(FLOW_DIR)/top/3_pdn.tcl)
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.hash | $(TOP_BUILD)/2_floorplan.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/top/3_pdn.tcl)

$(TOP_BUILD)/4_scan.hash: FORCE $(TOP_BUILD)/3_pdn.hash
	$(call content_hash,$(TOP_BUILD)/3_pdn.hash $(FLOW_DIR)/4_scan.tcl)
$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/4_scan.hash | $(TOP_BUILD)/3_pdn.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/4_scan.tcl)

$(TOP_BUILD)/5_global_place.hash: FORCE $(TOP_BUILD)/4_scan.hash
	$(call content_hash,$(TOP_BUILD)/4_scan.hash $(FLOW_DIR)/5_global_place.tcl $(FLOW_DIR)/top/5_clamps.tcl)
$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/5_global_place.hash | $(TOP_BUILD)/4_scan.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/5_global_place.tcl)

$(TOP_BUILD)/6_detail_place.hash: FORCE $(TOP_BUILD)/5_global_place.hash
	$(call content_hash,$(TOP_BUILD)/5_global_place.hash $(FLOW_DIR)/6_detail_place.tcl)
$(TOP_BUILD)/6_detail_place.odb: $(TOP_BUILD)/6_detail_place.hash | $(TOP_BUILD)/5_global_place.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/6_detail_place.tcl)

# ----------------------------------------------------------------------------
# Top scan chains
# ----------------------------------------------------------------------------
$(TOP_BUILD)/7_scan_chains.hash: FORCE $(TOP_BUILD)/6_detail_place.hash
	$(call content_hash,$(TOP_BUILD)/6_detail_place.hash $(FLOW_DIR)/7_scan_chains.tcl)
$(TOP_BUILD)/7_scan_chains.odb: $(TOP_BUILD)/7_scan_chains.hash | $(TOP_BUILD)/6_detail_place.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/7_scan_chains.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads a run-time copy of the platform's technology, whose LEF paths
# count from the DEF's folder. With LEF paths from elsewhere the vias are
# lost with only a warning. The SRAM models have no layout.
KLAYOUT_DIR  := $(FLOW_HOME)/platforms/asap7/KLayout
KIT_GDS      := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream_gds,DESIGN,BUILD,LEFS,GDS)
define stream_gds
	@mkdir -p $(2)/klayout $(2)/logs
	@echo "flow: $(1) gds"
	@cp $(KLAYOUT_DIR)/asap7.lyp $(2)/klayout/asap7.lyp
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_DIR)/asap7.lyt \
	  --output $(2)/klayout/asap7.lyt --lef-files $(3) --reference-dir $(2)
	@start=$$(date +%s); \
	  klayout -zz -r $(FLOW_DIR)/gds.py -rd design=$(1) -rd tech=$(2)/klayout/asap7.lyt \
	  -rd def=$(2)/11_finish.def -rd gds="$(4)" -rd empty="fakeram_.*" -rd out=$@ \
	  > $(2)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(2)/logs/gds.log; rm -f $@; echo "flow: $(1) gds failed"; exit 1; }; \
	  $(call stage_time,$(1),gds,$(2))
	@grep -h "^flow:" $(2)/logs/gds.log || true
endef

# ----------------------------------------------------------------------------
# Slice clock tree, routing and finish
# ----------------------------------------------------------------------------
# The scan stitching stage writes 7_scan_chains.odb.
$(SLICE_BUILD)/8_cts.hash: FORCE $(SLICE_BUILD)/7_scan_chains.hash
	$(call content_hash,$(SLICE_BUILD)/7_scan_chains.hash $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/8_cts.tcl)
$(SLICE_BUILD)/8_cts.odb: $(SLICE_BUILD)/8_cts.hash | $(SLICE_BUILD)/7_scan_chains.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/8_cts.tcl)

$(SLICE_BUILD)/9_global_route.hash: FORCE $(SLICE_BUILD)/8_cts.hash
	$(call content_hash,$(SLICE_BUILD)/8_cts.hash $(FLOW_DIR)/9_global_route.tcl)
$(SLICE_BUILD)/9_global_route.odb: $(SLICE_BUILD)/9_global_route.hash | $(SLICE_BUILD)/8_cts.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/9_global_route.tcl)

$(SLICE_BUILD)/10_detail_route.hash: FORCE $(SLICE_BUILD)/9_global_route.hash
	$(call content_hash,$(SLICE_BUILD)/9_global_route.hash $(FLOW_DIR)/10_detail_route.tcl)
$(SLICE_BUILD)/10_detail_route.odb: $(SLICE_BUILD)/10_detail_route.hash | $(SLICE_BUILD)/9_global_route.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/10_detail_route.tcl)

# The ECO runs in two sessions: the routed database is extracted in the
# first and repaired in the second.
$(SLICE_BUILD)/10_eco.hash: FORCE $(SLICE_BUILD)/10_detail_route.hash
	$(call content_hash,$(SLICE_BUILD)/10_detail_route.hash $(FLOW_DIR)/10_eco.tcl $(FLOW_DIR)/vt_swap.tcl)
$(SLICE_BUILD)/10_eco.odb: $(SLICE_BUILD)/10_eco.hash | $(SLICE_BUILD)/10_detail_route.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/10_eco.tcl,10_eco_extract,FLOW_ECO_STEP=extract)
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/10_eco.tcl,10_eco,FLOW_ECO_STEP=repair)

$(SLICE_BUILD)/11_finish.hash: FORCE $(SLICE_BUILD)/10_eco.hash
	$(call content_hash,$(SLICE_BUILD)/10_eco.hash $(FLOW_DIR)/11_finish.tcl)
$(SLICE_BUILD)/11_finish.odb: $(SLICE_BUILD)/11_finish.hash | $(SLICE_BUILD)/10_eco.odb
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/11_finish.tcl)

$(SLICE_BUILD)/gds.hash: FORCE $(SLICE_BUILD)/11_finish.hash
	$(call content_hash,$(SLICE_BUILD)/11_finish.hash $(FLOW_DIR)/gds.py)
$(SLICE_BUILD)/ase_slice.gds: $(SLICE_BUILD)/gds.hash | $(SLICE_BUILD)/11_finish.odb
	$(call stream_gds,ase_slice,$(SLICE_BUILD),$(KIT_LEFS) $(SRAM_LEFS),$(KIT_GDS))

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
# One corner a session, from the constraints without a driving cell on the
# clock. The slow session also writes the LEF.
$(SLICE_BUILD)/12_views.hash: FORCE $(SLICE_BUILD)/gds.hash
	$(call content_hash,$(SLICE_BUILD)/gds.hash $(FLOW_DIR)/12_views.tcl)
$(SLICE_VIEWS_DIR)/ase_slice.lef: $(SLICE_BUILD)/12_views.hash | $(SLICE_BUILD)/ase_slice.gds
	@mkdir -p $(SLICE_VIEWS_DIR)
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/12_views.tcl,12_views_slow,FLOW_VIEW=slow)
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/12_views.tcl,12_views_typical,FLOW_VIEW=typical)
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(FLOW_DIR)/12_views.tcl,12_views_fast,FLOW_VIEW=fast)
	cp $(SLICE_BUILD)/11_finish.v    $(SLICE_VIEWS_DIR)/ase_slice.v
	cp $(SLICE_BUILD)/11_finish.spef $(SLICE_VIEWS_DIR)/ase_slice.spef
	cp $(SLICE_BUILD)/11_finish.sdc  $(SLICE_VIEWS_DIR)/ase_slice.sdc
	cp $(SLICE_BUILD)/ase_slice.gds  $(SLICE_VIEWS_DIR)/ase_slice.gds

# ----------------------------------------------------------------------------
# Top clock tree, routing and finish
# ----------------------------------------------------------------------------
# From the clock tree on the top reads the routed slice's views, whatever
# it was placed with.
TOP_ROUTED_VIEWS := FLOW_SLICE_VIEWS=$(SLICE_VIEWS_DIR)

$(TOP_BUILD)/8_cts.hash: FORCE $(TOP_BUILD)/7_scan_chains.hash $(SLICE_BUILD)/12_views.hash
	$(call content_hash,$(TOP_BUILD)/7_scan_chains.hash $(SLICE_BUILD)/12_views.hash $(FLOW_DIR)/post_cts.tcl $(FLOW_DIR)/8_cts.tcl $(FLOW_DIR)/top/8_clock_tree.tcl $(FLOW_DIR)/top/clock_balance.tcl)
$(TOP_BUILD)/8_cts.odb: $(TOP_BUILD)/8_cts.hash | $(TOP_BUILD)/7_scan_chains.odb $(SLICE_VIEWS_DIR)/ase_slice.lef
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/8_cts.tcl,,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/9_global_route.hash: FORCE $(TOP_BUILD)/8_cts.hash
	$(call content_hash,$(TOP_BUILD)/8_cts.hash $(FLOW_DIR)/9_global_route.tcl $(FLOW_DIR)/top/clock_balance.tcl)
$(TOP_BUILD)/9_global_route.odb: $(TOP_BUILD)/9_global_route.hash | $(TOP_BUILD)/8_cts.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/9_global_route.tcl,,$(TOP_ROUTED_VIEWS))

# The top's detailed route and routed ECO run when nothing else of the
# build is left but the end of the slice's sign-off, so they take 14 of the
# machine's 15 cores, whatever the step's own thread count. The setting is
# private, so that stages built on their way keep the step's count.
TOP_ROUTE_THREADS ?= 14
$(TOP_BUILD)/10_detail_route.odb $(TOP_BUILD)/10_eco_repair.odb $(TOP_BUILD)/10_eco.odb: private override FLOW_THREADS := $(TOP_ROUTE_THREADS)

$(TOP_BUILD)/10_detail_route.hash: FORCE $(TOP_BUILD)/9_global_route.hash
	$(call content_hash,$(TOP_BUILD)/9_global_route.hash $(FLOW_DIR)/10_detail_route.tcl)
$(TOP_BUILD)/10_detail_route.odb: $(TOP_BUILD)/10_detail_route.hash | $(TOP_BUILD)/9_global_route.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/10_detail_route.tcl,,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/10_eco.hash: FORCE $(TOP_BUILD)/10_detail_route.hash
	$(call content_hash,$(TOP_BUILD)/10_detail_route.hash $(FLOW_DIR)/10_eco.tcl $(FLOW_DIR)/vt_swap.tcl $(FLOW_DIR)/top/clock_trim.tcl $(FLOW_DIR)/top/clock_balance.tcl $(FLOW_DIR)/top/long_wires.tcl $(FLOW_DIR)/top/port_budgets.tcl)
$(TOP_BUILD)/10_eco_repair.odb: $(TOP_BUILD)/10_eco.hash | $(TOP_BUILD)/10_detail_route.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/10_eco.tcl,10_eco_extract,$(TOP_ROUTED_VIEWS) FLOW_ECO_STEP=extract)
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/10_eco.tcl,10_eco,$(TOP_ROUTED_VIEWS) FLOW_ECO_STEP=repair)
	mv $(TOP_BUILD)/10_eco.odb $@

# Wires that the routed ECO leaves over the slew limit get repeaters in a
# session of their own, on the ECO's extraction. Only the top has such
# wires, which cross the slice rows.
$(TOP_BUILD)/10_eco_repeaters.hash: FORCE $(TOP_BUILD)/10_eco.hash
	$(call content_hash,$(TOP_BUILD)/10_eco.hash $(FLOW_DIR)/top/10_eco_repeaters.tcl $(FLOW_DIR)/top/long_wires.tcl $(FLOW_DIR)/top/port_budgets.tcl)
$(TOP_BUILD)/10_eco.odb: $(TOP_BUILD)/10_eco_repeaters.hash | $(TOP_BUILD)/10_eco_repair.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/top/10_eco_repeaters.tcl,10_eco_repeaters,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/11_finish.hash: FORCE $(TOP_BUILD)/10_eco_repeaters.hash
	$(call content_hash,$(TOP_BUILD)/10_eco_repeaters.hash $(FLOW_DIR)/11_finish.tcl $(FLOW_DIR)/top/port_budgets.tcl)
$(TOP_BUILD)/11_finish.odb: $(TOP_BUILD)/11_finish.hash | $(TOP_BUILD)/10_eco.odb
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SDC),$(FLOW_DIR)/11_finish.tcl,,$(TOP_ROUTED_VIEWS))

$(TOP_BUILD)/gds.hash: FORCE $(TOP_BUILD)/11_finish.hash
	$(call content_hash,$(TOP_BUILD)/11_finish.hash $(SLICE_BUILD)/12_views.hash $(FLOW_DIR)/gds.py)
$(TOP_BUILD)/ase_top.gds: $(TOP_BUILD)/gds.hash | $(TOP_BUILD)/11_finish.odb
	$(call stream_gds,ase_top,$(TOP_BUILD),$(KIT_LEFS) $(SLICE_VIEWS_DIR)/ase_slice.lef,$(SLICE_VIEWS_DIR)/ase_slice.gds $(KIT_GDS))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Each level's views from its final database, in a folder of its own. The
# slice's are the views the top was built and signed off on. The top's own
# LEF and Liberty are written one corner a session, as the slice's are, and
# from the functional constraints without the case analysis on scan_en, so
# that the scan_en arcs stay in the view. The SDC of each mode is that
# mode's files from signoff/ase_*.toml, read at the mode's corners and
# written back as plain SDC.
HANDOFF_DIR   ?= $(abspath $(FLOW_BUILD)/..)/handoff
SLICE_HANDOFF := $(HANDOFF_DIR)/ase_slice
TOP_HANDOFF   := $(HANDOFF_DIR)/ase_top
HANDOFF_STAGE := $(FLOW_DIR)/13_handoff.tcl

SLICE_SHIFT_SDC := $(PROJECT_DIR)/constraints/ase_slice.shift.sdc $(PROJECT_DIR)/constraints/ase_slice.scan.sdc \
                   $(PROJECT_DIR)/constraints/ase_slice.shift_enable.sdc
TOP_VIEW_SDC    := $(PROJECT_DIR)/constraints/ase_top.func.sdc $(PROJECT_DIR)/constraints/ase_top.scan.sdc
TOP_FUNC_SDC    := $(TOP_VIEW_SDC) $(PROJECT_DIR)/constraints/ase_top.scan_held.sdc
TOP_SLEEP_SDC   := $(PROJECT_DIR)/constraints/ase_top.sleep.sdc $(PROJECT_DIR)/constraints/ase_top.scan.sdc \
                   $(PROJECT_DIR)/constraints/ase_top.scan_held.sdc
TOP_SHIFT_SDC   := $(PROJECT_DIR)/constraints/ase_top.shift.sdc $(PROJECT_DIR)/constraints/ase_top.scan.sdc \
                   $(PROJECT_DIR)/constraints/ase_top.shift_enable.sdc

$(SLICE_BUILD)/13_handoff.hash: FORCE $(SLICE_BUILD)/12_views.hash
	$(call content_hash,$(SLICE_BUILD)/12_views.hash $(HANDOFF_STAGE) $(SLICE_SDC) $(SLICE_SHIFT_SDC))
$(SLICE_HANDOFF)/SHA256SUMS: $(SLICE_BUILD)/13_handoff.hash | $(SLICE_VIEWS_DIR)/ase_slice.lef
	rm -rf $(SLICE_HANDOFF)
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SDC),$(HANDOFF_STAGE),13_handoff_func,FLOW_HANDOFF=$(SLICE_HANDOFF) FLOW_MODE=func FLOW_CORNERS="SS TT FF")
	$(call openroad_stage,ase_slice,$(SLICE_BUILD),$(SLICE_SHIFT_SDC),$(HANDOFF_STAGE),13_handoff_shift,FLOW_HANDOFF=$(SLICE_HANDOFF) FLOW_MODE=shift FLOW_CORNERS="SS FF")
	cp $(SLICE_VIEWS_DIR)/ase_slice.lef $(SLICE_VIEWS_DIR)/ase_slice_*.lib $(SLICE_VIEWS_DIR)/ase_slice.gds $(SLICE_HANDOFF)/
	cp $(SLICE_VIEWS_DIR)/ase_slice.v $(SLICE_VIEWS_DIR)/ase_slice.spef $(SLICE_HANDOFF)/
	cd $(SLICE_HANDOFF) && sha256sum ase_slice* > SHA256SUMS

$(TOP_BUILD)/13_handoff.hash: FORCE $(TOP_BUILD)/gds.hash
	$(call content_hash,$(TOP_BUILD)/gds.hash $(HANDOFF_STAGE) $(TOP_FUNC_SDC) $(TOP_SLEEP_SDC) $(TOP_SHIFT_SDC))
$(TOP_HANDOFF)/SHA256SUMS: $(TOP_BUILD)/13_handoff.hash | $(TOP_BUILD)/ase_top.gds
	rm -rf $(TOP_HANDOFF)
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_VIEW_SDC),$(HANDOFF_STAGE),13_handoff_slow,$(TOP_ROUTED_VIEWS) FLOW_HANDOFF=$(TOP_HANDOFF) FLOW_VIEW=slow)
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_VIEW_SDC),$(HANDOFF_STAGE),13_handoff_typical,$(TOP_ROUTED_VIEWS) FLOW_HANDOFF=$(TOP_HANDOFF) FLOW_VIEW=typical)
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_VIEW_SDC),$(HANDOFF_STAGE),13_handoff_fast,$(TOP_ROUTED_VIEWS) FLOW_HANDOFF=$(TOP_HANDOFF) FLOW_VIEW=fast)
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_FUNC_SDC),$(HANDOFF_STAGE),13_handoff_func,$(TOP_ROUTED_VIEWS) FLOW_HANDOFF=$(TOP_HANDOFF) FLOW_MODE=func FLOW_CORNERS="SS TT FF")
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SLEEP_SDC),$(HANDOFF_STAGE),13_handoff_sleep,$(TOP_ROUTED_VIEWS) FLOW_HANDOFF=$(TOP_HANDOFF) FLOW_MODE=sleep FLOW_CORNERS="SS FF")
	$(call openroad_stage,ase_top,$(TOP_BUILD),$(TOP_SHIFT_SDC),$(HANDOFF_STAGE),13_handoff_shift,$(TOP_ROUTED_VIEWS) FLOW_HANDOFF=$(TOP_HANDOFF) FLOW_MODE=shift FLOW_CORNERS="SS FF")
	cp $(TOP_BUILD)/11_finish.v    $(TOP_HANDOFF)/ase_top.v
	cp $(TOP_BUILD)/11_finish.spef $(TOP_HANDOFF)/ase_top.spef
	cp $(TOP_BUILD)/ase_top.gds    $(TOP_HANDOFF)/ase_top.gds
	cd $(TOP_HANDOFF) && sha256sum ase_top* > SHA256SUMS

# ----------------------------------------------------------------------------
# Floorplan and scan checks
# ----------------------------------------------------------------------------
# The check fails on a failed item, a missing database, a crash or after
# ten minutes. On the stitched database it walks the level's chains too.
# $(call floorplan_check,LEVEL,BUILD[,STAGE])
define floorplan_check
	@cd $(PROJECT_DIR) && FLOW_LEVEL=$(1) CHECK_DATABASE=$(2)/$(or $(3),6_detail_place).odb \
	  CHECK_CHAINS=$(if $(3),1,0) \
	  timeout 600 $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit \
	  $(PROJECT_DIR)/scripts/check_floorplan.tcl
endef

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Each chain is shifted in Verilator and its measured length compared with
# reports/scan_chains.rpt. The slice runs on its stitched netlist, as CI
# stops there. The top runs on the finished netlists of both levels, with
# the slice's in every slice, so that every repair and ECO cell on a chain
# is shifted through.
SCAN_BUILD ?= $(FLOW_BUILD)/../scan

scan-shift-slice: $(SLICE_BUILD)/7_scan_chains.odb
	THREADS=$(FLOW_THREADS) $(PROJECT_DIR)/tests/scan/scan_shift.sh slice $(SCAN_BUILD)/slice $(SLICE_BUILD)

scan-shift-top: $(TOP_BUILD)/11_finish.odb $(SLICE_BUILD)/11_finish.odb
	THREADS=$(FLOW_THREADS) SCAN_STAGE=11_finish $(PROJECT_DIR)/tests/scan/scan_shift.sh top $(SCAN_BUILD)/top $(TOP_BUILD) $(SLICE_BUILD)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# The pictures in runs/ are generated here from the placed or final DEF. A
# window in um draws part of the die at the same width.
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
flow_comma := ,
flow_space := $(subst ,, )

# $(call layout_image,DEF,LEFS,PNG[,WINDOW])
define layout_image
	klayout -zz -r $(FLOW_DIR)/layout_image.py -rd def=$(1) \
	  -rd lefs=$(subst $(flow_space),$(flow_comma),$(strip $(2))) -rd png=$(3) -rd width=1100 \
	  $(if $(4),-rd window=$(4))
endef

# The middle of the top's spine, with the port edges of the four middle slices
TOP_SPINE_WINDOW := 235$(flow_comma)138$(flow_comma)475$(flow_comma)218

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-scan-chains slice-abstract slice-check slice-chain-check slice-image slice-routed-image
.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-scan-chains top-check top-chain-check top-finish-check top-image top-routed-image
.PHONY: scan-shift-slice scan-shift-top
.PHONY: slice-cts slice-route slice-eco slice-gds slice-views top-cts top-route top-eco top-gds handoff

slice-synth:     $(SLICE_BUILD)/1_synth.odb
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn:       $(SLICE_BUILD)/3_pdn.odb
slice-scan:      $(SLICE_BUILD)/4_scan.odb
slice-place:     $(SLICE_BUILD)/6_detail_place.odb
slice-scan-chains: $(SLICE_BUILD)/7_scan_chains.odb
slice-abstract:  $(SLICE_BUILD)/ase_slice.lef
slice-check:     $(SLICE_BUILD)/6_detail_place.odb
	$(call floorplan_check,ase_slice,$(SLICE_BUILD))
slice-chain-check: $(SLICE_BUILD)/7_scan_chains.odb
	$(call floorplan_check,ase_slice,$(SLICE_BUILD),7_scan_chains)

slice-image:     $(SLICE_BUILD)/6_detail_place.odb
	$(call layout_image,$(SLICE_BUILD)/6_detail_place.def,$(KIT_LEFS) $(SRAM_LEFS),$(PROJECT_DIR)/runs/ase_slice_placed.png)

slice-routed-image: $(SLICE_BUILD)/11_finish.odb
	$(call layout_image,$(SLICE_BUILD)/11_finish.def,$(KIT_LEFS) $(SRAM_LEFS),$(PROJECT_DIR)/runs/ase_slice_routed.png)

top-synth:       $(TOP_BUILD)/1_synth.odb
top-floorplan:   $(TOP_BUILD)/2_floorplan.odb
top-pdn:         $(TOP_BUILD)/3_pdn.odb
top-scan:        $(TOP_BUILD)/4_scan.odb
top-place:       $(TOP_BUILD)/6_detail_place.odb
top-scan-chains: $(TOP_BUILD)/7_scan_chains.odb
top-check:       $(TOP_BUILD)/6_detail_place.odb
	$(call floorplan_check,ase_top,$(TOP_BUILD))
top-chain-check: $(TOP_BUILD)/7_scan_chains.odb
	$(call floorplan_check,ase_top,$(TOP_BUILD),7_scan_chains)
top-finish-check: $(TOP_BUILD)/11_finish.odb
	$(call floorplan_check,ase_top,$(TOP_BUILD),11_finish)
top-image:       $(TOP_BUILD)/6_detail_place.odb
	$(call layout_image,$(TOP_BUILD)/6_detail_place.def,$(KIT_LEFS) $(SLICE_BUILD)/ase_slice.lef,$(PROJECT_DIR)/runs/ase_top_placed.png)

top-routed-image: $(TOP_BUILD)/11_finish.odb
	$(call layout_image,$(TOP_BUILD)/11_finish.def,$(KIT_LEFS) $(SLICE_VIEWS_DIR)/ase_slice.lef,$(PROJECT_DIR)/runs/ase_top_routed.png)
	$(call layout_image,$(TOP_BUILD)/11_finish.def,$(KIT_LEFS) $(SLICE_VIEWS_DIR)/ase_slice.lef,$(PROJECT_DIR)/runs/ase_top_spine.png,$(TOP_SPINE_WINDOW))

slice-cts:       $(SLICE_BUILD)/8_cts.odb
slice-route:     $(SLICE_BUILD)/10_detail_route.odb
slice-eco:       $(SLICE_BUILD)/10_eco.odb
slice-gds:       $(SLICE_BUILD)/ase_slice.gds
slice-views:     $(SLICE_VIEWS_DIR)/ase_slice.lef

top-cts:         $(TOP_BUILD)/8_cts.odb
top-route:       $(TOP_BUILD)/10_detail_route.odb
top-eco:         $(TOP_BUILD)/10_eco.odb
top-gds:         $(TOP_BUILD)/ase_top.gds
handoff:         $(SLICE_HANDOFF)/SHA256SUMS $(TOP_HANDOFF)/SHA256SUMS
