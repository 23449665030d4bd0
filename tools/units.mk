# Cells by unit

# Synthesize each level once more with its units' borders kept, on two
# threads, and set the sum beside the flat run's count
.PHONY: unit-cells unit-cells-port unit-cells-top
unit-cells: unit-cells-port unit-cells-top

unit-cells-port: $(BUILD)/ulc_port/synth.v
	@GATESYN=$(GATESYN) sh tools/unit_cells.sh ulc_port $(BUILD)/units/ulc_port $(<D) $(PORT_SDC) $(PLATFORM_DIR) $(PORT_SOURCES)

unit-cells-top: $(BUILD)/ulc_top/synth.v
	@GATESYN=$(GATESYN) sh tools/unit_cells.sh ulc_top $(BUILD)/units/ulc_top $(<D) $(TOP_SDC) $(PLATFORM_DIR) $(TOP_SOURCES)
