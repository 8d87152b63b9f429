# Settings of laypnr for the session that writes a timing model, sourced by flow/timing_model.tcl

# Inputs of one gate that carry one signal are timed one by one, as the sign-off timer (OpenSTA)
# times them. laypnr's default times them as switching together, which on the control inputs gave
# arcs up to 6 ps apart from flat timing: ctrl_in_data[0] drives pins A2 and A3 of one AO32x1, whose
# A2 fall it took as 21.4 ps where one pin alone takes 35.0 ps.
set_joint_inputs 0
