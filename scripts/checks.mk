# the project's own measurements on the routed levels; each session reads one
# corner and one mode, and a target fails when any of its sessions does

CHECK_LEVELS := d2d_link celle_d2d
CHECK_THREADS ?= 4
CHECK_CONSTRAINTS ?= constraints
CHECK_DIR ?= build/checks
CHECK_DATABASE_d2d_link ?= build/d2d_link/route.odb
CHECK_NETLIST_d2d_link ?= build/d2d_link/final.v
CHECK_SPEF_d2d_link ?= build/d2d_link/final.spef
CHECK_DATABASE_celle_d2d ?= build/celle_d2d/route.odb
CHECK_NETLIST_celle_d2d ?= build/celle_d2d/final.v
CHECK_SPEF_celle_d2d ?= build/celle_d2d/final.spef

# the top is timed flat, with the partition's netlist and parasitics under
# each of its four instances
check_env = LEVEL=$(1) BUILD_DIR=$(abspath $(CHECK_DIR)/$(1)) THREADS=$(CHECK_THREADS) \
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
	  $(PNR) -exit scripts/check_$(2).tcl > $$log 2>&1; \
	status=$$?; \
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
