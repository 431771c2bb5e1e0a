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

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix eqcheck-,$(SYNTH_LEVELS)) tools-always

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
$(addprefix eqcheck-,$(SYNTH_LEVELS)): eqcheck-%: build/%/synth_eqcheck/pass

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
