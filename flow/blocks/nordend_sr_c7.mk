# nordend_sr_c7: 21 candidate positions

TOP = nordend_sr_c7
DESIGN = design_c7.json
PICTURE = doc/layout_c7.png
POWER_SOURCES = signoff/nordend_sr_c7.power_sources.toml

# Outline, derived at 53% from the synthesis of the frozen RTL
CORE_SIZE = 197.856 151.200
MACRO_EAST_GAP = 0

# Synthesized cell area and scan growth of the current RTL, which size the same core
SIZING_CELL_AREA = 7677
SCAN_GROWTH_AREA = 703

# Clock slew at SS, placement parasitics, above which the tree stage moves a branch buffer to its registers
CTS_BRANCH_SLEW = 45
