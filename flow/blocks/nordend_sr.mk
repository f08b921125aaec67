# nordend_sr: 15 candidate positions, release 1.x

TOP = nordend_sr
DESIGN = design.json
PICTURE = doc/layout.png
POWER_SOURCES = signoff/power_sources.toml

# Outline, frozen with the RTL and locked with the pin view
CORE_SIZE = 192.24 146.88
MACRO_EAST_GAP = 0

# Synthesized cell area and scan growth that sized the outline
SIZING_CELL_AREA = 6771
SCAN_GROWTH_AREA = 590
