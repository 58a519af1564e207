TOP_BUILD   := build/scd_top
TOP_SCRATCH := build/top_flow
TOP_TILE_BUILD ?= build/scd_tile
TOP_TILE_VIEWS := $(TOP_TILE_BUILD)/views
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_OPENROAD := openroad -exit -no_init -threads 4

# The platform sets its own list, so the extra entry must come from the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_TILE_DATABASE := $(firstword $(wildcard $(addprefix $(TOP_TILE_BUILD)/,8_final.odb 7_route.odb 7_grt.odb 6_cts.odb 6_tree.odb 5_place.odb 4_scan.odb 3_pdn.odb 2_floorplan.odb)))
TOP_TILE_TIMING := $(wildcard $(TOP_TILE_BUILD)/ram_views/*.lib) $(if $(filter %/8_final.odb,$(TOP_TILE_DATABASE)),$(TOP_TILE_BUILD)/8_final.spef)
TOP_TILE_SDC  ?= constraints/scd_tile_func.sdc
TOP_TILE_FIRST ?= $(if $(wildcard flow/tile/tile.mk),tile-place)
TOP_TILE_VIEW_FILES := $(TOP_TILE_VIEWS)/scd_tile.lef $(foreach c,SS TT FF,$(TOP_TILE_VIEWS)/scd_tile_$(c).lib)

# STAGE WITH CONTENT STAMP
# $(1) stage, $(2) outputs, $(3) inputs, $(4) command. The stage runs again
# only when the sha256 of its inputs differs from the one kept beside it.
define top_stage
	@mkdir -p $(TOP_BUILD) $(TOP_SCRATCH)
	@stamp=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1); \
	if [ "$$stamp" = "$$(cat $(TOP_BUILD)/$(1).sha256 2>/dev/null)" ] && ls $(2) >/dev/null 2>&1; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(TOP_BUILD)/$(1).sha256; \
	  start=$$(date +%s); \
	  ( $(4) ) || exit 1; \
	  echo $$stamp > $(TOP_BUILD)/$(1).sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: tile-views top-synth top-floorplan top-place top-cts top-route top-eco top-final

# TILE VIEWS
tile-views: $(TOP_TILE_FIRST)
	@test -n "$(TOP_TILE_DATABASE)" || { echo "tile-views: no scd_tile database in $(TOP_TILE_BUILD)"; exit 1; }
	@mkdir -p $(TOP_TILE_VIEWS)
	$(call top_stage,tile_views,$(TOP_TILE_VIEW_FILES),$(TOP_TILE_DATABASE) $(TOP_TILE_TIMING) $(TOP_TILE_SDC) flow/top/tile_views.tcl flow/top/top.mk,\
	  for corner in SS TT FF; do \
	    PLATFORM_DIR=$(TOP_PLATFORM) TILE_DIR=$(TOP_TILE_BUILD) VIEWS_DIR=$(TOP_TILE_VIEWS) VIEW_CORNER=$$corner TILE_SDC=$(TOP_TILE_SDC) \
	      $(TOP_OPENROAD) flow/top/tile_views.tcl > $(TOP_TILE_VIEWS)/views_$$corner.log 2>&1 \
	      || { tail -20 $(TOP_TILE_VIEWS)/views_$$corner.log; exit 1; }; \
	  done)

# SYNTHESIS
TOP_RTL := $(sort $(wildcard rtl/*.sv))
top-synth: tile-views
	$(call top_stage,1_synth,$(TOP_BUILD)/1_synth.v,$(TOP_RTL) constraints/scd_top_func.sdc flow/top/config.mk flow/top/top.mk $(TOP_TILE_VIEWS)/scd_tile.lef $(TOP_TILE_VIEWS)/scd_tile_SS.lib,\
	  rm -rf $(TOP_SCRATCH)/orfs && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/config.mk) \
	    WORK_HOME=$(abspath $(TOP_SCRATCH)/orfs) TOP_TILE_VIEWS=$(abspath $(TOP_TILE_VIEWS)) \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=4 synth > $(TOP_SCRATCH)/synth.log 2>&1 \
	    || { tail -30 $(TOP_SCRATCH)/synth.log; exit 1; }; \
	  cp $(TOP_SCRATCH)/orfs/results/asap7/scd_top/base/1_2_yosys.v $(TOP_BUILD)/1_synth.v && \
	  cp $(TOP_SCRATCH)/orfs/results/asap7/scd_top/base/1_synth.odb $(TOP_BUILD)/1_synth.odb)

# PHYSICAL STAGES
TOP_ENV := PLATFORM_DIR=$(TOP_PLATFORM) TOP_BUILD=$(TOP_BUILD) TILE_VIEWS=$(TOP_TILE_VIEWS)
TOP_COMMON := flow/top/top.mk flow/top/common.tcl $(TOP_TILE_VIEW_FILES)

top-floorplan: top-synth
	$(call top_stage,2_floorplan,$(TOP_BUILD)/2_floorplan.odb,$(TOP_BUILD)/1_synth.v constraints/scd_top_func.sdc flow/top/floorplan.tcl $(TOP_COMMON),\
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/2_floorplan.log; exit 1; })
	$(call top_stage,3_pdn,$(TOP_BUILD)/3_pdn.odb,$(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_COMMON),\
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/pdn.tcl > $(TOP_BUILD)/3_pdn.log 2>&1 || { tail -30 $(TOP_BUILD)/3_pdn.log; exit 1; })

top-place: top-floorplan
	$(call top_stage,4_scan,$(TOP_BUILD)/4_scan.odb,$(TOP_BUILD)/3_pdn.odb constraints/scd_top_func.sdc flow/top/scan.tcl $(TOP_COMMON),\
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/scan.tcl > $(TOP_BUILD)/4_scan.log 2>&1 || { tail -30 $(TOP_BUILD)/4_scan.log; exit 1; })
	$(call top_stage,5_place,$(TOP_BUILD)/5_place.odb,$(TOP_BUILD)/4_scan.odb constraints/scd_top_func.sdc constraints/scd_top_shift.sdc flow/top/place.tcl $(TOP_COMMON),\
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/5_place.log 2>&1 || { tail -30 $(TOP_BUILD)/5_place.log; exit 1; }; \
	  $(TOP_ENV) TOP_MODE=shift $(TOP_OPENROAD) flow/top/place.tcl > $(TOP_BUILD)/5_place_shift.log 2>&1 || { tail -30 $(TOP_BUILD)/5_place_shift.log; exit 1; })

# CLOCK TREES AND TIMING REPAIR
top-cts: top-place
	$(call top_stage,6_cts,$(TOP_BUILD)/6_cts.odb,$(TOP_BUILD)/5_place.odb constraints/scd_top_func.sdc flow/top/cts.tcl $(TOP_COMMON),\
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/cts.tcl > $(TOP_BUILD)/6_cts.log 2>&1 || { tail -30 $(TOP_BUILD)/6_cts.log; exit 1; })

# ROUTING
top-route: top-cts
	$(call top_stage,7_route,$(TOP_BUILD)/7_route.odb,$(TOP_BUILD)/6_cts.odb constraints/scd_top_func.sdc flow/top/route.tcl $(TOP_COMMON),\
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/route.tcl > $(TOP_BUILD)/7_route.log 2>&1 || { tail -30 $(TOP_BUILD)/7_route.log; exit 1; })

# REPAIR ON THE ROUTED TOP
# Extraction in a session of its own, then repair and an incremental route
# (detailed routing in sessions of their own, see eco.tcl).
top-eco: top-route
	$(call top_stage,7_eco,$(TOP_BUILD)/7_eco.odb,$(TOP_BUILD)/7_route.odb constraints/scd_top_func.sdc flow/top/eco.tcl $(TOP_COMMON),\
	  $(TOP_ENV) ECO_STEP=extract $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/7_eco_extract.log 2>&1 || { tail -30 $(TOP_BUILD)/7_eco_extract.log; exit 1; }; \
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/eco.tcl > $(TOP_BUILD)/7_eco.log 2>&1 || { tail -30 $(TOP_BUILD)/7_eco.log; exit 1; })

# FILL, EXTRACTION AND HAND-OFF FILES
TOP_FINAL := $(addprefix $(TOP_BUILD)/8_final,.odb .def .v .spef _func.sdc _shift.sdc)
top-final: top-eco
	$(call top_stage,8_final,$(TOP_FINAL),$(TOP_BUILD)/7_eco.odb $(wildcard $(TOP_BUILD)/7_route.incomplete) constraints/scd_top_func.sdc constraints/scd_top_shift.sdc flow/top/final.tcl $(TOP_COMMON),\
	  $(TOP_ENV) $(TOP_OPENROAD) flow/top/final.tcl > $(TOP_BUILD)/8_final.log 2>&1 || { tail -30 $(TOP_BUILD)/8_final.log; exit 1; }; \
	  cp constraints/scd_top_func.sdc $(TOP_BUILD)/8_final_func.sdc && cp constraints/scd_top_shift.sdc $(TOP_BUILD)/8_final_shift.sdc)
	$(call top_stage,8_final_gds,$(TOP_BUILD)/8_final.gds,$(TOP_BUILD)/8_final.def $(TOP_TILE_BUILD)/8_final.gds flow/top/top.mk,\
	  test -f $(TOP_TILE_BUILD)/8_final.gds || { echo "top-final: no tile layout $(TOP_TILE_BUILD)/8_final.gds and so no top GDS"; exit 1; }; \
	  mkdir -p $(TOP_SCRATCH)/gds && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	    --output $(TOP_SCRATCH)/gds/klayout.lyt --reference-dir $(TOP_BUILD) \
	    --lef-files $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	      $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_TILE_VIEWS)/scd_tile.lef && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=scd_top -rd in_def=$(TOP_BUILD)/8_final.def \
	    -rd in_files="$(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds $(TOP_TILE_BUILD)/8_final.gds" \
	    -rd seal_file="" -rd out_file=$(TOP_BUILD)/8_final.gds -rd tech_file=$(TOP_SCRATCH)/gds/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/8_final_gds.log 2>&1 || { tail -30 $(TOP_BUILD)/8_final_gds.log; exit 1; })
