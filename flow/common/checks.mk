# own checks beside the sign-off
#
#   make check-reset       four-state reset simulation of rsse_top in Icarus (build/checks/reset)
#   make check-ring-split  ring node service across a core reset that reaches its flops apart (build/checks/ring_split)
#   make check-scan-tile   scan shift through every chain of the placed tile (build/checks/scan)
#   make check-scan-top    the same for the top, through the tiles' chains (build/checks/scan)
#   make check-flat-timing flat setup, hold and each tile's loop, top and tiles linked (build/own_checks/flat_timing)
#   make check-clocks      core_clk insertion and skew at every flop of the nine instances (build/own_checks/clock_report)
#   make check-utilization utilization and SLVT share of both levels
#   make check-metal-gaps  M1 to M3 gaps of both levels' streams against the kit's spacing table, over the whole die
#                          (build/own_checks/metal_gaps)
#
# CHECKS_STAGE=final times the routed levels from the sign-off run's netlists and parasitics instead of the placed
# databases, and fails while they are missing.

CHECKS_PYTHON ?= python3
CHECKS_NICE ?= nice -n 10
CHECKS_THREADS ?= 2

.PHONY: check-reset check-ring-split check-scan-tile check-scan-top check-flat-timing check-clocks check-utilization \
  check-metal-gaps
check-reset:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/reset_sim.py --build build/checks/reset

check-ring-split:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/ring_split_sim.py --build build/checks/ring_split

check-scan-tile:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/scan_shift.py --design rsse_tile --threads $(CHECKS_THREADS) \
	  --build build/checks/scan

check-scan-top:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/scan_shift.py --design rsse_top --threads $(CHECKS_THREADS) \
	  --build build/checks/scan

CHECKS_STAGE ?= placed

check-flat-timing:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/flat_timing.py --stage $(CHECKS_STAGE) --threads $(CHECKS_THREADS) \
	  --build build/own_checks/flat_timing

check-clocks:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/clock_report.py --stage $(CHECKS_STAGE) --threads $(CHECKS_THREADS) \
	  --build build/own_checks/clock_report

check-utilization:
	$(CHECKS_NICE) $(OPENROAD) -python -no_init -exit scripts/utilization.py $(if $(filter final,$(CHECKS_STAGE)),--final)

# Sign-off's deck reads a sample of the top's windows and drops M1 to M3 markers at edges of 36 nm or less, so the
# gaps are measured here on every shape of each level's stream.
check-metal-gaps:
	status=0; \
	for level in rsse_tile rsse_top; do \
	  $(CHECKS_NICE) $(CHECKS_PYTHON) scripts/metal_gaps.py --gds build/$$level/6_final.gds --top $$level \
	    --report build/own_checks/metal_gaps/$$level.txt || status=1; \
	done; \
	exit $$status
