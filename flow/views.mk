# Fluke-RX hand-off views from the final database, each read back by the tool that consumes it
# Included by the Makefile after flow/late.mk, whose GDS_HASH and stamps it builds on.

VIEWS_OPENROAD := openroad -exit -no_init -threads 4
VIEWS_STA := sta -no_init -exit -threads 4
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work

VIEWS_HASH := $(call hash,flow/views.tcl flow/views_spef.py flow/views_corner.tcl flow/signoff_timing.tcl \
  scripts/read_back.tcl scripts/read_back_sta.tcl scripts/read_back_gds.py)-$(GDS_HASH)
VIEWS_STAMP := $(STAMPS)/views-$(shell echo '$(VIEWS_HASH)' | sha256sum | cut -c1-16)

.PHONY: views
views: $(VIEWS_STAMP)

# One step with its log in the work folder; the log's end is shown when it fails
views_step = BUILD_DIR=$(BUILD) VIEWS=$(VIEWS) $(2) > $(VIEWS_WORK)/$(1).log 2>&1 \
  || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }

$(VIEWS_STAMP): | $(GDS_STAMP) $(STAMPS)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
# Netlists, abstract, SDC and GDS
	$(call views_step,views,$(VIEWS_OPENROAD) flow/views.tcl)
# Parasitics for the netlist without physical cells, at sign-off's extraction
# corners: the nominal rules' capacitance times 1.12 slow and 0.88 fast, as in
# flow/signoff_timing.tcl
	for step in slow:1.12 typ:1 fast:0.88; do \
	  IFS=: read corner scale <<< "$$step"; \
	  $(call views_step,spef_$$corner,$(PYTHON_EXE) flow/views_spef.py $(VIEWS_WORK)/fluke_rx_extracted.spef \
	    $(VIEWS)/fluke_rx_$$corner.spef $$scale); \
	done
# Timing models, one corner a session
	for corner in slow typ fast; do \
	  $(call views_step,model_$$corner,CORNER=$$corner $(VIEWS_OPENROAD) flow/views_corner.tcl); \
	done
# Read-back
	for netlist in fluke_rx fluke_rx_physical; do \
	  $(call views_step,read_back_$$netlist,NETLIST=$$netlist.v $(VIEWS_OPENROAD) scripts/read_back.tcl); \
	done
	for step in func:slow func:typ func:fast shift:slow shift:typ shift:fast; do \
	  IFS=: read mode corner <<< "$$step"; \
	  $(call views_step,read_back_$${mode}_$$corner,MODE=$$mode CORNER=$$corner $(VIEWS_STA) scripts/read_back_sta.tcl); \
	done
	$(call views_step,read_back_gds,$(PYTHON_EXE) scripts/read_back_gds.py $(VIEWS))
	grep -h "^PASS" $(VIEWS_WORK)/read_back_*.log
	touch $@
