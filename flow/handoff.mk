# HAND-OFF VIEWS
# One folder a level and revision, written from the routed database of the flow.
HANDOFF_FOLDER ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_SCRIPTS := $(PROJECT_ROOT)/flow/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_STAGE_RESULTS ?= $(TABLE_STAGE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_STAGE_VIEWS ?= $(TABLE_STAGE_VIEWS)

# Standard cells and the macro of one corner. The fast and slow lists come from the flow, the
# typical one adds the macro's only view.
handoff_libs = $(if $(filter typical,$(1)),$(TOP_TYPICAL_LIBS),$(call TOP_VIEW_LIBS,$(if $(filter slow,$(1)),SLOW,FAST)))

.PHONY: handoff-table_stage handoff-latency_monitor views handoff-selftest

handoff-table_stage: HANDOFF_NAME := table_stage
handoff-table_stage: HANDOFF_RESULTS = $(HANDOFF_STAGE_RESULTS)
handoff-table_stage: HANDOFF_OUT = $(HANDOFF_FOLDER)/table_stage
handoff-table_stage: HANDOFF_BLOCK_LEFS :=
handoff-table_stage: HANDOFF_BLOCK_LIB :=

handoff-latency_monitor: HANDOFF_NAME := latency_monitor
handoff-latency_monitor: HANDOFF_RESULTS = $(HANDOFF_TOP_RESULTS)
handoff-latency_monitor: HANDOFF_OUT = $(HANDOFF_FOLDER)/latency_monitor-$(REVISION)
handoff-latency_monitor: HANDOFF_BLOCK_LEFS = $(HANDOFF_STAGE_VIEWS)/table_stage.lef
handoff-latency_monitor: HANDOFF_BLOCK_LIB = $(HANDOFF_STAGE_VIEWS)/table_stage_CORNER.lib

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
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) pins.csv sources.sha1

handoff-table_stage handoff-latency_monitor:
	$(call need_files,$(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds spef) $(HANDOFF_SDCS) \
	  $(HANDOFF_BLOCK_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_BLOCK_LIB))))
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)

# LAYOUT
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_OUT)/$(HANDOFF_NAME).gds
	$(call handoff_run,layout,layout,HANDOFF_BLOCK_LEFS="$(HANDOFF_BLOCK_LEFS)")
	[ -s $(HANDOFF_OUT)/$(HANDOFF_NAME).v ] && ! grep -E '^\s*(TAPCELL|FILLER|DECAP)\S*_ASAP7' $(HANDOFF_OUT)/$(HANDOFF_NAME).v

# PARASITICS
# The kit's extraction rules hold one RC corner, so the flow's SPEF serves every timing corner.
	cp $(HANDOFF_RESULTS)/6_final.spef $(HANDOFF_OUT)/$(HANDOFF_NAME).spef

# CONSTRAINTS
	for sdc in $(HANDOFF_SDCS); do \
	  $(call handoff_run,constraints,$$(basename $$sdc .sdc),HANDOFF_SDC=$$sdc \
	    HANDOFF_LIBS="$(call handoff_libs,slow) $(subst CORNER,slow,$(HANDOFF_BLOCK_LIB))") || exit 1; \
	done

# TIMING VIEWS
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,timing_model,$(corner),HANDOFF_CORNER=$(corner) \
	  HANDOFF_SDC=$(firstword $(HANDOFF_SDCS)) \
	  HANDOFF_LIBS="$(call handoff_libs,$(corner)) $(subst CORNER,$(corner),$(HANDOFF_BLOCK_LIB))") || exit 1;)
	tclsh $(HANDOFF_SCRIPTS)/check_corners.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(HANDOFF_NAME)_$(corner).lib)

# MANIFEST
	cd $(HANDOFF_OUT) && sha1sum $(addprefix $(HANDOFF_RESULTS)/6_final.,odb gds spef) $(HANDOFF_SDCS) \
	  $(HANDOFF_BLOCK_LEFS) $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_BLOCK_LIB))) >sources.sha1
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

# The partition that goes out must be the one that both tops were built and timed with.
	for view in table_stage.lef $(foreach corner,$(HANDOFF_CORNERS),table_stage_$(corner).lib); do \
	  cmp $(HANDOFF_FOLDER)/table_stage/$$view $(HANDOFF_STAGE_VIEWS)/$$view || exit 1; \
	done

# The corner check must fail on the partition's views given fast to slow.
handoff-selftest:
	$(call need_files,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FOLDER)/table_stage/table_stage_$(corner).lib))
	if tclsh $(HANDOFF_SCRIPTS)/check_corners.tcl $(foreach corner,fast typical slow,$(HANDOFF_FOLDER)/table_stage/table_stage_$(corner).lib) \
	    >$(HANDOFF_FOLDER)/selftest.log; then \
	  echo "check_corners passed views in the wrong order"; exit 1; \
	fi
	grep 'CORNERS FAIL' $(HANDOFF_FOLDER)/selftest.log
