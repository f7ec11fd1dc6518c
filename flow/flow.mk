# ---------------------------------------------------------------------------
# flow.mk : layout flow from RTL to the placed design
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------- kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS     := LVT RVT SLVT
LEF_TAGS     := L R SL

SLOW_LIBS       := $(foreach vt,$(FLAVOURS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                     $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                     $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_SLOW_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x21.lib
TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS       := $(foreach tag,$(LEF_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS      := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef

# Fractional drives crowd the rows, DFFHQx4 has no scan twin, and no register may have an
# asynchronous set or clear, since no scan flop has one.
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* ICGx*DC*
SYNTH_DONT_USE  := $(DONT_USE_CELLS) SDF* DLL*
CLOCK_GATE_CELL := ICGx2_ASAP7_75t_SL

# ---------------------------------------------------------------- design
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
endif
UNITS     := imu_ingress roll_estimator coordinate_generator tile_prefetcher tile_cache \
             bilinear_lane output_packer register_ring config_registers pass_controller
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
FLOW_DIR  := $(BUILD)/flow
NETLIST   := $(FLOW_DIR)/synth/$(DESIGN).v

export DESIGN THREADS PLATFORM_DIR SLOW_LIBS MACRO_SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export DONT_USE_CELLS SYNTH_DONT_USE CLOCK_GATE_CELL RTL_FILES UNITS FUNC_SDC FLOW_DIR NETLIST

# ---------------------------------------------------------------- content stamps
# A stage runs again only when the content of its inputs changes. Each stamp holds a hash of its
# scripts, its settings and the stamp of the stage before, and is rewritten only when that differs.
define stamp
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# run(stage, script, environment): one layout stage, its log kept
define run
	@echo "$(1)"
	@$(3) $(PNR) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
endef

.PHONY: FORCE
FORCE:

FLOW_SCRIPTS := flow/setup.tcl flow/config.tcl

$(FLOW_DIR)/synth.sha256: FORCE
	$(call stamp,synth,tools/synth.tcl $(RTL_FILES) $(FUNC_SDC),$(SLOW_LIBS) $(MACRO_SLOW_LIBS) $(SYNTH_DONT_USE) $(CLOCK_GATE_CELL) $(UNITS) $(THREADS))

# stage(name, script, output, previous stage, its output)
define stage
$(FLOW_DIR)/$(1).sha256: $(FLOW_DIR)/$(4).sha256 FORCE
	$$(call stamp,$(1),$(2) $(FLOW_DIR)/$(4).sha256 $(FLOW_SCRIPTS) $(FUNC_SDC),$(DONT_USE_CELLS) $(THREADS))
$(3): $(FLOW_DIR)/$(1).sha256 | $(5)
	$$(call run,$(1),$(2))
endef

$(eval $(call stage,2_floorplan,flow/floorplan.tcl,$(FLOW_DIR)/2_floorplan.odb,synth,$(NETLIST)))
$(eval $(call stage,3_pdn,flow/pdn.tcl,$(FLOW_DIR)/3_pdn.odb,2_floorplan,$(FLOW_DIR)/2_floorplan.odb))
$(eval $(call stage,4_scan,flow/scan_swap.tcl,$(FLOW_DIR)/4_scan.odb,3_pdn,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call stage,5_global_place,flow/global_place.tcl,$(FLOW_DIR)/5_global_place.odb,4_scan,$(FLOW_DIR)/4_scan.odb))
$(eval $(call stage,6_scan_stitch,flow/scan_stitch.tcl,$(FLOW_DIR)/6_scan_stitch.odb,5_global_place,$(FLOW_DIR)/5_global_place.odb))
$(eval $(call stage,7_place,flow/place.tcl,$(FLOW_DIR)/7_place.odb,6_scan_stitch,$(FLOW_DIR)/6_scan_stitch.odb))
$(eval $(call stage,7_netlist,flow/netlist.tcl,$(FLOW_DIR)/7_place_equiv.v,7_place,$(FLOW_DIR)/7_place.odb))

# ---------------------------------------------------------------- reports and picture
PICTURE_PNG := $(FLOW_DIR)/reports/7_place.png

$(FLOW_DIR)/reports/7_place_summary.txt: $(FLOW_DIR)/7_place.odb flow/report.tcl
	$(call run,report,flow/report.tcl)

$(PICTURE_PNG): $(FLOW_DIR)/7_place.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/7_place.def PICTURE_PNG=$@ PICTURE_WIDTH=700 \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

# ---------------------------------------------------------------- targets
.PHONY: synth floorplan place flow-checks flow-ci
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/reports/7_place_summary.txt $(PICTURE_PNG)
	@cat $(FLOW_DIR)/reports/7_place_summary.txt

flow-checks: $(FLOW_DIR)/7_place.odb
	$(call run,checks_func,flow/checks.tcl)
	@tail -1 $(FLOW_DIR)/logs/checks_func.log
	$(call run,checks_shift,flow/checks.tcl,MODE_SDC=$(SHIFT_SDC))
	@tail -1 $(FLOW_DIR)/logs/checks_shift.log

flow-ci: place flow-checks check-floorplan check-floorplan-fault eqcheck early
