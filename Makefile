# unit fragments
include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/sim.mk
include scripts/checks.mk
include scripts/handoff.mk

.PHONY: help
help:
	@echo "targets: ci signoff model bench synth floorplan place route equiv-LEVEL own-checks sim"

.PHONY: ci
ci:
	scripts/ci.sh

# both levels to GDS, the whole sign-off runs and the own checks; the summary
# goes to build/signoff_summary.txt
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

# The recipe names no $(MAKE), since make -n runs such a line: the script
# calls make itself, and SIGNOFF_DRY=1 prints its steps instead.
.PHONY: signoff
signoff:
	SIGNOFF="$(SIGNOFF)" SIGNOFF_CORES=$(SIGNOFF_CORES) scripts/signoff.sh
