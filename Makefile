# Carberry-RSSE implementation flow: Yosys and OpenROAD, one script and one saved database per stage.
#
#   make tile-synth       tile netlist (build/rsse_tile/1_synth.v)
#   make tile-floorplan   scan flops, outline, taps, power grid and pins (2_floorplan.odb)
#   make tile-gp          global placement, scan chains and the setup checks that CI runs (3_1_place_gp.odb)
#   make tile-place       port buffers, repair and legal placement with timing reports (3_place.odb)
#   make tile-cts         clock tree, port budgets on the tree, setup and hold repair (4_cts.odb)
#   make tile-grt         global route and repair on its parasitics (5_1_grt.odb)
#   make tile-route       detailed route and antenna check (5_2_route.odb)
#   make tile-eco         setup and hold repair on extracted parasitics, with its nets routed again (5_3_eco.odb)
#   make tile-skew        delay buffers ahead of the clock pins of registers that still miss setup (5_4_skew.odb)
#   make tile-final       filler, final database, DEF, netlist, parasitics, reports and GDS (6_final.*)
#   make tile-ir          static drop of the placed tile against its share of the budget
#   make tile-views       abstract LEF and Liberty models at SS, TT and FF for the top (views/), from the
#                         routed tile with its extracted parasitics once 6_final.odb exists, else from placement
#   make tile-clean       remove the tile's build folder
#
# A stage is redone when the content of its inputs or settings changes, never for a file's date: each stage
# depends on a stamp that flow/common/stamp.sh rewrites only when that content's hash changes.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
NICE ?= nice -n 10
STAMP := flow/common/stamp.sh
TOOLS := $(shell $(YOSYS) -V; $(OPENROAD) -version 2>/dev/null | tail -1)

.PHONY: FORCE
FORCE:

# kit views
KIT := $(FLOW_HOME)/platforms/asap7
export KIT_LIB_DIR := $(CURDIR)/build/kit/lib
KIT_LIBS := $(foreach flavour,LVT SLVT RVT,$(foreach corner,SS FF TT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(flavour)_$(corner)_nldm_2*.lib*)))

$(KIT_LIB_DIR)/unpacked: $(KIT_LIBS)
	mkdir -p $(KIT_LIB_DIR)
	for lib in $^; do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(KIT_LIB_DIR)/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(KIT_LIB_DIR)/ ;; \
	  esac; \
	done
	touch $@

OPENROAD_COMMON := flow/common/kit.tcl flow/common/openroad.tcl

# tile
TILE := build/rsse_tile
TILE_RTL := rtl/rsse_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv))
TILE_ABC_DELAY ?= 1067
TILE_UTILIZATION ?= 0.58
TILE_M5_PITCH ?= 1.728
TILE_M6_PITCH ?= 2.7
TILE_IR_LIMIT_PCT ?= 0.5
TILE_PLACE_DENSITY ?= 0.70
TILE_LOOP_REGISTERS ?= g_acs*u_acs.*
TILE_SETUP_MARGIN ?= 10
TILE_HOLD_MARGIN ?= 10
TILE_LAYER_ADJUSTMENT ?= 0.25
TILE_ENV := BUILD_DIR=$(TILE)

.PHONY: tile-synth tile-floorplan tile-gp tile-place tile-cts tile-grt tile-route tile-eco tile-skew tile-final tile-ir tile-views tile-clean
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-gp: $(TILE)/3_1_place_gp.odb
tile-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_route.odb
tile-eco: $(TILE)/5_3_eco.odb
tile-skew: $(TILE)/5_4_skew.odb
tile-final: $(TILE)/6_final.gds $(TILE)/reports/6_final_summary.txt
tile-views: $(TILE)/views/rsse_tile_ss.lib $(TILE)/views/rsse_tile_tt.lib $(TILE)/views/rsse_tile_ff.lib

$(TILE)/stamps/synth: FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_ABC_DELAY) $(TILE_RTL)" $(TILE_RTL) flow/common/kit.tcl flow/common/synth.tcl

$(TILE)/1_synth.v: $(TILE)/stamps/synth $(KIT_LIB_DIR)/unpacked
	mkdir -p $(TILE)/reports $(TILE)/logs
	DESIGN=rsse_tile OUT_DIR=$(TILE) RTL_FILES="$(TILE_RTL)" BLACKBOX_LIBS="" ABC_DELAY=$(TILE_ABC_DELAY) \
	  $(NICE) $(YOSYS) -q -l $(TILE)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	cat $(TILE)/reports/1_synth_summary.txt

$(TILE)/stamps/floorplan: $(TILE)/1_synth.v FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_UTILIZATION) $(TILE_M5_PITCH) $(TILE_M6_PITCH)" $< $(OPENROAD_COMMON) \
	  flow/common/scan.tcl flow/tile/floorplan.tcl

$(TILE)/2_floorplan.odb: $(TILE)/stamps/floorplan
	$(TILE_ENV) UTILIZATION=$(TILE_UTILIZATION) M5_PITCH=$(TILE_M5_PITCH) M6_PITCH=$(TILE_M6_PITCH) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/floorplan.tcl 2>&1 | tee $(TILE)/logs/2_floorplan.log | grep -E '^floorplan|^scan|Error'

$(TILE)/stamps/gp: $(TILE)/2_floorplan.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_PLACE_DENSITY)" $< $(OPENROAD_COMMON) flow/common/scan.tcl \
	  flow/common/checks.tcl flow/tile/global_place.tcl constraints/rsse_tile.sdc

$(TILE)/3_1_place_gp.odb: $(TILE)/stamps/gp
	$(TILE_ENV) PLACE_DENSITY=$(TILE_PLACE_DENSITY) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/global_place.tcl 2>&1 | tee $(TILE)/logs/3_1_place_gp.log | grep -E '^scan|^check|Error'

$(TILE)/stamps/place: $(TILE)/3_1_place_gp.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_LOOP_REGISTERS)" $< $(OPENROAD_COMMON) flow/tile/detail_place.tcl \
	  flow/tile/report.tcl constraints/rsse_tile.sdc

$(TILE)/3_place.odb: $(TILE)/stamps/place
	$(TILE_ENV) $(NICE) $(OPENROAD) -no_init -exit flow/tile/detail_place.tcl 2>&1 \
	  | tee $(TILE)/logs/3_2_place.log | grep -E '^place|Error'
	$(TILE_ENV) STAGE=3_place SIGNOFF_MODE=func LOOP_REGISTERS='$(TILE_LOOP_REGISTERS)' \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/report.tcl 2>&1 | tee $(TILE)/logs/3_3_report.log | grep -E -A12 '^outline|Error'

$(TILE)/stamps/cts: $(TILE)/3_place.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN)" $< $(OPENROAD_COMMON) flow/common/corners.tcl \
	  flow/tile/clock.tcl flow/tile/cts.tcl constraints/rsse_tile.sdc

$(TILE)/4_cts.odb: $(TILE)/stamps/cts
	$(TILE_ENV) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/cts.tcl 2>&1 | tee $(TILE)/logs/4_cts.log | grep -E '^cts|Error'

$(TILE)/stamps/grt: $(TILE)/4_cts.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_LAYER_ADJUSTMENT)" $< $(OPENROAD_COMMON) \
	  flow/common/corners.tcl flow/tile/clock.tcl flow/tile/global_route.tcl constraints/rsse_tile.sdc

$(TILE)/5_1_grt.odb: $(TILE)/stamps/grt
	$(TILE_ENV) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) LAYER_ADJUSTMENT=$(TILE_LAYER_ADJUSTMENT) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/global_route.tcl 2>&1 | tee $(TILE)/logs/5_1_grt.log | grep -E '^grt|Error'

$(TILE)/stamps/route: $(TILE)/5_1_grt.odb FORCE
	$(STAMP) $@ "$(TOOLS)" $< $(OPENROAD_COMMON) flow/tile/detail_route.tcl

$(TILE)/5_2_route.odb: $(TILE)/stamps/route
	$(TILE_ENV) $(NICE) $(OPENROAD) -no_init -exit flow/tile/detail_route.tcl 2>&1 | tee $(TILE)/logs/5_2_route.log \
	  | grep -E 'Number of violations|Error'

# Extraction and the final report hash their scripts into stamps, as the stages do, so that the dates of a fresh
# checkout extract nothing again: a SPEF holds its date, and a new one would redo every stage that hashes it.
$(TILE)/stamps/extract: FORCE
	$(STAMP) $@ "$(TOOLS)" $(OPENROAD_COMMON) flow/common/extract.tcl

$(TILE)/5_%.spef: $(TILE)/5_%.odb $(TILE)/stamps/extract
	$(TILE_ENV) STAGE=5_$* $(NICE) $(OPENROAD) -no_init -exit flow/common/extract.tcl > $(TILE)/logs/5_$*_extract.log 2>&1

$(TILE)/stamps/eco: $(TILE)/5_2_route.spef FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_SETUP_MARGIN) $(TILE_HOLD_MARGIN) $(TILE_LAYER_ADJUSTMENT)" $(TILE)/5_2_route.odb $< \
	  $(OPENROAD_COMMON) flow/common/corners.tcl flow/tile/clock.tcl flow/tile/eco.tcl constraints/rsse_tile.sdc

$(TILE)/5_3_eco.odb: $(TILE)/stamps/eco
	$(TILE_ENV) SETUP_MARGIN=$(TILE_SETUP_MARGIN) HOLD_MARGIN=$(TILE_HOLD_MARGIN) LAYER_ADJUSTMENT=$(TILE_LAYER_ADJUSTMENT) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/eco.tcl 2>&1 | tee $(TILE)/logs/5_3_eco.log \
	  | grep -E '^eco|Number of violations|Error'

$(TILE)/stamps/skew: $(TILE)/5_3_eco.spef FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_LAYER_ADJUSTMENT) $(TILE_HOLD_MARGIN)" $(TILE)/5_3_eco.odb $< $(OPENROAD_COMMON) \
	  flow/common/corners.tcl flow/tile/clock.tcl flow/tile/skew.tcl constraints/rsse_tile.sdc

$(TILE)/5_4_skew.odb: $(TILE)/stamps/skew
	$(TILE_ENV) LAYER_ADJUSTMENT=$(TILE_LAYER_ADJUSTMENT) HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/skew.tcl 2>&1 | tee $(TILE)/logs/5_4_skew.log \
	  | grep -E '^skew|Number of violations|Error'

# final writes, then the report from extracted parasitics, since extraction drops the router's patches
$(TILE)/stamps/final: $(TILE)/5_4_skew.odb FORCE
	$(STAMP) $@ "$(TOOLS)" $< $(OPENROAD_COMMON) flow/tile/finish.tcl

$(TILE)/6_final.odb $(TILE)/6_final.def $(TILE)/6_final.v &: $(TILE)/stamps/final
	$(TILE_ENV) $(NICE) $(OPENROAD) -no_init -exit flow/tile/finish.tcl 2>&1 | tee $(TILE)/logs/6_1_finish.log | grep -E '^finish|Error'

$(TILE)/stamps/report: FORCE
	$(STAMP) $@ "$(TOOLS)" $(OPENROAD_COMMON) flow/common/corners.tcl flow/tile/clock.tcl flow/tile/final_report.tcl \
	  constraints/rsse_tile.sdc

$(TILE)/reports/6_final_summary.txt $(TILE)/6_final.spef &: $(TILE)/6_final.odb $(TILE)/stamps/report
	$(TILE_ENV) SIGNOFF_MODE=func $(NICE) $(OPENROAD) -no_init -exit flow/tile/final_report.tcl 2>&1 \
	  | tee $(TILE)/logs/6_2_report.log | grep -E '^(cells|slvt|area|util|SS|FF|final)|Error'

# cells merged into the stream of the DEF, with every LEF by its absolute path
TILE_GDS_CELLS := $(foreach flavour,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
TILE_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(TILE)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_GDS_LEFS) --reference-dir $(TILE)

$(TILE)/6_final.gds: $(TILE)/6_final.def $(TILE)/klayout.lyt
	$(NICE) klayout -zz -rd design_name=rsse_tile -rd in_def=$(TILE)/6_final.def -rd in_files="$(TILE_GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_3_gds.log 2>&1

# views
# the routed tile gives them once it exists, with its own parasitics and propagated clock; its files are hashed
# but not made prerequisites, so that a check of the views never starts a route
TILE_VIEW_STAGE := $(if $(wildcard $(TILE)/6_final.odb),6_final,3_place)
TILE_VIEW_INPUTS := $(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(TILE)/6_final.odb $(TILE)/6_final.spef,$(TILE)/3_place.odb)

$(TILE)/stamps/views: $(if $(filter 3_place,$(TILE_VIEW_STAGE)),$(TILE)/3_place.odb) FORCE
	$(STAMP) $@ "$(TOOLS) $(TILE_VIEW_STAGE)" $(TILE_VIEW_INPUTS) $(OPENROAD_COMMON) flow/tile/views.tcl \
	  constraints/rsse_tile.sdc

$(TILE)/views/rsse_tile_%.lib: $(TILE)/stamps/views
	$(TILE_ENV) STAGE=$(TILE_VIEW_STAGE) CORNER=$(shell echo $* | tr a-z A-Z) SIGNOFF_MODE=func \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/views.tcl > $(TILE)/logs/4_views_$*.log 2>&1

tile-ir: $(TILE)/3_place.odb
	$(TILE_ENV) SIGNOFF_MODE=func IR_LIMIT_PCT=$(TILE_IR_LIMIT_PCT) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/ir.tcl 2>&1 | tee $(TILE)/logs/3_4_ir.log | grep -E '^ir|Error'

tile-clean:
	rm -rf $(TILE)

# top level: its rules live in the top's own file
-include flow/top/top.mk
-include flow/common/checks.mk
include flow/handoff.mk
