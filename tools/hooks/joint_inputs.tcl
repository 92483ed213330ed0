# Gate inputs tied to one net, timed one at a time as sign-off's timer does

proc time_inputs_apart {} {
  set_joint_inputs 0
}
