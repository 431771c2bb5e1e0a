# layout stages: each saves a database in build/<level>/ and is redone only
# when the content of its inputs changes

FLOW_THREADS ?= 8
PLACE_DENSITY_d2d_link ?= 0.72
# the top's logic is mostly wire: at 0.60 the centre packed its pins past
# the tracks above them
PLACE_DENSITY_celle_d2d ?= 0.45
DRAW ?= openroad -exit

FLOW_SCRIPTS_COMMON := flow/settings.tcl flow/read_design.tcl flow/scenes.tcl
FLOOR_SCRIPTS_d2d_link := flow/clock_mux_place.tcl flow/d2d_link_floorplan.tcl flow/d2d_link_pins.tcl flow/d2d_link_pdn.tcl flow/scan_swap.tcl
FLOOR_SCRIPTS_celle_d2d := flow/clock_mux_place.tcl flow/celle_d2d_floorplan.tcl flow/celle_d2d_pins.tcl flow/celle_d2d_pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/clock_root.tcl flow/summary.tcl

LINK_VIEW_FILES := $(addprefix build/d2d_link/views/,d2d_link.lef d2d_link_ss.lib d2d_link_tt.lib d2d_link_ff.lib d2d_link_shift_lead.txt)
LINK_VIEWS := EXTRA_LEFS=$(abspath build/d2d_link/views/d2d_link.lef) EXTRA_LIBS=$(abspath build/d2d_link/views/d2d_link_ss.lib) \
  EXTRA_FAST_LIBS=$(abspath build/d2d_link/views/d2d_link_ff.lib)
flow_env = LEVEL=$(1) BUILD_DIR=$(abspath build/$(1)) THREADS=$(FLOW_THREADS) \
  SDC=$(abspath constraints/$(1)_func.sdc) SHIFT_SDC=$(abspath constraints/$(1)_shift.sdc) PLACE_DENSITY=$(PLACE_DENSITY_$(1)) \
  $(if $(filter celle_d2d,$(1)),$(LINK_VIEWS))

# content stamp: rewritten only when the checksum of its inputs changes
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE floorplan place floorplan-d2d_link floorplan-celle_d2d place-d2d_link place-celle_d2d
FORCE:

floorplan: floorplan-d2d_link floorplan-celle_d2d
place: place-d2d_link place-celle_d2d

build/%/floorplan.inputs: build/%/synth.v constraints/%_func.sdc $(FLOW_SCRIPTS_COMMON) FORCE
	$(content_stamp)

build/d2d_link/floorplan.inputs: $(FLOOR_SCRIPTS_d2d_link)
build/celle_d2d/floorplan.inputs: $(FLOOR_SCRIPTS_celle_d2d) $(LINK_VIEW_FILES)

build/%/floorplan.odb: build/%/floorplan.inputs
	$(call flow_env,$*) NETLIST=$(abspath build/$*/synth.v) $(PNR) -exit flow/$*_floorplan.tcl > build/$*/floorplan.log 2>&1 || (tail -20 build/$*/floorplan.log; exit 1)

build/%/place.inputs: constraints/%_func.sdc constraints/%_shift.sdc $(FLOW_SCRIPTS_COMMON) $(PLACE_SCRIPTS) FORCE
	$(content_stamp)

build/%/place.odb: build/%/floorplan.odb build/%/place.inputs
	$(call flow_env,$*) $(PNR) -exit flow/place.tcl > build/$*/place.log 2>&1 || (tail -20 build/$*/place.log; exit 1)
	$(call flow_env,$*) DEF=$(abspath build/$*/place.def) IMAGE=$(abspath build/$*/place.png) \
	  QT_QPA_PLATFORM=offscreen $(DRAW) flow/picture.tcl > build/$*/picture.log 2>&1

FLOW_LEVELS := d2d_link celle_d2d

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: build/%/floorplan.odb
	@echo "floorplan of $* in build/$*/floorplan.odb"

$(addprefix place-,$(FLOW_LEVELS)): place-%: build/%/place.odb
	@cat build/$*/reports/place_summary.txt

# floorplan and scan targets of a placed level
.PHONY: check-floorplan-d2d_link check-floorplan-celle_d2d check-floorplan-selftest
$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%: build/%/place.odb
	LEVEL=$* BUILD_DIR=$(abspath build/$*) THREADS=1 DEF=$(abspath build/$*/place.def) \
	  $(if $(filter celle_d2d,$*),EXTRA_LEFS=$(abspath build/d2d_link/views/d2d_link.lef)) \
	  $(DRAW) scripts/check_floorplan.tcl

# the check must reject a partition with a lane pin out of order and a memory
# turned the wrong way
check-floorplan-selftest: build/d2d_link/place.odb
	mkdir -p build/d2d_link/bad
	cp build/d2d_link/scan_chains.txt build/d2d_link/bad/
	LEVEL=d2d_link BUILD_DIR=$(abspath build/d2d_link) DEF=$(abspath build/d2d_link/place.def) \
	  BAD_DEF=$(abspath build/d2d_link/bad/place.def) THREADS=1 $(DRAW) scripts/floorplan_bad_input.tcl > build/d2d_link/bad/make.log 2>&1
	! LEVEL=d2d_link BUILD_DIR=$(abspath build/d2d_link/bad) THREADS=1 DEF=$(abspath build/d2d_link/bad/place.def) \
	  $(DRAW) scripts/check_floorplan.tcl > build/d2d_link/bad/check.log 2>&1
	grep -q "FAIL lane order" build/d2d_link/bad/check.log
	grep -q "FAIL memories" build/d2d_link/bad/check.log
	@echo "floorplan check rejects the bad input"

.PRECIOUS: build/%/floorplan.inputs build/%/floorplan.odb build/%/place.inputs build/%/place.odb

# clock trees and post-tree repair
CTS_SCRIPTS := flow/cts.tcl flow/clock_root.tcl flow/summary.tcl

build/%/cts.inputs: constraints/%_func.sdc constraints/%_shift.sdc $(FLOW_SCRIPTS_COMMON) $(CTS_SCRIPTS) FORCE
	$(content_stamp)

build/%/cts.odb: build/%/place.odb build/%/cts.inputs
	$(call flow_env,$*) $(PNR) -exit flow/cts.tcl > build/$*/cts.log 2>&1 || (tail -20 build/$*/cts.log; exit 1)

.PHONY: $(addprefix cts-,$(FLOW_LEVELS))
$(addprefix cts-,$(FLOW_LEVELS)): cts-%: build/%/cts.odb
	@cat build/$*/reports/cts_summary.txt

.PRECIOUS: build/%/cts.inputs build/%/cts.odb

# routing
ROUTE_SCRIPTS := flow/route.tcl flow/summary.tcl flow/extraction.tcl

build/%/route.inputs: constraints/%_func.sdc constraints/%_shift.sdc $(FLOW_SCRIPTS_COMMON) $(ROUTE_SCRIPTS) FORCE
	$(content_stamp)

build/%/route.odb: build/%/cts.odb build/%/route.inputs
	$(call flow_env,$*) $(PNR) -exit flow/route.tcl > build/$*/route.log 2>&1 || (tail -20 build/$*/route.log; exit 1)

.PHONY: $(addprefix route-,$(FLOW_LEVELS))
$(addprefix route-,$(FLOW_LEVELS)): route-%: build/%/route.odb
	@cat build/$*/reports/route_summary.txt

.PRECIOUS: build/%/route.inputs build/%/route.odb

# timing of the routed layout one corner and mode a session, as sign-off
# times it, for the repair stage; the fast sessions take the fast view alone
# both levels keep the same targets since the extraction takes the kit's via
# resistances, as sign-off does
ECO_TARGETS_d2d_link := SETUP_TARGET=5.0 HOLD_TARGET=3.0 SLEW_TARGET=300
# the top's setup target is higher: the flat timing of the top with the
# partitions (own check) takes the port budgets' reference pin over the
# partitions' registers too, and read fabric input paths 13.8 ps worse than
# the probes (-8.5 ps at req_data[299], layout top-43)
ECO_TARGETS_celle_d2d := SETUP_TARGET=20.0 HOLD_TARGET=3.0 SLEW_TARGET=300
ECO_PROBES := func:SS func:FF shift:SS shift:FF

# the targets' content stamp, so that a changed target redoes the probes and
# the repair rounds
build/%/eco.targets: FORCE
	@mkdir -p $(dir $@)
	@echo "$(ECO_TARGETS_$*) $(ECO_PROBES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PRECIOUS: build/%/eco.targets

# $(1) stage (route, eco1 or final), $(2) report prefix, $(3) level
define probe_sessions
	@mkdir -p build/$(3)/reports
	@rm -f $@; pids=""; \
	for probe in $(ECO_PROBES); do \
	  mode=$${probe%:*}; corner=$${probe#*:}; slow_view=""; [ $$corner = FF ] && slow_view="EXTRA_LIBS="; \
	  env $(call flow_env,$(3)) THREADS=2 $(ECO_TARGETS_$(3)) PROBE_STAGE=$(1) PROBE_MODE=$$mode LIB_CORNERS=$$corner $$slow_view \
	    $(PNR) -exit flow/eco_probe.tcl > build/$(3)/$(2)_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 build/$(3)/$(2)_*.log; exit 1; fi
	@touch $@
endef

build/%/probes.done: build/%/route.odb build/%/eco.targets flow/eco_probe.tcl $(FLOW_SCRIPTS_COMMON)
	$(call probe_sessions,route,probe,$*)

# the same sessions after each repair round
build/%/eco1_probes.done: build/%/eco1.odb build/%/eco.targets flow/eco_probe.tcl
	$(call probe_sessions,eco1,eco1_probe,$*)

build/%/final_probes.done: build/%/eco.odb build/%/eco.targets flow/eco_probe.tcl
	$(call probe_sessions,final,final_probe,$*)

.PHONY: $(addprefix probe-final-,$(FLOW_LEVELS))
$(addprefix probe-final-,$(FLOW_LEVELS)): probe-final-%: build/%/final_probes.done
	@grep -h -c '^setup' build/$*/reports/final_probe_*_SS.txt | paste -sd' ' | sed 's/^/short of the setup target (func shift): /'
	@grep -h -c '^hold' build/$*/reports/final_probe_*_FF.txt | paste -sd' ' | sed 's/^/short of the hold target (func shift): /'

# repair of the routed layout in two rounds; the second writes the final
# netlist, DEF and parasitics
build/%/eco1.odb: build/%/route.odb build/%/probes.done build/%/eco.targets flow/eco.tcl flow/extraction.tcl
	$(call flow_env,$*) $(ECO_TARGETS_$*) ECO_ROUND=1 $(PNR) -exit flow/eco.tcl > build/$*/eco1.log 2>&1 || (tail -20 build/$*/eco1.log; exit 1)

build/%/eco.odb: build/%/eco1.odb build/%/eco1_probes.done build/%/eco.targets flow/eco.tcl flow/extraction.tcl
	$(call flow_env,$*) $(ECO_TARGETS_$*) ECO_ROUND=2 $(PNR) -exit flow/eco.tcl > build/$*/eco.log 2>&1 || (tail -20 build/$*/eco.log; exit 1)

.PHONY: $(addprefix eco-,$(FLOW_LEVELS))
$(addprefix eco-,$(FLOW_LEVELS)): eco-%: build/%/eco.odb
	@cat build/$*/reports/eco_summary.txt

.PRECIOUS: build/%/eco.odb build/%/eco1.odb build/%/probes.done build/%/eco1_probes.done

# layout stream: the repaired DEF merged with the cell layouts by an open tool
build/%/final.gds: build/%/eco.odb flow/gds.py
	$(call flow_env,$*) $(if $(filter celle_d2d,$*),EXTRA_GDS=$(abspath build/d2d_link/final.gds)) \
	  klayout -zz -r flow/gds.py > build/$*/gds.log 2>&1 || (tail -20 build/$*/gds.log; exit 1)

.PHONY: $(addprefix gds-,$(FLOW_LEVELS))
$(addprefix gds-,$(FLOW_LEVELS)): gds-%: build/%/final.gds

# hand-off views of the routed partition, each corner in a session of its own
$(LINK_VIEW_FILES) &: build/d2d_link/eco.odb flow/views.tcl flow/abstract_edge.tcl flow/shift_lead.tcl
	$(call flow_env,d2d_link) VIEW_CORNER=ss $(PNR) -exit flow/views.tcl > build/d2d_link/views_ss.log 2>&1 || (tail -20 build/d2d_link/views_ss.log; exit 1)
	$(call flow_env,d2d_link) VIEW_CORNER=tt $(PNR) -exit flow/views.tcl > build/d2d_link/views_tt.log 2>&1 || (tail -20 build/d2d_link/views_tt.log; exit 1)
	$(call flow_env,d2d_link) VIEW_CORNER=ff $(PNR) -exit flow/views.tcl > build/d2d_link/views_ff.log 2>&1 || (tail -20 build/d2d_link/views_ff.log; exit 1)
	$(call flow_env,d2d_link) LIB_CORNERS=SS LEAD_MODE=func $(PNR) -exit flow/shift_lead.tcl > build/d2d_link/shift_lead_func.log 2>&1 || (tail -20 build/d2d_link/shift_lead_func.log; exit 1)
	$(call flow_env,d2d_link) LIB_CORNERS=SS LEAD_MODE=shift $(PNR) -exit flow/shift_lead.tcl > build/d2d_link/shift_lead_shift.log 2>&1 || (tail -20 build/d2d_link/shift_lead_shift.log; exit 1)

.PHONY: views-d2d_link
views-d2d_link: $(LINK_VIEW_FILES)
