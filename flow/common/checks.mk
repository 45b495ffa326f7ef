# own checks beside the sign-off
#
#   make check-reset       four-state reset simulation of rsse_top in Icarus (build/checks/reset)
#   make check-scan-tile   scan shift through every chain of the placed tile (build/checks/scan)
#   make check-scan-top    the same for the top, through the tiles' chains (build/checks/scan)

CHECKS_PYTHON ?= python3
CHECKS_NICE ?= nice -n 10
CHECKS_THREADS ?= 2

.PHONY: check-reset check-scan-tile check-scan-top
check-reset:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/reset_sim.py --build build/checks/reset

check-scan-tile:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/scan_shift.py --design rsse_tile --threads $(CHECKS_THREADS) \
	  --build build/checks/scan

check-scan-top:
	$(CHECKS_NICE) $(CHECKS_PYTHON) scripts/scan_shift.py --design rsse_top --threads $(CHECKS_THREADS) \
	  --build build/checks/scan
