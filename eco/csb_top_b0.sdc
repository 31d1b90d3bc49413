# B0 constraints of the top, read after csb_top.sdc and b0.sdc (ps)

# slice check arcs
# The slices' timing views are written without derates, so their setup checks
# carry none of the 5% that flat timing puts on the slice's own data path
# (late) and clock path (early). On the cmpl_ready path into u_slice0 the top
# read +41.4 ps against -1.4 ps flat, and a late check derate of 1.15 on the
# slices read -2.7 ps (runs/111).
set_timing_derate -late -cell_check 1.15 [get_cells u_slice*]
