# Carberry-RSSE implementation flow: Yosys and OpenROAD, one script and one saved database per stage.
#
#   make tile-synth       tile netlist (build/rsse_tile/1_synth.v)
#   make tile-floorplan   scan flops, outline, taps, power grid and pins (2_floorplan.odb)
#   make tile-gp          global placement, scan chains and the setup checks that CI runs (3_1_place_gp.odb)
#   make tile-place       port buffers, repair and legal placement with timing reports (3_place.odb)
#   make tile-ir          static drop of the placed tile against its share of the budget
#   make tile-views       abstract LEF and Liberty models at SS and FF for the top (views/)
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
TILE_ENV := BUILD_DIR=$(TILE)

.PHONY: tile-synth tile-floorplan tile-gp tile-place tile-ir tile-views tile-clean
tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-gp: $(TILE)/3_1_place_gp.odb
tile-place: $(TILE)/3_place.odb
tile-views: $(TILE)/views/rsse_tile_ss.lib $(TILE)/views/rsse_tile_ff.lib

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

$(TILE)/stamps/views: $(TILE)/3_place.odb FORCE
	$(STAMP) $@ "$(TOOLS)" $< $(OPENROAD_COMMON) flow/tile/views.tcl constraints/rsse_tile.sdc

$(TILE)/views/rsse_tile_%.lib: $(TILE)/stamps/views
	$(TILE_ENV) CORNER=$(shell echo $* | tr a-z A-Z) SIGNOFF_MODE=func \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/views.tcl > $(TILE)/logs/4_views_$*.log 2>&1

tile-ir: $(TILE)/3_place.odb
	$(TILE_ENV) SIGNOFF_MODE=func IR_LIMIT_PCT=$(TILE_IR_LIMIT_PCT) \
	  $(NICE) $(OPENROAD) -no_init -exit flow/tile/ir.tcl 2>&1 | tee $(TILE)/logs/3_4_ir.log | grep -E '^ir|Error'

tile-clean:
	rm -rf $(TILE)

# top level: its rules live in the top's own file
-include flow/top/top.mk
-include flow/common/checks.mk
