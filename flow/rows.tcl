# Placement rows

# Cut the rows within the narrowest keep-outs round the macros (15 um at a
# capture macro's pins, 20 um at sides and backs), so that no rail ends
# beside a macro without a strap over it. The wider keep-outs stay as
# placement blockages.
cut_rows -halo_width_x 20 -halo_width_y 15
