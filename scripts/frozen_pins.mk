# Start DEF of the frozen pins and outline

# The 1.3 top is laid out again, so its frozen check starts from the outline
# and pins of the release 1.2 top alone. The four partition instances stay in
# the file because the check refuses a DEF without a cell.
FROZEN_PINS_SOURCE = build/cau_top/eco_part/6_final.def
FROZEN_PINS_DEF = signoff/cau_top_1_2_pins.def

.PHONY: frozen-pins-def
frozen-pins-def:
	scripts/frozen_pins_def --label "release 1.2 top" $(foreach part,0 1 2 3,--cell u_part$(part)) \
	  $(FROZEN_PINS_SOURCE) $(FROZEN_PINS_DEF)
