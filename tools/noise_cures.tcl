# The layout tool cures nets among hardened blocks against switching
# neighbours, with a slew aim of its own (71 ps, RSZ-9976) that no limit of
# the specification sets and that sign-off does not check. Run 21's
# global-route repair put 14,276 buffers on such nets (RSZ-9972). In run
# 22a, 7,567 of the 9,916 nets that it buffered were under 50 um long, in
# the spine between the slice rows: these are not long nets, and their
# drivers' placement does not shorten them. The top leaves those cures out;
# sign-off's slew and capacitance limits stay the repair's.
set_signoff_parts -noise_cures 0
