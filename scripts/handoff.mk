# hand-off views and the Gray pointer report, read from the finished layouts
# of both levels; nothing here rebuilds a layout, and a missing layout file
# fails the target

HANDOFF_DIR ?= build/handoff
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
# out; the document is kept also when it fails, beside the target
GRAY_DIR := $(HANDOFF_DIR)/gray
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
	python3 scripts/gray_report.py $(HANDOFF_DIR)/gray_report_run.rst --inputs $(HANDOFF_DIR)/layout.sum \
	  $(call gray_sessions,$(GRAY_DIR))
	@cp $(HANDOFF_DIR)/gray_report_run.rst $@
	@echo "gray report in $@"

# the report must refuse a bus over a limit, a bus that the netlist lacks
# and a session cut short
GRAY_BAD := $(HANDOFF_DIR)/gray_bad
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

