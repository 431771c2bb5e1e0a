# unit fragments
-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include scripts/sim.mk
-include scripts/checks.mk
include scripts/handoff.mk

.PHONY: help
help:
	@echo "targets: model bench synth floorplan place signoff"

.PHONY: ci
ci:
	scripts/ci.sh
