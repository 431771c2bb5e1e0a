# top-level testbench in Verilator, every run of design.json
BENCH_DIR := build/bench
BENCH_JSON := design.json
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['files']))")
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['bench']['files']))")
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(run.replace(' ', ',') for run in json.load(open('$(BENCH_JSON)'))['bench']['plusargs']))")
BENCH_PERIOD := $(shell python3 -c "import json; print(json.load(open('$(BENCH_JSON)'))['clocks'][0]['period_ns'])")

# Kit cells come from the platform's cell models, except the clock gate: its model clocks the latch
# through wires that only timing checks drive, so the bench builds with a functional one.
BENCH_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
BENCH_MODELS := models/fakeram7_64x256.sv models/fakeregfile_64x64.sv tb/tb_clock_gate_cell.sv $(BENCH_CELLS)

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --top-module celle_d2d_tb -Irtl

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_JSON)
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last printed line is BENCH PASS and nothing failed.
.PHONY: bench
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr '=' '-'); \
		log=$(BENCH_DIR)/run.$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
		last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^ *$$' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			echo "pass  $$name  $$seconds s"; \
		else \
			echo "FAIL  $$name  $$seconds s: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo "$$last")"; \
			failed=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/run.*.log || true; \
	exit $$failed

# Runs outside the sign-off list, which holds twelve runs at most: a request in the first cycle
# after each reset, each reset at its minimum in every core cycle of a clock crossing, and lane
# buffer overflows by a far end that sends past its credits.
BENCH_RESET_RUNS := +test=reset_first +test=reset_first,+core_alone \
	+test=reset_sweep,+reset=lane +test=reset_sweep,+reset=tx,+offsets=24 \
	+test=reset_sweep,+reset=core +test=reset_sweep,+reset=all +test=overrun

# one wrong expectation or wrong stimulus for each new check, and the line that its failure must print
BENCH_RESET_BAD := +test=reset_first,+bad=closed:'before the counters were cleared' \
	+test=reset_first,+bad=status:'was answered with status 1' \
	+test=reset_sweep,+reset=lane,+bad=sweep:'went down at the far end|answered with an error while the link was up' \
	+test=errors,+bad=ready:'keeps [0-9]+ credits while rsp_ready is low' \
	+test=credits,+bad=held:'the request port never stopped' \
	+test=errors,+bad=burst_fence:'was released with fence_error, though its completion' \
	+test=errors,+bad=burst_stranded:'STRANDED_WRITES of link [0-9]+ grew by 0 after a good header flit' \
	+test=overrun,+bad=overrun_up:'is not up [0-9]+ ns after its far end came up' \
	+test=overrun,+bad=overrun_lanes:'is up after the lane buffer overflow with lanes locked' \
	+test=overrun,+bad=overrun_again:'went down again after it came up from the lane buffer overflow' \
	+test=overrun,+bad=overrun_downs:'grew by only [0-9]+ for the lane buffer overflow' \
	+test=loop,+bad=single_window:'link [0-9] went down at the far end'

.PHONY: bench-resets bench-resets-selftest
bench-resets: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RESET_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
		log=$(BENCH_DIR)/run.$$name.log; \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(echo "$$(date +%s.%N) $$start" | awk '{printf "%.1f", $$1 - $$2}'); \
		last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
			echo "pass  $$name  $$seconds s"; \
		else \
			echo "FAIL  $$name  $$seconds s: $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || echo "$$last")"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# each bad run must end in BENCH FAIL with its own message
bench-resets-selftest: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for entry in $(BENCH_RESET_BAD); do \
		run=$${entry%%:*}; \
		expected=$${entry#*:}; \
		name=$$(echo $$run | tr -d '+' | tr '=' '-' | tr ',' '_'); \
		log=$(BENCH_DIR)/bad.$$name.log; \
		$(BENCH_DIR)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		line=$$(grep -m 1 'BENCH FAIL' $$log); \
		if echo "$$line" | grep -q -E "$$expected" && ! grep -q '^BENCH PASS' $$log; then \
			echo "fails as it must  $$name: $$line"; \
		else \
			echo "NOT CAUGHT  $$name: $$(tail -n 1 $$log)"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Stall counts of the request port in the workload's transmit windows. The probe reads signals
# inside the design, so it has a build of its own and no place in the sign-off bench.
BENCH_RATE_DIR := build/bench-rate
BENCH_RATE_WINDOW ?= 20000

$(BENCH_RATE_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS) $(BENCH_JSON) tb/rate_probe.sv
	mkdir -p $(BENCH_RATE_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_RATE_DIR)/obj -o bench $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tb/rate_probe.sv > $(BENCH_RATE_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_RATE_DIR)/build.log; exit 1; }

.PHONY: bench-rate
bench-rate: $(BENCH_RATE_DIR)/obj/bench
	@$(BENCH_RATE_DIR)/obj/bench +test=workload +window=$(BENCH_RATE_WINDOW) +period_ns=$(BENCH_PERIOD) > $(BENCH_RATE_DIR)/run.log 2>&1; \
	grep -e '^RATE' -e 'window:' -e 'transmit:' -e 'BENCH' $(BENCH_RATE_DIR)/run.log; \
	tail -n 1 $(BENCH_RATE_DIR)/run.log | grep -q '^BENCH PASS'
