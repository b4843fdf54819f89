# laypnr buffers reset nets, SRAM inputs and wires over the partitions against
# crosstalk that no limit of the sign-off asks for (RSZ-9970, RSZ-9972);
# these cures are turned off. Slew, load and fanout repair stay.
set_signoff_parts -noise_cures 0
