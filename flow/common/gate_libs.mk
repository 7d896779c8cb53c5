ifndef GATE_KIT_FOLDER
# CLOCK GATE VIEWS
# The kit's ICG cells pass the clock only "when (ENA) + (!ENA * SE)", and OpenSTA then passes no
# edge where scan_en is held at 1, so every register behind a gate goes untimed in shift mode.
# Our own timing sessions read copies of the sequential libraries without that condition.
GATE_KIT_FOLDER := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GATE_LIB_FOLDER ?= $(PROJECT_ROOT)/build/libs
gate_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(GATE_LIB_FOLDER)/$(notdir $(lib)),$(lib)))
GATE_LIBS := $(addprefix $(GATE_LIB_FOLDER)/,$(notdir $(wildcard $(GATE_KIT_FOLDER)/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)))

$(GATE_LIB_FOLDER)/%.lib: $(GATE_KIT_FOLDER)/%.lib
	mkdir -p $(@D)
	part=$@.$$$$; sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< >$$part; \
	[ $$(( $$(wc -l <$<) - $$(wc -l <$$part) )) -gt 0 ] || { echo "no clock gate condition in $<"; rm -f $$part; exit 1; }; \
	mv $$part $@
endif
