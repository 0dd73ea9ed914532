# -----------------------------------------------------------------------------
# spares.mk  Spare-cell clusters for metal-only fixes
# -----------------------------------------------------------------------------

# Cluster grid pitch, um
export SPARE_CLUSTER_PITCH = 180

# Cells of each cluster: cell, kind, count
export SPARE_CLUSTER_CELLS = sg13g2_inv_1     inverter  2 \
                             sg13g2_nand2_1   nand2     2 \
                             sg13g2_nor2_1    nor2      2 \
                             sg13g2_a21oi_1   and_or    1 \
                             sg13g2_a22oi_1   and_or    1 \
                             sg13g2_mux2_1    mux2      1 \
                             sg13g2_buf_2     buffer    1 \
                             sg13g2_sdfrbp_1  scan_flop 1

# Tie cell and its output pin. Every spare input is tied low: the flop then
# sits in reset with its clock and scan enable low, and each gate's output
# is fixed.
export SPARE_TIE_CELL      = sg13g2_tielo L_LO

# Inputs on one tie cell, Liberty's fanout limit
export SPARE_TIE_FANOUT    = 8
