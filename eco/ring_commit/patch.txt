# The ring takes a commit only while ring_pending reads low as well. The registered ring_pending still reads
# high for one ring edge after the synchronized acknowledge falls, so a spare AND2 gates the buffered
# ring_commit with the ring_pending flop's inverted output ahead of the commit logic.

connect spare_x101y013_and2x2_0 A @input2578/Y
connect spare_x101y013_and2x2_0 B @u_ring.ring_pending$_DFF_P_/QN
connect spare_x101y013_and2x2_0 Y eco_ring_commit_open
connect remap3140 B eco_ring_commit_open
