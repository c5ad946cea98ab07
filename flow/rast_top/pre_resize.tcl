# test_mode is held low by case analysis in the functional constraints, so placement repair took its net for a
# constant and left it unbuffered: one port drove twelve loads across 385 um, and sign-off read 477 ps of slew
# at TT and 568 ps at SS on it (run top-10; 897 ps in top-4). The case analysis is lifted for this stage's
# repair only; the next stage reads the constraints again.
unset_case_analysis [get_ports test_mode]
