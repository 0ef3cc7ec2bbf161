# The same change on the 1.2 GHz grade's layout, whose synthesis feeds ring_commit into two gates.

connect spare_x101y013_and2x2_0 A @input2615/Y
connect spare_x101y013_and2x2_0 B @u_ring.ring_pending$_DFF_P_/QN
connect spare_x101y013_and2x2_0 Y eco_ring_commit_open
connect _55622_ B eco_ring_commit_open
connect _70451_ A2 eco_ring_commit_open
