# At 50 mW the core draws 42 mA from five pads, and the limit of 1.6% at
# 1.2 V is 19.2 mV a rail. Straps of 5 um at 75.6 um (20 rows) give a mesh of
# 0.22 ohm/sq on TopMetal2 and 0.32 on TopMetal1, about 1 mV at the centre.
# The ring of 8 um carries up to 10 mA over 600 um to the south-east corner,
# about 5 mV, which leaves half of the limit for the pads' connection and the
# vias.
set settings(rail_width) 0.44
set settings(topmetal1_width) 5.0
set settings(topmetal1_pitch) 75.6
set settings(topmetal1_offset) 37.8
set settings(topmetal2_width) 5.0
set settings(topmetal2_pitch) 75.6
set settings(topmetal2_offset) 18.9

# Metal5 runs only over the SRAMs, where it crosses their upright Metal4
# supply pins. A 20 um pitch puts at least one strap of each net over the
# 38.8 um VDD! region and over the VDDARRAY! region in either orientation.
# The macro grid counts from the SRAM's lower edge, and an offset of 6.28 um
# ends the last strap 1.5 um below the upper edge of the 118.78 um SRAM.
set settings(metal5_width) 2.0
set settings(metal5_pitch) 20.0
set settings(metal5_offset) 6.28
