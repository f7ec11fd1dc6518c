# ---------------------------------------------------------------------------
# power.mk : feed points of the assumed SoC supply grid
# ---------------------------------------------------------------------------

# The SoC grid's M8 straps feed the M7 pins through V7 arrays where they cross. The four tag
# SRAMs sit at the north end of the M7 straps, so the drop grows with the distance from that end
# to the last crossing of a net. The grid's phase is not known to the block, so each rail is judged
# at its own worst phase: the M8 strap after its last crossing just clips the ends of the M7 straps
# and feeds nothing. Both nets' straps end at the same height, so one offset serves both rails.
# The file then holds each rail at its worst phase, not one physical grid.
SOC_M8_WIDTH    ?= 1.6
SOC_M8_PITCH    ?= 20
SOC_GRID_FILE   := signoff/$(LEVEL).soc_grid.toml
SOC_GRID_DIR     = $(BUILD)/power
SOC_FEED_POINTS  = python3 scripts/soc_feed_points.py --width $(SOC_M8_WIDTH) --pitch $(SOC_M8_PITCH) \
                   --offset $(SOC_M8_OFFSET) $(if $(SOC_M8_VSS_OFFSET),--vss-offset $(SOC_M8_VSS_OFFSET))

# The base's M7 straps end 169.299 um above the south edge, the derivative's 172.269 um.
ifeq ($(DESIGN),islander_eis_l4)
SOC_M8_OFFSET     := 11.47
else
SOC_M8_OFFSET     := 8.51
endif
SOC_M8_VSS_OFFSET := $(SOC_M8_OFFSET)

.PHONY: soc-feed-points soc-feed-points-check soc-feed-points-fault

soc-feed-points:
	@$(SOC_FEED_POINTS) --def $(FINAL_DEF) --out $(SOC_GRID_FILE)

soc-feed-points-check:
	@$(SOC_FEED_POINTS) --def $(FINAL_DEF) --check $(SOC_GRID_FILE)

# ---------------------------------------------------------------- fault cases
# A committed file with one row of VSS points dropped, a DEF without the VSS M7 straps, and a
# grid whose only VDD strap lies beyond the north end of the M7 straps must each be refused. The
# damaged copy is checked under the committed file's name, which its banner gives. The M7 straps
# end 2.15 um short of the die's north edge, so the lone VDD strap is centred 0.95 um below it.
soc-feed-points-fault:
	@mkdir -p $(SOC_GRID_DIR)/faults
	@sed '/^sources.VSS/{n;d}' $(SOC_GRID_FILE) > $(SOC_GRID_DIR)/faults/row_dropped.toml
	@if cmp -s $(SOC_GRID_FILE) $(SOC_GRID_DIR)/faults/row_dropped.toml; then \
	  echo "soc-feed-points-fault: the dropped row changed nothing"; exit 1; fi
	@if $(SOC_FEED_POINTS) --def $(FINAL_DEF) --check $(SOC_GRID_DIR)/faults/row_dropped.toml \
	  --name $(notdir $(SOC_GRID_FILE)) > $(SOC_GRID_DIR)/faults/row_dropped.log; then \
	  echo "soc-feed-points-fault: the dropped row passed"; exit 1; fi
	@row=$$(($$(grep -n -m1 '^sources.VSS' $(SOC_GRID_FILE) | cut -d: -f1) + 1)); \
	  grep -q "^soc-feed-points: FAIL, .*row_dropped.toml differs from the generated file at line $$row$$" \
	  $(SOC_GRID_DIR)/faults/row_dropped.log
	@tail -1 $(SOC_GRID_DIR)/faults/row_dropped.log

	@sed '/^ *- VSS /,/;$$/{/ M7 [0-9]/d}' $(FINAL_DEF) > $(SOC_GRID_DIR)/faults/no_vss_m7.def
	@if $(SOC_FEED_POINTS) --def $(SOC_GRID_DIR)/faults/no_vss_m7.def --out $(SOC_GRID_DIR)/faults/no_vss_m7.toml \
	  > $(SOC_GRID_DIR)/faults/no_vss_m7.log; then \
	  echo "soc-feed-points-fault: the DEF without VSS straps passed"; exit 1; fi
	@grep -q "^soc-feed-points: FAIL, .* holds no M7 straps of VSS" $(SOC_GRID_DIR)/faults/no_vss_m7.log
	@tail -1 $(SOC_GRID_DIR)/faults/no_vss_m7.log
	@rm $(SOC_GRID_DIR)/faults/no_vss_m7.def

	@offset=$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { print $$8 / units - 0.95; exit }' $(FINAL_DEF)); \
	if python3 scripts/soc_feed_points.py --width $(SOC_M8_WIDTH) --pitch 400 --offset $$offset --def $(FINAL_DEF) \
	  --out $(SOC_GRID_DIR)/faults/above_straps.toml > $(SOC_GRID_DIR)/faults/above_straps.log; then \
	  echo "soc-feed-points-fault: the grid above the straps passed"; exit 1; fi
	@grep -q "^soc-feed-points: FAIL, the assumed M8 grid crosses no M7 strap of VDD" \
	  $(SOC_GRID_DIR)/faults/above_straps.log
	@tail -1 $(SOC_GRID_DIR)/faults/above_straps.log
	@echo "soc-feed-points-fault: the damaged file, the DEF and the grid are caught"

# ---------------------------------------------------------------- power by class
POWER_CLASS_DIR  = $(BUILD)/power
POWER_INSTANCES  = $(SIGNOFF_OUT)/power/instances.tsv
POWER_FAULTS     = $(POWER_CLASS_DIR)/faults
POWER_CLASSES    = python3 scripts/power_classes.py --def $(FINAL_DEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: power-classes power-classes-fault

power-classes:
	@mkdir -p $(POWER_CLASS_DIR)
	@rm -f $(POWER_CLASS_DIR)/classes.txt
	@$(POWER_CLASSES) --power $(POWER_INSTANCES) --out $(POWER_CLASS_DIR)/classes.txt

# power_classes_fault(CASE, EXPECTED): the case must end with status 1 on a line starting EXPECTED
power_classes_fault = $(POWER_CLASSES) --power $(POWER_FAULTS)/$(1).tsv > $(POWER_FAULTS)/$(1).log; \
                      status=$$?; if [ $$status -ne 1 ]; then \
                        echo "power-classes-fault: $(1) ended with status $$status, 1 expected"; exit 1; fi; \
                      grep "^power-classes: FAIL, $(2)" $(POWER_FAULTS)/$(1).log \
                        || { echo "power-classes-fault: $(1) failed on another line"; exit 1; }

# A value that is not a number, an instance that the layout lacks, a placed buffer left out of the
# file, a dropped column and an empty file must each be refused. The copies are large, so only
# the logs are kept.
power-classes-fault:
	@mkdir -p $(POWER_FAULTS)
	@rm -f $(POWER_FAULTS)/*
	@sed '2s/^\([^\t]*\t[^\t]*\t\)[^\t]*/\1x1.5e-12/' $(POWER_INSTANCES) > $(POWER_FAULTS)/mangled.tsv
	@sed '2s/^[^\t]*/no_such_instance/' $(POWER_INSTANCES) > $(POWER_FAULTS)/stranger.tsv
	@awk -F'\t' 'NR > 1 && !done && $$2 ~ /^BUF/ {done = 1; next} 1' $(POWER_INSTANCES) \
	  > $(POWER_FAULTS)/dropped.tsv
	@sed '1s/\tleakage_w//' $(POWER_INSTANCES) > $(POWER_FAULTS)/no_leakage.tsv
	@: > $(POWER_FAULTS)/empty.tsv
	@for case in mangled stranger dropped no_leakage; do \
	  if cmp -s $(POWER_INSTANCES) $(POWER_FAULTS)/$$case.tsv; then \
	    echo "power-classes-fault: $$case changed nothing"; exit 1; fi; \
	done
	@$(call power_classes_fault,mangled,.*mangled.tsv line 2: cannot read internal_w 'x1.5e-12')
	@$(call power_classes_fault,stranger,no_such_instance .* is not in )
	@$(call power_classes_fault,dropped,.* (BUF.*) of .* is not in .*dropped.tsv)
	@$(call power_classes_fault,no_leakage,.*no_leakage.tsv lacks the column leakage_w)
	@$(call power_classes_fault,empty,.*empty.tsv is empty)
	@rm -f $(POWER_FAULTS)/*.tsv
	@echo "power-classes-fault: all five cases are caught"
