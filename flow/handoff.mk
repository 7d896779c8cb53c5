# HAND-OFF VIEWS
# One folder a level and revision, written from the routed database of the flow.
HANDOFF_FOLDER ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_RECORDS ?= $(PROJECT_ROOT)/runs
HANDOFF_RECORD_LEVELS ?= $(HANDOFF_LEVELS)
HANDOFF_RECORD_TAG ?=
HANDOFF_THREADS ?= 2
HANDOFF_SCRIPTS := $(PROJECT_ROOT)/flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_STAGE_RESULTS ?= $(TABLE_STAGE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_STAGE_VIEWS ?= $(TABLE_STAGE_VIEWS)
HANDOFF_CLOCK_SLEW := 60

# Standard cells and the macro of one corner. The fast and slow lists come from the flow, the
# typical one adds the macro's only view.
handoff_libs = $(if $(filter typical,$(1)),$(TOP_TYPICAL_LIBS),$(call TOP_VIEW_LIBS,$(if $(filter slow,$(1)),SLOW,FAST)))

.PHONY: handoff-table_stage handoff-latency_monitor views handoff-selftest

handoff-table_stage: HANDOFF_NAME := table_stage
handoff-table_stage: HANDOFF_RESULTS = $(HANDOFF_STAGE_RESULTS)
handoff-table_stage: HANDOFF_OUT = $(HANDOFF_FOLDER)/table_stage
handoff-table_stage: HANDOFF_BLOCK_LEFS :=
handoff-table_stage: HANDOFF_BLOCK_LIB :=
handoff-table_stage: HANDOFF_VIEW_SOURCE = $(HANDOFF_STAGE_VIEWS)/table_stage_CORNER.lib
handoff-table_stage: HANDOFF_MIN_VIEWS :=

handoff-latency_monitor: HANDOFF_NAME := latency_monitor
handoff-latency_monitor: HANDOFF_RESULTS = $(HANDOFF_TOP_RESULTS)
handoff-latency_monitor: HANDOFF_OUT = $(HANDOFF_FOLDER)/latency_monitor-$(REVISION)
handoff-latency_monitor: HANDOFF_BLOCK_LEFS = $(HANDOFF_STAGE_VIEWS)/table_stage.lef
handoff-latency_monitor: HANDOFF_BLOCK_LIB = $(HANDOFF_STAGE_VIEWS)/table_stage_CORNER.lib
handoff-latency_monitor: HANDOFF_VIEW_SOURCE :=
handoff-latency_monitor: HANDOFF_MIN_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner)_min.lib)

HANDOFF_LOGS = $(HANDOFF_FOLDER)/logs/$(notdir $(HANDOFF_OUT))
HANDOFF_ENV = HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_FOLDER=$(HANDOFF_OUT) \
  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
# $(1) script, $(2) log, $(3) settings
handoff_run = $(HANDOFF_ENV) $(3) $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
  $(HANDOFF_SCRIPTS)/$(1).tcl >$(HANDOFF_LOGS)/$(2).log 2>&1 && grep '^handoff:' $(HANDOFF_LOGS)/$(2).log \
  || { tail -5 $(HANDOFF_LOGS)/$(2).log; false; }
HANDOFF_SDCS = $(PROJECT_ROOT)/constraints/$(HANDOFF_NAME).sdc $(PROJECT_ROOT)/constraints/$(HANDOFF_NAME)_shift.sdc
HANDOFF_FILES = $(addprefix $(HANDOFF_NAME),.gds .v .lef .spef .sdc _shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) $(HANDOFF_MIN_VIEWS) pins.csv sources.sha1
FIXED_DATES = $(PYTHON) $(PROJECT_ROOT)/flow/common/fixed_dates.py

handoff-table_stage handoff-latency_monitor: $(GATE_LIBS)
	$(call need_files,$(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds spef) $(HANDOFF_SDCS) $(HANDOFF_BLOCK_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_BLOCK_LIB) $(HANDOFF_VIEW_SOURCE))))
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)

# LAYOUT
# The GDS and the SPEF go out with fixed dates, so that a rebuild gives the same manifest. The
# flow fixes them too, and doing it again here covers databases written before it did.
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/$(HANDOFF_NAME).gds
	$(FIXED_DATES) $(HANDOFF_OUT)/$(HANDOFF_NAME).gds
	$(call handoff_run,layout,layout,HANDOFF_BLOCK_LEFS="$(HANDOFF_BLOCK_LEFS)")
	[ -s $(HANDOFF_OUT)/$(HANDOFF_NAME).v ] && ! grep -E '^\s*(TAPCELL|FILLER|DECAP)\S*_ASAP7' $(HANDOFF_OUT)/$(HANDOFF_NAME).v

# PARASITICS
# The kit's extraction rules hold one RC corner, so the flow's SPEF serves every timing corner.
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_OUT)/$(HANDOFF_NAME).spef
	$(FIXED_DATES) $(HANDOFF_OUT)/$(HANDOFF_NAME).spef

# CONSTRAINTS
	for sdc in $(HANDOFF_SDCS); do \
	  $(call handoff_run,constraints,$$(basename $$sdc .sdc),HANDOFF_SDC=$$sdc \
	    HANDOFF_LIBS="$(call gate_libs,$(call handoff_libs,slow)) $(subst CORNER,slow,$(HANDOFF_BLOCK_LIB))") || exit 1; \
	done

# TIMING VIEWS
# The partition goes out with the very views that both tops were built and signed off with, so
# they are copied. The tops' own views are written here as the partition's are, a setup and a
# hold pass merged, with the hold checks at a clock edge of 60 ps, the slew limit at registers.
# Each pass also times the ports with and without the SDC's derates, which the view writer
# leaves out, and the merge puts the difference into the checks and the clock-to-output arcs.
# A Liberty arc has one delay, so the late clock-to-output goes into the view and the early one
# into a _min view for hold analysis.
	$(if $(HANDOFF_VIEW_SOURCE),\
	  $(foreach corner,$(HANDOFF_CORNERS),cp $(subst CORNER,$(corner),$(HANDOFF_VIEW_SOURCE)) $(HANDOFF_OUT)/$(HANDOFF_NAME)_$(corner).lib &&) true,\
	  $(foreach corner,$(HANDOFF_CORNERS),$(foreach pass,setup hold,\
	    $(call handoff_run,timing_model,$(corner)_$(pass),HANDOFF_CORNER=$(corner) HANDOFF_PASS=$(pass) \
	      HANDOFF_FOLDER=$(HANDOFF_LOGS) HANDOFF_DATA_SLEW=$(VIEW_DATA_SLEW) HANDOFF_CLOCK_SLEW=$(HANDOFF_CLOCK_SLEW) \
	      HANDOFF_SDC=$(firstword $(HANDOFF_SDCS)) \
	      HANDOFF_LIBS="$(call handoff_libs,$(corner)) $(subst CORNER,$(corner),$(HANDOFF_BLOCK_LIB))") || exit 1;) \
	    $(PYTHON) $(PROJECT_ROOT)/flow/common/merge_views.py --delay $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$(corner)_setup.lib \
	      --setup $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$(corner)_setup.lib --hold $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$(corner)_hold.lib \
	      --max-transition $(VIEW_DATA_SLEW) --asynchronous rst_n \
	      --setup-derates $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$(corner)_setup_derates.tsv \
	      --hold-derates $(HANDOFF_LOGS)/$(HANDOFF_NAME)_$(corner)_hold_derates.tsv \
	      --out $(HANDOFF_OUT)/$(HANDOFF_NAME)_$(corner).lib --out-early $(HANDOFF_OUT)/$(HANDOFF_NAME)_$(corner)_min.lib || exit 1;))
	tclsh $(HANDOFF_SCRIPTS)/check_corners.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_NAME)_$(corner).lib)
	$(if $(HANDOFF_MIN_VIEWS),tclsh $(HANDOFF_SCRIPTS)/check_corners.tcl $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_MIN_VIEWS)))

# MANIFEST
	cd $(HANDOFF_OUT) && sha1sum $(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds spef) $(HANDOFF_SDCS) $(HANDOFF_BLOCK_LEFS) \
	  $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_BLOCK_LIB) $(HANDOFF_VIEW_SOURCE))) >sources.sha1
	cd $(HANDOFF_OUT) && for file in $(HANDOFF_FILES); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF_OUT) && sha1sum $(HANDOFF_FILES) >manifest.sha1
	cd $(HANDOFF_OUT) && ls -l $(HANDOFF_FILES) manifest.sha1

views:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-table_stage
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-latency_monitor REVISION=$$revision || exit 1; \
	done

# The partition's abstract is written again from its database, and must be the one that both
# tops were built and timed with.
	for view in table_stage.lef $(foreach corner,$(HANDOFF_CORNERS),table_stage_$(corner).lib); do \
	  cmp $(HANDOFF_FOLDER)/table_stage/$$view $(HANDOFF_STAGE_VIEWS)/$$view || exit 1; \
	done

# MANIFESTS
# Written only when HANDOFF_RECORDS names a folder.
ifneq ($(HANDOFF_RECORDS),)
	mkdir -p $(HANDOFF_RECORDS)
	for level in $(HANDOFF_RECORD_LEVELS); do \
	  { echo "# generated by make views (flow/handoff.mk): checksums of the hand-off views of $$level"; \
	    cat $(HANDOFF_FOLDER)/$$level/manifest.sha1; } >$(HANDOFF_RECORDS)/$${level}$(HANDOFF_RECORD_TAG)_handoff.sha1; \
	done
endif

# The corner check must fail on the partition's views given fast to slow.
handoff-selftest:
	$(call need_files,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER)/table_stage/table_stage_$(corner).lib))
	if tclsh $(HANDOFF_SCRIPTS)/check_corners.tcl $(foreach corner,fast typical slow,$(HANDOFF_FOLDER)/table_stage/table_stage_$(corner).lib) \
	    >$(HANDOFF_FOLDER)/selftest.log; then \
	  echo "check_corners passed views in the wrong order"; exit 1; \
	fi
	grep 'CORNERS FAIL' $(HANDOFF_FOLDER)/selftest.log

# CHECKS OF THE VIEWS
# Every check covers the partition and both revisions. Each has a self-test on a bad input.
HANDOFF_LEVELS := table_stage $(addprefix latency_monitor-,$(REVISIONS))
HANDOFF_CHECKS = $(HANDOFF_FOLDER)/checks
handoff_name = $(firstword $(subst -, ,$(1)))
handoff_results = $(if $(filter table_stage,$(1)),$(HANDOFF_STAGE_RESULTS),$(TOP_WORK)/results/asap7/latency_monitor/$(lastword $(subst -, ,$(1))))
HANDOFF_TOP_SIGNOFF ?= latency_monitor
handoff_signoff = $(PROJECT_ROOT)/build/signoff/$(patsubst latency_monitor-%,$(HANDOFF_TOP_SIGNOFF)-%,$(1))
# Cell and macro views of a corner, with the partition's hand-off view for a top.
handoff_corner_libs = $(call gate_libs,$(call handoff_libs,$(2))) $(if $(filter table_stage,$(1)),,$(HANDOFF_FOLDER)/table_stage/table_stage_$(2).lib)

.PHONY: views-check-lef views-check-lef-selftest views-check-liberty views-check-liberty-selftest \
  views-check-timing views-check-timing-selftest views-check-ports views-check-ports-selftest \
  pin-order pin-order-tables pin-order-selftest

# LEF AGAINST THE DATABASE
check_lef = CHECK_LEF=$(1) CHECK_ODB=$(2) $(OPENROAD) -python -exit -threads 1 $(HANDOFF_SCRIPTS)/check_lef.py

views-check-lef:
	mkdir -p $(HANDOFF_CHECKS)
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(call check_lef,$(HANDOFF_FOLDER)/$(level)/$(call handoff_name,$(level)).lef,$(call handoff_results,$(level))/6_final.odb) \
	    >$(HANDOFF_CHECKS)/lef_$(level).log 2>&1 \
	    || { grep '^LEF' $(HANDOFF_CHECKS)/lef_$(level).log || tail -5 $(HANDOFF_CHECKS)/lef_$(level).log; exit 1; }; \
	  grep '^LEF PASS' $(HANDOFF_CHECKS)/lef_$(level).log;)

# One signal pin moved by 48 nm, and the outline 54 nm taller, must each fail.
views-check-lef-selftest:
	mkdir -p $(HANDOFF_CHECKS)/selftest
	awk '/^  PIN / && !/VDD|VSS/ && !done { pin = 1 } pin && /^ *RECT / { $$2 += 0.048; $$4 += 0.048; $$0 = "        " $$0; pin = 0; done = 1 } { print }' \
	  $(HANDOFF_FOLDER)/table_stage/table_stage.lef >$(HANDOFF_CHECKS)/selftest/moved_pin.lef
	awk '/^  SIZE / { $$4 += 0.054; $$0 = "  " $$0 } { print }' \
	  $(HANDOFF_FOLDER)/table_stage/table_stage.lef >$(HANDOFF_CHECKS)/selftest/wrong_size.lef
	for bad in moved_pin wrong_size; do \
	  ! cmp -s $(HANDOFF_CHECKS)/selftest/$$bad.lef $(HANDOFF_FOLDER)/table_stage/table_stage.lef || { echo "$$bad.lef was not changed"; exit 1; }; \
	  if $(call check_lef,$(HANDOFF_CHECKS)/selftest/$$bad.lef,$(call handoff_results,table_stage)/6_final.odb) \
	      >$(HANDOFF_CHECKS)/selftest/$$bad.log 2>&1; then \
	    echo "check_lef passed $$bad.lef"; exit 1; fi; \
	  grep -m2 '^LEF FAIL' $(HANDOFF_CHECKS)/selftest/$$bad.log | cut -c1-160; \
	done

# LIBERTY AGAINST THE NETLIST
# The tops' _min views are checked as their views are.
views-check-liberty:
	for level in $(HANDOFF_LEVELS); do \
	  name=$${level%%-*}; \
	  for kind in "" $$([ $$name = table_stage ] || echo _min); do \
	    libs="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER)/$$level/$${name}_$(corner)$$kind.lib)"; \
	    $(PYTHON) $(HANDOFF_SCRIPTS)/check_liberty.py --supply VDD,VSS $(HANDOFF_FOLDER)/$$level/$$name.v $$name $$libs || exit 1; \
	    tclsh $(HANDOFF_SCRIPTS)/check_corners.tcl $$libs || exit 1; \
	  done; \
	done

# A view with one port renamed must fail, and so must the views in the wrong corner order and
# the partition's view with VDD as a plain input.
views-check-liberty-selftest: handoff-selftest
	mkdir -p $(HANDOFF_CHECKS)/selftest
	sed '0,/pin("event_valid")/ s/pin("event_valid")/pin("event_valid_q")/' \
	  $(HANDOFF_FOLDER)/latency_monitor-base/latency_monitor_slow.lib >$(HANDOFF_CHECKS)/selftest/renamed_port.lib
	if $(PYTHON) $(HANDOFF_SCRIPTS)/check_liberty.py --supply VDD,VSS $(HANDOFF_FOLDER)/latency_monitor-base/latency_monitor.v \
	    latency_monitor $(HANDOFF_CHECKS)/selftest/renamed_port.lib >$(HANDOFF_CHECKS)/selftest/renamed_port.log; then \
	  echo "check_liberty passed a view with a renamed port"; exit 1; fi
	grep 'LIBERTY FAIL: .*event_valid only in the netlist' $(HANDOFF_CHECKS)/selftest/renamed_port.log | cut -c1-160
	sed '/pg_pin(VDD) {/,/}/ { s/pg_pin(VDD)/pin("VDD")/; s/voltage_name : VDD;/direction : input;/; /pg_type/d; }' \
	  $(HANDOFF_FOLDER)/table_stage/table_stage_slow.lib >$(HANDOFF_CHECKS)/selftest/plain_supply.lib
	! cmp -s $(HANDOFF_CHECKS)/selftest/plain_supply.lib $(HANDOFF_FOLDER)/table_stage/table_stage_slow.lib
	if $(PYTHON) $(HANDOFF_SCRIPTS)/check_liberty.py --supply VDD,VSS $(HANDOFF_FOLDER)/table_stage/table_stage.v \
	    table_stage $(HANDOFF_CHECKS)/selftest/plain_supply.lib >$(HANDOFF_CHECKS)/selftest/plain_supply.log; then \
	  echo "check_liberty passed a view with VDD as a plain input"; exit 1; fi
	grep 'LIBERTY FAIL: .*supply VDD is a plain input pin' $(HANDOFF_CHECKS)/selftest/plain_supply.log | cut -c1-160

# TIMING OF THE VIEWS
# The SDCs go out with the port budgets' reference register that the timer picked at SS, while
# signoff picks one at each corner. The choice moved the worst slack at TT and FF by up to 4 ps
# in release 1.1 and by 5.9 ps (base, FF setup) in release 1.2's first run, so 7 ps is allowed.
HANDOFF_SLACK_TOLERANCE ?= 0.007
# $(1) level, $(2) work folder, $(3) SDC folder, $(4) SPEF, $(5) further options
check_timing = $(PYTHON) $(HANDOFF_SCRIPTS)/check_timing.py --level $(1) --name $(call handoff_name,$(1)) \
  --netlist $(HANDOFF_FOLDER)/$(1)/$(call handoff_name,$(1)).v --spef $(4) \
  --sdc-func $(3)/$(call handoff_name,$(1)).sdc --sdc-shift $(3)/$(call handoff_name,$(1))_shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),--libs-$(corner) "$(call handoff_corner_libs,$(1),$(corner))") \
  --report $(call handoff_signoff,$(1))/report.json --tolerance $(HANDOFF_SLACK_TOLERANCE) --work $(2) \
  --jobs $(HANDOFF_THREADS) $(5)

views-check-timing: $(GATE_LIBS)
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call check_timing,$(level),$(HANDOFF_CHECKS)/timing_$(level),$(HANDOFF_FOLDER)/$(level),\
	  $(HANDOFF_FOLDER)/$(level)/$(call handoff_name,$(level)).spef,--out $(HANDOFF_CHECKS)/timing_$(level).csv) || status=1;) \
	exit $$status

# The partition's func SDC with a port that doesn't exist, its SPEF without one net, and base's
# port budgets moved to a register that signoff's constraints name but the netlist lacks, must
# each fail at SS.
views-check-timing-selftest: $(GATE_LIBS)
	mkdir -p $(HANDOFF_CHECKS)/selftest/sdc
	cp $(HANDOFF_FOLDER)/table_stage/table_stage*.sdc $(HANDOFF_CHECKS)/selftest/sdc/
	echo 'set_input_delay 100 -clock [get_clocks core_clk] [get_ports no_such_port]' >>$(HANDOFF_CHECKS)/selftest/sdc/table_stage.sdc
	awk '/^\*D_NET/ && !dropped { skip = 1; dropped = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(HANDOFF_FOLDER)/table_stage/table_stage.spef >$(HANDOFF_CHECKS)/selftest/missing_net.spef
	if $(call check_timing,table_stage,$(HANDOFF_CHECKS)/selftest/timing_sdc,$(HANDOFF_CHECKS)/selftest/sdc,\
	    $(HANDOFF_FOLDER)/table_stage/table_stage.spef,--runs func:SS --out $(HANDOFF_CHECKS)/selftest/timing_sdc.csv) \
	    >$(HANDOFF_CHECKS)/selftest/timing_sdc.log 2>&1; then \
	  echo "check_timing passed an SDC naming a missing port"; exit 1; fi
	grep -m1 'TIMING FAIL: .*no_such_port' $(HANDOFF_CHECKS)/selftest/timing_sdc.log | cut -c1-160
	if $(call check_timing,table_stage,$(HANDOFF_CHECKS)/selftest/timing_spef,$(HANDOFF_FOLDER)/table_stage,\
	    $(HANDOFF_CHECKS)/selftest/missing_net.spef,--runs func:SS --out $(HANDOFF_CHECKS)/selftest/timing_spef.csv) \
	    >$(HANDOFF_CHECKS)/selftest/timing_spef.log 2>&1; then \
	  echo "check_timing passed a SPEF without one net"; exit 1; fi
	grep -m1 'TIMING FAIL: .*unannotated drivers' $(HANDOFF_CHECKS)/selftest/timing_spef.log | cut -c1-160
	mkdir -p $(HANDOFF_CHECKS)/selftest/reference/timing/func/SS
	cp $(call handoff_signoff,latency_monitor-base)/report.json $(HANDOFF_CHECKS)/selftest/reference/
	sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_pins {no_such_register\/CLK}]/' \
	  $(call handoff_signoff,latency_monitor-base)/timing/func/SS/effective.sdc \
	  >$(HANDOFF_CHECKS)/selftest/reference/timing/func/SS/effective.sdc
	if $(call check_timing,latency_monitor-base,$(HANDOFF_CHECKS)/selftest/timing_reference,\
	    $(HANDOFF_FOLDER)/latency_monitor-base,$(HANDOFF_FOLDER)/latency_monitor-base/latency_monitor.spef,\
	    --runs func:SS --report $(HANDOFF_CHECKS)/selftest/reference/report.json \
	    --out $(HANDOFF_CHECKS)/selftest/timing_reference.csv) >$(HANDOFF_CHECKS)/selftest/timing_reference.log 2>&1; then \
	  echo "check_timing passed port budgets at a register that the netlist lacks"; exit 1; fi
	grep -m1 'TIMING FAIL: .*no_such_register' $(HANDOFF_CHECKS)/selftest/timing_reference.log | cut -c1-160

# PORT GROUPS OF THE TOPS' VIEWS
# A view may promise no more than HANDOFF_PORT_LIMIT ps beyond what the netlist gives, the
# margin that the integration notes ask for at the ports. The views carry the derates, and the
# optimism left on release 1.1's databases was at most 8.7 ps, the port nets' wire delay that the
# writer session does not see, so 12 ps is allowed. rst_n is asynchronous, bound to 500 ps by
# the SDC, and has no check in the view.
HANDOFF_PORT_LIMIT ?= 12
# $(1) revision, $(2) corner, $(3) view, $(4) work folder, $(5) table
check_ports = $(PYTHON) $(HANDOFF_SCRIPTS)/check_ports.py --level latency_monitor-$(1) --corner $(2) --top latency_monitor \
  --netlist $(HANDOFF_FOLDER)/latency_monitor-$(1)/latency_monitor.v --spef $(HANDOFF_FOLDER)/latency_monitor-$(1)/latency_monitor.spef \
  --sdc $(HANDOFF_FOLDER)/latency_monitor-$(1)/latency_monitor.sdc --libs "$(call handoff_corner_libs,latency_monitor,$(2))" \
  --view $(3) --view-min $(patsubst %.lib,%_min.lib,$(3)) --work $(4) --out $(5) --limit $(HANDOFF_PORT_LIMIT) \
  --asynchronous rst_n

views-check-ports: $(GATE_LIBS)
	mkdir -p $(HANDOFF_CHECKS)
	rm -rf $(foreach revision,$(REVISIONS),$(HANDOFF_CHECKS)/ports_$(revision))
	status=0; \
	$(foreach revision,$(REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call check_ports,$(revision),$(corner),$(HANDOFF_FOLDER)/latency_monitor-$(revision)/latency_monitor_$(corner).lib,\
	    $(HANDOFF_CHECKS)/ports_$(revision),$(HANDOFF_CHECKS)/ports_$(revision)_$(corner).csv) || status=1;)) \
	exit $$status

# The fast view set against the slow netlist must fail, and so must the slow view merged without
# the derates. The netlist side of views-check-ports is reused when present.
views-check-ports-selftest: $(GATE_LIBS)
	rm -rf $(HANDOFF_CHECKS)/selftest/ports
	mkdir -p $(HANDOFF_CHECKS)/selftest/ports
	[ ! -f $(HANDOFF_CHECKS)/ports_base/netlist_slow.tsv ] || cp $(HANDOFF_CHECKS)/ports_base/netlist_slow.* $(HANDOFF_CHECKS)/selftest/ports/
	if $(call check_ports,base,slow,$(HANDOFF_FOLDER)/latency_monitor-base/latency_monitor_fast.lib,\
	    $(HANDOFF_CHECKS)/selftest/ports,$(HANDOFF_CHECKS)/selftest/ports.csv) >$(HANDOFF_CHECKS)/selftest/ports.log 2>&1; then \
	  echo "check_ports passed the fast view against the slow netlist"; exit 1; fi
	grep -m2 'PORTS FAIL: .*optimistic' $(HANDOFF_CHECKS)/selftest/ports.log | cut -c1-160
	$(PYTHON) $(PROJECT_ROOT)/flow/common/merge_views.py \
	  $(foreach pass,delay setup,--$(pass) $(HANDOFF_FOLDER)/logs/latency_monitor-base/latency_monitor_slow_setup.lib) \
	  --hold $(HANDOFF_FOLDER)/logs/latency_monitor-base/latency_monitor_slow_hold.lib --max-transition $(VIEW_DATA_SLEW) \
	  --asynchronous rst_n --out $(HANDOFF_CHECKS)/selftest/underated.lib
	sed '0,/^library *(\([^)]*\))/ s//library (\1_min)/' $(HANDOFF_CHECKS)/selftest/underated.lib >$(HANDOFF_CHECKS)/selftest/underated_min.lib
	if $(call check_ports,base,slow,$(HANDOFF_CHECKS)/selftest/underated.lib,\
	    $(HANDOFF_CHECKS)/selftest/ports,$(HANDOFF_CHECKS)/selftest/underated.csv) >$(HANDOFF_CHECKS)/selftest/underated.log 2>&1; then \
	  echo "check_ports passed the view without derates"; exit 1; fi
	grep -m2 'PORTS FAIL: .*optimistic' $(HANDOFF_CHECKS)/selftest/underated.log | cut -c1-160

# PIN ORDER
# The committed tables must equal those of the signed-off DEFs. The tables of DEFs from another
# flow are compared without their first line, which names the DEF.
HANDOFF_PIN_ORDER_DIFF ?= diff
pin_order = $(PYTHON) $(PROJECT_ROOT)/scripts/pin_order.py --def $(TOP_WORK)/results/asap7/latency_monitor/$(1)/6_final.def --out $(2)

pin-order-tables:
	cd $(PROJECT_ROOT) && $(foreach revision,$(REVISIONS),$(call pin_order,$(revision),runs/pin_order_$(revision).csv) &&) true

pin-order:
	mkdir -p $(HANDOFF_CHECKS)
	cd $(PROJECT_ROOT) && $(foreach revision,$(REVISIONS),$(call pin_order,$(revision),$(HANDOFF_CHECKS)/pin_order_$(revision).csv) &&) true
	$(PYTHON) $(PROJECT_ROOT)/scripts/pin_order.py --compare $(HANDOFF_CHECKS)/pin_order_base.csv $(HANDOFF_CHECKS)/pin_order_north.csv
	for revision in $(REVISIONS); do \
	  $(HANDOFF_PIN_ORDER_DIFF) $(PROJECT_ROOT)/runs/pin_order_$$revision.csv $(HANDOFF_CHECKS)/pin_order_$$revision.csv \
	    || { echo "runs/pin_order_$$revision.csv differs from the DEF (make pin-order-tables)"; exit 1; }; \
	done

# Two north pins swapped, and a south pin moved by one track, must each fail.
pin-order-selftest:
	mkdir -p $(HANDOFF_CHECKS)/selftest
	$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  north = [i for i, line in enumerate(lines) if ",north," in line][:2]; \
	  a, b = (lines[i].split(",", 1) for i in north); lines[north[0]], lines[north[1]] = b[0] + "," + a[1], a[0] + "," + b[1]; \
	  open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(PROJECT_ROOT)/runs/pin_order_north.csv $(HANDOFF_CHECKS)/selftest/pin_order_swapped.csv
	$(PYTHON) -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  i = next(i for i, line in enumerate(lines) if ",south," in line); fields = lines[i].split(","); \
	  fields[3] = f"{float(fields[3]) + 0.048:.3f}"; lines[i] = ",".join(fields); \
	  open(sys.argv[2], "w").write("\n".join(lines) + "\n")' \
	  $(PROJECT_ROOT)/runs/pin_order_north.csv $(HANDOFF_CHECKS)/selftest/pin_order_moved.csv
	for bad in swapped moved; do \
	  if $(PYTHON) $(PROJECT_ROOT)/scripts/pin_order.py --compare $(PROJECT_ROOT)/runs/pin_order_base.csv \
	      $(HANDOFF_CHECKS)/selftest/pin_order_$$bad.csv >$(HANDOFF_CHECKS)/selftest/pin_order_$$bad.log; then \
	    echo "pin_order passed the table with pins $$bad"; exit 1; fi; \
	  grep -m2 'PIN ORDER FAIL' $(HANDOFF_CHECKS)/selftest/pin_order_$$bad.log; \
	done
