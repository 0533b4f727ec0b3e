# Pads and memories whose outputs are not read in the RTL (scan_en before
# stitching) must survive synthesis
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_*
