# The router's timer takes the inputs of a gate that one net drives as switching together. Sign-off takes
# them one at a time, and on route-4 single arcs read up to 10 ps apart (an AO332x1 with A2 and A3 on one
# net), so the flow's timing does the same.
set_joint_inputs 0
