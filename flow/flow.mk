# ---------------------------------------------------------------------------
# flow.mk : layout flow from RTL to the routed design and its GDS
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
FAST_LIBS       := $(subst _SS_,_FF_,$(SLOW_LIBS))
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
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
UNITS     := imu_ingress roll_estimator coordinate_generator tile_prefetcher tile_cache \
             bilinear_lane output_packer register_ring config_registers pass_controller
# A speed grade has the constraints of its own clock, in a folder of its name
SDC_DIR   := constraints$(if $(GRADE_DIR),/$(DESIGN))
FUNC_SDC  := $(SDC_DIR)/func.sdc
SHIFT_SDC := $(SDC_DIR)/shift.sdc
FLOW_DIR  := $(BUILD)/flow
NETLIST   := $(FLOW_DIR)/synth/$(DESIGN).v

# A derivative names the block's instances under the prefix of its settings, and its fault cases
# carry the level's suffix (clock_late_macro_l4.sed).
HIERARCHY_PREFIX := $(subst ",,$(shell sed -n 's/^set hierarchy_prefix *//p' $(FLOW_CONFIG)))
CASE_LEVEL       := $(patsubst islander_eis%,%,$(DESIGN))

export DESIGN THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_SLOW_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export DONT_USE_CELLS SYNTH_DONT_USE CLOCK_GATE_CELL RTL_FILES UNITS FUNC_SDC SHIFT_SDC FLOW_DIR NETLIST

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

# The abstract whose pins the floorplan keeps, where the level's settings name one, counts as a
# script of every stage.
PIN_REFERENCE := $(subst ",,$(shell sed -n 's/^set pin_reference *//p' $(FLOW_CONFIG)))
FLOW_SCRIPTS  := flow/setup.tcl $(FLOW_CONFIG) $(PIN_REFERENCE)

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
$(eval $(call stage,6_spares,flow/spares.tcl,$(FLOW_DIR)/6_spares.odb,6_scan_stitch,$(FLOW_DIR)/6_scan_stitch.odb))
$(eval $(call stage,7_place,flow/place.tcl,$(FLOW_DIR)/7_place.odb,6_spares,$(FLOW_DIR)/6_spares.odb))
$(eval $(call stage,7_netlist,flow/netlist.tcl,$(FLOW_DIR)/7_place_equiv.v,7_place,$(FLOW_DIR)/7_place.odb))

# ---------------------------------------------------------------- clock tree, routing and repair
# Stages behind the tree also read the shift constraints, the mode and corner set-up and the
# layout tool's hooks.
TREE_INPUTS := flow/modes.tcl flow/scan_order.tcl constraints/repair.sdc $(SHIFT_SDC) $(sort $(wildcard $(FLOW_HOOKS)/*.tcl))

define tree_stage
$(FLOW_DIR)/$(1).sha256: $(FLOW_DIR)/$(4).sha256 FORCE
	$$(call stamp,$(1),$(2) $(TREE_INPUTS) $(FLOW_DIR)/$(4).sha256 $(FLOW_SCRIPTS) $(FUNC_SDC),$(DONT_USE_CELLS) $(THREADS))
$(3): $(FLOW_DIR)/$(1).sha256 | $(5)
	$$(call run,$(1),$(2))
endef

$(eval $(call tree_stage,8_cts,flow/cts.tcl,$(FLOW_DIR)/8_cts.odb,7_place,$(FLOW_DIR)/7_place.odb))
$(eval $(call tree_stage,9_global_route,flow/global_route.tcl,$(FLOW_DIR)/9_global_route.odb,8_cts,$(FLOW_DIR)/8_cts.odb))
$(eval $(call tree_stage,10_route,flow/route.tcl,$(FLOW_DIR)/10_route.odb,9_global_route,$(FLOW_DIR)/9_global_route.odb))
$(eval $(call tree_stage,11_eco,flow/eco.tcl,$(FLOW_DIR)/11_eco.odb,10_route,$(FLOW_DIR)/10_route.odb))

FINAL_STAGE := 11_eco
FINAL_DEF   := $(FLOW_DIR)/$(FINAL_STAGE).def
TREE_STAGES := 8_cts 9_global_route $(FINAL_STAGE)

$(foreach stage,$(TREE_STAGES),$(FLOW_DIR)/reports/$(stage)_summary.txt): \
$(FLOW_DIR)/reports/%_summary.txt: $(FLOW_DIR)/%.odb flow/stage_report.tcl
	$(call run,report_$*,flow/stage_report.tcl,REPORT_STAGE=$*)
	@tail -n +2 $@ | head -5

# ---------------------------------------------------------------- clock report
# Arrivals at every clock sink, one corner a session, after the tree and after routing.
CLOCK_STAGES  := 8_cts $(FINAL_STAGE)
CLOCK_REPORT   = python3 scripts/clock_report.py --config $(FLOW_CONFIG)

$(FLOW_DIR)/reports/clock_%_slow.tsv: $(FLOW_DIR)/%.odb flow/clock_report.tcl
	$(call run,clock_$*_slow,flow/clock_report.tcl,CLOCK_STAGE=$* CLOCK_CORNER=slow CLOCK_TSV=$@)

$(FLOW_DIR)/reports/clock_%_fast.tsv: $(FLOW_DIR)/%.odb flow/clock_report.tcl
	$(call run,clock_$*_fast,flow/clock_report.tcl,CLOCK_STAGE=$* CLOCK_CORNER=fast CLOCK_TSV=$@)

.PHONY: clock-report clock-report-fault
clock-report: $(foreach stage,$(CLOCK_STAGES),$(FLOW_DIR)/reports/clock_$(stage)_slow.tsv $(FLOW_DIR)/reports/clock_$(stage)_fast.tsv)
	@status=0; for stage in $(CLOCK_STAGES); do \
	  $(CLOCK_REPORT) --out $(FLOW_DIR)/reports/clock_$$stage.txt \
	    $(FLOW_DIR)/reports/clock_$${stage}_slow.tsv $(FLOW_DIR)/reports/clock_$${stage}_fast.tsv > /dev/null || status=1; \
	  grep -E "^  (slow|fast):|^MISS|^clock report" $(FLOW_DIR)/reports/clock_$$stage.txt | sed "s/^/$$stage /"; \
	done; exit $$status

# The report must fail on a routed table in which one SRAM clock pin arrives at 420 ps.
clock-report-fault: $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_slow.tsv $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_fast.tsv
	@mkdir -p $(FLOW_DIR)/tests
	@sed -f tests/cases/clock_late_macro$(CASE_LEVEL).sed $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_slow.tsv \
	  > $(FLOW_DIR)/tests/clock_late_macro.tsv
	@if cmp -s $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_slow.tsv $(FLOW_DIR)/tests/clock_late_macro.tsv; then \
	  echo "clock-report-fault: the case changed nothing"; exit 1; fi
	@if $(CLOCK_REPORT) --out $(FLOW_DIR)/tests/clock_late_macro.txt $(FLOW_DIR)/tests/clock_late_macro.tsv \
	  $(FLOW_DIR)/reports/clock_$(FINAL_STAGE)_fast.tsv > /dev/null; then \
	  echo "clock-report-fault: the late pin passed"; exit 1; fi
	@grep "^MISS" $(FLOW_DIR)/tests/clock_late_macro.txt
	@grep -q "^MISS  slow: insertion 420.0 ps at $(HIERARCHY_PREFIX)u_tile_cache.u_bank_r7_c1.u_macro/clk over 350" \
	  $(FLOW_DIR)/tests/clock_late_macro.txt
	@echo "clock-report-fault: the late pin is caught"

# ---------------------------------------------------------------- layout stream
# KLayout reads the LEFs by paths relative to the DEF, so the technology file is made at run time
# beside the DEF. The fakerams have no layout and stay empty cells.
GDS             := $(FLOW_DIR)/$(DESIGN).gds
KLAYOUT_TECH    := $(FLOW_DIR)/klayout.lyt
CELL_GDS        := $(foreach tag,$(LEF_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

# The technology file is made on every run and replaced only when its text changes, so that one
# left from another build path is rewritten and a current one does not stream the GDS again.
$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	@mkdir -p $(FLOW_DIR)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@.new \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW_DIR)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# gds_stream(DEF, technology file, GDS, log)
gds_stream = GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$$(realpath $(1)) \
  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(3) -rd tech_file=$(2) \
  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1

# A LEF that the technology file points past is skipped with warnings only, and the stream then
# lacks its cells and vias. So every warning stops the stage, except the DEF units line that each
# run prints and the fakerams left empty on purpose.
GDS_EXPECTED := -e '^Warning: DEF UNITS does not match reader DBU ' \
                -e '^\[WARNING\] LEF Cell .$(GDS_ALLOW_EMPTY). ignored\. Matches GDS_ALLOW_EMPTY\.'

# gds_check(log): the unexpected warnings go to LOG_warnings.txt, and are counted by kind
gds_check = ( test -s $(1) || { echo "gds: $(1) is missing or empty"; exit 1; }; \
  grep -iE 'warning|error' $(1) | grep -vE $(GDS_EXPECTED) > $(1:.log=_warnings.txt); \
  test -s $(1:.log=_warnings.txt) || { rm -f $(1:.log=_warnings.txt); exit 0; }; \
  echo "gds: $$(wc -l < $(1:.log=_warnings.txt)) unexpected warnings in $(1), cells, macros or vias may be missing"; \
  cut -d: -f1-2 $(1:.log=_warnings.txt) | sort | uniq -c | sort -rn | head; \
  head -3 $(1:.log=_warnings.txt); exit 1 )

# The stream is written once more without its library and structure times, so that the same DEF
# always gives the same GDS and views.txt can list a checksum that repeats.
GDS_STAMPED := $(FLOW_DIR)/$(DESIGN)_stamped.gds

$(GDS): $(FLOW_DIR)/$(FINAL_STAGE).odb $(KLAYOUT_TECH) scripts/gds_fixed_time.py
	@echo gds
	@$(call gds_stream,$(FINAL_DEF),$(KLAYOUT_TECH),$(GDS_STAMPED),$(FLOW_DIR)/logs/gds.log) \
	  || { tail -20 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@$(call gds_check,$(FLOW_DIR)/logs/gds.log) || { rm -f $(GDS_STAMPED); exit 1; }
	@python3 scripts/gds_fixed_time.py $(GDS_STAMPED) $@ >> $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@rm $(GDS_STAMPED)

# ---------------------------------------------------------------- reports and picture
PICTURE_PNG := $(FLOW_DIR)/reports/7_place.png

$(FLOW_DIR)/reports/7_place_summary.txt: $(FLOW_DIR)/7_place.odb flow/report.tcl
	$(call run,report,flow/report.tcl)

$(PICTURE_PNG): $(FLOW_DIR)/7_place.odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/7_place.def PICTURE_PNG=$@ PICTURE_WIDTH=700 \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

ROUTED_PNG := $(FLOW_DIR)/reports/$(FINAL_STAGE).png
CLOCK_PNG  := $(FLOW_DIR)/reports/$(FINAL_STAGE)_clock.png

$(ROUTED_PNG): $(FLOW_DIR)/$(FINAL_STAGE).odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=700 \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_routed.log 2>&1

$(CLOCK_PNG): $(FLOW_DIR)/$(FINAL_STAGE).odb flow/clock_picture.tcl
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=500 \
	  openroad -no_init -exit flow/clock_picture.tcl > $(FLOW_DIR)/logs/picture_clock.log 2>&1

# ---------------------------------------------------------------- select paths
# The worst path from any bank to each lane's operand registers, at SS on the routed design.
SELECT_REPORT := $(FLOW_DIR)/reports/select_paths.txt

.PHONY: select-paths
select-paths: $(FLOW_DIR)/reports/$(FINAL_STAGE)_summary.txt flow/select_paths.tcl
	$(call run,select_paths,flow/select_paths.tcl,SELECT_STAGE=$(FINAL_STAGE) SELECT_REPORT=$(SELECT_REPORT))
	@grep -E "^lane|^Startpoint|slack" $(SELECT_REPORT)

# ---------------------------------------------------------------- targets
.PHONY: synth floorplan place cts route gds flow-checks flow-ci
synth: $(NETLIST)
floorplan: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/7_place.odb $(FLOW_DIR)/reports/7_place_summary.txt $(PICTURE_PNG)
	@cat $(FLOW_DIR)/reports/7_place_summary.txt
cts: $(FLOW_DIR)/8_cts.odb $(FLOW_DIR)/reports/8_cts_summary.txt
route: $(foreach stage,$(TREE_STAGES),$(FLOW_DIR)/reports/$(stage)_summary.txt) $(ROUTED_PNG) $(CLOCK_PNG)
gds: $(GDS)

flow-checks: $(FLOW_DIR)/7_place.odb
	$(call run,checks_func,flow/checks.tcl)
	@tail -1 $(FLOW_DIR)/logs/checks_func.log
	$(call run,checks_shift,flow/checks.tcl,MODE_SDC=$(SHIFT_SDC))
	@tail -1 $(FLOW_DIR)/logs/checks_shift.log

flow-ci: place flow-checks check-floorplan check-floorplan-fault equivalence early

# ---------------------------------------------------------------- hand-off views
# The routed block as chip integration takes it: GDS, abstract LEF, a timing view per corner, the
# netlist, extracted wires and the constraints of both modes. The timing views are written from
# the constraints without their driving cell, which the top supplies.
VIEWS_DIR   := $(BUILD)/views
VIEW_SDC    := $(VIEWS_DIR)/func_views.sdc
VIEW_HEADER := generated by make views, committed under views/ by make views-commit, do not edit

# The header is part of each view's content, so a change of its text writes the views again.
VIEW_HEADER_TEXT := $(FLOW_DIR)/views_header.txt

$(VIEW_HEADER_TEXT): FORCE
	@mkdir -p $(FLOW_DIR)
	@echo '$(VIEW_HEADER)' | cmp -s - $@ || echo '$(VIEW_HEADER)' > $@

# view_header(FILE, COMMENT, LINE): the writer's leading comment lines give way to the header line.
# The writer's own first line names its build rather than the target that wrote the view.
view_header = awk -v header='$(3)' 'NR == 1 { print header } !body && /$(2)/ { next } { body = 1; print }' \
                $(1) > $(1).new && mv $(1).new $(1)

# Exceptions that only a timing view needs are added here, so that block sign-off keeps its own.
$(VIEW_SDC): $(FUNC_SDC) constraints/views.sdc $(VIEW_HEADER_TEXT)
	@mkdir -p $(VIEWS_DIR)
	@{ echo "# $(VIEW_HEADER)"; grep -v "^set_driving_cell" $<; cat constraints/views.sdc; } > $@

$(VIEWS_DIR)/$(DESIGN)_slow.lib: $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_DIR)/reports/$(FINAL_STAGE)_summary.txt flow/views.tcl $(VIEW_SDC)
	$(call run,views_slow,flow/views.tcl,VIEW_STAGE=$(FINAL_STAGE) VIEW_CORNER=slow VIEWS_DIR=$(VIEWS_DIR) MODE_SDC=$(VIEW_SDC))
	@$(call view_header,$(VIEWS_DIR)/$(DESIGN).lef,^#,# $(VIEW_HEADER))
	@$(call view_header,$@,^\/\*.*\*\/$$,/* $(VIEW_HEADER) */)

$(VIEWS_DIR)/$(DESIGN)_fast.lib: $(FLOW_DIR)/$(FINAL_STAGE).odb $(FLOW_DIR)/reports/$(FINAL_STAGE)_summary.txt flow/views.tcl $(VIEW_SDC)
	$(call run,views_fast,flow/views.tcl,VIEW_STAGE=$(FINAL_STAGE) VIEW_CORNER=fast VIEWS_DIR=$(VIEWS_DIR) MODE_SDC=$(VIEW_SDC))
	@$(call view_header,$@,^\/\*.*\*\/$$,/* $(VIEW_HEADER) */)

# The list of views gives each file's size and checksum, so that a hand-off can be matched to the
# database that it was written from.
VIEW_LIST := $(DESIGN).gds $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v $(FINAL_STAGE).spef \
             func.sdc shift.sdc func_views.sdc

.PHONY: views
views: $(GDS) $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
	@cp $(GDS) $(FLOW_DIR)/$(FINAL_STAGE).spef $(VIEWS_DIR)/
	@for sdc in $(FUNC_SDC) $(SHIFT_SDC); do \
	  { echo "# $(VIEW_HEADER)"; cat $$sdc; } > $(VIEWS_DIR)/$$(basename $$sdc); \
	done
	@cd $(VIEWS_DIR) && { echo "# $(VIEW_HEADER)"; for view in $(VIEW_LIST); do \
	  test -s $$view || { echo "views: $$view is missing or empty" >&2; exit 1; }; \
	  printf '%-24s %12d  %s\n' $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16); \
	done; } > views.txt.new
	@mv $(VIEWS_DIR)/views.txt.new $(VIEWS_DIR)/views.txt
	@cat $(VIEWS_DIR)/views.txt

# ---------------------------------------------------------------- committed views
# The small views are committed under views/ and sign-off compares them with those just built. The
# GDS, netlist and extracted wires are committed only as their lines in views.txt. A derivative's
# views go to a folder of their own.
VIEWS_COMMIT_DIR := $(if $(filter islander_eis,$(DESIGN)),views,views/$(DESIGN))
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib func.sdc shift.sdc func_views.sdc views.txt

.PHONY: views-commit
views-commit: views
	@for view in $(COMMITTED_VIEWS); do \
	  head -1 $(VIEWS_DIR)/$$view | grep -qF "$(VIEW_HEADER)" \
	    || { echo "views-commit: $(VIEWS_DIR)/$$view has no header"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_COMMIT_DIR)
	@cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMIT_DIR)/
	@echo "views-commit: $(words $(COMMITTED_VIEWS)) views copied to $(VIEWS_COMMIT_DIR)/"

# ---------------------------------------------------------------- sign-off
# Every result is rebuilt where its inputs changed and the hand-off views are written, so that the
# sign-off can compare them with those committed. Then the whole sign-off and the project's own
# checks run, the latter on the routed design, its netlist and its extracted wires. The clock report
# and the abstract check follow from the same database. One whole run takes about 36 GB at ASAP7,
# so it runs on few cores and never beside another. SIGNOFF_ARGS takes --record or --release.
SIGNOFF_JOBS    ?= 4
SIGNOFF_ARGS    ?=
SIGNOFF_SCRIPTS ?= clock-report clock-report-fault check-floorplan check-floorplan-fault own-checks own-faults \
                   soc-feed-points-check soc-feed-points-fault hold-branches hold-branches-fault \
                   clock-document clock-document-fault abstract-check abstract-check-fault pictures \
                   hold-census hold-census-fault power-classes power-classes-fault gds-fault select-paths \
                   cases-check cases-check-fault setup-paths-fault pin-compare pin-compare-fault \
                   spare-cells spare-cells-fault revision-cells revision-cells-fault \
                   front-gate front-gate-fault bench-reach-fault
SIGNOFF_LAYOUT  := OWN_DEF=$(FINAL_DEF) OWN_NETLIST=$(FLOW_DIR)/$(FINAL_STAGE).v OWN_SPEF=$(FLOW_DIR)/$(FINAL_STAGE).spef \
                   CLOCK_HOLD_FRAGMENT=$(BUILD)/handoff/hold_branches.rst

.PHONY: signoff
signoff: route views
	@status=0; \
	 signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	 for script in $(SIGNOFF_SCRIPTS); do \
	   echo "== $$script"; \
	   $(MAKE) --no-print-directory $$script $(SIGNOFF_LAYOUT) || { echo "$$script: fail"; status=1; }; \
	 done; \
	 exit $$status
