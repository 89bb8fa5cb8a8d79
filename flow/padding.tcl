# The router's first pass left 5 to 11 markers per um2 on these gates, against
# 1 on the scan flops and about 1.2 over all cells (runs/routed_first.rst), so
# each is kept one site from its neighbours to give its M1 pins room for access.
set_placement_padding -masters {AO221x1_* AO222x2_* AO32x1_* OA211x2_* OA22x2_* OA222x2_* OA33x2_*} -left 1 -right 1
