# Fluke-RX build
# Each stage's stamp is named by a hash of the content of its inputs and of the
# stage before it, so a stage reruns when any of them changes, whatever the dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
NUM_CORES := 8

OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
        WORK_HOME=$(PROJECT)/build/flow NUM_CORES=$(NUM_CORES)

# Trial sizes go to their own folders, with a copy of the top that sets
# NUM_CHANNELS on the core
ifneq ($(NUM_CHANNELS),)
VARIANT := n$(NUM_CHANNELS)
BUILD := $(PROJECT)/build/fluke_rx_$(VARIANT)
TRIAL_TOP := $(BUILD)/fluke_rx.v
ORFS += VERILOG_FILES="$(filter-out $(PROJECT)/rtl/fluke_rx.v,$(sort $(wildcard $(PROJECT)/rtl/*.v))) $(TRIAL_TOP)"
else
VARIANT := base
BUILD := $(PROJECT)/build/fluke_rx
endif
STAMPS := $(BUILD)/stamps
ORFS_RESULTS := $(PROJECT)/build/flow/results/ihp-sg13g2/fluke_rx/$(VARIANT)
ORFS_REPORTS := $(PROJECT)/build/flow/reports/ihp-sg13g2/fluke_rx/$(VARIANT)

hash = $(shell cat $(sort $(1)) | sha256sum | cut -c1-16)

# Inputs by stage
COMMON := flow/setup.tcl flow/settings.tcl flow/wire_rc.tcl constraints/fluke_rx_func.sdc constraints/fluke_rx_common.sdc
SYNTH_HASH := $(call hash,$(wildcard rtl/*.v) flow/config.mk flow/synth_keep.tcl) $(NUM_CHANNELS)
FLOORPLAN_HASH := $(call hash,flow/floorplan.tcl $(COMMON))-$(SYNTH_HASH)
PADS_HASH := $(call hash,flow/pads.tcl)-$(FLOORPLAN_HASH)
MACROS_HASH := $(call hash,flow/macros.tcl)-$(PADS_HASH)
SCAN_HASH := $(call hash,flow/scan.tcl)-$(MACROS_HASH)
PDN_HASH := $(call hash,flow/pdn.tcl)-$(SCAN_HASH)
PLACE_HASH := $(call hash,flow/place.tcl flow/regions.tcl flow/report_place.tcl)-$(PDN_HASH)

SYNTH_STAMP := $(STAMPS)/synth-$(shell echo '$(SYNTH_HASH)' | sha256sum | cut -c1-16)
FLOORPLAN_STAMP := $(STAMPS)/floorplan-$(shell echo '$(FLOORPLAN_HASH)' | sha256sum | cut -c1-16)
PADS_STAMP := $(STAMPS)/pads-$(shell echo '$(PADS_HASH)' | sha256sum | cut -c1-16)
MACROS_STAMP := $(STAMPS)/macros-$(shell echo '$(MACROS_HASH)' | sha256sum | cut -c1-16)
SCAN_STAMP := $(STAMPS)/scan-$(shell echo '$(SCAN_HASH)' | sha256sum | cut -c1-16)
PDN_STAMP := $(STAMPS)/pdn-$(shell echo '$(PDN_HASH)' | sha256sum | cut -c1-16)
PLACE_STAMP := $(STAMPS)/place-$(shell echo '$(PLACE_HASH)' | sha256sum | cut -c1-16)

.PHONY: all flow synth floorplan pads macros scan pdn place check picture clean test ci signoff
all: flow
flow: place check

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
pads: $(PADS_STAMP)
macros: $(MACROS_STAMP)
scan: $(SCAN_STAMP)
pdn: $(PDN_STAMP)
place: $(PLACE_STAMP)

$(BUILD) $(STAMPS):
	mkdir -p $@

# Synthesis
$(SYNTH_STAMP): | $(STAMPS)
	rm -rf $(PROJECT)/build/flow/{results,logs,reports,objects}/ihp-sg13g2/fluke_rx/$(VARIANT)
	$(if $(TRIAL_TOP),sed 's/fluke_rx_core u_core/fluke_rx_core #(.NUM_CHANNELS($(NUM_CHANNELS))) u_core/' rtl/fluke_rx.v > $(TRIAL_TOP))
	$(ORFS) FLOW_VARIANT=$(VARIANT) $(ORFS_RESULTS)/1_2_yosys.v > $(BUILD)/synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	awk -f flow/cell_count.awk $(ORFS_REPORTS)/synth_stat.txt | tee $(BUILD)/synth_cells.rpt
	touch $@

# Physical stages, each from the database of the one before
define stage
$(2): | $(3) $(STAMPS)
	BUILD_DIR=$(BUILD) $(OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
	touch $$@
endef
$(eval $(call stage,floorplan,$(FLOORPLAN_STAMP),$(SYNTH_STAMP)))
$(eval $(call stage,pads,$(PADS_STAMP),$(FLOORPLAN_STAMP)))
$(eval $(call stage,macros,$(MACROS_STAMP),$(PADS_STAMP)))
$(eval $(call stage,scan,$(SCAN_STAMP),$(MACROS_STAMP)))
$(eval $(call stage,pdn,$(PDN_STAMP),$(SCAN_STAMP)))
$(eval $(call stage,place,$(PLACE_STAMP),$(PDN_STAMP)))

# Picture of the placed design
picture: $(PLACE_STAMP)
	BUILD_DIR=$(BUILD) openroad -exit -no_init flow/write_def.tcl > $(BUILD)/picture.log 2>&1
	$(PYTHON_EXE) flow/snapshot.py $(BUILD)/place.def $(BUILD)/place.png

# Floorplan and scan targets on the placed design
check: $(PLACE_STAMP)
	BUILD_DIR=$(BUILD) openroad -exit -no_init scripts/check_floorplan.tcl

# Unit benches against the models, outside CI
test:
	tests/front/run.sh
	python3 tests/acq/run.py
	tests/demod/run.sh
	python3 tests/back/run.py

# Every landing: bench, coverage and mutants, the flow through placement, the early checks
ci:
	tests/ci.sh

# Every result from this checkout to GDS, then the sign-off command and our own checks
signoff: gds views
	tests/signoff.sh

clean:
	rm -rf $(PROJECT)/build/fluke_rx $(PROJECT)/build/fluke_rx_n* $(PROJECT)/build/flow

# Stages after placement
include flow/late.mk
include flow/views.mk
