# gate inputs that carry one signal are timed one by one, as sign-off's timer does
set_joint_inputs 0
