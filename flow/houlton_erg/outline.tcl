# houlton_erg outline terms
# The engine's floorplan reads these as well, to set the engine's width from
# the top's aspect target.
set core_margin 2.16
set engine_gap 12.0
set logic_band 20.0
set engine_columns 4
