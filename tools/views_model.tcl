# laypnr times two inputs of a gate that carry one net as switching together, which moves early and
# late arcs by up to 15 ps through the read multiplexer. OpenSTA, in sign-off and at the top, times
# each input alone, so the model is written that way too.
set_joint_inputs 0
