# Wrong flow settings for the floorplan check
set signal_layers Metal2-TopMetal2
set macro_halo 10.0
