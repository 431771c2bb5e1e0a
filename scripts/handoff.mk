# the layouts are only read here, never rebuilt: a missing layout file fails
# the target

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_LEVELS := d2d_link celle_d2d
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 3600

HANDOFF_LAYOUT := $(foreach level,$(HANDOFF_LEVELS),$(addprefix build/$(level)/,eco.odb final.v final.spef final.def final.gds)) \
  $(addprefix build/d2d_link/views/,d2d_link.lef d2d_link_ss.lib d2d_link_tt.lib d2d_link_ff.lib)

.PHONY: handoff gray-report gray-report-selftest handoff-always
handoff-always:

# layout files by content: the stamp changes only when one of them does
$(HANDOFF_DIR)/layout.sum: handoff-always
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "hand-off: $$file is missing, and only the layout flow makes it"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# gray report: the own check's sessions at SS and FF with every bit written
# out; a failing document stays in the work folder
GRAY_DIR := $(HANDOFF_WORK)/gray
GRAY_CORNERS := SS FF
GRAY_REPORT := $(HANDOFF_DIR)/gray_report.rst
gray_sessions = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(GRAY_CORNERS),\
  --session $(level) $(corner) $(1)/$(level)/gray_func_$(corner).bits $(1)/$(level)/gray_func_$(corner).txt))

gray-report: $(GRAY_REPORT)

$(GRAY_REPORT): CHECK_DIR := $(GRAY_DIR)
$(GRAY_REPORT): $(HANDOFF_DIR)/layout.sum scripts/check_gray.tcl scripts/read_routed.tcl scripts/report.tcl \
  scripts/gray_report.py rtl/d2d_pkg.sv $(foreach level,$(HANDOFF_LEVELS),constraints/$(level)_func.sdc)
	@rm -f $@ $(GRAY_DIR)/*/*.bits
	@failed=""; \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(GRAY_CORNERS),$(call check_session,$(level),gray,func_$(corner),\
	  MODE=func CORNER=$(corner) GRAY_BITS=$(abspath $(GRAY_DIR)/$(level)/gray_func_$(corner).bits));)) \
	echo "sessions failed:$${failed:- none}"
	python3 scripts/gray_report.py $(GRAY_DIR)/gray_report.rst --inputs $(HANDOFF_DIR)/layout.sum \
	  $(call gray_sessions,$(GRAY_DIR))
	@cp $(GRAY_DIR)/gray_report.rst $@
	@echo "gray report in $@"

# the report must refuse a bus over a limit, a bus that the netlist lacks
# and a session cut short
GRAY_BAD := $(HANDOFF_WORK)/gray_bad
GRAY_BAD_BUS := u_rx_path.g_lane[3].u_lane.u_buffer.u_write_sync

define gray_expect_failure
	@if python3 scripts/gray_report.py $(GRAY_BAD)/$(1).rst --inputs $(HANDOFF_DIR)/layout.sum $(2) > $(GRAY_BAD)/$(1).log; then \
	  echo "gray self-test $(1): the report passed a bad input"; exit 1; fi
	@grep -F -- "$(3)" $(GRAY_BAD)/$(1).log || { echo "gray self-test $(1): failed without \"$(3)\""; exit 1; }
endef

gray-report-selftest: CHECK_DIR := $(GRAY_BAD)
gray-report-selftest: $(GRAY_REPORT)
	@rm -rf $(GRAY_BAD) && mkdir -p $(GRAY_BAD)/cut/d2d_link
	$(call gray_expect_failure,skew,--skew-limit 50 $(call gray_sessions,$(GRAY_DIR)),FAIL d2d_link SS: u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync skew 78.5 ps, limit 50 ps)
	$(call gray_expect_failure,delay,--delay-limit 200 $(call gray_sessions,$(GRAY_DIR)),FAIL celle_d2d SS: u_link0/u_rx_path.g_lane[5].u_lane.u_buffer.u_read_sync bit stage1[2] at 216.7 ps, limit 200 ps)
	@head -n 40 $(GRAY_DIR)/d2d_link/gray_func_SS.bits > $(GRAY_BAD)/cut/d2d_link/gray_func_SS.bits
	@cp $(GRAY_DIR)/d2d_link/gray_func_SS.txt $(GRAY_BAD)/cut/d2d_link/
	$(call gray_expect_failure,cut,--session d2d_link SS $(GRAY_BAD)/cut/d2d_link/gray_func_SS.bits $(GRAY_BAD)/cut/d2d_link/gray_func_SS.txt,FAIL d2d_link SS: the check ended without a verdict)
	@sed 's/$(subst .,\.,$(subst [,\[,$(subst ],\],$(GRAY_BAD_BUS)))).stage1/$(GRAY_BAD_BUS).renamed1/g' \
	  $(CHECK_NETLIST_d2d_link) > $(GRAY_BAD)/renamed.v
	@echo "renamed: $$(grep -c -F '$(GRAY_BAD_BUS).renamed1' $(GRAY_BAD)/renamed.v) lines of the netlist"
	@failed=""; $(call check_session,d2d_link,gray,func_SS,MODE=func CORNER=SS NETLIST=$(abspath $(GRAY_BAD))/renamed.v \
	  GRAY_BITS=$(abspath $(GRAY_BAD))/d2d_link/gray_func_SS.bits); \
	  if [ -z "$$failed" ]; then echo "gray self-test renamed: the check passed a netlist without $(GRAY_BAD_BUS)"; exit 1; fi
	$(call gray_expect_failure,renamed,--session d2d_link SS $(GRAY_BAD)/d2d_link/gray_func_SS.bits $(GRAY_BAD)/d2d_link/gray_func_SS.txt,FAIL d2d_link SS: $(GRAY_BAD_BUS): no first-stage flip-flop found)
	@echo "gray report rejects every bad input"

# hand-off views of both levels in $(HANDOFF_DIR)/LEVEL; the partition's
# abstract and timing views are those the top was placed and timed with
HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))

handoff_env = LEVEL=$(1) BUILD_DIR=$(abspath build/$(1)) THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)/$(1)) \
  WORK_DIR=$(abspath $(HANDOFF_WORK)/$(1)) LINK_VIEWS=$(abspath build/d2d_link/views) CONSTRAINTS=$(abspath constraints)

# one session: $(1) level, $(2) script, $(3) session name, $(4) its settings
define handoff_session
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@echo "$(2) of $(1), $(3): log in $(HANDOFF_WORK)/$(1)/$(3).log"
	@$(call handoff_env,$(1)) $(4) timeout $(HANDOFF_TIMEOUT) $(PNR) -exit scripts/$(2).tcl > $(HANDOFF_WORK)/$(1)/$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(3).log; echo "hand-off: $(2) of $(1), $(3), failed"; exit 1; }
endef

# the layout's own files; the kit has one set of extraction rules, so the
# parasitics are the same at every corner and only the name tells the corner
define handoff_copies
$(HANDOFF_WORK)/$(1)/copies.done: $(HANDOFF_DIR)/layout.sum
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	$(foreach corner,$(HANDOFF_CORNERS),cp build/$(1)/final.spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)
	$(if $(filter d2d_link,$(1)),cp $(addprefix build/d2d_link/views/,d2d_link.lef d2d_link_ss.lib d2d_link_tt.lib d2d_link_ff.lib) $(HANDOFF_DIR)/d2d_link/)
	@touch $$@

$(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef)): $(HANDOFF_WORK)/$(1)/copies.done
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copies,$(level))))
$(addprefix $(HANDOFF_DIR)/d2d_link/d2d_link,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)): $(HANDOFF_WORK)/d2d_link/copies.done

# the top's abstract and a timing view at each corner, each corner in a
# session of its own, as the partition's are made
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_DIR)/celle_d2d/celle_d2d,.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_DIR)/layout.sum scripts/handoff_load.tcl scripts/handoff_views.tcl constraints/celle_d2d_func.sdc
	$(call handoff_session,celle_d2d,handoff_views,views_ss,HANDOFF_CORNER=ss SDC=$(abspath constraints/celle_d2d_func.sdc))
	$(call handoff_session,celle_d2d,handoff_views,views_tt,HANDOFF_CORNER=tt SDC=$(abspath constraints/celle_d2d_func.sdc))
	$(call handoff_session,celle_d2d,handoff_views,views_ff,HANDOFF_CORNER=ff SDC=$(abspath constraints/celle_d2d_func.sdc))

# constraints of each mode with every value resolved, written at SS
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_DIR)/layout.sum scripts/handoff_load.tcl scripts/handoff_sdc.tcl constraints/$(1)_$(2).sdc
	$$(call handoff_session,$(1),handoff_sdc,sdc_$(2),HANDOFF_CORNER=ss MODE=$(2))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# every view read back once in a fresh session: abstract, timing views,
# netlist and parasitics with each mode's constraints, and the GDS. The
# hand-off constraints must give the netlist the same worst slacks as the
# committed ones read the flow's way. Only the hand-off file must read
# without a warning: the committed ones time the design while they are read
# (the port reference pins), so the timer's own warnings show there
# views folder, work folder, levels, modes, the read-back's report
define handoff_readback
	@rm -f $(5) && rm -rf $(2) && mkdir -p $(2)
	@failed=""; \
	for level in $(3); do for mode in $(4); do for source in handoff committed; do \
	  name=$${level}_$${mode}_$$source; log=$(2)/$$name.log; report=$(2)/$$name.txt; \
	  LEVEL=$$level BUILD_DIR=$(abspath $(2)) THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(abspath $(1)) \
	    CONSTRAINTS=$(abspath constraints) MODE=$$mode SDC_SOURCE=$$source REPORT=$(abspath $(2))/$$name.txt \
	    timeout $(HANDOFF_TIMEOUT) $(PNR) -exit scripts/handoff_read.tcl > $$log 2>&1 || failed="$$failed $$name"; \
	  messages=$$([ $$source = committed ] || sed -n '/^readback: sdc start/,/^readback: sdc end/p' $$log | grep -E 'WARNING|ERROR'); \
	  if [ -n "$$messages" ]; then echo "FAIL sdc $$name: the reader warned" >> $$report; echo "$$messages" | head -5 >> $$report; \
	    failed="$$failed $$name"; fi; \
	  grep -q "^readback: sdc end" $$log || { echo "FAIL sdc $$name: the session ended before the constraints were read" >> $$report; failed="$$failed $$name"; }; \
	done; \
	  handoff=$$(grep "^slack " $(2)/$${level}_$${mode}_handoff.txt); \
	  committed=$$(grep "^slack " $(2)/$${level}_$${mode}_committed.txt); \
	  if [ -z "$$handoff" ] || [ "$$handoff" != "$$committed" ]; then \
	    echo "FAIL sdc $${level}_$$mode: the hand-off constraints time the netlist otherwise than the committed ones" >> $(2)/$${level}_$${mode}_handoff.txt; \
	    failed="$$failed $${level}_$$mode"; fi; \
	done; done; \
	HANDOFF_DIR=$(abspath $(1)) LEVELS="$(3)" REPORT=$(abspath $(2))/gds.txt \
	  timeout $(HANDOFF_TIMEOUT) klayout -zz -r scripts/handoff_gds.py > $(2)/gds.log 2>&1 || failed="$$failed gds"; \
	cat $(2)/*.txt > $(5).new; cat $(5).new; \
	if [ -n "$$failed" ]; then echo "hand-off read-back failed in$$failed"; exit 1; fi
	@mv $(5).new $(5)
endef

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_VIEWS) scripts/handoff_read.tcl scripts/handoff_gds.py scripts/report.tcl
	$(call handoff_readback,$(HANDOFF_DIR),$(HANDOFF_WORK)/readback,$(HANDOFF_LEVELS),$(HANDOFF_MODES),$@)

$(HANDOFF_DIR)/views.sum: $(HANDOFF_VIEWS) $(GRAY_REPORT) $(HANDOFF_DIR)/readback.txt
	cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS) $(GRAY_REPORT)) > views.sum

handoff: $(HANDOFF_DIR)/views.sum
	@echo "hand-off views, Gray report and read-back in $(HANDOFF_DIR)"

# the read-back must refuse constraints that time the netlist otherwise or
# name a pin that it lacks, and a GDS cut short
HANDOFF_BAD := $(HANDOFF_WORK)/bad

define handoff_expect_failure
	@if $(MAKE) --no-print-directory handoff-bad-readback HANDOFF_BAD_CASE=$(1) > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  echo "hand-off self-test $(1): the read-back passed a bad input"; exit 1; fi
	@grep -F -e "FAIL" $(HANDOFF_BAD)/$(1).log
endef

.PHONY: handoff-selftest handoff-bad-readback
handoff-bad-readback:
	$(call handoff_readback,$(HANDOFF_BAD)/$(HANDOFF_BAD_CASE),$(HANDOFF_BAD)/$(HANDOFF_BAD_CASE)/work,d2d_link,func,$(HANDOFF_BAD)/$(HANDOFF_BAD_CASE)/readback.txt)

handoff-selftest: $(HANDOFF_DIR)/views.sum
	@rm -rf $(HANDOFF_BAD)
	@for case in period pin; do mkdir -p $(HANDOFF_BAD)/$$case/d2d_link; \
	  for file in $(HANDOFF_DIR)/d2d_link/*; do ln -s $(abspath $(HANDOFF_DIR))/d2d_link/$$(basename $$file) $(HANDOFF_BAD)/$$case/d2d_link/; done; \
	  rm $(HANDOFF_BAD)/$$case/d2d_link/d2d_link_func.sdc; done
	@sed 's/-period 689.6550 /-period 600.0000 /' $(HANDOFF_DIR)/d2d_link/d2d_link_func.sdc > $(HANDOFF_BAD)/period/d2d_link/d2d_link_func.sdc
	@grep -q -- '-period 600.0000 ' $(HANDOFF_BAD)/period/d2d_link/d2d_link_func.sdc
	@rm $(HANDOFF_BAD)/period/d2d_link/d2d_link.gds && head -c 1000000 $(HANDOFF_DIR)/d2d_link/d2d_link.gds > $(HANDOFF_BAD)/period/d2d_link/d2d_link.gds
	@sed '0,/-reference_pin \[get_pins {\([^}]*\)}\]/s//-reference_pin [get_pins {\1_renamed}]/' \
	  $(HANDOFF_DIR)/d2d_link/d2d_link_func.sdc > $(HANDOFF_BAD)/pin/d2d_link/d2d_link_func.sdc
	@grep -c '_renamed}' $(HANDOFF_BAD)/pin/d2d_link/d2d_link_func.sdc | grep -qx 1
	$(call handoff_expect_failure,period)
	@grep -q -F "FAIL sdc d2d_link_func: the hand-off constraints time the netlist otherwise" $(HANDOFF_BAD)/period.log
	@grep -q -F "FAIL gds d2d_link" $(HANDOFF_BAD)/period.log
	$(call handoff_expect_failure,pin)
	@grep -q -F "FAIL sdc d2d_link_func_handoff: the reader warned" $(HANDOFF_BAD)/pin.log
	@echo "hand-off read-back rejects every bad input"
