# Hook of release 2.1's timing views: the router's timer takes the inputs of a gate that carry one signal one by one,
# as the views check's own timing does. By default it times them as switching together, and on
# signoff_12's layout that put 33.6 ps more hold on drain_ready's model at slow than the block's own timing shows
# (an a22oi whose A1 and A2 both carry drain_ready).
set_joint_inputs 0
