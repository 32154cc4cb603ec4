# M8 STRAPS
# The macro stage reads these too, to keep the entry macros' edges clear of the strap centres. VDD and VSS
# alternate, one strap every half pitch.
set m8_strap_width 0.288
set m8_strap_spacing 2.272
set m8_strap_pitch 5.12
set m8_strap_offset 0.672
