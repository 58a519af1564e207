# SETTINGS
SCD_TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCD_TILE_FLOW := $(SCD_TILE_ROOT)/flow/tile
SCD_TILE_BUILD := $(SCD_TILE_ROOT)/build/scd_tile
SCD_TILE_RAM_VIEWS := $(SCD_TILE_BUILD)/ram_views
SCD_TILE_ORFS := $(SCD_TILE_ROOT)/build/tile_flow/orfs
SCD_TILE_RAMS := fakeram7_256x32 fakeram7_256x34 fakeram_256x64
SCD_TILE_TOP_ONLY := scd_top scd_sin scd_disp scd_cmg scd_tctl scd_slice
SCD_TILE_SOURCES ?= $(SCD_TILE_ROOT)/rtl/scd_pkg.sv \
	$(filter-out %/scd_pkg.sv $(foreach module,$(SCD_TILE_TOP_ONLY),%/$(module).sv),$(sort $(wildcard $(SCD_TILE_ROOT)/rtl/*.sv)))
SCD_TILE_SDC := $(SCD_TILE_ROOT)/constraints/scd_tile_func.sdc $(SCD_TILE_ROOT)/constraints/scd_tile_shift.sdc
FLOW_HOME ?= /opt/orfs/flow
SCD_TILE_KIT := $(FLOW_HOME)/platforms/asap7

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform overwrites
# DONT_USE_CELLS from its own config, so the list goes on make's command line.
SCD_TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SCD_TILE_OPENROAD = cd $(SCD_TILE_ROOT) && SCD_TILE_BUILD=$(SCD_TILE_BUILD) SCD_TILE_RAM_VIEWS=$(SCD_TILE_RAM_VIEWS) \
	SCD_TILE_RAMS="$(SCD_TILE_RAMS)" SCD_TILE_KIT=$(SCD_TILE_KIT) openroad -exit -no_init -threads 4

export SCD_TILE_ROOT SCD_TILE_SOURCES SCD_TILE_RAM_VIEWS SCD_TILE_RAMS

# A stage reruns only when the hash of its inputs, settings included, differs
# from the one written beside its output.
# $(1) output, $(2) input files, $(3) command
define tile_stage
	@mkdir -p $(SCD_TILE_BUILD)/logs
	@stamp=$$( { sha256sum $(2); echo '$(SCD_TILE_DONT_USE) $(SCD_TILE_RAMS)'; } | sed 's|$(SCD_TILE_ROOT)/||' | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ "$$(cat $(1).sha256 2>/dev/null)" = "$$stamp" ]; then \
	  echo "$(notdir $(1)) is up to date"; \
	else \
	  rm -f $(1).sha256; start=$$(date +%s); \
	  ( $(3) ) || exit 1; \
	  echo $$stamp > $(1).sha256; \
	  echo "$(notdir $(1)) built in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: tile-ram-views tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-check tile-cts tile-grt tile-route tile-eco tile-final

# MACRO VIEWS
# The fakeram Liberty charges a placeholder 1.345 pJ an edge and 129 uW of leakage.
# The copy drops it, and sign-off adds the specification's macro power instead.
SCD_TILE_STRIP_POWER = awk '/internal_power *\(/ { skip = 1; depth = 0 } \
	skip { opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed; \
	       if (depth <= 0 && opened + closed > 0) skip = 0; next } \
	/cell_leakage_power/ { next } { print }'

tile-ram-views:
	@mkdir -p $(SCD_TILE_RAM_VIEWS)
	@for ram in $(SCD_TILE_RAMS); do \
	  $(SCD_TILE_STRIP_POWER) $(SCD_TILE_KIT)/lib/NLDM/$$ram.lib > $(SCD_TILE_RAM_VIEWS)/$$ram.lib.new; \
	  cmp -s $(SCD_TILE_RAM_VIEWS)/$$ram.lib.new $(SCD_TILE_RAM_VIEWS)/$$ram.lib \
	    && rm $(SCD_TILE_RAM_VIEWS)/$$ram.lib.new || mv $(SCD_TILE_RAM_VIEWS)/$$ram.lib.new $(SCD_TILE_RAM_VIEWS)/$$ram.lib; \
	done

# SYNTHESIS
tile-synth: tile-ram-views
	$(call tile_stage,$(SCD_TILE_BUILD)/1_synth.v,\
	  $(SCD_TILE_SOURCES) $(SCD_TILE_FLOW)/config.mk $(SCD_TILE_FLOW)/synth_names.tcl $(SCD_TILE_ROOT)/constraints/scd_tile_func.sdc $(foreach ram,$(SCD_TILE_RAMS),$(SCD_TILE_RAM_VIEWS)/$(ram).lib),\
	  rm -rf $(SCD_TILE_ORFS) && \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SCD_TILE_FLOW)/config.mk \
	    WORK_HOME=$(SCD_TILE_ORFS) FLOW_HOME=$(FLOW_HOME) DONT_USE_CELLS='$(SCD_TILE_DONT_USE)' \
	    do-yosys-canonicalize do-yosys > $(SCD_TILE_BUILD)/logs/1_synth.log 2>&1 && \
	  cp $(SCD_TILE_ORFS)/results/asap7/scd_tile/base/1_2_yosys.v $(SCD_TILE_BUILD)/1_synth.v && \
	  cp $(SCD_TILE_ORFS)/reports/asap7/scd_tile/base/synth_stat.txt $(SCD_TILE_BUILD)/1_synth_stat.txt)

# FLOORPLAN
tile-floorplan: tile-synth
	$(call tile_stage,$(SCD_TILE_BUILD)/2_floorplan.odb,\
	  $(SCD_TILE_BUILD)/1_synth.v $(SCD_TILE_FLOW)/floorplan.tcl $(SCD_TILE_FLOW)/kit.tcl $(SCD_TILE_ROOT)/constraints/scd_tile_func.sdc,\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/floorplan.tcl > $(SCD_TILE_BUILD)/logs/2_floorplan.log 2>&1)

# POWER GRID
tile-pdn: tile-floorplan
	$(call tile_stage,$(SCD_TILE_BUILD)/3_pdn.odb,\
	  $(SCD_TILE_BUILD)/2_floorplan.odb $(SCD_TILE_FLOW)/pdn.tcl,\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/pdn.tcl > $(SCD_TILE_BUILD)/logs/3_pdn.log 2>&1)

# SCAN
tile-scan: tile-pdn
	$(call tile_stage,$(SCD_TILE_BUILD)/4_scan.odb,\
	  $(SCD_TILE_BUILD)/3_pdn.odb $(SCD_TILE_FLOW)/scan.tcl $(SCD_TILE_FLOW)/kit.tcl,\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/scan.tcl > $(SCD_TILE_BUILD)/logs/4_scan.log 2>&1)

# GLOBAL PLACEMENT
tile-place: tile-scan
	$(call tile_stage,$(SCD_TILE_BUILD)/5_place.odb,\
	  $(SCD_TILE_BUILD)/4_scan.odb $(SCD_TILE_FLOW)/place.tcl $(SCD_TILE_FLOW)/kit.tcl $(SCD_TILE_SDC),\
	  export SCD_TILE_MODE=func && $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/place.tcl > $(SCD_TILE_BUILD)/logs/5_place.log 2>&1 && \
	  export SCD_TILE_MODE=shift && $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/place.tcl > $(SCD_TILE_BUILD)/logs/5_place_shift.log 2>&1)

# FLOORPLAN AND SCAN TARGETS
tile-check: tile-place
	cd $(SCD_TILE_ROOT) && openroad -python -no_init -exit $(SCD_TILE_FLOW)/check_floorplan.py

# CLOCK TREES AND TIMING REPAIR
tile-cts: tile-place
	$(call tile_stage,$(SCD_TILE_BUILD)/6_tree.odb,\
	  $(SCD_TILE_BUILD)/5_place.odb $(SCD_TILE_FLOW)/cts.tcl $(SCD_TILE_FLOW)/kit.tcl $(SCD_TILE_FLOW)/targets.tcl $(SCD_TILE_SDC),\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/cts.tcl > $(SCD_TILE_BUILD)/logs/6_tree.log 2>&1)
	$(call tile_stage,$(SCD_TILE_BUILD)/6_cts.odb,\
	  $(SCD_TILE_BUILD)/6_tree.odb $(SCD_TILE_FLOW)/repair.tcl $(SCD_TILE_FLOW)/session.tcl $(SCD_TILE_FLOW)/kit.tcl $(SCD_TILE_FLOW)/targets.tcl $(SCD_TILE_SDC),\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/repair.tcl > $(SCD_TILE_BUILD)/logs/6_cts.log 2>&1)

# GLOBAL ROUTE, REPAIR AND FILL
SCD_TILE_SESSION := $(SCD_TILE_FLOW)/session.tcl $(SCD_TILE_FLOW)/kit.tcl $(SCD_TILE_FLOW)/targets.tcl $(SCD_TILE_SDC)
tile-grt: tile-cts
	$(call tile_stage,$(SCD_TILE_BUILD)/7_grt.odb,\
	  $(SCD_TILE_BUILD)/6_cts.odb $(SCD_TILE_FLOW)/grt.tcl $(SCD_TILE_SESSION),\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/grt.tcl > $(SCD_TILE_BUILD)/logs/7_grt.log 2>&1)

# DETAILED ROUTE
tile-route: tile-grt
	$(call tile_stage,$(SCD_TILE_BUILD)/7_route.odb,\
	  $(SCD_TILE_BUILD)/7_grt.odb $(SCD_TILE_FLOW)/route.tcl $(SCD_TILE_SESSION),\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/route.tcl > $(SCD_TILE_BUILD)/logs/7_route.log 2>&1)

# REPAIR ON THE ROUTED TILE
# Repair with the tile's own extraction, then an incremental route of the
# touched nets.
tile-eco: tile-route
	$(call tile_stage,$(SCD_TILE_BUILD)/7_eco.odb,\
	  $(SCD_TILE_BUILD)/7_route.odb $(SCD_TILE_FLOW)/eco.tcl $(SCD_TILE_SESSION),\
	  (export ECO_STEP=extract && $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/eco.tcl > $(SCD_TILE_BUILD)/logs/7_eco_extract.log 2>&1) && \
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/eco.tcl > $(SCD_TILE_BUILD)/logs/7_eco.log 2>&1)

# EXTRACTION, HAND-OFF FILES AND GDS
tile-final: tile-eco
	$(call tile_stage,$(SCD_TILE_BUILD)/8_final.odb,\
	  $(SCD_TILE_BUILD)/7_eco.odb $(SCD_TILE_FLOW)/final.tcl $(SCD_TILE_SESSION),\
	  $(SCD_TILE_OPENROAD) $(SCD_TILE_FLOW)/final.tcl > $(SCD_TILE_BUILD)/logs/8_final.log 2>&1 && \
	  cp $(SCD_TILE_ROOT)/constraints/scd_tile_func.sdc $(SCD_TILE_ROOT)/constraints/scd_tile_shift.sdc $(SCD_TILE_BUILD)/)
	$(call tile_stage,$(SCD_TILE_BUILD)/8_final.gds,\
	  $(SCD_TILE_BUILD)/8_final.def $(SCD_TILE_FLOW)/gds.sh,\
	  cd $(SCD_TILE_ROOT) && FLOW_HOME=$(FLOW_HOME) $(SCD_TILE_FLOW)/gds.sh scd_tile $(SCD_TILE_BUILD)/8_final.def $(SCD_TILE_BUILD)/8_final.gds \
	    $(foreach ram,$(SCD_TILE_RAMS),$(SCD_TILE_KIT)/lef/$(ram).lef) > $(SCD_TILE_BUILD)/logs/8_gds.log 2>&1)
