# HEADER BURST BUFFER
# The header unit's eight-beat burst buffer and the wide multiplexer that
# reads it pack into one spot of the spine, where the global routes overflow
# the derated tracks by up to a twentieth. Two free sites on each side of its
# flops and clock gates spread it by about a fifth.
set_placement_padding -instances [get_cells u_noc_side.u_header_unit.g_burst*] -left 2 -right 2
