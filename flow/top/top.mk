# Top level rsse_top: synthesis with the tiles and memories as black boxes, floorplan, power grid and placement.
#
#   make top-synth       top netlist (build/rsse_top/1_synth.v)
#   make top-floorplan   scan flops, outline, tiles, memories, taps and pins (2_floorplan.odb)
#   make top-pdn         power grid up to the M9 bump straps (2_pdn.odb)
#   make top-gp          unit fences, global placement, scan chains and the setup checks (3_1_place_gp.odb)
#   make top-place       port buffers, repair, legal placement and placed timing at SS (3_place.odb)
#   make top-check       floorplan and scan targets on the placed top
#   make top-clock       trunk, h-tree, column taps and column trees of core_clk, ring_clk's tree (4_1_cts.odb)
#   make top-cts         constraints on the built tree, setup repair at SS and hold at FF (4_cts.odb)
#   make top-ir          static drop of the top's grid from the bumps, against the top's share
#   make top-grt         global route and repair on its parasitics (5_1_grt.odb)
#   make top-route       filler and detailed route (5_2_route.odb)
#   make top-eco         slew, setup and hold repair on extracted parasitics, its nets routed again (5_3_eco.odb)
#   make top-shorts      short repair on the repaired route (5_3_shorts.odb)
#   make top-slew        slew repair on the short repair's route (5_3_slew.odb)
#   make top-pads        signal wires taken off the M3 track beside the grid's via pads (5_3_pads.odb)
#   make top-swap        threshold swaps on the repaired route's parasitics, chosen in one session and made in
#                        another (5_4_swap.txt, 5_4_swap.odb)
#   make top-final       final database, DEF, netlist and extracted timing (6_final.odb)
#   make top-gds         stream with the tile's and the kit's cells (6_final.gds)
#   make top-views       abstract LEF, Liberty at SS, TT and FF and the functional SDC of the routed top (views/)
#   make top-picture     layout picture of the latest database (doc/images/rsse_top_layout.png)
#   make ci              the checks that run on every landing
#   make signoff         both levels from a clean checkout to GDS and views, the whole sign-off run at each level
#                        and the own checks on the final netlists and parasitics
#
# The tile's views come from the tile flow. Until it has written them, a stand-in with the tile's ports and the
# planned outline takes their place, and paths into and out of the tiles stay untimed.

TOP := build/rsse_top
TOP_RTL := rtl/rsse_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/control/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_ABC_DELAY ?= 1067
TOP_UTILIZATION ?= 0.52
# outline frozen with the rtl at commit 1ce4a11 (347.760 x 173.880 um)
TOP_DIE_WIDTH ?= 347.760
TOP_PLACE_DENSITY ?= 0.60
TOP_ROUTING_LAYERS ?= M2-M7
TOP_CLOCK_LAYERS ?= M4-M7
# global-route capacity held back on each layer, for the detailed router (top run 10)
TOP_LAYER_ADJUSTMENT ?= M2=0.20,M3=0.10,M4=0.10,M5=0.05,M6=0.0,M7=0.0
TOP_TILE_WIDTH ?= 71.0
TOP_TILE_HEIGHT ?= 54.0
TOP_CPUS ?= 4-11
TOP_THREADS ?= 8
# The router's result depends on its thread count, so the count is pinned. Fourteen threads took the first round
# of top run 11's route in 26 min, against 60 min on seven.
TOP_ROUTE_CPUS ?= 0-13
TOP_ROUTE_THREADS ?= 14
TOP_ROUTE_ROUNDS ?= 9
# The short repair's router works only where markers stand, so its later rounds are short: on top run 20 the
# eighth took 7.5 min and took the count from 362 to 337 markers. Four rounds more are given to its shorts.
TOP_SHORTS_ROUNDS ?= 13
# the slew repair's router lays a handful of nets and works the markers that it is given
TOP_SLEW_ROUNDS ?= 5
# the pad clearance's router lays the nets of its markers and works the markers that it is given; the track beside
# a marked pad is blocked at every pad of its strap within this many um along the strap
TOP_PADS_ROUNDS ?= 5
TOP_PADS_WINDOW ?= 5.0
TOP_IR_LIMIT_PCT ?= 2.0
TOP_MEMORY_W ?= 0.007
TOP_TILE_W ?= 0.019
TOP_GRT_REPAIR ?= 1
TOP_SETUP_MARGIN ?= 5
TOP_HOLD_MARGIN ?= 5
# the tile's insertion at SS and FF while its views carry none
TOP_TILE_LATENCY ?=
TOP_RUN := taskset -c $(TOP_CPUS) $(NICE)
KIT_SRAM_LIB := $(KIT)/lib/NLDM/fakeregfile_128x64.lib

TILE_VIEW_LEF := $(TILE)/views/rsse_tile.lef
TILE_VIEW_LIB := $(TILE)/views/rsse_tile_ss.lib
# The tile flow builds its views, so the top hashes them into its stamps and never remakes them itself.
ifneq ($(wildcard $(TILE_VIEW_LEF)),)
TOP_TILE_LEF := $(TILE_VIEW_LEF)
TOP_TILE_LIB := $(TILE_VIEW_LIB)
TOP_TILE_ABSTRACT :=
else
TOP_TILE_LEF := $(TOP)/abstract/rsse_tile.lef
TOP_TILE_LIB := $(TOP)/abstract/rsse_tile.lib
TOP_TILE_ABSTRACT := $(TOP_TILE_LIB)
endif
TOP_ENV := BUILD_DIR=$(TOP) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) THREADS=$(TOP_THREADS) \
  TILE_LATENCY="$(TOP_TILE_LATENCY)" ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  GRT_REPAIR=$(TOP_GRT_REPAIR) LAYER_ADJUSTMENT=$(TOP_LAYER_ADJUSTMENT)

.PHONY: top-synth top-floorplan top-pdn top-gp top-place top-check top-picture top-clean ci \
  top-clock top-cts top-ir top-grt top-route top-eco top-swap top-shorts top-slew top-pads top-final top-gds top-views signoff
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/2_pdn.odb
top-gp: $(TOP)/3_1_place_gp.odb
top-place: $(TOP)/3_place.odb
top-clock: $(TOP)/4_1_cts.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-swap: $(TOP)/5_4_swap.odb
top-shorts: $(TOP)/5_3_shorts.odb
top-slew: $(TOP)/5_3_slew.odb
top-pads: $(TOP)/5_3_pads.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-views: $(TOP)/views/rsse_top_ss.lib $(TOP)/views/rsse_top_tt.lib $(TOP)/views/rsse_top_ff.lib

# tile stand-in
$(TOP)/stamps/abstract: FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_TILE_WIDTH) $(TOP_TILE_HEIGHT)" $(TILE_RTL) flow/top/tile_abstract.py

$(TOP)/abstract/rsse_tile.lef $(TOP)/abstract/rsse_tile.lib &: $(TOP)/stamps/abstract $(KIT_LIB_DIR)/unpacked
	mkdir -p $(TOP)/abstract
	$(YOSYS) -q -p "read_liberty -lib $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	  read_slang --top rsse_tile $(TILE_RTL); write_json $(TOP)/abstract/rsse_tile_ports.json" > /dev/null
	python3 flow/top/tile_abstract.py --json $(TOP)/abstract/rsse_tile_ports.json \
	  --width $(TOP_TILE_WIDTH) --height $(TOP_TILE_HEIGHT) \
	  --lef $(TOP)/abstract/rsse_tile.lef --lib $(TOP)/abstract/rsse_tile.lib

# synthesis
$(TOP)/stamps/synth: $(TOP_TILE_ABSTRACT) FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ABC_DELAY) $(TOP_RTL) $(TOP_TILE_LIB)" $(TOP_RTL) $(TOP_TILE_LIB) \
	  flow/common/kit.tcl flow/common/synth.tcl

$(TOP)/1_synth.v: $(TOP)/stamps/synth $(KIT_LIB_DIR)/unpacked
	mkdir -p $(TOP)/reports $(TOP)/logs
	DESIGN=rsse_top OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" BLACKBOX_LIBS="$(KIT_SRAM_LIB) $(TOP_TILE_LIB)" \
	  ABC_DELAY=$(TOP_ABC_DELAY) $(TOP_RUN) $(YOSYS) -q -l $(TOP)/logs/1_synth.log -c flow/common/synth.tcl > /dev/null
	cat $(TOP)/reports/1_synth_summary.txt

# floorplan
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_UTILIZATION) $(TOP_DIE_WIDTH)" $< $(TOP_TILE_LEF) $(OPENROAD_COMMON) flow/common/scan.tcl \
	  flow/top/grid.tcl flow/top/floorplan.tcl

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(TOP_ENV) UTILIZATION=$(TOP_UTILIZATION) DIE_WIDTH=$(TOP_DIE_WIDTH) \
	  $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep -E '^floorplan|^scan|Error'

# power grid
$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb FORCE
	$(STAMP) $@ "$(TOOLS)" $< $(OPENROAD_COMMON) flow/top/grid.tcl flow/top/pdn.tcl

$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn
	$(TOP_ENV) $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/pdn.tcl 2>&1 | tee $(TOP)/logs/2_pdn.log | grep -E '^pdn|Error'

# global placement
$(TOP)/stamps/gp: $(TOP)/2_pdn.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_PLACE_DENSITY) $(TOP_ROUTING_LAYERS)" $< $(OPENROAD_COMMON) \
	  flow/common/scan.tcl flow/common/checks.tcl flow/top/guides.py flow/top/global_place.tcl constraints/rsse_top.sdc

$(TOP)/3_1_place_gp.odb: $(TOP)/stamps/gp
	rm -f $(TOP)/2_guides.odb
	$(TOP_ENV) $(TOP_RUN) $(OPENROAD) -python -no_init -exit flow/top/guides.py 2>&1 | tee $(TOP)/logs/3_0_guides.log | grep -E '^guide|Error'
	$(TOP_ENV) PLACE_DENSITY=$(TOP_PLACE_DENSITY) ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) \
	  $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/global_place.tcl 2>&1 | tee $(TOP)/logs/3_1_place_gp.log | grep -E '^scan|^check|Error'

# legal placement
$(TOP)/stamps/place: $(TOP)/3_1_place_gp.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS)" $< $(OPENROAD_COMMON) flow/top/detail_place.tcl \
	  constraints/rsse_top.sdc

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(TOP_ENV) ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) \
	  $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/detail_place.tcl 2>&1 | tee $(TOP)/logs/3_2_place.log | grep -E '^worst|^tns|^Design area|Error'

# clock tree
$(TOP)/stamps/clock: $(TOP)/3_place.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_TILE_LATENCY)" $< $(TOP_TILE_LIB) $(OPENROAD_COMMON) \
	  flow/top/corners.tcl flow/top/clock.tcl constraints/rsse_top.sdc

$(TOP)/4_1_cts.odb: $(TOP)/stamps/clock
	$(TOP_ENV) $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/clock.tcl 2>&1 | tee $(TOP)/logs/4_1_cts.log | grep -E '^clock|Error'

$(TOP)/stamps/cts: $(TOP)/4_1_cts.odb FORCE
	$(STAMP) $@ "$(TOOLS)" $< $(OPENROAD_COMMON) flow/top/corners.tcl flow/top/cts.tcl constraints/rsse_top.sdc

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(TOP_ENV) $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/cts.tcl 2>&1 | tee $(TOP)/logs/4_cts.log | grep -E '^cts|^tns|Error'

# static drop
top-ir: $(TOP)/4_cts.odb
	$(TOP_ENV) IR_STAGE=$(notdir $(basename $(lastword $(wildcard $(TOP)/4_cts.odb $(TOP)/6_final.odb)))) \
	  IR_LIMIT_PCT=$(TOP_IR_LIMIT_PCT) MEMORY_W=$(TOP_MEMORY_W) TILE_W=$(TOP_TILE_W) \
	  $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/ir.tcl 2>&1 | tee $(TOP)/logs/ir.log | grep -E '^ir|Error'

# routing
$(TOP)/stamps/grt: $(TOP)/4_cts.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_GRT_REPAIR) $(TOP_LAYER_ADJUSTMENT)" $< \
	  $(OPENROAD_COMMON) flow/top/corners.tcl flow/top/layers.tcl \
	  flow/top/global_route.tcl constraints/rsse_top.sdc

$(TOP)/5_1_grt.odb: $(TOP)/stamps/grt
	$(TOP_ENV) $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_grt.log | grep -E '^grt|^tns|Error'

$(TOP)/stamps/route: $(TOP)/5_1_grt.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_THREADS) $(TOP_ROUTE_ROUNDS)" $< $(OPENROAD_COMMON) \
	  flow/top/corners.tcl flow/top/detail_route.tcl

$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) ROUTE_ROUNDS=$(TOP_ROUTE_ROUNDS) taskset -c $(TOP_ROUTE_CPUS) $(NICE) \
	  $(OPENROAD) -no_init -exit flow/top/detail_route.tcl 2>&1 | tee $(TOP)/logs/5_2_route.log | grep -E '^route|Error'

$(TOP)/stamps/extract: FORCE
	$(STAMP) $@ "$(TOOLS)" $(OPENROAD_COMMON) flow/common/extract.tcl

$(TOP)/5_%.spef: $(TOP)/5_%.odb $(TOP)/stamps/extract
	$(TOP_ENV) STAGE=5_$* $(TOP_RUN) $(OPENROAD) -no_init -exit flow/common/extract.tcl > $(TOP)/logs/5_$*_extract.log 2>&1

# repair on extracted parasitics
$(TOP)/stamps/eco: $(TOP)/5_2_route.spef FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_ROUTE_THREADS) $(TOP_ROUTE_ROUNDS) \
	  $(TOP_LAYER_ADJUSTMENT)" \
	  $(TOP)/5_2_route.odb $< $(OPENROAD_COMMON) flow/top/corners.tcl flow/top/layers.tcl flow/top/eco.tcl constraints/rsse_top.sdc

# The stage ends with status 3 on a pin that its router finds without an access point, and is run again from its
# inputs with that pin's net taken out as well, at most four times in all.
$(TOP)/5_3_eco.odb: $(TOP)/stamps/eco
	pins=""; \
	for attempt in 1 2 3 4; do \
	  status=0; \
	  $(TOP_ENV) SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN) THREADS=$(TOP_ROUTE_THREADS) \
	    ROUTE_ROUNDS=$(TOP_ROUTE_ROUNDS) RETRY_PINS="$$pins" taskset -c $(TOP_ROUTE_CPUS) $(NICE) \
	    $(OPENROAD) -no_init -exit flow/top/eco.tcl > $(TOP)/logs/5_3_eco.log 2>&1 || status=$$?; \
	  grep -E '^eco|^tns|Error' $(TOP)/logs/5_3_eco.log || true; \
	  [ $$status -eq 0 ] && break; \
	  pin=$$(sed -n 's/^eco: no access point on //p' $(TOP)/logs/5_3_eco.log); \
	  if [ $$status -ne 3 ] || [ -z "$$pin" ] || [ $$attempt -eq 4 ]; then exit 1; fi; \
	  cp $(TOP)/logs/5_3_eco.log $(TOP)/logs/5_3_eco_attempt$$attempt.log; \
	  pins="$$pins $$pin"; \
	done

# short repair: the gates beside the repair stage's shorts on the lower layers spread, and the shorted nets laid
# again; the stage keeps its route only if it leaves fewer sets of shorted nets
$(TOP)/stamps/shorts: $(TOP)/5_3_eco.spef FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_THREADS) $(TOP_SHORTS_ROUNDS) \
	  $(TOP_LAYER_ADJUSTMENT)" $(TOP)/5_3_eco.odb $< $(TOP)/reports/5_3_eco_drc.rpt $(OPENROAD_COMMON) \
	  flow/top/corners.tcl flow/top/layers.tcl flow/top/shorts.tcl constraints/rsse_top.sdc

$(TOP)/5_3_shorts.odb: $(TOP)/stamps/shorts
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) ROUTE_ROUNDS=$(TOP_SHORTS_ROUNDS) taskset -c $(TOP_ROUTE_CPUS) $(NICE) \
	  $(OPENROAD) -no_init -exit flow/top/shorts.tcl 2>&1 | tee $(TOP)/logs/5_3_shorts.log | grep -E '^shorts|Error'

# slew repair: nets over the slew limit on the short repair's extraction laid again inside their pins' box or
# given a stronger driver; the stage keeps its route only if it leaves no more sets of shorted nets
$(TOP)/stamps/slew: $(TOP)/5_3_shorts.spef FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_THREADS) $(TOP_SLEW_ROUNDS) \
	  $(TOP_LAYER_ADJUSTMENT)" $(TOP)/5_3_shorts.odb $< $(TOP)/reports/5_3_shorts_drc.rpt $(OPENROAD_COMMON) \
	  flow/top/corners.tcl flow/top/layers.tcl flow/top/slew.tcl constraints/rsse_top.sdc

$(TOP)/5_3_slew.odb: $(TOP)/stamps/slew
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) ROUTE_ROUNDS=$(TOP_SLEW_ROUNDS) taskset -c $(TOP_ROUTE_CPUS) $(NICE) \
	  $(OPENROAD) -no_init -exit flow/top/slew.tcl 2>&1 | tee $(TOP)/logs/5_3_slew.log | grep -E '^slew|Error'

# pad clearance: the signal nets at the slew repair's M3 markers against the grid's via pads laid again with the
# tracks beside the pads' ends blocked; the stage keeps its route only if fewer such markers remain, no more markers
# in all and no more sets of shorted nets
$(TOP)/stamps/pads: $(TOP)/5_3_slew.odb FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_ROUTE_THREADS) $(TOP_PADS_ROUNDS) \
	  $(TOP_PADS_WINDOW)" $< $(TOP)/reports/5_3_slew_drc.rpt $(OPENROAD_COMMON) flow/top/pads.tcl

$(TOP)/5_3_pads.odb: $(TOP)/stamps/pads
	$(TOP_ENV) THREADS=$(TOP_ROUTE_THREADS) ROUTE_ROUNDS=$(TOP_PADS_ROUNDS) PADS_WINDOW=$(TOP_PADS_WINDOW) \
	  taskset -c $(TOP_ROUTE_CPUS) $(NICE) $(OPENROAD) -no_init -exit flow/top/pads.tcl 2>&1 \
	  | tee $(TOP)/logs/5_3_pads.log | grep -E '^pads|Error'

# threshold swaps on the pad clearance's extracted parasitics
$(TOP)/stamps/swap: $(TOP)/5_3_pads.spef FORCE
	$(STAMP) $@ "$(TOOLS) $(TOP_ROUTING_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_SETUP_MARGIN) $(TOP_LAYER_ADJUSTMENT)" \
	  $(TOP)/5_3_pads.odb $< $(OPENROAD_COMMON) flow/top/corners.tcl flow/top/layers.tcl flow/top/swap.tcl \
	  flow/top/swap_apply.tcl constraints/rsse_top.sdc

$(TOP)/5_4_swap.odb: $(TOP)/stamps/swap
	$(TOP_ENV) SETUP_MARGIN=$(TOP_SETUP_MARGIN) $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/swap.tcl 2>&1 \
	  | tee $(TOP)/logs/5_4_swap.log | grep -E '^swap|^tns|Error'
	$(TOP_ENV) $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/swap_apply.tcl 2>&1 \
	  | tee $(TOP)/logs/5_4_swap_apply.log | grep -E '^swap|Error'

# final database, netlist and stream
$(TOP)/stamps/final: $(TOP)/5_4_swap.odb FORCE
	$(STAMP) $@ "$(TOOLS)" $< $(OPENROAD_COMMON) flow/top/corners.tcl flow/top/finish.tcl constraints/rsse_top.sdc

$(TOP)/6_final.odb: $(TOP)/stamps/final
	$(TOP_ENV) $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/finish.tcl 2>&1 | tee $(TOP)/logs/6_final.log | grep -E '^final|^tns|Error'

# The memories have no layout, so their empty cells are allowed in the stream.
$(TOP)/stamps/gds: $(TOP)/6_final.odb FORCE
	$(STAMP) $@ "$(TOOLS)" $(TOP)/6_final.def $(TILE)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/stamps/gds
	GDS_ALLOW_EMPTY='fakeregfile_.*' $(TOP_RUN) klayout -zz -rd design_name=rsse_top -rd in_def=$(TOP)/6_final.def \
	  -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	  $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(TILE)/6_final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(TOP)/logs/6_gds.log | grep -E 'ERROR|WARNING'

# views, one corner a session
$(TOP)/stamps/views: FORCE
	$(STAMP) $@ "$(TOOLS)" $(wildcard $(TOP)/6_final.odb $(TOP)/6_final.spef) $(TOP_TILE_LIB) $(OPENROAD_COMMON) \
	  flow/top/corners.tcl flow/top/views.tcl constraints/rsse_top.sdc

$(TOP)/views/rsse_top_%.lib: $(TOP)/stamps/views $(TOP)/6_final.odb
	$(TOP_ENV) CORNER=$(shell echo $* | tr a-z A-Z) SDC_MODE=func \
	  $(TOP_RUN) $(OPENROAD) -no_init -exit flow/top/views.tcl > $(TOP)/logs/6_views_$*.log 2>&1

top-check: $(TOP)/3_place.odb
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py rsse_top $< flow/top/top.mk

# layout picture of the latest stage
TOP_PICTURE_DB = $(lastword $(wildcard $(addprefix $(TOP)/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb)))
top-picture:
	mkdir -p $(TOP)/picture doc/images
	PICTURE_DB=$(TOP_PICTURE_DB) PICTURE_DEF=$(TOP)/picture/layout.def $(OPENROAD) -no_init -exit flow/top/picture.tcl > /dev/null
	$(PYTHON_EXE) scripts/layout_picture.py --def $(TOP)/picture/layout.def --out doc/images/rsse_top_layout.png \
	  --lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/fakeregfile_128x64.lef $(TOP_TILE_LEF)

top-clean:
	rm -rf $(TOP)

# checks on every landing
# Sign-off's design and bench checks at both levels, with coverage and mutants at the top, whose draw covers the
# tile's RTL too. Then the tile through global placement and the top through legal placement, each with its
# floorplan check, and each level's constraints held to the limits by the early run on its placed database.
# Halos are judged only on legal placement. The top is placed against the tile's own views, since the stand-in
# leaves the tiles' paths unconstrained. Sign-off wants a tile view at every corner, so until the tile flow
# writes a typical one the top's early run leaves the tile's Liberty out.
TOP_EARLY_VIEWS = $(if $(wildcard $(TILE)/views/rsse_tile_tt.lib),,-D tile_views=$(TOP)/no_tile_views)

ci:
	signoff run signoff/rsse_top.toml --only lock,design,bench,coverage,mutants -j 6
	$(MAKE) check-ring-split
	signoff run signoff/rsse_tile.toml --only lock,design,bench
	$(MAKE) tile-gp
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py rsse_tile $(TILE)/3_1_place_gp.odb Makefile
	signoff run signoff/rsse_tile.toml --early $(TILE)/3_1_place_gp.odb
	$(MAKE) tile-views
	$(MAKE) top-place
	$(OPENROAD) -python -no_init -exit scripts/check_floorplan.py rsse_top $(TOP)/3_place.odb flow/top/top.mk
	signoff run signoff/rsse_top.toml --early $(TOP)/3_place.odb $(TOP_EARLY_VIEWS)

# whole sign-off
# The tile is built and its views written first, since the top reads them. Every run and check then goes ahead
# whatever the one before gave, and make fails at the end if any of them failed.
SIGNOFF_JOBS ?= 8
signoff:
	$(MAKE) tile-final
	$(MAKE) tile-views
	$(MAKE) top-gds top-views
	status=0; \
	signoff run signoff/rsse_tile.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/rsse_top.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	for check in check-reset check-ring-split check-scan-tile check-scan-top check-utilization check-flat-timing check-clocks \
	    check-metal-gaps; do \
	  $(MAKE) $$check CHECKS_STAGE=final || status=1; \
	done; \
	exit $$status
