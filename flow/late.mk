# Fluke-RX stages after placement: scan chains, clock tree, routing, final views
# Included by the Makefile, whose hash, stamps and PLACE_HASH it builds on.

# These tools run on twelve threads, pinned so that runs repeat
LATE_OPENROAD := openroad -exit -no_init -threads 12
KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# Inputs by stage
SCAN_STITCH_HASH := $(call hash,flow/scan_stitch.tcl flow/scan_chains.tcl)-$(PLACE_HASH)
CTS_HASH := $(call hash,flow/cts.tcl flow/report_clocks.tcl flow/macro_pins.tcl flow/signoff_timing.tcl constraints/fluke_rx_shift.sdc)-$(SCAN_STITCH_HASH)
HOLD_HASH := $(call hash,flow/hold.tcl)-$(CTS_HASH)
ROUTE_HASH := $(call hash,flow/route.tcl)-$(HOLD_HASH)
ECO_HASH := $(call hash,flow/eco.tcl flow/long_nets.tcl flow/antenna_margin.tcl flow/clock_trim.tcl flow/extract.tcl flow/late.mk)-$(ROUTE_HASH)
FINISH_HASH := $(call hash,flow/finish.tcl)-$(ECO_HASH)
GDS_HASH := $(call hash,flow/seal_fill.py flow/fill.py)-$(FINISH_HASH)

SCAN_STITCH_STAMP := $(STAMPS)/scan_stitch-$(shell echo '$(SCAN_STITCH_HASH)' | sha256sum | cut -c1-16)
CTS_STAMP := $(STAMPS)/cts-$(shell echo '$(CTS_HASH)' | sha256sum | cut -c1-16)
HOLD_STAMP := $(STAMPS)/hold-$(shell echo '$(HOLD_HASH)' | sha256sum | cut -c1-16)
ROUTE_STAMP := $(STAMPS)/route-$(shell echo '$(ROUTE_HASH)' | sha256sum | cut -c1-16)
ECO_STAMP := $(STAMPS)/eco-$(shell echo '$(ECO_HASH)' | sha256sum | cut -c1-16)
FINISH_STAMP := $(STAMPS)/finish-$(shell echo '$(FINISH_HASH)' | sha256sum | cut -c1-16)
GDS_STAMP := $(STAMPS)/gds-$(shell echo '$(GDS_HASH)' | sha256sum | cut -c1-16)

.PHONY: scan_stitch cts hold route eco finish gds drc route_picture
scan_stitch: $(SCAN_STITCH_STAMP)
cts: $(CTS_STAMP)
hold: $(HOLD_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
finish: $(FINISH_STAMP)
gds: $(GDS_STAMP)

# Each stage reads the database of the one before. A clock report in both modes
# and at both corners follows the tree and the final database.
define late_stage
$(2): | $(3) $(STAMPS)
	BUILD_DIR=$(BUILD) $(LATE_OPENROAD) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
	$(foreach mode,$(4),$(foreach corner,slow fast,STAGE=$(if $(filter finish,$(1)),final,$(1)) MODE=$(mode) CORNER=$(corner) BUILD_DIR=$(BUILD) \
	  $(LATE_OPENROAD) flow/report_clocks.tcl > $(BUILD)/$(1)_clocks_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)_clocks_$(mode)_$(corner).log; exit 1; };))
	touch $$@
endef
$(eval $(call late_stage,scan_stitch,$(SCAN_STITCH_STAMP),$(PLACE_STAMP),))
$(eval $(call late_stage,cts,$(CTS_STAMP),$(SCAN_STITCH_STAMP),func shift))

# Delay behind the input pads and hold repair, one mode and corner a session,
# each from the database of the session before
$(HOLD_STAMP): | $(CTS_STAMP) $(STAMPS)
	@from=cts; \
	for step in func:slow:hold_1 func:fast:hold_2 shift:slow:hold_3 shift:fast:hold; do \
	  IFS=: read mode corner to <<< "$$step"; \
	  MODE=$$mode CORNER=$$corner FROM=$$from TO=$$to BUILD_DIR=$(BUILD) $(LATE_OPENROAD) flow/hold.tcl \
	    > $(BUILD)/hold_$${mode}_$$corner.log 2>&1 || { tail -20 $(BUILD)/hold_$${mode}_$$corner.log; exit 1; }; \
	  from=$$to; \
	done
	touch $@
$(eval $(call late_stage,route,$(ROUTE_STAMP),$(HOLD_STAMP),))

# Repairs on extracted parasitics of the routed layout, one mode and corner a
# session, each extracting the database of the session before. Setup in func
# at the slow corner takes up to five rounds: a round's new and resized cells
# get new wires, which only the next round's extraction sees. The long wires
# are buffered before detailed routing (route.tcl), so a round after the
# second changes nothing once the extracted layout meets (eco.tcl, ROUND). The
# clock rounds then trim the skew in each mode at the slow corner
# (clock_trim.tcl), a further func round mends any setup that they cost, and
# the hold rounds follow, since a trimmed branch moves hold at its registers.
$(ECO_STAMP): | $(ROUTE_STAMP) $(STAMPS)
	@from=route; \
	for step in func:slow:eco_1 func:slow:eco_2 func:slow:eco_3:further func:slow:eco_4:further func:slow:eco_5:further \
	    shift:slow:eco_6:clock func:slow:eco_7:clock func:slow:eco_8:further \
	    func:fast:eco_9 shift:slow:eco_10 shift:fast:eco; do \
	  IFS=: read mode corner to round <<< "$$step"; \
	  FROM=$$from SPEF=$(BUILD)/$${to}_in.spef BUILD_DIR=$(BUILD) $(LATE_OPENROAD) flow/extract.tcl \
	    > $(BUILD)/extract_$$to.log 2>&1 || { tail -20 $(BUILD)/extract_$$to.log; exit 1; }; \
	  ROUND=$$round MODE=$$mode CORNER=$$corner FROM=$$from TO=$$to BUILD_DIR=$(BUILD) $(LATE_OPENROAD) flow/eco.tcl \
	    > $(BUILD)/eco_$$to.log 2>&1 || { tail -20 $(BUILD)/eco_$$to.log; exit 1; }; \
	  from=$$to; \
	done
	touch $@
$(eval $(call late_stage,finish,$(FINISH_STAMP),$(ECO_STAMP),func shift))

# Seal ring and fill on the streamed layout
$(GDS_STAMP): | $(FINISH_STAMP)
	$(PYTHON_EXE) flow/seal_fill.py $(BUILD)/fluke_rx.def $(BUILD)/fluke_rx_unfilled.gds \
	  $(BUILD)/fluke_rx_sealed.gds $(BUILD)/fluke_rx.gds > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	touch $@

# The kit's DRC with density, main rules only, as a release of this size runs it
drc: $(GDS_STAMP)
	rm -rf $(BUILD)/drc
	$(PYTHON_EXE) $(KIT_DRC) --path=$(BUILD)/fluke_rx.gds --topcell=fluke_rx --run_dir=$(BUILD)/drc \
	  --mp=6 --density_thr=6 --disable_extra_rules > $(BUILD)/drc.log 2>&1 || (tail -20 $(BUILD)/drc.log; exit 1)

# Picture of the routed design
route_picture: $(FINISH_STAMP)
	$(PYTHON_EXE) flow/snapshot.py $(BUILD)/fluke_rx.def $(BUILD)/route.png
