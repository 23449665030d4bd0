# Power grid end caps of ulc_top

# The rails' V1 vias end as close to their cuts as the partition's did,
# and the first top DRC run found 79 V1.S.3 markers beside them: lengthen
# their M2 the same way.
source $::env(LAYOUT_FLOW)/ulc_port/post_pdn.tcl
