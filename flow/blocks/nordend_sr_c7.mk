# nordend_sr_c7: 21 candidate positions

TOP = nordend_sr_c7
DESIGN = design_c7.json
PICTURE = doc/layout_c7.png
POWER_SOURCES = signoff/nordend_sr_c7.power_sources.toml

# Outline, derived at 53% from the first synthesis and fixed from the first full pass on
# The macro row stands back from the east core edge, and the sliver counts as halo, so that the monitor keep-out
# clears the mouth of the channel between line stores 0 and 1 by 2 um.
CORE_SIZE = 195.264 149.040
MACRO_EAST_GAP = 1.08

# Synthesized cell area and scan growth that sized the outline
SIZING_CELL_AREA = 7261.2
SCAN_GROWTH_AREA = 678
