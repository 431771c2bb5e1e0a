# gate-level scan shift of both levels and the four-state reset run of the top

SIM_DIR := build/sim
SIM_LAYOUT ?= build
SIM_TIMEOUT_S ?= 600
SIM_KIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_DIR)/cells/cells.f
SIM_MODELS := $(abspath models/fakeram7_64x256.sv models/fakeregfile_64x64.sv)
SIM_RTL := $(abspath $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# the routed netlist of a level when it was written after the level's chain
# list, else the placed one; SIM_NETLIST_<level> overrides
sim_netlist = $(or $(SIM_NETLIST_$(1)),$(shell if [ -s $(SIM_LAYOUT)/$(1)/final.v ] && \
  [ $(SIM_LAYOUT)/$(1)/final.v -nt $(SIM_LAYOUT)/$(1)/scan_chains.txt ]; \
  then echo $(SIM_LAYOUT)/$(1)/final.v; else echo $(SIM_LAYOUT)/$(1)/place.v; fi))

# each input with its date and the start of its checksum, since a layout
# run can rewrite it between two checks
sim_inputs = for file in $(1); do echo "  $$file $$(date -u -r $$file '+%F %T') $$(sha256sum $$file | cut -c1-12)"; done

.PHONY: sim sim-scan sim-scan-d2d_link sim-scan-celle_d2d sim-scan-bad sim-reset sim-reset-rtl sim-reset-bad \
  sim-selftest sim-scan-selftest sim-reset-selftest

sim: sim-scan sim-reset sim-reset-rtl
sim-scan: sim-scan-d2d_link sim-scan-celle_d2d
sim-selftest: sim-scan-selftest sim-reset-selftest

$(SIM_CELLS): scripts/sim_cells.sh
	@scripts/sim_cells.sh $(SIM_KIT_CELLS) $(SIM_DIR)/cells

# scan shift: level, folder, netlists (the level's first), chain list,
# partition chain list at the top
define sim_scan
	@rm -rf $(2) && mkdir -p $(2)
	@for file in $(3) $(4) $(5); do test -s $$file || { echo "scan shift of $(1): FAIL, $$file is missing"; exit 1; }; done
	@echo "scan shift of $(1)"
	@$(call sim_inputs,$(3) $(4) $(5))
	@python3 scripts/scan_shift.py bench --level $(1) --netlist $(firstword $(3)) --chains $(4) \
	  $(if $(5),--link-chains $(5)) --out $(2)
	@{ echo scan_shift_tb.sv; realpath $(3); cat $(SIM_CELLS); printf '%s\n' $(SIM_MODELS); } > $(2)/scan.f
	@start=$$(date +%s); cd $(2) && timeout $(SIM_TIMEOUT_S) $(call sim_gate_run,scan_shift_tb,scan.f) > sim.log 2>&1; \
	  status=$$?; echo "simulation exited $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ]; then tail -20 sim.log; echo "scan shift of $(1): FAIL, the simulation did not finish"; exit 1; fi
	@python3 scripts/scan_shift.py check --out $(2) > $(2)/check.log; status=$$?; cat $(2)/check.log; exit $$status
endef

sim-scan-d2d_link: $(SIM_CELLS)
	$(call sim_scan,d2d_link,$(SIM_DIR)/scan_d2d_link,$(call sim_netlist,d2d_link),$(SIM_LAYOUT)/d2d_link/scan_chains.txt)

SIM_TOP_NETLISTS = $(call sim_netlist,celle_d2d) $(call sim_netlist,d2d_link)
SIM_TOP_CHAINS = $(SIM_LAYOUT)/celle_d2d/scan_chains.txt
SIM_LINK_CHAINS = $(SIM_LAYOUT)/d2d_link/scan_chains.txt

sim-scan-celle_d2d: $(SIM_CELLS)
	$(call sim_scan,celle_d2d,$(SIM_DIR)/scan_celle_d2d,$(SIM_TOP_NETLISTS),$(SIM_TOP_CHAINS),$(SIM_LINK_CHAINS))

# self-test: chain 5 of the partition open at place 100 and chain 9 one flop
# short there; the good netlist against a list with places 10 to 41 of chain 3
# reversed; a run without its netlist and one cut short by the time-out
SIM_SCAN_BAD := $(SIM_DIR)/scan_bad
SIM_BAD_NETLIST ?= $(SIM_SCAN_BAD)/d2d_link.v
SIM_BAD_CHAINS ?= $(SIM_LAYOUT)/d2d_link/scan_chains.txt

sim-scan-bad: $(SIM_CELLS)
	$(call sim_scan,d2d_link,$(SIM_SCAN_BAD)/run,$(SIM_BAD_NETLIST),$(SIM_BAD_CHAINS))

sim-scan-selftest: $(SIM_CELLS)
	@rm -rf $(SIM_SCAN_BAD) && mkdir -p $(SIM_SCAN_BAD)
	@scripts/scan_break.sh $(call sim_netlist,d2d_link) $(SIM_LAYOUT)/d2d_link/scan_chains.txt 5 9 100 $(SIM_SCAN_BAD)/d2d_link.v
	@! $(MAKE) --no-print-directory sim-scan-bad > $(SIM_SCAN_BAD)/broken.log 2>&1
	@grep -E 'scan_out\[5\]: .*FAIL does not shift' $(SIM_SCAN_BAD)/broken.log
	@grep -E 'scan_out\[9\]: .*FAIL measured [0-9]+ inverting' $(SIM_SCAN_BAD)/broken.log
	@grep -E '^scan shift: 30 of 32 chains' $(SIM_SCAN_BAD)/broken.log
	@awk '$$1 == "chain" { inside = ($$2 == 3); place = 0; print; next } \
	  inside && ++place >= 10 && place <= 41 { held[place] = $$0; if (place == 41) for (i = 41; i >= 10; i--) print held[i]; next } \
	  { print }' $(SIM_LAYOUT)/d2d_link/scan_chains.txt > $(SIM_SCAN_BAD)/scan_chains.txt
	@! $(MAKE) --no-print-directory sim-scan-bad SIM_BAD_NETLIST=$(call sim_netlist,d2d_link) \
	  SIM_BAD_CHAINS=$(SIM_SCAN_BAD)/scan_chains.txt > $(SIM_SCAN_BAD)/order.log 2>&1
	@grep -E 'scan_out\[3\]: .*FAIL shifts by its length, but [0-9]+ of its listed flip-flops' $(SIM_SCAN_BAD)/order.log
	@grep -E '^scan shift: 31 of 32 chains' $(SIM_SCAN_BAD)/order.log
	@! $(MAKE) --no-print-directory sim-scan-bad SIM_BAD_NETLIST=$(SIM_SCAN_BAD)/none.v > $(SIM_SCAN_BAD)/missing.log 2>&1
	@grep 'none.v is missing' $(SIM_SCAN_BAD)/missing.log
	@! $(MAKE) --no-print-directory sim-scan-bad SIM_TIMEOUT_S=1 > $(SIM_SCAN_BAD)/timeout.log 2>&1
	@grep -E 'simulation exited 124 .*|FAIL, the simulation did not finish' $(SIM_SCAN_BAD)/timeout.log
	@echo "scan shift check rejects an open chain, a short chain, a list out of order, a missing netlist and a time-out"

# four-state reset run of the top: folder, file with the top's ports, design
define sim_reset
	@rm -rf $(1) && mkdir -p $(1)
	@for file in $(2) $(3); do test -s $$file || { echo "reset check: FAIL, $$file is missing"; exit 1; }; done
	@echo "reset check of celle_d2d"
	@$(call sim_inputs,$(filter-out $(SIM_RTL),$(3)))
	@python3 scripts/reset_x.py --ports $(2) --out $(1)
	@{ echo reset_x_tb.sv; realpath $(3); cat $(SIM_CELLS); printf '%s\n' $(SIM_MODELS); } > $(1)/reset.f
	@start=$$(date +%s); cd $(1) && timeout $(SIM_TIMEOUT_S) $(call sim_gate_run,reset_x_tb,reset.f) > sim.log 2>&1; \
	  status=$$?; echo "simulation exited $$status after $$(( $$(date +%s) - start )) s"; \
	  grep -v '^ok ' sim.log | tail -40; \
	  if [ $$status -eq 124 ]; then echo "reset check: FAIL, the simulation timed out"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "reset check: FAIL, the simulation exited $$status on an assertion or error above"; exit 1; fi; \
	  if ! grep -q '^RESET CHECK PASS$$' sim.log; then echo "reset check: FAIL"; exit 1; fi
endef

sim-reset: $(SIM_CELLS)
	$(call sim_reset,$(SIM_DIR)/reset,$(call sim_netlist,celle_d2d),$(SIM_TOP_NETLISTS))

sim-reset-rtl: $(SIM_CELLS)
	$(call sim_reset,$(SIM_DIR)/reset_rtl,rtl/celle_d2d.sv,$(SIM_RTL))

# self-test: the register behind cfg_ack keeps its start value; then a run
# without its netlist and one cut short by the time-out
SIM_RESET_BAD := $(SIM_DIR)/reset_bad
SIM_UNRESET_FLOP := u_cfg_port.cfg_ack$$_DFFE_PP_
SIM_RESET_BAD_NETLIST ?= $(SIM_RESET_BAD)/celle_d2d.v

sim-reset-bad: $(SIM_CELLS)
	$(call sim_reset,$(SIM_RESET_BAD)/run,$(SIM_RESET_BAD_NETLIST),$(SIM_RESET_BAD_NETLIST) $(call sim_netlist,d2d_link))

sim-reset-selftest: $(SIM_CELLS)
	@rm -rf $(SIM_RESET_BAD) && mkdir -p $(SIM_RESET_BAD)
	@scripts/unreset_flop.sh $(call sim_netlist,celle_d2d) '$(SIM_UNRESET_FLOP)' $(SIM_RESET_BAD)/celle_d2d.v
	@! $(MAKE) --no-print-directory sim-reset-bad > $(SIM_RESET_BAD)/unreset.log 2>&1
	@grep -E '^X +cfg_ack: first at' $(SIM_RESET_BAD)/unreset.log
	@grep -E 'control outputs, [0-9]+ core samples after release, 1 with X or Z' $(SIM_RESET_BAD)/unreset.log
	@! $(MAKE) --no-print-directory sim-reset-bad SIM_RESET_BAD_NETLIST=$(SIM_RESET_BAD)/none.v > $(SIM_RESET_BAD)/missing.log 2>&1
	@grep 'none.v is missing' $(SIM_RESET_BAD)/missing.log
	@! $(MAKE) --no-print-directory sim-reset-bad SIM_TIMEOUT_S=1 > $(SIM_RESET_BAD)/timeout.log 2>&1
	@grep -E 'reset check: FAIL, the simulation timed out' $(SIM_RESET_BAD)/timeout.log
	@echo "reset check rejects a control output left unreset, a missing netlist and a time-out"
