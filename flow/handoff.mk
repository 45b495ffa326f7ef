# hand-off views of both levels
#
#   make handoff           both levels to GDS and views, then the collection below
#   make handoff-collect   the collection alone, from the build outputs as they are (build/handoff/)

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := rsse_tile rsse_top
HANDOFF_BUILD ?= 1
HANDOFF_THREADS ?= 2

# every mode that a level's constraints name, its default included
handoff_modes = $(sort $(shell sed -n -e 's/^set mode \([a-z]*\).*/\1/p' \
  -e 's/.*\$$mode [en][qe] "\([a-z]*\)".*/\1/p' constraints/$(1).sdc))

handoff_copies = $(HANDOFF)/$(1)/$(1).gds=build/$(1)/6_final.gds \
  $(HANDOFF)/$(1)/$(1).lef=build/$(1)/views/$(1).lef \
  $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(1)_$(corner).lib=build/$(1)/views/$(1)_$(corner).lib) \
  $(HANDOFF)/$(1)/$(1).v=build/$(1)/6_final.v \
  $(HANDOFF)/$(1)/$(1).spef=build/$(1)/6_final.spef

HANDOFF_COPIES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_copies,$(level)))
HANDOFF_SDCS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(call handoff_modes,$(level)), \
  $(HANDOFF)/$(level)/$(level)_$(mode).sdc))
HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(copy)))) $(HANDOFF_SDCS)

.PHONY: handoff handoff-collect
handoff:
ifeq ($(HANDOFF_BUILD),1)
	$(MAKE) tile-final
	$(MAKE) tile-views
	$(MAKE) top-gds top-views
endif
	$(MAKE) handoff-collect

# The build outputs are copied whenever the collection runs and are never made prerequisites, so that the
# collection alone starts no stage of either level.
handoff-collect: $(HANDOFF_SDCS)
	for copy in $(HANDOFF_COPIES); do \
	  target=$${copy%%=*}; source=$${copy#*=}; \
	  mkdir -p $$(dirname $$target); \
	  if [ -f $$source ]; then cp $$source $$target; else rm -f $$target; echo "handoff: $$source is missing"; fi; \
	done
	python3 scripts/handoff_manifest.py --root $(HANDOFF) --manifest $(HANDOFF)/manifest.txt $(HANDOFF_FILES)

# constraints by mode
# Each mode is read in a session of its own, with the routed database, its parasitics and the tree's arrivals,
# so that the port budgets name the register nearest the mean clock arrival as sign-off does.
define HANDOFF_SDC_SCRIPT
source flow/common/openroad.tcl
set level $$::env(HANDOFF_LEVEL)
if {$$level eq "rsse_top"} {
  source flow/top/corners.tcl
  read_kit_lef sram
  read_lef $$::env(TILE_LEF)
  read_kit_liberty SS sram
  read_liberty [tile_view SS]
} else {
  read_kit_liberty SS
}
read_db build/$$level/6_final.odb
read_spef build/$$level/6_final.spef
set ::clock_tree_built 1
read_constraints constraints/$$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $$::env(HANDOFF_SDC)
endef

$(HANDOFF_WORK):
	mkdir -p $@

# make expands a recipe before it runs it, so the folder comes first as its own target
$(HANDOFF_WORK)/write_sdc.tcl: flow/handoff.mk | $(HANDOFF_WORK)
	$(file >$@,$(HANDOFF_SDC_SCRIPT))

define handoff_sdc_rules
$(HANDOFF_WORK)/stamps/$(1)_sdc: FORCE
	$(STAMP) $$@ "$(TOOLS) $(call handoff_modes,$(1))" build/$(1)/6_final.odb build/$(1)/6_final.spef \
	  constraints/$(1).sdc $(OPENROAD_COMMON) $(if $(filter rsse_top,$(1)),flow/top/corners.tcl $(TILE_VIEW_LIB))

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/stamps/$(1)_sdc $(HANDOFF_WORK)/write_sdc.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)/logs
	HANDOFF_LEVEL=$(1) HANDOFF_SDC=$$@ SDC_MODE=$$* SIGNOFF_MODE=$$* THREADS=$(HANDOFF_THREADS) \
	  TILE_LEF=$(TILE_VIEW_LEF) TILE_LIB=$(TILE_VIEW_LIB) \
	  $(NICE) $(OPENROAD) -no_init -exit $(HANDOFF_WORK)/write_sdc.tcl > $(HANDOFF_WORK)/logs/$(1)_$$*.log 2>&1
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_rules,$(level))))
