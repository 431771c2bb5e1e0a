# the project's own measurements on the routed levels; each session reads one
# corner and one mode, and a target fails when any of its sessions does

CHECK_LEVELS := d2d_link celle_d2d
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800
CHECK_CONSTRAINTS ?= constraints
CHECK_DIR ?= build/checks
CHECK_DATABASE_d2d_link ?= build/d2d_link/eco.odb
CHECK_NETLIST_d2d_link ?= build/d2d_link/final.v
CHECK_SPEF_d2d_link ?= build/d2d_link/final.spef
CHECK_DATABASE_celle_d2d ?= build/celle_d2d/eco.odb
CHECK_NETLIST_celle_d2d ?= build/celle_d2d/final.v
CHECK_SPEF_celle_d2d ?= build/celle_d2d/final.spef

# the top is timed flat, with the partition's netlist and parasitics under
# each of its four instances
check_env = FLAT_TIMING=1 LEVEL=$(1) BUILD_DIR=$(abspath $(CHECK_DIR)/$(1)) THREADS=$(CHECK_THREADS) \
  CONSTRAINTS=$(abspath $(CHECK_CONSTRAINTS)) \
  NETLIST=$(abspath $(CHECK_NETLIST_$(1))) SPEF=$(abspath $(CHECK_SPEF_$(1))) \
  LINK_NETLIST=$(abspath $(CHECK_NETLIST_d2d_link)) LINK_SPEF=$(abspath $(CHECK_SPEF_d2d_link)) \
  DATABASE=$(abspath $(CHECK_DATABASE_$(1)))

# one session: $(1) level, $(2) check, $(3) session name, $(4) its settings;
# the table is printed from the session's report, which must end in a verdict
define check_session
	mkdir -p $(CHECK_DIR)/$(1); \
	log=$(CHECK_DIR)/$(1)/$(2)_$(3).log; \
	report=$(CHECK_DIR)/$(1)/$(2)_$(3).txt; \
	rm -f $$report; \
	$(call check_env,$(1)) $(4) REPORT=$(abspath $(CHECK_DIR)/$(1))/$(2)_$(3).txt \
	  timeout $(CHECK_TIMEOUT) $(PNR) -exit scripts/check_$(2).tcl > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "FAIL $(2) $(3): no verdict within $(CHECK_TIMEOUT) s"; fi; \
	cat $$report 2>/dev/null; \
	if ! tail -n 1 $$report 2>/dev/null | grep -qE ': 0 failed$$|: [1-9][0-9]* failed$$' && ! grep -q '^FAIL input' $$report 2>/dev/null; then \
	  echo "FAIL $(2) $(3): the session ended without a verdict, see $$log"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then failed="$$failed $(3)"; fi
endef

define check_corners
	@failed=""; \
	$(foreach mode,$(3),$(foreach corner,$(4),$(call check_session,$(1),$(2),$(mode)_$(corner),MODE=$(mode) CORNER=$(corner));)) \
	if [ -n "$$failed" ]; then echo "check-$(2)-$(1) failed in$$failed"; exit 1; fi
endef

.PHONY: own-checks own-checks-selftest
.PHONY: $(addprefix check-timing-,$(CHECK_LEVELS)) $(addprefix check-clocks-,$(CHECK_LEVELS)) $(addprefix check-gray-,$(CHECK_LEVELS))
.PHONY: $(addprefix check-vt-,$(CHECK_LEVELS)) $(addprefix check-utilization-,$(CHECK_LEVELS))

$(addprefix check-timing-,$(CHECK_LEVELS)): check-timing-%:
	$(call check_corners,$*,timing,func shift,SS FF)

$(addprefix check-clocks-,$(CHECK_LEVELS)): check-clocks-%:
	$(call check_corners,$*,clocks,func,SS FF)

$(addprefix check-gray-,$(CHECK_LEVELS)): check-gray-%:
	$(call check_corners,$*,gray,func,SS FF)

$(addprefix check-vt-,$(CHECK_LEVELS)): check-vt-%:
	@failed=""; $(call check_session,$*,vt,routed,); \
	[ -z "$$failed" ]

$(addprefix check-utilization-,$(CHECK_LEVELS)): check-utilization-%:
	@failed=""; $(call check_session,$*,utilization,routed,); \
	[ -z "$$failed" ]

OWN_CHECKS := $(foreach level,$(CHECK_LEVELS),$(addsuffix -$(level),check-timing check-clocks check-gray check-vt check-utilization))

# every check runs, also after a failure, and the closing line counts them
own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# every check must reject a bad input of its own: $(1) level, $(2) check,
# $(3) settings, $(4) a line that its report must hold
CHECK_BAD = $(CHECK_DIR)/bad
define expect_failure
	@report=$(abspath $(CHECK_BAD))/$(2).txt; rm -f $$report; \
	if $(call check_env,$(1)) MODE=func CORNER=SS $(3) REPORT=$$report \
	  $(PNR) -exit scripts/check_$(2).tcl > $(CHECK_BAD)/$(2).log 2>&1; then \
	  echo "self-test: check_$(2) passed a bad input"; exit 1; \
	fi; \
	grep -F -- "$(4)" $$report || { echo "self-test: check_$(2) failed without \"$(4)\""; exit 1; }
endef

own-checks-selftest:
	@rm -rf $(CHECK_BAD)
	@mkdir -p $(CHECK_BAD)/period $(CHECK_BAD)/trees
	@cp $(CHECK_CONSTRAINTS)/*.sdc $(CHECK_BAD)/period/
	@sed -i 's/-period 689.655/-period 400/' $(CHECK_BAD)/period/d2d_link_func.sdc
	@grep -q -- '-period 400 ' $(CHECK_BAD)/period/d2d_link_func.sdc
	@cp $(CHECK_CONSTRAINTS)/*.sdc $(CHECK_BAD)/trees/
	@cat scripts/checks_bad_input.sdc >> $(CHECK_BAD)/trees/d2d_link_func.sdc
	@mkdir -p $(CHECK_BAD)/latency
	@cp $(CHECK_CONSTRAINTS)/*.sdc $(CHECK_BAD)/latency/
	@echo 'set_clock_latency -source 700 [get_clocks core_clk]' >> $(CHECK_BAD)/latency/celle_d2d_func.sdc
	@LEVEL=d2d_link BUILD_DIR=$(abspath $(CHECK_BAD)) THREADS=$(CHECK_THREADS) DATABASE=$(abspath $(CHECK_DATABASE_d2d_link)) \
	  BAD_DATABASE=$(abspath $(CHECK_BAD))/route.odb $(PNR) -exit scripts/layout_bad_input.tcl > $(CHECK_BAD)/layout.log 2>&1
	$(call expect_failure,d2d_link,timing,CONSTRAINTS=$(abspath $(CHECK_BAD))/period,FAIL setup core_clk)
	$(call expect_failure,celle_d2d,timing,NETLIST=$(abspath $(CHECK_BAD))/missing.v,FAIL input)
	$(call expect_failure,d2d_link,clocks,CONSTRAINTS=$(abspath $(CHECK_BAD))/trees,FAIL rx_clk0 insertion)
	$(call expect_failure,d2d_link,clocks,PARTITION_INSERTION=200,FAIL core_clk insertion)
	$(call expect_failure,celle_d2d,clocks,CONSTRAINTS=$(abspath $(CHECK_BAD))/latency,FAIL u_link2 core_clk total)
	$(call expect_failure,d2d_link,gray,CONSTRAINTS=$(abspath $(CHECK_BAD))/trees,FAIL u_rx_path.g_lane[3].u_lane.u_buffer.u_write_sync skew)
	@awk '/^\*D_NET/ {nets++} nets < 2' $(CHECK_SPEF_d2d_link) > $(CHECK_BAD)/bare.spef
	$(call expect_failure,d2d_link,gray,SPEF=$(abspath $(CHECK_BAD))/bare.spef,nets have no parasitics)
	@head -c 100000 $(CHECK_SPEF_d2d_link) > $(CHECK_BAD)/cut.spef
	$(call expect_failure,d2d_link,clocks,SPEF=$(abspath $(CHECK_BAD))/cut.spef,FAIL input: read_spef)
	$(call expect_failure,d2d_link,vt,DATABASE=$(abspath $(CHECK_BAD))/route.odb,FAIL SLVT share)
	$(call expect_failure,d2d_link,utilization,DATABASE=$(abspath $(CHECK_BAD))/route.odb,FAIL placement)
	@head -c 5000000 $(CHECK_DATABASE_d2d_link) > $(CHECK_BAD)/cut.odb
	$(call expect_failure,d2d_link,utilization,DATABASE=$(abspath $(CHECK_BAD))/cut.odb,FAIL input)
	@! $(MAKE) --no-print-directory check-gray-d2d_link CHECK_DIR=$(CHECK_BAD)/timeout CHECK_TIMEOUT=1 > $(CHECK_BAD)/timeout.log 2>&1
	grep -F "no verdict within 1 s" $(CHECK_BAD)/timeout.log
	@echo "own checks reject every bad input"
