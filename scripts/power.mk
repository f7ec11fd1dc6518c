# ---------------------------------------------------------------------------
# power.mk : feed points of the assumed SoC supply grid
# ---------------------------------------------------------------------------

# The SoC grid's M8 straps feed the M7 pins through V7 arrays where they cross. The four tag
# SRAMs sit at the north end of the M7 straps, so the drop grows with the distance from that end
# to the last crossing of a net. The offset of 8.51 um puts the last VDD crossing a whole pitch
# below the end, which is the worst phase of a 20 um grid for VDD, the more sensitive rail.
SOC_M8_WIDTH    ?= 1.6
SOC_M8_PITCH    ?= 20
SOC_M8_OFFSET   ?= 8.51
SOC_GRID_FILE   := signoff/$(DESIGN).soc_grid.toml
SOC_GRID_DIR     = $(BUILD)/power
SOC_FEED_POINTS  = python3 scripts/soc_feed_points.py --width $(SOC_M8_WIDTH) --pitch $(SOC_M8_PITCH) \
                   --offset $(SOC_M8_OFFSET)

.PHONY: soc-feed-points soc-feed-points-check soc-feed-points-fault

soc-feed-points:
	@$(SOC_FEED_POINTS) --def $(FINAL_DEF) --out $(SOC_GRID_FILE)

soc-feed-points-check:
	@$(SOC_FEED_POINTS) --def $(FINAL_DEF) --check $(SOC_GRID_FILE)

# ---------------------------------------------------------------- fault cases
# A committed file with one row of VSS points dropped, a DEF without the VSS M7 straps, and a
# grid whose only VDD strap lies beyond the north end of the M7 straps must each be refused.
soc-feed-points-fault:
	@mkdir -p $(SOC_GRID_DIR)/faults
	@sed '/^sources.VSS/{n;d}' $(SOC_GRID_FILE) > $(SOC_GRID_DIR)/faults/row_dropped.toml
	@if cmp -s $(SOC_GRID_FILE) $(SOC_GRID_DIR)/faults/row_dropped.toml; then \
	  echo "soc-feed-points-fault: the dropped row changed nothing"; exit 1; fi
	@if $(SOC_FEED_POINTS) --def $(FINAL_DEF) --check $(SOC_GRID_DIR)/faults/row_dropped.toml \
	  > $(SOC_GRID_DIR)/faults/row_dropped.log; then \
	  echo "soc-feed-points-fault: the dropped row passed"; exit 1; fi
	@grep -q "^soc-feed-points: FAIL, .*row_dropped.toml differs from the generated file" \
	  $(SOC_GRID_DIR)/faults/row_dropped.log
	@tail -1 $(SOC_GRID_DIR)/faults/row_dropped.log

	@sed '/^ *- VSS /,/;$$/{/ M7 [0-9]/d}' $(FINAL_DEF) > $(SOC_GRID_DIR)/faults/no_vss_m7.def
	@if $(SOC_FEED_POINTS) --def $(SOC_GRID_DIR)/faults/no_vss_m7.def --out $(SOC_GRID_DIR)/faults/no_vss_m7.toml \
	  > $(SOC_GRID_DIR)/faults/no_vss_m7.log; then \
	  echo "soc-feed-points-fault: the DEF without VSS straps passed"; exit 1; fi
	@grep -q "^soc-feed-points: FAIL, .* holds no M7 straps of VSS" $(SOC_GRID_DIR)/faults/no_vss_m7.log
	@tail -1 $(SOC_GRID_DIR)/faults/no_vss_m7.log
	@rm $(SOC_GRID_DIR)/faults/no_vss_m7.def

	@if python3 scripts/soc_feed_points.py --width $(SOC_M8_WIDTH) --pitch 400 --offset 170.5 --def $(FINAL_DEF) \
	  --out $(SOC_GRID_DIR)/faults/above_straps.toml > $(SOC_GRID_DIR)/faults/above_straps.log; then \
	  echo "soc-feed-points-fault: the grid above the straps passed"; exit 1; fi
	@grep -q "^soc-feed-points: FAIL, the assumed M8 grid crosses no M7 strap of VDD" \
	  $(SOC_GRID_DIR)/faults/above_straps.log
	@tail -1 $(SOC_GRID_DIR)/faults/above_straps.log
	@echo "soc-feed-points-fault: the damaged file, the DEF and the grid are caught"
