# Pins over the slew limit at sign-off of top route 4 (slew/func/SS and
# slew/shift/SS: 0.3272 ns against 0.32 ns)
place3364/A
