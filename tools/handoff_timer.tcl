# Sign-off's timer takes the inputs of a gate that carry one signal one at a time. laypnr switches them
# together by default, which read up to 8.5 ps apart on such gates, so the hand-off times them as sign-off does.
set_joint_inputs 0
