# Rows are cut round the macros. The kit's SRAMs draw n-well up to some of
# their edges, and sign-off's DRC takes that well as a net of its own, so
# the rule NW.b1 (1.8 um of p-well between n-wells of different nets) holds
# between it and the cells' n-well. A flipped row starting at an SRAM's top
# edge brings its n-well, which reaches 0.39 um below the row, to 1.79 um of
# it (pass-8: 318 markers above wc_c_b and cq_3, 2 above cq_2, 1 above hv).
# Rows within 2.4 um above or below a macro are cut; the side halo stays at
# the cut's own 2 um.
cut_rows -halo_width_x 2 -halo_width_y 2.4
