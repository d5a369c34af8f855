# rows end 3 um short of each macro's sides
# the SRAMs' n-well reaches 0.23 um past their outline, and cells in rows that ran up to a turned
# macro's pin side left under the 1.8 um of p-well between n-wells that rule NW.b1 asks for
cut_rows -halo_width_x 3.0
