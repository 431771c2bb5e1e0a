# synthesis (gatesyn) and equivalence (eqcheck); tools/README.rst has the versions

SYNTH_LEVELS := d2d_link celle_d2d
SYNTH_THREADS := 8
SYNTH_RTL = rtl/d2d_pkg.sv $(filter-out rtl/d2d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# the partition's stamp leaves out the top's own units, which its synthesis never elaborates
SYNTH_TOP_ONLY = rtl/celle_d2d.sv rtl/sram_64x64_2p.sv $(wildcard rtl/top_*.sv rtl/request_*.sv rtl/response_*.sv rtl/egress_bus*.sv rtl/counter_*.sv rtl/fence_*.sv rtl/cfg_*.sv)
SYNTH_RTL_d2d_link = $(filter-out $(SYNTH_TOP_ONLY),$(SYNTH_RTL))
SYNTH_RTL_celle_d2d = $(SYNTH_RTL)

EQCHECK_THREADS := 8
EQCHECK_WALL_S := 3600
EQCHECK_CLOCKS_d2d_link := core_clk $(foreach lane,0 1 2 3 4 5 6 7,rx_clk$(lane)) tx_clk scan_clk
EQCHECK_CLOCKS_celle_d2d := core_clk $(foreach link,0 1 2 3,$(foreach lane,0 1 2 3 4 5 6 7,phy$(link)_rx_clk$(lane)) phy$(link)_tx_clk) scan_clk
EQCHECK_BOXES_celle_d2d := --blackbox d2d_link

tools_empty :=
tools_space := $(tools_empty) $(tools_empty)
tools_comma := ,
tools_list = '$(subst $(tools_space),'$(tools_comma) ',$(strip $(1)))'

# a stamp is rewritten only when the checksum of its inputs changes, so a stage is redone on content, not on dates
define tools_stamp
@mkdir -p $(@D)
@{ $(foreach tool,$(2),$(tool) --version;) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS)) tools-always

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: build/%/synth.v

tools-always:

.PRECIOUS: build/%/synth.v build/%/synth.sum build/%/synth_eqcheck/inputs.sum

build/%/synth.sum: tools-always
	$(call tools_stamp,tools/synth.tcl constraints/$*_func.sdc $(SYNTH_RTL_$*),gatesyn)

build/%/synth.v: build/%/synth.sum
	@echo "synthesis of $*, log in build/$*/synth.log"
	@rm -f $@
	@start=$$(date +%s); \
	  gatesyn tools/synth.tcl $* $(SYNTH_THREADS) > build/$*/synth.log 2>&1 \
	  || { tail -30 build/$*/synth.log; exit 1; }; \
	  echo "elapsed $$(( $$(date +%s) - start )) s" > build/$*/synth.time
	@test -s $@ || { echo "synthesis of $* wrote no netlist"; exit 1; }
	@cat build/$*/synth.time build/$*/synth_cells.txt
	@grep -E '^(cpu|peak memory)' build/$*/synth_results.txt

# eqcheck refuses links and inputs in its working folder: it runs in the real folder, inputs one below
$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: build/%/synth_eqcheck/pass

build/%/synth_eqcheck/inputs.sum: build/%/synth.v tools-always
	$(call tools_stamp,build/$*/synth.v tools/eqcheck/job.yaml.in $(SYNTH_RTL),gatesyn eqcheck)

build/%/synth_eqcheck/pass: build/%/synth_eqcheck/inputs.sum
	@rm -f $@
	@mkdir -p build/$*/synth_eqcheck/in
	@cp build/$*/synth.v build/$*/synth_eqcheck/in/synth.v
	@echo "reference of $*, log in build/$*/synth_eqcheck/ref.log"
	@gatesyn ref --top $* $(EQCHECK_BOXES_$*) $(addprefix --lib ,$(file < build/$*/synth_liberty.txt)) \
	  --threads $(EQCHECK_THREADS) --findings build/$*/synth_eqcheck/in/ref.findings \
	  -o build/$*/synth_eqcheck/in/ref.v $(SYNTH_RTL) > build/$*/synth_eqcheck/ref.log 2>&1 \
	  || { tail -20 build/$*/synth_eqcheck/ref.log; exit 1; }
	@touch build/$*/synth_eqcheck/in/ref.v.boxes
	@sed -e 's|@TOP@|$*|g' \
	  -e 's|@CLOCKS@|$(call tools_list,$(EQCHECK_CLOCKS_$*))|' \
	  -e 's|@LIBERTY@|$(call tools_list,$(file < build/$*/synth_liberty.txt))|' \
	  -e 's|@THREADS@|$(EQCHECK_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	  tools/eqcheck/job.yaml.in > build/$*/synth_eqcheck/job.yaml
	@echo "eqcheck of $*, log in build/$*/synth_eqcheck/eqcheck.log"
	@cd $$(realpath build/$*/synth_eqcheck) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; }; \
	  tail -5 eqcheck.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck of $* exited $$status: not proved"; exit 1; fi
	@cp build/$*/synth_eqcheck/inputs.sum $@

# the layout stages run on laypnr
PNR ?= laypnr

# simulation (poppy) in four states; a netlist runs on the kit's cell models
# without their specify blocks
SIM_THREADS := 4
sim_run = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) -f $(2)
sim_gate_run = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --top $(1) -f $(2)

# the routed netlist against the RTL in mode func: scan_en and test_mode held
# at 0, scan_in and scan_clk free. The RTL ties scan_out to 0 and the chains
# drive it only in shift, so it is taken off the reference and made internal
# in a copy of the netlist.
EQCHECK_LAYOUT ?= build
EQCHECK_FINAL_THREADS ?= 6
EQCHECK_FINAL_LEVELS := d2d_link celle_d2d
EQCHECK_FINAL_REMOVED := scan_out

.PHONY: $(addprefix equiv-final-,$(EQCHECK_FINAL_LEVELS)) equiv-final-selftest

$(addprefix equiv-final-,$(EQCHECK_FINAL_LEVELS)): equiv-final-%: build/%/final_eqcheck/pass

# layout files: level, file
eqcheck_layout = $(EQCHECK_LAYOUT)/$(1)/$(2)

define eqcheck_final_inputs
	@for file in $(call eqcheck_layout,$(1),final.v) $(call eqcheck_layout,$(1),synth_liberty.txt); do \
	  test -s $$file || { echo "eqcheck of the routed $(1): $$file is missing, not proved"; exit 1; }; done
	@test -d $(call eqcheck_layout,$(1),synth_eqcheck/in/stages) \
	  || { echo "eqcheck of the routed $(1): no synthesis stages, not proved"; exit 1; }
endef

# proof folder: level, folder, netlist copy recipe
define eqcheck_final
	@rm -f $(2)/pass $(2)/report.json
	$(call eqcheck_final_inputs,$(1))
	@rm -rf $(2)/in && mkdir -p $(2)/in
	@cp -r $(call eqcheck_layout,$(1),synth_eqcheck/in/stages) $(2)/in/stages
	@$(3) > $(2)/netlist.log || { cat $(2)/netlist.log; exit 1; }
	@head -2 $(2)/netlist.log
	@echo "reference of $(1) without $(EQCHECK_FINAL_REMOVED), log in $(2)/ref.log"
	@gatesyn ref --top $(1) $(EQCHECK_BOXES_$(1)) $(addprefix --lib ,$(file < $(call eqcheck_layout,$(1),synth_liberty.txt))) \
	  $(addprefix --remove-port ,$(EQCHECK_FINAL_REMOVED)) \
	  --threads $(EQCHECK_FINAL_THREADS) --findings $(2)/in/ref.findings \
	  -o $(2)/in/ref.v $(SYNTH_RTL) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	@touch $(2)/in/ref.v.boxes
	@sed -e 's|@TOP@|$(1)|g' \
	  -e 's|@CLOCKS@|$(call tools_list,$(EQCHECK_CLOCKS_$(1)))|' \
	  -e 's|@LIBERTY@|$(call tools_list,$(file < $(call eqcheck_layout,$(1),synth_liberty.txt)))|' \
	  -e 's|@THREADS@|$(EQCHECK_FINAL_THREADS)|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' \
	  tools/eqcheck/final_job.yaml.in > $(2)/job.yaml
	@echo "eqcheck of the routed $(1), log in $(2)/eqcheck.log"
	@cd $$(realpath $(2)) && { start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" > eqcheck.status; }; \
	  grep -E 'Verdict|error' eqcheck.log | tail -5; cat eqcheck.status; \
	  if [ $$status -ne 0 ]; then echo "eqcheck of the routed $(1) exited $$status: not proved"; exit 1; fi
endef

.PRECIOUS: build/%/final_eqcheck/inputs.sum

build/%/final_eqcheck/inputs.sum: tools-always
	$(call eqcheck_final_inputs,$*)
	$(call tools_stamp,$(call eqcheck_layout,$*,final.v) $(call eqcheck_layout,$*,synth_liberty.txt) \
	  tools/eqcheck/final_job.yaml.in scripts/netlist_copy.py $(SYNTH_RTL),gatesyn eqcheck)

build/%/final_eqcheck/pass: build/%/final_eqcheck/inputs.sum
	$(call eqcheck_final,$*,build/$*/final_eqcheck,python3 scripts/netlist_copy.py functional \
	  $(call eqcheck_layout,$*,final.v) build/$*/final_eqcheck/in/final.v $(addprefix --remove-output ,$(EQCHECK_FINAL_REMOVED)))
	@cp build/$*/final_eqcheck/inputs.sum $@

# self-test: the partition with inputs A1 and B1 swapped on the first OAI22xp33
# that feeds only the line store memories must end not equivalent (exit 1).
# No answer or a pass fails the target. A fault in the cone of a register ends
# as no answer instead, so the damage is put where a memory pin sees it.
EQCHECK_BAD := build/d2d_link/final_eqcheck_bad
EQCHECK_BAD_CELL := OAI22xp33_ASAP7_75t_R

$(EQCHECK_BAD)/pass: tools-always
	$(call eqcheck_final_inputs,d2d_link)
	@mkdir -p $(EQCHECK_BAD)
	@python3 scripts/netlist_copy.py functional $(call eqcheck_layout,d2d_link,final.v) $(EQCHECK_BAD)/good.v \
	  $(addprefix --remove-output ,$(EQCHECK_FINAL_REMOVED)) > /dev/null
	$(call eqcheck_final,d2d_link,$(EQCHECK_BAD),python3 scripts/netlist_copy.py swap $(EQCHECK_BAD)/good.v \
	  $(EQCHECK_BAD)/in/final.v --cell $(EQCHECK_BAD_CELL) --reaching fakeram7_64x256 --first A1 --second B1)
	@touch $@

equiv-final-selftest:
	@rm -f $(EQCHECK_BAD)/eqcheck.status $(EQCHECK_BAD)/eqcheck.log
	@$(MAKE) --no-print-directory $(EQCHECK_BAD)/pass || true
	@status=$$(sed -n 's/^exit \([0-9]*\) .*/\1/p' $(EQCHECK_BAD)/eqcheck.status 2>/dev/null); \
	  if grep -q 'NOT-EQUIVALENT' $(EQCHECK_BAD)/eqcheck.log 2>/dev/null && [ "$$status" = 1 ]; then \
	    echo "eqcheck self-test: the damaged partition ends not equivalent, exit 1"; \
	  else echo "eqcheck self-test: FAIL, the damaged partition was not found unequal (exit $${status:-none})"; exit 1; fi
