# The same change on the full-width derivative's layout.

connect spare_x035y079_and2x2_0 A @input6004/Y
connect spare_x035y079_and2x2_0 B @u_ring.ring_pending$_DFF_P_/QN
connect spare_x035y079_and2x2_0 Y eco_ring_commit_open
connect _072630_ B eco_ring_commit_open
