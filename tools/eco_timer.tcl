# Timer setting of the ECO stage and of its target check, sourced after the constraints.
# laypnr's timer reads the inputs of a gate that carry one signal as switching together (its
# default, set_joint_inputs 1), which adds delay where both inputs of a gate turn near the same
# time. The sign-off timer reads each input on its own, and on release 1.7's ECO the default put
# two setup endpoints of the depuncture unit 69.9 and 69.7 ps below sign-off's reading. With the
# inputs read one by one the ECO decides and reports by sign-off's reading.
set_joint_inputs 0
